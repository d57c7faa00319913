// Command stream driver
`timescale 1ns / 1ps
module command_driver (
  input  logic clk,
  input  logic rst_n,
  output logic cmd_valid,
  output logic [127:0] cmd_data,
  input  logic cmd_ready
);
  import laburnum_tb_pkg::*;

  // Settings, written by the test
  scoreboard board;
  random_source rng;
  random_source noise;
  int valid_percent;
  bit hold_in_reset;
  bit checking;

  // Results
  int error_count;
  int sent;
  longint cycle;
  realtime last_accept_time;

  bit [127:0] queue [$];
  string labels [$];
  bit presenting;

  initial begin
    valid_percent = 100;
    hold_in_reset = 0;
    checking = 0;
    error_count = 0;
    sent = 0;
    cycle = 0;
    last_accept_time = 0;
    presenting = 0;
    cmd_valid = 0;
    cmd_data = 0;
  end

  function automatic void report(string text);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR: %0t command: %s", $realtime, text);
    end
  endfunction

  function automatic void push(bit [127:0] command, string label);
    queue.push_back(command);
    labels.push_back(label);
  endfunction

  function automatic int pending();
    return queue.size();
  endfunction

  // Drop what the far end held when its reset came
  function automatic void drop_all();
    queue.delete();
    labels.delete();
    presenting = 0;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (checking && $isunknown(cmd_ready)) begin
      report("cmd_ready is unknown");
    end
    if (!rst_n) begin
      // Offer a command through the reset when asked, to show that none is taken
      if (!hold_in_reset) begin
        presenting = 0;
      end else if (!presenting && queue.size() > 0) begin
        presenting = 1;
      end
      cmd_valid <= presenting;
      if (presenting) begin
        cmd_data <= queue[0];
      end
    end else begin
      // Handshake
      if (presenting && cmd_ready) begin
        board.accept(queue[0], cycle, labels[0]);
        last_accept_time = $realtime;
        void'(queue.pop_front());
        void'(labels.pop_front());
        sent++;
        presenting = 0;
      end

      // Next command, with optional gaps
      if (!presenting && queue.size() > 0 && (valid_percent >= 100 || rng.chance(valid_percent))) begin
        presenting = 1;
      end
      cmd_valid <= presenting;
      if (presenting) begin
        cmd_data <= queue[0];
      end else begin
        // The payload before a transfer must not matter
        cmd_data <= {noise.next64(), noise.next64()};
      end
    end
  end

endmodule
