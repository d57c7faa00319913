// Walker pass with an unknown command while not valid

module command_pass
  import laburnum_pkg::*;
#(
  parameter bit EMIT = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic start_valid,
  input  walker_command_t start_command,
  output logic start_ready,
  input  logic schema_changing,
  output logic idle,
  output logic done_valid,
  output logic [1:0] done_status,
  output logic [3:0] bank_valid,
  output logic [3:0][7:0] bank_address,
  input  logic [3:0] bank_grant,
  input  logic [3:0][63:0] bank_data,
  output logic type_valid,
  output logic [7:0] type_address,
  input  logic type_grant,
  input  logic [31:0] type_data,
  input  logic type_known,
  output logic request_valid,
  output logic [42:0] request_line,
  output logic [1:0] request_length,
  output read_tag_t request_tag,
  input  logic request_accept,
  input  read_beat_t beat,
  input  logic [255:0] beat_data,
  output logic read_valid,
  output logic [5:0] read_line,
  output logic [3:0] read_banks,
  input  logic read_grant,
  input  logic [255:0] read_data,
  output logic cache_valid,
  output logic cache_write,
  output logic [7:0] cache_index,
  output logic [31:0] cache_size,
  input  logic cache_ready,
  input  logic cache_result_valid,
  input  logic [31:0] cache_result,
  output logic slot_valid,
  output emit_slot_t slot,
  input  logic slot_ready,
  output logic release_valid,
  output logic [BUFFER_LINES-1:0] release_mask
);

  logic seen = 1'b0;

  // The proof script drives this undriven vector with unknown bits
  walker_command_t command_unknown;

  // Note a command since the last reset
  always_ff @(posedge clk) begin
    if (rst) begin
      seen <= 1'b0;
    end else if (start_valid) begin
      seen <= 1'b1;
    end
  end

  // Give the pass an unknown command until its first start since the reset
  walker_pass #(
    .EMIT(EMIT)
  ) u_pass (
    .start_command(start_valid || seen ? start_command : command_unknown),
    .*
  );

endmodule
