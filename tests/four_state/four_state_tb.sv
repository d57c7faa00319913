// Four-state reset harness
`timescale 1ns / 1ps
module four_state_tb;

  localparam real CORE_HALF_NS = 0.345;
  localparam real FABRIC_HALF_NS = 1.0;
  localparam real RESET_ACTED_NS = 20.0;
  localparam real RESET_RELEASE_NS = 40.0;
  localparam real END_NS = 200.0;

  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;
  logic cmd_valid;
  logic cmd_ready;
  logic [127:0] cmd_data;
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
  logic out_valid;
  logic out_ready;
  logic [255:0] out_data;
  logic [31:0] out_keep;
  logic out_last;
  logic [31:0] out_id;
  logic [1:0] out_status;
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
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  laburnum_ser dut (.*);

  // Clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF_NS) core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    forever #(FABRIC_HALF_NS) fabric_clk = ~fabric_clk;
  end

  // Hold both resets with idle controls and unknown data
  initial begin
    cmd_data = 'x;
    m_axi_rid = 'x;
    m_axi_rdata = 'x;
    m_axi_rresp = 'x;
    m_axi_rlast = 'x;
    ahb_haddr = 'x;
    ahb_hwrite = 'x;
    ahb_hsize = 'x;
    ahb_hburst = 'x;
    ahb_hprot = 'x;
    ahb_hmastlock = 'x;
    ahb_hwdata = 'x;
    cmd_valid = 1'b0;
    m_axi_arready = 1'b0;
    m_axi_rvalid = 1'b0;
    out_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(RESET_RELEASE_NS);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    $display("four_state_tb: resets released at %0t", $time);
  end

  // Sample the control outputs once reset has acted
  int samples;
  int unknown;
  logic [6:0] reported;

  task automatic sample(input string clock_name);
    logic [6:0] flags;
    string names [7];
    names = '{"cmd_ready", "m_axi_arvalid", "m_axi_rready", "out_valid", "out_last", "ahb_hreadyout", "ahb_hresp"};
    flags = {$isunknown(ahb_hresp), $isunknown(ahb_hreadyout), $isunknown(out_last), $isunknown(out_valid),
             $isunknown(m_axi_rready), $isunknown(m_axi_arvalid), $isunknown(cmd_ready)};
    samples++;
    for (int i = 0; i < 7; i++) begin
      if (flags[i]) begin
        unknown++;
        if (!reported[i]) begin
          reported[i] = 1'b1;
          $display("four_state_tb: FAIL %s unknown at %0t on %s", names[i], $time, clock_name);
        end
      end
    end
  endtask

  initial begin
    samples = 0;
    unknown = 0;
    reported = '0;
    #(RESET_ACTED_NS);
    $display("four_state_tb: checking control outputs from %0t", $time);
    fork
      forever @(negedge core_clk) sample("core_clk");
      forever @(negedge fabric_clk) sample("fabric_clk");
    join_none
    #(END_NS - RESET_ACTED_NS);
    $display("four_state_tb: %0d samples, %0d unknown", samples, unknown);
    if (samples == 0 || unknown != 0) begin
      $display("four_state_tb: FAIL");
      $error("control outputs unknown after reset");
    end else begin
      $display("four_state_tb: PASS");
    end
    $finish;
  end

endmodule
