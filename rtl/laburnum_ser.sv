// Laburnum-SER message serializer
module laburnum_ser
  import laburnum_pkg::*;
(
  // Clocks and resets
  input  logic core_clk,
  input  logic fabric_clk,
  input  logic core_rst_n,
  input  logic fabric_rst_n,

  // Command stream
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [127:0] cmd_data,

  // AXI4 read master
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

  // Output stream
  output logic out_valid,
  input  logic out_ready,
  output logic [255:0] out_data,
  output logic [31:0] out_keep,
  output logic out_last,
  output logic [31:0] out_id,
  output logic [1:0] out_status,

  // AHB-Lite subordinate
  input  logic ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  // Burst, protection and lock carry no meaning for this subordinate
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  input  logic ahb_hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  // Scan
  input  logic scan_en,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chains are stitched after synthesis
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // Synchronized resets
  logic core_rst;
  logic fabric_rst;
  logic core_rst_fabric;
  logic fabric_rst_core;

  // Commands
  logic command_valid;
  logic command_ready;
  logic [127:0] command_data;

  // Schema clients
  logic [3:0] emit_bank_valid;
  logic [3:0][7:0] emit_bank_address;
  logic [3:0] emit_bank_grant;
  logic [3:0][63:0] emit_bank_data;
  logic emit_type_valid;
  logic [7:0] emit_type_address;
  logic emit_type_grant;
  logic [31:0] emit_type_data;
  logic emit_type_known;
  logic [3:0] length_bank_valid;
  logic [3:0][7:0] length_bank_address;
  logic [3:0] length_bank_grant;
  logic [3:0][63:0] length_bank_data;
  logic length_type_valid;
  logic [7:0] length_type_address;
  logic length_type_grant;
  logic [31:0] length_type_data;
  logic length_type_known;
  logic command_start;
  logic message_done;
  logic schema_write_waiting;
  logic commands_active;

  // Schema crossing
  logic schema_request_valid;
  schema_request_t schema_request;
  logic schema_response_valid;
  logic [63:0] schema_response_data;

  // Emit stream and read-data banks
  logic slot_valid;
  emit_slot_t slot;
  logic slot_ready;
  logic [3:0] buffer_read_valid;
  logic [3:0][5:0] buffer_read_line;
  logic [3:0][63:0] buffer_read_data;
  logic release_valid;
  logic [BUFFER_LINES-1:0] release_mask;

  // Lanes and packer
  logic head_valid;
  item_control_t head_control;
  lane_value_t [LANES-1:0] head_lanes;
  logic head_pop;
  logic load_input;
  logic load_first;
  logic load_second;
  lane_bytes_t [LANES-1:0] lane_bytes;
  logic beat_valid;
  output_beat_t beat;
  logic beat_free;
  logic message_free;

  // Synchronize each reset into both clocks
  reset_sync u_core_reset (
    .clk(core_clk),
    .reset_n_in(core_rst_n),
    .test_mode(test_mode),
    .reset_out(core_rst)
  );

  reset_sync u_fabric_reset (
    .clk(fabric_clk),
    .reset_n_in(fabric_rst_n),
    .test_mode(test_mode),
    .reset_out(fabric_rst)
  );

  reset_sync u_core_reset_fabric (
    .clk(fabric_clk),
    .reset_n_in(core_rst_n),
    .test_mode(test_mode),
    .reset_out(core_rst_fabric)
  );

  reset_sync u_fabric_reset_core (
    .clk(core_clk),
    .reset_n_in(fabric_rst_n),
    .test_mode(test_mode),
    .reset_out(fabric_rst_core)
  );

  // Command input
  cmd_queue u_cmd_queue (
    .clk(core_clk),
    .rst(core_rst),
    .test_enable(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .command_valid(command_valid),
    .command_ready(command_ready),
    .command_data(command_data)
  );

  // Traversal, AXI reads and read buffer
  walker u_walker (
    .clk(core_clk),
    .rst(core_rst),
    .test_enable(scan_en),
    .command_valid(command_valid),
    .command_ready(command_ready),
    .command_data(command_data),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arcache(m_axi_arcache),
    .m_axi_arprot(m_axi_arprot),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .emit_bank_valid(emit_bank_valid),
    .emit_bank_address(emit_bank_address),
    .emit_bank_grant(emit_bank_grant),
    .emit_bank_data(emit_bank_data),
    .emit_type_valid(emit_type_valid),
    .emit_type_address(emit_type_address),
    .emit_type_grant(emit_type_grant),
    .emit_type_data(emit_type_data),
    .emit_type_known(emit_type_known),
    .length_bank_valid(length_bank_valid),
    .length_bank_address(length_bank_address),
    .length_bank_grant(length_bank_grant),
    .length_bank_data(length_bank_data),
    .length_type_valid(length_type_valid),
    .length_type_address(length_type_address),
    .length_type_grant(length_type_grant),
    .length_type_data(length_type_data),
    .length_type_known(length_type_known),
    .command_start(command_start),
    .schema_write_waiting(schema_write_waiting),
    .slot_valid(slot_valid),
    .slot(slot),
    .slot_ready(slot_ready),
    .buffer_read_valid(buffer_read_valid),
    .buffer_read_line(buffer_read_line),
    .buffer_read_data(buffer_read_data),
    .release_valid(release_valid),
    .release_mask(release_mask)
  );

  // Schema banks and type table
  schema_store u_schema_store (
    .clk(core_clk),
    .rst(core_rst),
    .test_enable(scan_en),
    .emit_bank_valid(emit_bank_valid),
    .emit_bank_address(emit_bank_address),
    .emit_bank_grant(emit_bank_grant),
    .emit_bank_data(emit_bank_data),
    .emit_type_valid(emit_type_valid),
    .emit_type_address(emit_type_address),
    .emit_type_grant(emit_type_grant),
    .emit_type_data(emit_type_data),
    .emit_type_known(emit_type_known),
    .length_bank_valid(length_bank_valid),
    .length_bank_address(length_bank_address),
    .length_bank_grant(length_bank_grant),
    .length_bank_data(length_bank_data),
    .length_type_valid(length_type_valid),
    .length_type_address(length_type_address),
    .length_type_grant(length_type_grant),
    .length_type_data(length_type_data),
    .length_type_known(length_type_known),
    .command_start(command_start),
    .message_done(message_done),
    .schema_write_waiting(schema_write_waiting),
    .commands_active(commands_active),
    .request_valid(schema_request_valid),
    .request(schema_request),
    .response_valid(schema_response_valid),
    .response_data(schema_response_data)
  );

  // AHB-Lite register map and crossing
  schema_loader u_schema_loader (
    .fabric_clk(fabric_clk),
    .fabric_rst(fabric_rst),
    .core_rst_fabric(core_rst_fabric),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .fabric_rst_core(fabric_rst_core),
    .test_enable(scan_en),
    .schema_write_waiting(schema_write_waiting),
    .commands_active(commands_active),
    .request_valid(schema_request_valid),
    .request(schema_request),
    .response_valid(schema_response_valid),
    .response_data(schema_response_data)
  );

  // Field extraction
  field_extractor u_field_extractor (
    .clk(core_clk),
    .rst(core_rst),
    .test_enable(scan_en),
    .slot_valid(slot_valid),
    .slot(slot),
    .slot_ready(slot_ready),
    .buffer_read_valid(buffer_read_valid),
    .buffer_read_line(buffer_read_line),
    .buffer_read_data(buffer_read_data),
    .release_valid(release_valid),
    .release_mask(release_mask),
    .head_valid(head_valid),
    .head_control(head_control),
    .head_lanes(head_lanes),
    .head_pop(head_pop)
  );

  // Encode lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    encode_lane u_encode_lane (
      .clk(core_clk),
      .rst(core_rst),
      .test_enable(scan_en),
      .load_input(load_input),
      .load_first(load_first),
      .load_second(load_second),
      .lane_in(head_lanes[lane]),
      .lane_out(lane_bytes[lane])
    );
  end

  // Byte packing
  byte_packer #(
    .BEAT_CREDITS(OUTPUT_BEATS),
    .MESSAGE_CREDITS(OUTPUT_MESSAGES)
  ) u_byte_packer (
    .clk(core_clk),
    .rst(core_rst),
    .test_enable(scan_en),
    .head_valid(head_valid),
    .head_control(head_control),
    .head_pop(head_pop),
    .load_input(load_input),
    .load_first(load_first),
    .load_second(load_second),
    .lane_bytes(lane_bytes),
    .beat_valid(beat_valid),
    .beat(beat),
    .beat_free(beat_free),
    .message_free(message_free)
  );

  // Output buffers and port
  out_stream #(
    .MESSAGES(OUTPUT_MESSAGES)
  ) u_out_stream (
    .clk(core_clk),
    .rst(core_rst),
    .test_enable(scan_en),
    .beat_valid(beat_valid),
    .beat(beat),
    .beat_free(beat_free),
    .message_free(message_free),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_keep(out_keep),
    .out_last(out_last),
    .out_id(out_id),
    .out_status(out_status),
    .message_done(message_done)
  );

  // Tie scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
