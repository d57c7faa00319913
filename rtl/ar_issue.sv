// AXI read address issue
module ar_issue
  import laburnum_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  // Read requests of the two passes, indexed by AXI ID
  input  logic [1:0] request_valid,
  input  logic [1:0][42:0] request_line,
  input  logic [1:0][1:0] request_length,
  input  read_tag_t [1:0] request_tag,
  output logic [1:0] request_accept,

  // Line reservation in the read buffer
  input  logic [1:0][6:0] line_room,
  input  logic [3:0] pool_lines,
  output logic reserve_valid,
  output logic reserve_id,
  output logic [1:0] reserve_length,
  output read_tag_t reserve_tag,
  input  logic read_done,

  // AXI read address channel
  output logic m_axi_arid,
  output logic [47:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  output logic [3:0] m_axi_arcache,
  output logic [2:0] m_axi_arprot,
  output logic m_axi_arvalid,
  input  logic m_axi_arready
);

  logic [4:0] outstanding;
  logic last_emit;
  logic [1:0] fits;
  logic string_waiting;
  logic [1:0] eligible;
  logic choose_emit;
  logic accept;
  logic [42:0] line_q;
  logic [1:0] length_q;
  logic id_q;

  logic address_clk;

  // Check room for each request
  for (genvar id = 0; id < 2; id++) begin : g_fit
    assign fits[id] = line_room[id] > 7'(request_length[id]) && pool_lines > 4'(request_length[id]);
  end

  // Hold the length pass while a string read waits for room
  assign string_waiting = request_valid[ID_EMIT] && request_tag[ID_EMIT].string_data;

  // Take one request when the address register is empty
  assign eligible = request_valid & fits & {2{!m_axi_arvalid && outstanding < 5'(MAX_OUTSTANDING)}}
                  & {1'b1, !string_waiting};
  assign choose_emit = eligible[ID_EMIT] && (!eligible[ID_LENGTH] || !last_emit);
  assign accept = eligible != 2'b00;
  assign request_accept[ID_EMIT] = choose_emit;
  assign request_accept[ID_LENGTH] = eligible[ID_LENGTH] && !choose_emit;

  // Reserve the lines a cycle later; the next accept waits for the address register to empty, so it sees the reservation.
  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_valid <= 1'b0;
    end else begin
      reserve_valid <= accept;
    end
  end

  always_ff @(posedge address_clk) begin
    reserve_id <= choose_emit;
    reserve_length <= request_length[choose_emit];
    reserve_tag <= request_tag[choose_emit];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_arvalid <= 1'b0;
      outstanding <= 5'd0;
      last_emit <= 1'b0;
    end else begin
      m_axi_arvalid <= accept || (m_axi_arvalid && !m_axi_arready);
      outstanding <= outstanding + 5'(accept) - 5'(read_done);
      if (accept) begin
        last_emit <= choose_emit;
      end
    end
  end

  clock_gate u_address_gate (
    .clk(clk),
    .enable(accept),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    line_q <= request_line[choose_emit];
    length_q <= request_length[choose_emit];
    id_q <= choose_emit;
  end

  // Fixed attributes of every read
  assign m_axi_arid = id_q;
  assign m_axi_araddr = {line_q, 5'd0};
  assign m_axi_arlen = {6'd0, length_q};
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'd1;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot = 3'b000;

endmodule
