// Known outputs of a walker pass

// Tell whether a vector holds no unknown bit
`define KNOWN(signal) ((^(signal)) !== 1'bx)

module pass_check
  import laburnum_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic test_enable,
  input logic start_ready,
  input logic idle,
  input logic done_valid,
  input logic [1:0] done_status,
  input logic [3:0] bank_valid,
  input logic [3:0][7:0] bank_address,
  input logic type_valid,
  input logic [7:0] type_address,
  input logic request_valid,
  input logic [42:0] request_line,
  input logic [1:0] request_length,
  input read_tag_t request_tag,
  input logic read_valid,
  input logic [5:0] read_line,
  input logic [3:0] read_banks,
  input logic cache_valid,
  input logic cache_write,
  input logic [7:0] cache_index,
  input logic [31:0] cache_size,
  input logic slot_valid,
  input emit_slot_t slot,
  input logic release_valid,
  input logic [BUFFER_LINES-1:0] release_mask
);

  logic started = 1'b0;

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

  // Keep the unknown command out of every output in every cycle
  always_comb begin
    if (started) begin
      state_known: assert (`KNOWN({start_ready, idle, done_valid, done_status}));
      bank_known: assert (`KNOWN({bank_valid, bank_address}));
      type_known: assert (`KNOWN({type_valid, type_address}));
      request_known: assert (`KNOWN({request_valid, request_line, request_length, request_tag}));
      read_known: assert (`KNOWN({read_valid, read_line, read_banks}));
      cache_known: assert (`KNOWN({cache_valid, cache_write, cache_index, cache_size}));
      slot_known: assert (`KNOWN({slot_valid, slot}));
      release_known: assert (`KNOWN({release_valid, release_mask}));
    end
  end

endmodule

// Known ports of the stack
module stack_check (
  input logic clk,
  input logic read_enable,
  input logic [5:0] read_address,
  input logic write_enable,
  input logic [5:0] write_address,
  input logic [63:0] write_data
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Keep the contents and the read words the same for every value of the unknown command
  always_comb begin
    if (started) begin
      stack_enable_known: assert (`KNOWN({read_enable, write_enable}));
      stack_read_known: assert (!read_enable || `KNOWN(read_address));
      stack_write_known: assert (!write_enable || `KNOWN({write_address, write_data}));
    end
  end

endmodule

bind walker_pass pass_check u_pass_check (.*);
bind sram_tp_64x64 stack_check u_stack_check (.*);
