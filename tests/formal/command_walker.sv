// Walker with unknown command data while not valid

module command_walker
  import laburnum_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic command_valid,
  output logic command_ready,
  input  logic [127:0] command_data,
  output logic m_axi_arid,
  output logic [47:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  output logic [3:0] m_axi_arcache,
  output logic [2:0] m_axi_arprot,
  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  input  logic m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast,
  input  logic m_axi_rvalid,
  output logic m_axi_rready,
  output logic [3:0] emit_bank_valid,
  output logic [3:0][7:0] emit_bank_address,
  input  logic [3:0] emit_bank_grant,
  input  logic [3:0][63:0] emit_bank_data,
  output logic emit_type_valid,
  output logic [7:0] emit_type_address,
  input  logic emit_type_grant,
  input  logic [31:0] emit_type_data,
  input  logic emit_type_known,
  output logic [3:0] length_bank_valid,
  output logic [3:0][7:0] length_bank_address,
  input  logic [3:0] length_bank_grant,
  input  logic [3:0][63:0] length_bank_data,
  output logic length_type_valid,
  output logic [7:0] length_type_address,
  input  logic length_type_grant,
  input  logic [31:0] length_type_data,
  input  logic length_type_known,
  output logic command_start,
  input  logic schema_write_waiting,
  output logic slot_valid,
  output emit_slot_t slot,
  input  logic slot_ready,
  input  logic [3:0] buffer_read_valid,
  input  logic [3:0][5:0] buffer_read_line,
  output logic [3:0][63:0] buffer_read_data,
  input  logic release_valid,
  input  logic [BUFFER_LINES-1:0] release_mask
);

  // The proof script drives this undriven vector with unknown bits
  logic [127:0] command_unknown;

  // Give the walker unknown command data while no command is valid
  walker u_walker (
    .command_data(command_valid ? command_data : command_unknown),
    .*
  );

endmodule
