// Object graph walker
module walker
  import laburnum_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  // Commands from the queue
  input  logic command_valid,
  output logic command_ready,
  input  logic [127:0] command_data,

  // AXI read master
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
  // Beats are counted from arlen, so rlast is not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic m_axi_rlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic m_axi_rvalid,
  output logic m_axi_rready,

  // Schema reads of the emit pass
  output logic [3:0] emit_bank_valid,
  output logic [3:0][7:0] emit_bank_address,
  input  logic [3:0] emit_bank_grant,
  input  logic [3:0][63:0] emit_bank_data,
  output logic emit_type_valid,
  output logic [7:0] emit_type_address,
  input  logic emit_type_grant,
  input  logic [31:0] emit_type_data,
  input  logic emit_type_known,

  // Schema reads of the length pass
  output logic [3:0] length_bank_valid,
  output logic [3:0][7:0] length_bank_address,
  input  logic [3:0] length_bank_grant,
  input  logic [3:0][63:0] length_bank_data,
  output logic length_type_valid,
  output logic [7:0] length_type_address,
  input  logic length_type_grant,
  input  logic [31:0] length_type_data,
  input  logic length_type_known,

  // Command accounting
  output logic command_start,
  input  logic schema_write_waiting,

  // Emit stream
  output logic slot_valid,
  output emit_slot_t slot,
  input  logic slot_ready,

  // Read-data banks for the extractor
  input  logic [3:0] buffer_read_valid,
  input  logic [3:0][5:0] buffer_read_line,
  output logic [3:0][63:0] buffer_read_data,
  input  logic release_valid,
  input  logic [BUFFER_LINES-1:0] release_mask
);

  typedef enum logic [1:0] {
    FRONT_IDLE,
    FRONT_TYPE,
    FRONT_DECIDE,
    FRONT_LENGTH
  } front_e;

  // Command intake
  front_e front;
  walker_command_t taken;
  logic [127:0] taken_data;
  logic taken_known;
  logic taken_overrun;
  type_entry_t arriving_entry;
  logic cache_select;
  logic emit_select;
  logic front_request;
  logic malformed;
  logic handoff_valid;
  walker_command_t handoff;
  logic length_start;
  logic emit_start;

  // Pass ports
  logic [1:0] pass_idle;
  logic [1:0] pass_ready;
  logic [1:0] pass_done;
  logic [1:0][1:0] pass_status;
  logic length_pass_type_valid;
  logic [7:0] length_pass_type_address;
  logic [1:0] request_valid;
  logic [1:0][42:0] request_line;
  logic [1:0][1:0] request_length;
  read_tag_t [1:0] request_tag;
  logic [1:0] request_accept;
  read_beat_t beat;
  logic [1:0] beat_own;
  read_beat_t [1:0] pass_beat;
  logic [255:0] beat_data;
  logic [1:0] read_valid;
  logic [1:0][5:0] read_line;
  logic [1:0][3:0] read_banks;
  logic [1:0] read_grant;
  logic [255:0] read_data;
  logic [1:0] cache_valid;
  logic [1:0] cache_write;
  logic [1:0][7:0] cache_index;
  logic [1:0][31:0] cache_size;
  logic length_cache_ready;
  logic length_result_valid;
  logic [31:0] length_result;
  logic emit_result_valid;
  logic [31:0] emit_result;
  logic length_release_valid;
  logic [BUFFER_LINES-1:0] length_release_mask;
  // Each pass drives the outputs of the other's role as constants
  /* verilator lint_off UNUSEDSIGNAL */
  logic length_slot_valid;
  emit_slot_t length_slot;
  logic emit_release_valid;
  logic [BUFFER_LINES-1:0] emit_release_mask;
  logic [1:0] unused_cache_write;
  logic [1:0][31:0] unused_cache_size;
  /* verilator lint_on UNUSEDSIGNAL */

  // Read buffer and AR issue
  logic [1:0][6:0] line_room;
  logic [3:0] pool_lines;
  logic reserve_valid;
  logic reserve_id;
  logic [1:0] reserve_length;
  read_tag_t reserve_tag;
  logic read_done;

  logic taken_clk;
  logic handoff_clk;

  // Start a command when the length side is free and no schema write waits
  assign front_request = front == FRONT_IDLE && command_valid && !schema_write_waiting && !handoff_valid && pass_idle[ID_LENGTH];
  assign command_ready = front_request && length_type_grant;
  assign command_start = command_ready;
  assign length_type_valid = front_request || length_pass_type_valid;
  assign length_type_address = front_request ? command_data[71:64] : length_pass_type_address;

  clock_gate u_taken_gate (
    .clk(clk),
    .enable(command_ready || front == FRONT_TYPE),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(taken_clk)
  );

  assign arriving_entry = type_entry_t'(length_type_data);

  // Check the root's last line as the entry arrives. The line address wraps in m_axi_araddr, so a root past the top would read from address 0.
  always_ff @(posedge taken_clk) begin
    if (front == FRONT_TYPE) begin
      taken.entry <= arriving_entry;
      taken_known <= length_type_known;
      taken_overrun <= taken_data[47:10] == '1 && 6'(taken_data[9:5]) + 6'(arriving_entry.lines) > 6'd32;
    end else begin
      taken_data <= command_data;
      taken.entry <= '0;
      taken_known <= 1'b0;
      taken_overrun <= 1'b0;
    end
  end

  assign malformed = taken_data[127:104] != 24'd0 || taken_data[63:48] != 16'd0 || taken_data[4:0] != 5'd0;

  always_comb begin
    taken.request_id = taken_data[103:72];
    taken.line = taken_data[47:5];
    taken.type_index = taken_data[71:64];
    taken.cache_select = cache_select;
    taken.status = malformed || taken_overrun || !taken_known ? STATUS_SCHEMA : STATUS_OK;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      front <= FRONT_IDLE;
      cache_select <= 1'b0;
    end else begin
      case (front)
        FRONT_IDLE: begin
          if (command_ready) begin
            cache_select <= !cache_select;
            front <= FRONT_TYPE;
          end
        end
        FRONT_TYPE: begin
          front <= FRONT_DECIDE;
        end
        FRONT_DECIDE: begin
          front <= taken.status == STATUS_OK && taken.entry.has_messages ? FRONT_LENGTH : FRONT_IDLE;
        end
        default: begin
          if (pass_done[ID_LENGTH]) begin
            front <= FRONT_IDLE;
          end
        end
      endcase
    end
  end

  assign length_start = front == FRONT_DECIDE && taken.status == STATUS_OK && taken.entry.has_messages;

  // Hand the command to the emit pass in order, when it is idle or moves to the root that it opened early
  assign emit_start = handoff_valid && pass_ready[ID_EMIT];

  always_ff @(posedge clk) begin
    if (emit_start) begin
      emit_select <= handoff.cache_select;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      handoff_valid <= 1'b0;
    end else if (front == FRONT_DECIDE && !length_start || front == FRONT_LENGTH && pass_done[ID_LENGTH]) begin
      handoff_valid <= 1'b1;
    end else if (emit_start) begin
      handoff_valid <= 1'b0;
    end
  end

  clock_gate u_handoff_gate (
    .clk(clk),
    .enable(front == FRONT_DECIDE || front == FRONT_LENGTH && pass_done[ID_LENGTH]),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(handoff_clk)
  );

  always_ff @(posedge handoff_clk) begin
    handoff <= taken;
    if (front == FRONT_LENGTH) begin
      handoff.status <= pass_status[ID_LENGTH];
    end
  end

  // Give each pass its own copy of the beat's valid bit
  always_comb begin
    for (int id = 0; id < 2; id++) begin
      pass_beat[id] = beat;
      pass_beat[id].valid = beat_own[id];
    end
  end

  // Length pass
  walker_pass #(
    .EMIT(1'b0)
  ) u_length_pass (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .start_valid(length_start),
    .start_command(taken),
    .start_ready(pass_ready[ID_LENGTH]),
    .schema_changing(1'b0),
    .idle(pass_idle[ID_LENGTH]),
    .done_valid(pass_done[ID_LENGTH]),
    .done_status(pass_status[ID_LENGTH]),
    .bank_valid(length_bank_valid),
    .bank_address(length_bank_address),
    .bank_grant(length_bank_grant),
    .bank_data(length_bank_data),
    .type_valid(length_pass_type_valid),
    .type_address(length_pass_type_address),
    .type_grant(length_type_grant && !front_request),
    .type_data(length_type_data),
    .type_known(length_type_known),
    .request_valid(request_valid[ID_LENGTH]),
    .request_line(request_line[ID_LENGTH]),
    .request_length(request_length[ID_LENGTH]),
    .request_tag(request_tag[ID_LENGTH]),
    .request_accept(request_accept[ID_LENGTH]),
    .beat(pass_beat[ID_LENGTH]),
    .beat_data(beat_data),
    .read_valid(read_valid[ID_LENGTH]),
    .read_line(read_line[ID_LENGTH]),
    .read_banks(read_banks[ID_LENGTH]),
    .read_grant(read_grant[ID_LENGTH]),
    .read_data(read_data),
    .cache_valid(cache_valid[ID_LENGTH]),
    .cache_write(cache_write[ID_LENGTH]),
    .cache_index(cache_index[ID_LENGTH]),
    .cache_size(cache_size[ID_LENGTH]),
    .cache_ready(length_cache_ready),
    .cache_result_valid(length_result_valid),
    .cache_result(length_result),
    .slot_valid(length_slot_valid),
    .slot(length_slot),
    .slot_ready(1'b0),
    .release_valid(length_release_valid),
    .release_mask(length_release_mask)
  );

  // Emit pass
  walker_pass #(
    .EMIT(1'b1)
  ) u_emit_pass (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .start_valid(handoff_valid),
    .start_command(handoff),
    .start_ready(pass_ready[ID_EMIT]),
    .schema_changing(schema_write_waiting),
    .idle(pass_idle[ID_EMIT]),
    .done_valid(pass_done[ID_EMIT]),
    .done_status(pass_status[ID_EMIT]),
    .bank_valid(emit_bank_valid),
    .bank_address(emit_bank_address),
    .bank_grant(emit_bank_grant),
    .bank_data(emit_bank_data),
    .type_valid(emit_type_valid),
    .type_address(emit_type_address),
    .type_grant(emit_type_grant),
    .type_data(emit_type_data),
    .type_known(emit_type_known),
    .request_valid(request_valid[ID_EMIT]),
    .request_line(request_line[ID_EMIT]),
    .request_length(request_length[ID_EMIT]),
    .request_tag(request_tag[ID_EMIT]),
    .request_accept(request_accept[ID_EMIT]),
    .beat(pass_beat[ID_EMIT]),
    .beat_data(beat_data),
    .read_valid(read_valid[ID_EMIT]),
    .read_line(read_line[ID_EMIT]),
    .read_banks(read_banks[ID_EMIT]),
    .read_grant(read_grant[ID_EMIT]),
    .read_data(read_data),
    .cache_valid(cache_valid[ID_EMIT]),
    .cache_write(cache_write[ID_EMIT]),
    .cache_index(cache_index[ID_EMIT]),
    .cache_size(cache_size[ID_EMIT]),
    .cache_ready(1'b1),
    .cache_result_valid(emit_result_valid),
    .cache_result(emit_result),
    .slot_valid(slot_valid),
    .slot(slot),
    .slot_ready(slot_ready),
    .release_valid(emit_release_valid),
    .release_mask(emit_release_mask)
  );

  // Length caches
  length_cache u_length_cache (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .length_select(taken.cache_select),
    .emit_select(emit_select),
    .length_valid(cache_valid[ID_LENGTH]),
    .length_write(cache_write[ID_LENGTH]),
    .length_index(cache_index[ID_LENGTH]),
    .length_size(cache_size[ID_LENGTH]),
    .length_ready(length_cache_ready),
    .length_result_valid(length_result_valid),
    .length_result(length_result),
    .emit_valid(cache_valid[ID_EMIT]),
    .emit_index(cache_index[ID_EMIT]),
    .emit_result_valid(emit_result_valid),
    .emit_result(emit_result)
  );

  // AR issue
  ar_issue u_ar_issue (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .request_valid(request_valid),
    .request_line(request_line),
    .request_length(request_length),
    .request_tag(request_tag),
    .request_accept(request_accept),
    .line_room(line_room),
    .pool_lines(pool_lines),
    .reserve_valid(reserve_valid),
    .reserve_id(reserve_id),
    .reserve_length(reserve_length),
    .reserve_tag(reserve_tag),
    .read_done(read_done),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arcache(m_axi_arcache),
    .m_axi_arprot(m_axi_arprot),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready)
  );

  // Read buffer
  read_buffer u_read_buffer (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .reserve_valid(reserve_valid),
    .reserve_id(reserve_id),
    .reserve_length(reserve_length),
    .reserve_tag(reserve_tag),
    .line_room(line_room),
    .pool_lines(pool_lines),
    .read_done(read_done),
    .beat(beat),
    .beat_own(beat_own),
    .beat_data(beat_data),
    .walker_read_valid(read_valid),
    .walker_read_line(read_line),
    .walker_read_banks(read_banks),
    .walker_read_grant(read_grant),
    .walker_read_data(read_data),
    .buffer_read_valid(buffer_read_valid),
    .buffer_read_line(buffer_read_line),
    .buffer_read_data(buffer_read_data),
    .release_valid(release_valid),
    .release_mask(release_mask),
    .emit_release_valid(emit_release_valid),
    .emit_release_mask(emit_release_mask),
    .length_release_valid(length_release_valid),
    .length_release_mask(length_release_mask)
  );

endmodule
