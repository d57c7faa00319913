// Emit pass for the equivalence check of a mutant
module emit_pass
  import laburnum_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  // Command; its cache select is used by the walker, not here
  input  logic start_valid,
  input  walker_command_t start_command,
  output logic start_ready,
  // Only the emit pass keeps the flags that a schema write clears
  input  logic schema_changing,
  output logic idle,
  output logic done_valid,
  output logic [1:0] done_status,

  // Schema banks and type table
  output logic [3:0] bank_valid,
  output logic [3:0][7:0] bank_address,
  input  logic [3:0] bank_grant,
  input  logic [3:0][63:0] bank_data,
  output logic type_valid,
  output logic [7:0] type_address,
  input  logic type_grant,
  input  logic [31:0] type_data,
  input  logic type_known,

  // Read requests and captured beats
  output logic request_valid,
  output logic [42:0] request_line,
  output logic [1:0] request_length,
  output read_tag_t request_tag,
  input  logic request_accept,
  input  read_beat_t beat,
  input  logic [255:0] beat_data,

  // Read-data banks
  output logic read_valid,
  output logic [5:0] read_line,
  output logic [3:0] read_banks,
  input  logic read_grant,
  input  logic [255:0] read_data,

  // Length cache
  output logic cache_valid,
  output logic cache_write,
  output logic [7:0] cache_index,
  output logic [31:0] cache_size,
  input  logic cache_ready,
  input  logic cache_result_valid,
  input  logic [31:0] cache_result,

  // Emit stream, tied off in the length pass
  output logic slot_valid,
  output emit_slot_t slot,
  input  logic slot_ready,

  // Direct line release
  output logic release_valid,
  output logic [BUFFER_LINES-1:0] release_mask
);

  walker_pass #(
    .EMIT(1'b1)
  ) u_emit_pass (.*);

endmodule
