// Replay of a core reset in mid-message
module packer_stream_replay;
  import laburnum_pkg::*;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic head_valid = 1'b0;
  item_control_t head_control = '{kind: ITEM_DATA, literal: 32'h1111_1111};
  logic head_pop;
  logic load_input;
  logic load_first;
  logic load_second;
  lane_bytes_t [LANES-1:0] lane_bytes;
  logic out_valid;
  logic [255:0] out_data;
  logic [31:0] out_keep;
  logic out_last;
  logic [31:0] out_id;
  logic [1:0] out_status;
  logic message_done;
  logic core_rst;

  item_control_t items [$];
  int cycle = 0;

  packer_stream u_dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .head_valid(head_valid),
    .head_control(head_control),
    .head_pop(head_pop),
    .load_input(load_input),
    .load_first(load_first),
    .load_second(load_second),
    .lane_bytes(lane_bytes),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_data(out_data),
    .out_keep(out_keep),
    .out_last(out_last),
    .out_id(out_id),
    .out_status(out_status),
    .message_done(message_done),
    .core_rst(core_rst)
  );

  always #1 core_clk = ~core_clk;

  // Give every lane 15 bytes, so each data item fills two beats
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_bytes[lane].count = 4'd15;
      lane_bytes[lane].bytes = {15{8'(lane + 1)}};
    end
  end

  // Present the queued items in order, away from the rising edge
  logic popped = 1'b0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    popped <= head_pop && head_valid;
  end

  always @(negedge core_clk) begin
    if (popped) begin
      void'(items.pop_front());
    end
    head_valid = items.size() != 0;
    head_control = items.size() != 0 ? items[0] : '{kind: ITEM_DATA, literal: 32'h1111_1111};
  end

  // Print every beat and the port each cycle
  always @(posedge core_clk) begin
    if (out_valid) begin
      $display("beat cycle %0d id %08x last %0d", cycle, out_id, out_last);
    end
    $display("port cycle %0d core_rst %0d out_valid %0d id %08x", cycle, core_rst, out_valid, u_dut.stream_id);
  end

  task automatic push(item_kind_e kind, logic [31:0] literal);
    items.push_back('{kind: kind, literal: literal});
  endtask

  task automatic wait_idle();
    while (items.size() != 0) @(posedge core_clk);
    repeat (12) @(posedge core_clk);
    #0.2;
  endtask

  initial begin
    // Hold the core reset at power-up
    repeat (10) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (4) @(posedge core_clk);
    #0.2;

    // Open message A and leave it after a beat that is not its first
    push(ITEM_START, 32'h0000_000a);
    push(ITEM_DATA, 32'h0);
    push(ITEM_DATA, 32'h0);
    wait_idle();

    // Pulse the core reset for less than a cycle
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #0.5 core_rst_n = 1'b1;
    repeat (6) @(posedge core_clk);
    #0.2;

    // Send message B, then items outside any message
    push(ITEM_START, 32'h0000_000b);
    push(ITEM_DATA, 32'h0);
    push(ITEM_END, 32'h0);
    push(ITEM_DATA, 32'h0);
    push(ITEM_DATA, 32'h0);
    push(ITEM_END, 32'h0);
    wait_idle();

    // Reset again soon after
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #0.5 core_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);
    $finish;
  end

endmodule
