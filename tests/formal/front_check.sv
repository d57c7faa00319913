// Known commands at the walker's front

// Tell whether a vector holds no unknown bit
`define KNOWN(signal) ((^(signal)) !== 1'bx)

module front_check
  import laburnum_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic test_enable,
  input logic command_ready,
  input logic command_start,
  input logic length_type_valid,
  input logic [7:0] length_type_address,
  input logic [1:0] front,
  input logic cache_select,
  input logic emit_select,
  input logic length_start,
  input walker_command_t taken,
  input logic handoff_valid,
  input walker_command_t handoff
);

  logic started = 1'b0;
  logic length_seen;
  logic emit_seen;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Start from a reset, scan off
  always_comb begin
    assume (!test_enable);
    if (!started) begin
      assume (rst);
    end
  end

  // Note a command given to each pass since the last reset
  always_ff @(posedge clk) begin
    if (rst || !started) begin
      length_seen <= 1'b0;
      emit_seen <= 1'b0;
    end else begin
      length_seen <= length_seen || length_start;
      emit_seen <= emit_seen || handoff_valid;
    end
  end

  // Keep the unknown command data out of every output and out of each pass's command once given
  always_comb begin
    if (started) begin
      command_ready_known: assert (`KNOWN({command_ready, command_start}));
      type_read_known: assert (`KNOWN({length_type_valid, length_type_address}));
      front_known: assert (`KNOWN({front, cache_select, emit_select}));
      length_start_known: assert (`KNOWN(length_start));
      handoff_valid_known: assert (`KNOWN(handoff_valid));
      length_select_known: assert (`KNOWN(taken.cache_select));
      taken_known: assert (!(length_start || length_seen) || `KNOWN(taken));
      handoff_known: assert (!(handoff_valid || emit_seen) || `KNOWN(handoff));
    end
  end

endmodule

bind walker front_check u_front_check (.*, .front(2'(front)));
