// Laburnum-SER top-level testbench
`timescale 1ns / 1ps
module laburnum_ser_tb;
  import laburnum_tb_pkg::*;

  // Register map
  localparam logic [15:0] ADDRESS_TYPE = 16'h2000;
  localparam logic [15:0] ADDRESS_ID = 16'h3000;
  localparam logic [15:0] ADDRESS_CONFIG = 16'h3004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h3008;
  localparam logic [15:0] ADDRESS_TYPE_CLEAR = 16'h300C;
  localparam logic [31:0] ID_VALUE = 32'h4C53_0100;

  // AHB responses as the manager reports them
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  // Core edges after a reset assertion before the ports must show it
  localparam int RESET_GRACE = 3;

  // Clocks and resets
  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;
  real core_period;
  real fabric_period = 2.0;

  // Command stream
  logic cmd_valid;
  logic cmd_ready;
  logic [127:0] cmd_data;

  // AXI4 read master
  logic m_axi_arid;
  logic [47:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic [3:0] m_axi_arcache;
  logic [2:0] m_axi_arprot;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic m_axi_rvalid;
  logic m_axi_rready;

  // Output stream
  logic out_valid;
  logic out_ready;
  logic [255:0] out_data;
  logic [31:0] out_keep;
  logic out_last;
  logic [31:0] out_id;
  logic [1:0] out_status;

  // AHB-Lite
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic ahb_hmastlock;
  logic ahb_hready;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  // Scan, held off
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // A single subordinate drives HREADY
  assign ahb_hready = ahb_hreadyout;

  laburnum_ser dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arcache(m_axi_arcache),
    .m_axi_arprot(m_axi_arprot),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_keep(out_keep),
    .out_last(out_last),
    .out_id(out_id),
    .out_status(out_status),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  axi_read_memory u_memory (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .arid(m_axi_arid),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .arsize(m_axi_arsize),
    .arburst(m_axi_arburst),
    .arcache(m_axi_arcache),
    .arprot(m_axi_arprot),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .rid(m_axi_rid),
    .rdata(m_axi_rdata),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready)
  );

  ahb_manager u_ahb (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hburst(ahb_hburst),
    .hprot(ahb_hprot),
    .hmastlock(ahb_hmastlock),
    .hwdata(ahb_hwdata),
    .hrdata(ahb_hrdata),
    .hready(ahb_hready),
    .hresp(ahb_hresp)
  );

  command_driver u_command (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready)
  );

  output_monitor u_output (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_keep(out_keep),
    .out_last(out_last),
    .out_id(out_id),
    .out_status(out_status)
  );

  // Shared bench state
  host_memory memory;
  schema_history history;
  scoreboard board;
  random_source rng;
  schema_image plan;
  int plan_next;
  int plan_types [$];
  int plan_first_loaded;
  longint unsigned heap_next;
  bit [31:0] staging;
  bit core_in_reset;
  int error_count;
  int lanes;
  int seed;
  string test_name;
  longint core_cycle;
  longint fabric_cycle;
  longint watchdog_cycles;
  int core_reset_edges;
  int fabric_reset_edges;
  bit reset_checking;
  bit probes_expected;
  int request_counter;

  // Clocks
  initial begin
    core_clk = 0;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.689;
    end
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    fabric_clk = 0;
    #0.37;
    forever begin
      #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycle++;
  end

  always @(posedge fabric_clk) begin
    fabric_cycle++;
  end

  // Watchdog
  always @(posedge core_clk) begin
    if (watchdog_cycles > 0 && core_cycle > watchdog_cycles) begin
      $display("ERROR: %0t watchdog: test %s still running after %0d core cycles", $realtime, test_name,
               watchdog_cycles);
      finish_run(1);
    end
  end

  // Ports while a domain is in reset
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      core_reset_edges = 0;
    end else begin
      core_reset_edges++;
      if (reset_checking && core_reset_edges > RESET_GRACE) begin
        if (cmd_ready !== 1'b0) begin
          fail("cmd_ready is not low in core reset");
        end
        if (m_axi_rready !== 1'b0) begin
          fail("m_axi_rready is not low in core reset");
        end
        if (m_axi_arvalid !== 1'b0) begin
          fail("m_axi_arvalid is not low in core reset");
        end
        if (out_valid !== 1'b0) begin
          fail("out_valid is not low in core reset");
        end
      end
    end
  end

  always @(posedge fabric_clk) begin
    if (fabric_rst_n) begin
      fabric_reset_edges = 0;
    end else begin
      fabric_reset_edges++;
    end
  end

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR: %0t %s: %s", $realtime, test_name, text);
    end
  endfunction

  function automatic int total_errors();
    return error_count + u_memory.error_count + u_ahb.error_count + u_command.error_count +
           u_output.error_count + board.error_count + laburnum_tb_pkg::gate_errors +
           laburnum_tb_pkg::order_errors;
  endfunction

  // End the run with its verdict
  task automatic finish_run(bit forced);
    int errors;
    if (probes_expected) begin
      $display("clock gates: %0d checked, %0d gated pulses in functional mode, %0d with the enable low",
               laburnum_tb_pkg::gate_probes, laburnum_tb_pkg::gate_pulses, laburnum_tb_pkg::gate_errors);
      if (laburnum_tb_pkg::gate_probes == 0 || laburnum_tb_pkg::gate_pulses == 0) begin
        fail("no clock gate pulse was checked");
      end
      $display("item order: %0d packers checked, %0d items taken over %0d cycles with an item, %0d out of order",
               laburnum_tb_pkg::order_probes, laburnum_tb_pkg::order_items, laburnum_tb_pkg::order_checks,
               laburnum_tb_pkg::order_errors);
      if (laburnum_tb_pkg::order_probes == 0 || laburnum_tb_pkg::order_items == 0) begin
        fail("no item was checked at the packer's item stage");
      end
    end
    errors = total_errors();
    $display("%0t: %s ran %0d core cycles, %0d commands, %0d messages, %0d output beats, %0d reads",
             $realtime, test_name, core_cycle, board.accepted, board.completed, u_output.beats,
             u_memory.reads_accepted[0] + u_memory.reads_accepted[1]);
    $display("statuses: ok %0d, memory %0d, schema %0d, limit %0d; most reads outstanding %0d",
             board.status_count[0], board.status_count[1], board.status_count[2], board.status_count[3],
             u_memory.most_outstanding);
    if (errors == 0 && !forced) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  `include "laburnum_ser_steps.svh"
  `include "laburnum_ser_tests.svh"

  // Run the test named on the command line
  initial begin
    $timeformat(-9, 3, " ns", 0);
    core_rst_n = 0;
    fabric_rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    error_count = 0;
    core_cycle = 0;
    fabric_cycle = 0;
    watchdog_cycles = 200000;
    core_reset_edges = 0;
    fabric_reset_edges = 0;
    reset_checking = 0;
    request_counter = 0;
    staging = 0;
    core_in_reset = 1;
    lanes = 4;
    heap_next = 64'h0000_1000_0000;
    plan_next = 0;
    plan_first_loaded = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    probes_expected = $test$plusargs("probes");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    memory = new();
    history = new();
    board = new(memory, history);
    if (!$value$plusargs("verbose=%d", board.verbose)) begin
      board.verbose = 0;
    end
    plan = new();
    rng = new(64'(seed) * 64'd1000003 + 64'd17);
    u_memory.memory = memory;
    u_memory.rng = new(64'(seed) * 64'd7919 + 64'd3);
    u_command.board = board;
    u_command.rng = new(64'(seed) * 64'd104729 + 64'd5);
    u_command.noise = new(64'(seed) * 64'd15485863 + 64'd19);
    u_memory.noise = new(64'(seed) * 64'd32452843 + 64'd23);
    u_ahb.noise = new(64'(seed) * 64'd49979687 + 64'd29);
    u_output.board = board;
    u_output.rng = new(64'(seed) * 64'd1299709 + 64'd11);
    $display("%0t: test %s, seed %0d, core clock %0.3f ns, fabric clock %0.3f ns", $realtime, test_name, seed,
             core_period, fabric_period);

    start_up();
    case (test_name)
      "workload": test_workload();
      "chase": test_chase();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "errors": test_errors();
      "limits": test_limits();
      "schema_race": test_schema_race();
      "backpressure": test_backpressure();
      "ahb": test_ahb();
      "random": test_random();
      "corner_cases": test_corner_cases();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run(0);
  end

endmodule
