// AHB-Lite manager
`timescale 1ns / 1ps
module ahb_manager (
  input  logic clk,
  input  logic rst_n,
  output logic hsel,
  output logic [15:0] haddr,
  output logic [1:0] htrans,
  output logic hwrite,
  output logic [2:0] hsize,
  output logic [2:0] hburst,
  output logic [3:0] hprot,
  output logic hmastlock,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic hready,
  input  logic hresp
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] BUSY = 2'd1;
  localparam logic [1:0] NONSEQ = 2'd2;
  localparam logic [1:0] SEQ = 2'd3;

  // Response codes of a transfer
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  typedef struct {
    int tag;
    logic [15:0] address;
    logic [1:0] transfer;
    logic write;
    logic [2:0] size;
    logic [2:0] burst;
    logic [3:0] protection;
    logic lock;
    logic [31:0] data;
  } request_t;

  // Settings and results
  laburnum_tb_pkg::random_source noise;
  bit checking;
  int error_count;
  int transfers_done;

  // Requests waiting, and those in the address and data phases
  request_t queue [$];
  request_t address_phase;
  request_t data_phase;
  bit address_valid;
  bit data_valid;
  bit error_first_cycle;
  int next_tag;
  bit in_reset;
  int done_response [int];
  logic [31:0] done_data [int];
  int done_waits [int];
  realtime done_time [int];
  realtime address_end [int];
  int idle_before [int];
  longint last_crossing_end;
  int waits;
  longint cycle;
  event completed;

  initial begin
    checking = 0;
    error_count = 0;
    transfers_done = 0;
    address_valid = 0;
    data_valid = 0;
    error_first_cycle = 0;
    next_tag = 1;
    in_reset = 1;
    waits = 0;
    cycle = 0;
    last_crossing_end = -100;
    hsel = 0;
    haddr = 0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hburst = 0;
    hprot = 4'b0011;
    hmastlock = 0;
    hwdata = 0;
  end

  function automatic void report(string text);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR: %0t ahb: %s", $realtime, text);
    end
  endfunction

  function automatic void abort_all();
    if (data_valid) begin
      done_response[data_phase.tag] = ABORTED;
      done_data[data_phase.tag] = 0;
    end
    if (address_valid) begin
      done_response[address_phase.tag] = ABORTED;
      done_data[address_phase.tag] = 0;
    end
    while (queue.size() > 0) begin
      done_response[queue[0].tag] = ABORTED;
      done_data[queue[0].tag] = 0;
      void'(queue.pop_front());
    end
    address_valid = 0;
    data_valid = 0;
    error_first_cycle = 0;
    ->completed;
  endfunction

  // Queue one transfer and return its tag
  function automatic int post_full(logic [15:0] address, logic write, logic [31:0] data, logic [1:0] transfer,
                                   logic [2:0] size, logic [2:0] burst, logic [3:0] protection, logic lock);
    request_t request;
    request.tag = next_tag;
    request.address = address;
    request.transfer = transfer;
    request.write = write;
    request.size = size;
    request.burst = burst;
    request.protection = protection;
    request.lock = lock;
    request.data = data;
    next_tag++;
    queue.push_back(request);
    return request.tag;
  endfunction

  function automatic int post(logic [15:0] address, logic write, logic [31:0] data, logic [1:0] transfer,
                              logic [2:0] size, logic [2:0] burst);
    return post_full(address, write, data, transfer, size, burst, 4'b0011, 1'b0);
  endfunction

  // Wait for a transfer to end
  task automatic wait_done(int tag, output int response, output logic [31:0] data);
    while (!done_response.exists(tag)) begin
      @(completed);
    end
    response = done_response[tag];
    data = done_data[tag];
    done_response.delete(tag);
    done_data.delete(tag);
  endtask

  // Wait states of a transfer that has ended
  function automatic int wait_states(int tag);
    int count;
    count = done_waits.exists(tag) ? done_waits[tag] : 0;
    done_waits.delete(tag);
    return count;
  endfunction

  // Timing of a transfer that has ended: when its address phase and its response ended
  function automatic realtime address_end_time(int tag);
    realtime value;
    value = address_end.exists(tag) ? address_end[tag] : 0;
    address_end.delete(tag);
    return value;
  endfunction

  function automatic realtime response_time(int tag);
    realtime value;
    value = done_time.exists(tag) ? done_time[tag] : 0;
    done_time.delete(tag);
    return value;
  endfunction

  // Idle cycles between the last access that crossed into the core domain and this one, -1 when it follows at once
  function automatic int idle_cycles(int tag);
    int value;
    value = idle_before.exists(tag) ? idle_before[tag] : -1;
    idle_before.delete(tag);
    return value;
  endfunction

  // DESC_HI, TYPE and TYPE_CLEAR writes and DESC and TYPE reads
  function automatic bit crosses(request_t request);
    if (request.transfer != NONSEQ && request.transfer != SEQ) begin
      return 0;
    end
    if (request.address < 16'h2400) begin
      return !(request.write && request.address < 16'h2000 && !request.address[2]);
    end
    return request.write && request.address == 16'h300C;
  endfunction

  // Single word transfers
  task automatic write(logic [15:0] address, logic [31:0] data, output int response);
    int tag;
    logic [31:0] unused;
    tag = post(address, 1'b1, data, NONSEQ, 3'd2, 3'd0);
    wait_done(tag, response, unused);
  endtask

  task automatic read(logic [15:0] address, output logic [31:0] data, output int response);
    int tag;
    tag = post(address, 1'b0, 32'd0, NONSEQ, 3'd2, 3'd0);
    wait_done(tag, response, data);
  endtask

  // Drive the address phase of a request, or idle
  function automatic void drive_address();
    if (address_valid) begin
      hsel <= 1'b1;
      haddr <= address_phase.address;
      htrans <= address_phase.transfer;
      hwrite <= address_phase.write;
      hsize <= address_phase.size;
      hburst <= address_phase.burst;
      hprot <= address_phase.protection;
      hmastlock <= address_phase.lock;
    end else begin
      // Another subordinate's transfer, which this one must ignore
      hsel <= 1'b0;
      htrans <= 2'(noise.below(4));
      haddr <= 16'(noise.next32());
      hwrite <= noise.chance(50);
      hsize <= 3'(noise.below(8));
      hburst <= 3'(noise.below(8));
      hprot <= 4'(noise.below(16));
      hmastlock <= noise.chance(50);
    end
  endfunction

  // Fabric reset abandons every transfer in progress
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      if (!in_reset) begin
        abort_all();
        in_reset = 1;
      end
      hsel <= 1'b0;
      htrans <= IDLE;
    end else begin
      cycle++;
      in_reset = 0;
      if (checking && ($isunknown(hready) || $isunknown(hresp))) begin
        report("hreadyout or hresp is unknown");
      end

      // Response protocol
      if (!hready && hresp) begin
        if (error_first_cycle) begin
          report("ERROR response held low for more than one cycle");
        end
        error_first_cycle = 1;
      end else if (hready && hresp) begin
        if (!error_first_cycle) begin
          report("ERROR response without its first cycle");
        end
        error_first_cycle = 0;
      end else begin
        if (error_first_cycle) begin
          report("ERROR response cut short");
        end
        error_first_cycle = 0;
      end

      if (!hready && !hresp) begin
        waits++;
      end
      if (!hready && data_valid && (data_phase.transfer == IDLE || data_phase.transfer == BUSY)) begin
        report($sformatf("IDLE or BUSY at %h got a wait state", data_phase.address));
      end

      if (hready) begin
        // Complete the data phase
        if (data_valid) begin
          if (data_phase.transfer == IDLE || data_phase.transfer == BUSY) begin
            if (hresp) begin
              report($sformatf("IDLE or BUSY at %h got ERROR", data_phase.address));
            end
            done_response[data_phase.tag] = OKAY;
            done_data[data_phase.tag] = hrdata;
          end else begin
            if (!data_phase.write && hresp && hrdata !== 32'd0) begin
              report($sformatf("failed read of %h returns %h, not zero", data_phase.address, hrdata));
            end
            done_response[data_phase.tag] = hresp ? ERROR : OKAY;
            done_data[data_phase.tag] = hrdata;
            done_waits[data_phase.tag] = waits;
            done_time[data_phase.tag] = $realtime;
            transfers_done++;
            if (crosses(data_phase)) begin
              last_crossing_end = cycle;
            end
          end
          data_valid = 0;
          ->completed;
        end

        // Move the address phase on
        waits = 0;
        if (address_valid) begin
          address_end[address_phase.tag] = $realtime;
          data_phase = address_phase;
          data_valid = 1;
          hwdata <= address_phase.write ? address_phase.data : 32'hDEAD_BEEF;
        end else begin
          hwdata <= noise.next32();
        end
        address_valid = 0;
        if (queue.size() > 0) begin
          address_phase = queue.pop_front();
          address_valid = 1;
          if (data_valid && crosses(data_phase)) begin
            idle_before[address_phase.tag] = -1;
          end else begin
            idle_before[address_phase.tag] = int'(cycle - last_crossing_end);
          end
        end
        drive_address();
      end
    end
  end

endmodule
