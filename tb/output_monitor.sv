// Output stream monitor
`timescale 1ns / 1ps
module output_monitor (
  input  logic clk,
  input  logic rst_n,
  input  logic out_valid,
  output logic out_ready,
  input  logic [255:0] out_data,
  input  logic [31:0] out_keep,
  input  logic out_last,
  input  logic [31:0] out_id,
  input  logic [1:0] out_status
);
  import laburnum_tb_pkg::*;

  // Settings, written by the test
  scoreboard board;
  random_source rng;
  int ready_percent;
  bit checking;
  int stall_limit;

  // Results
  int error_count;
  int beats;
  int messages;
  longint cycle;
  longint last_progress;
  realtime last_end_time;

  // Message being received
  byte unsigned bytes [$];
  longint beat_cycles [$];
  int message_beats;
  longint first_cycle;
  logic [31:0] message_id;
  bit waiting;
  logic [255:0] held_data;
  logic [31:0] held_keep;
  logic held_last;
  logic [31:0] held_id;
  logic [1:0] held_status;

  initial begin
    ready_percent = 100;
    checking = 0;
    stall_limit = 60000;
    error_count = 0;
    beats = 0;
    messages = 0;
    cycle = 0;
    last_progress = 0;
    last_end_time = 0;
    message_beats = 0;
    first_cycle = 0;
    message_id = 0;
    waiting = 0;
    out_ready = 0;
  end

  function automatic void report(string text);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR: %0t output: %s", $realtime, text);
    end
  endfunction

  // Forget a partial message
  function automatic void drop_partial();
    bytes.delete();
    beat_cycles.delete();
    message_beats = 0;
    waiting = 0;
  endfunction

  function automatic bit keep_contiguous(logic [31:0] keep);
    return ((keep + 33'd1) & keep) == 0;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      drop_partial();
      last_progress = cycle;
    end else begin
      if (checking && $isunknown(out_valid)) begin
        report("out_valid is unknown");
      end

      // Beats must hold while they wait
      if (checking && waiting && out_valid !== 1'b1) begin
        report("out_valid fell before its handshake");
      end
      if (checking && waiting && out_valid === 1'b1 && (out_keep !== held_keep || out_last !== held_last ||
          out_id !== held_id || out_status !== held_status)) begin
        report("a waiting beat changed");
      end
      if (checking && waiting && out_valid === 1'b1) begin
        for (int k = 0; k < 32; k++) begin
          if (held_keep[k] && out_data[8*k +: 8] !== held_data[8*k +: 8]) begin
            report($sformatf("byte %0d of a waiting beat changed", k));
            break;
          end
        end
      end

      if (out_valid === 1'b1 && out_ready) begin
        beats++;
        last_progress = cycle;
        waiting = 0;
        if (checking && ($isunknown(out_keep) || $isunknown(out_last) || $isunknown(out_id) ||
            $isunknown(out_status))) begin
          report("a beat carries unknown control bits");
        end
        if (!keep_contiguous(out_keep)) begin
          report($sformatf("out_keep %h is not contiguous from byte 0", out_keep));
        end
        if (!out_last && out_keep != 32'hFFFF_FFFF) begin
          report($sformatf("beat with out_keep %h before the last beat", out_keep));
        end
        if (out_keep == 32'd0 && message_beats != 0) begin
          report($sformatf("an empty beat follows %0d beats of a message", message_beats));
        end
        if (!out_last && out_status != 2'd0) begin
          report($sformatf("out_status %0d before out_last", out_status));
        end
        if (message_beats == 0) begin
          first_cycle = cycle;
          message_id = out_id;
          if (board.outstanding() == 0) begin
            report($sformatf("beat of id %h with no command outstanding", out_id));
          end else if (out_id != board.next_id()) begin
            report($sformatf("beat of id %h, expected id %h", out_id, board.next_id()));
          end
        end else if (out_id != message_id) begin
          report($sformatf("out_id changed from %h to %h within a message", message_id, out_id));
        end
        for (int k = 0; k < 32; k++) begin
          if (out_keep[k]) begin
            if (checking && $isunknown(out_data[8*k +: 8])) begin
              report($sformatf("byte %0d of a beat is unknown", k));
            end
            bytes.push_back(out_data[8*k +: 8]);
          end
        end
        beat_cycles.push_back(cycle);
        message_beats++;
        if (out_last) begin
          messages++;
          last_end_time = $realtime;
          board.complete(bytes, out_status, message_id, first_cycle, cycle, message_beats, beat_cycles);
          drop_partial();
        end
      end else if (out_valid === 1'b1) begin
        waiting = 1;
        held_data = out_data;
        held_keep = out_keep;
        held_last = out_last;
        held_id = out_id;
        held_status = out_status;
      end

      // Hang detection
      if (board.outstanding() == 0) begin
        last_progress = cycle;
      end else if (cycle - last_progress > stall_limit) begin
        report($sformatf("no output beat for %0d cycles with %0d commands outstanding", stall_limit,
                         board.outstanding()));
        last_progress = cycle;
      end

      out_ready <= (ready_percent >= 100) ? 1'b1 : rng.chance(ready_percent);
    end
  end

endmodule
