// Read buffer
module read_buffer
  import laburnum_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  // AXI read data channel
  input  logic m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rvalid,
  output logic m_axi_rready,

  // Line reservation for each read at issue
  input  logic reserve_valid,
  input  logic reserve_id,
  input  logic [1:0] reserve_length,
  input  read_tag_t reserve_tag,
  output logic [1:0][6:0] line_room,
  output logic [3:0] pool_lines,
  output logic read_done,

  // Captured beat, with a copy of its valid bit for each pass
  output read_beat_t beat,
  output logic [1:0] beat_own,
  output logic [255:0] beat_data,

  // Walker reads, indexed by AXI ID, below the extractor
  input  logic [1:0] walker_read_valid,
  input  logic [1:0][5:0] walker_read_line,
  input  logic [1:0][3:0] walker_read_banks,
  output logic [1:0] walker_read_grant,
  output logic [255:0] walker_read_data,

  // Extractor reads and releases
  input  logic [3:0] buffer_read_valid,
  input  logic [3:0][5:0] buffer_read_line,
  output logic [3:0][63:0] buffer_read_data,
  input  logic release_valid,
  input  logic [BUFFER_LINES-1:0] release_mask,

  // Lines that the passes free directly
  input  logic emit_release_valid,
  input  logic [BUFFER_LINES-1:0] emit_release_mask,
  input  logic length_release_valid,
  input  logic [BUFFER_LINES-1:0] length_release_mask
);

  localparam int FIFO_DEPTH = 16;
  localparam int POOL_DEPTH = 8;

  typedef struct packed {
    logic [3:0][5:0] lines;
    logic [1:0] length;
    read_tag_t tag;
  } read_entry_t;

  // R capture
  logic capture_valid;
  logic capture_id;
  logic capture_error;
  logic [255:0] capture_data;

  // Reads in flight, per ID
  read_entry_t reserved_entry;
  read_entry_t recorded_entry;
  logic recorded_valid;
  logic recorded_id;
  logic [1:0] current_valid;
  read_entry_t [1:0] current;
  logic [1:0][1:0] current_beat;
  read_entry_t [1:0] next_entry;
  logic [1:0][5:0] beat_line_by_id;
  logic [1:0][3:0] beat_object_by_id;
  logic [1:0] beat_last_by_id;
  read_entry_t [1:0][FIFO_DEPTH-1:0] fifo;
  logic [1:0][3:0] fifo_head;
  logic [1:0][3:0] fifo_tail;
  logic [1:0][4:0] fifo_count;
  logic [1:0] consume;
  logic [1:0] finish;
  logic [1:0] push;
  logic [1:0] load_reserved;
  logic [1:0] load_fifo;
  logic [1:0] fifo_push;

  // Free lines and the pool of lines ready to reserve
  logic [BUFFER_LINES-1:0] available;
  logic [POOL_DEPTH-1:0][5:0] pool;
  logic [2:0] pool_head;
  logic [2:0] pool_tail;
  logic [3:0] pool_count;
  logic [4:0] lower;
  logic [4:0] upper;
  logic take_lower;
  logic take_upper;
  logic refill;
  logic [1:0] refill_count;
  logic [2:0] reserve_count;
  logic [BUFFER_LINES-1:0] picked;
  logic [BUFFER_LINES-1:0] freed;

  // Line quotas
  logic [1:0][3:0][4:0] freed_quarter;
  logic [1:0][6:0] freed_total;
  logic [1:0][BUFFER_LINES-1:0] freed_by;

  // Banks
  logic [3:0] emit_banks;
  logic [3:0] bank_read_enable;
  logic [3:0][5:0] bank_read_address;
  logic [3:0][63:0] bank_read_data;
  logic [5:0] beat_line;

  logic [1:0] current_clk;
  logic [1:0][FIFO_DEPTH-1:0] fifo_clk;
  logic pool_clk;
  logic recorded_clk;

  function automatic logic [4:0] count_lines(input logic [15:0] lines);
    count_lines = 5'd0;
    for (int line = 0; line < 16; line++) begin
      count_lines = count_lines + 5'(lines[line]);
    end
  endfunction

  // Capture every beat
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_rready <= 1'b0;
      capture_valid <= 1'b0;
      beat_own <= 2'b00;
    end else begin
      m_axi_rready <= 1'b1;
      capture_valid <= m_axi_rvalid && m_axi_rready;
      beat_own <= {m_axi_rvalid && m_axi_rready && m_axi_rid, m_axi_rvalid && m_axi_rready && !m_axi_rid};
    end
  end

  always_ff @(posedge clk) begin
    capture_id <= m_axi_rid;
    capture_error <= m_axi_rresp != 2'b00;
    capture_data <= m_axi_rdata;
  end

  // Describe the reserved read
  always_comb begin
    reserved_entry.length = reserve_length;
    reserved_entry.tag = reserve_tag;
    for (int k = 0; k < 4; k++) begin
      reserved_entry.lines[k] = pool[pool_head + 3'(k)];
    end
  end

  // Record the reserved read a cycle later, still before its first beat can be captured
  always_ff @(posedge clk) begin
    if (rst) begin
      recorded_valid <= 1'b0;
    end else begin
      recorded_valid <= reserve_valid;
    end
  end

  clock_gate u_recorded_gate (
    .clk(clk),
    .enable(reserve_valid),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(recorded_clk)
  );

  always_ff @(posedge recorded_clk) begin
    recorded_entry <= reserved_entry;
    recorded_id <= reserve_id;
  end

  // Follow the reads of each ID in order
  for (genvar id = 0; id < 2; id++) begin : g_id
    assign consume[id] = beat_own[id];
    assign finish[id] = consume[id] && beat_last_by_id[id];
    assign push[id] = recorded_valid && recorded_id == 1'(id);
    assign load_reserved[id] = push[id] && (!current_valid[id] || (finish[id] && fifo_count[id] == 5'd0));
    assign load_fifo[id] = finish[id] && fifo_count[id] != 5'd0;
    assign fifo_push[id] = push[id] && !load_reserved[id];

    always_ff @(posedge clk) begin
      if (rst) begin
        current_valid[id] <= 1'b0;
        current_beat[id] <= 2'd0;
        fifo_head[id] <= 4'd0;
        fifo_tail[id] <= 4'd0;
        fifo_count[id] <= 5'd0;
      end else begin
        current_valid[id] <= load_reserved[id] || load_fifo[id] || (current_valid[id] && !finish[id]);
        if (finish[id]) begin
          current_beat[id] <= 2'd0;
        end else if (consume[id]) begin
          current_beat[id] <= current_beat[id] + 2'd1;
        end
        fifo_head[id] <= fifo_head[id] + 4'(load_fifo[id]);
        fifo_tail[id] <= fifo_tail[id] + 4'(fifo_push[id]);
        fifo_count[id] <= fifo_count[id] + 5'(fifo_push[id]) - 5'(load_fifo[id]);
      end
    end

    clock_gate u_current_gate (
      .clk(clk),
      .enable(load_reserved[id] || load_fifo[id]),
      .reset(rst),
      .test_enable(test_enable),
      .gated_clk(current_clk[id])
    );

    read_entry_t current_entry;

    assign next_entry[id] = load_reserved[id] ? recorded_entry : fifo[id][fifo_head[id]];

    always_ff @(posedge current_clk[id]) begin
      current_entry <= next_entry[id];
    end

    assign current[id] = current_entry;

    // Keep the next beat's line, object line and last flag ready in registers
    always_ff @(posedge clk) begin
      if (load_reserved[id] || load_fifo[id]) begin
        beat_line_by_id[id] <= next_entry[id].lines[0];
        beat_object_by_id[id] <= next_entry[id].tag.object_line;
        beat_last_by_id[id] <= next_entry[id].length == 2'd0;
      end else if (consume[id]) begin
        beat_line_by_id[id] <= current[id].lines[current_beat[id] + 2'd1];
        beat_object_by_id[id] <= beat_object_by_id[id] + 4'd1;
        beat_last_by_id[id] <= current_beat[id] + 2'd1 == current[id].length;
      end
    end

    for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
      clock_gate u_entry_gate (
        .clk(clk),
        .enable(fifo_push[id] && fifo_tail[id] == 4'(entry)),
        .reset(rst),
        .test_enable(test_enable),
        .gated_clk(fifo_clk[id][entry])
      );

      read_entry_t stored;

      always_ff @(posedge fifo_clk[id][entry]) begin
        stored <= recorded_entry;
      end

      assign fifo[id][entry] = stored;
    end
  end

  // Describe the captured beat
  assign beat_line = beat_line_by_id[capture_id];

  always_comb begin
    beat.valid = capture_valid;
    beat.id = capture_id;
    beat.error = capture_error;
    beat.last = beat_last_by_id[capture_id];
    beat.line = beat_line;
    beat.tag = current[capture_id].tag;
    beat.tag.object_line = beat_object_by_id[capture_id];
  end

  assign beat_data = capture_data;
  assign read_done = capture_valid && beat.last;

  // Pick the lowest free line of each half, so that two picks never meet
  always_comb begin
    lower = 5'd0;
    upper = 5'd0;
    for (int line = 31; line >= 0; line--) begin
      if (available[line]) begin
        lower = 5'(line);
      end
      if (available[32 + line]) begin
        upper = 5'(line);
      end
    end
  end

  assign refill = pool_count <= 4'(POOL_DEPTH - 2);
  assign take_lower = refill && available[31:0] != 32'd0;
  assign take_upper = refill && available[63:32] != 32'd0;
  assign refill_count = 2'(take_lower) + 2'(take_upper);
  assign reserve_count = reserve_valid ? 3'(reserve_length) + 3'd1 : 3'd0;

  always_comb begin
    picked = '0;
    if (take_lower) begin
      picked[{1'b0, lower}] = 1'b1;
    end
    if (take_upper) begin
      picked[{1'b1, upper}] = 1'b1;
    end
  end

  assign freed_by[ID_EMIT] = (release_valid ? release_mask : '0) | (emit_release_valid ? emit_release_mask : '0);
  assign freed_by[ID_LENGTH] = length_release_valid ? length_release_mask : '0;
  assign freed = freed_by[ID_EMIT] | freed_by[ID_LENGTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      available <= '1;
      pool_head <= 3'd0;
      pool_tail <= 3'd0;
      pool_count <= 4'd0;
    end else begin
      available <= (available & ~picked) | freed;
      pool_head <= pool_head + reserve_count;
      pool_tail <= pool_tail + 3'(refill_count);
      pool_count <= pool_count + 4'(refill_count) - 4'(reserve_count);
    end
  end

  clock_gate u_pool_gate (
    .clk(clk),
    .enable(take_lower || take_upper),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(pool_clk)
  );

  always_ff @(posedge pool_clk) begin
    pool[pool_tail] <= take_lower ? {1'b0, lower} : {1'b1, upper};
    pool[pool_tail + 3'd1] <= {1'b1, upper};
  end

  assign pool_lines = pool_count;

  // Count freed lines in two steps, so a quota lags its releases
  for (genvar id = 0; id < 2; id++) begin : g_quota
    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
      always_ff @(posedge clk) begin
        if (rst) begin
          freed_quarter[id][quarter] <= 5'd0;
        end else begin
          freed_quarter[id][quarter] <= count_lines(freed_by[id][16 * quarter +: 16]);
        end
      end
    end

    assign freed_total[id] = 7'(freed_quarter[id][0]) + 7'(freed_quarter[id][1]) + 7'(freed_quarter[id][2]) + 7'(freed_quarter[id][3]);

    always_ff @(posedge clk) begin
      if (rst) begin
        line_room[id] <= id == ID_EMIT ? 7'(EMIT_LINE_QUOTA) : 7'(LENGTH_LINE_QUOTA);
      end else begin
        line_room[id] <= line_room[id] + freed_total[id] - (reserve_id == 1'(id) ? 7'(reserve_count) : 7'd0);
      end
    end
  end

  // Give the extractor the banks first, then the emit pass, then the length pass
  assign walker_read_grant[ID_EMIT] = walker_read_valid[ID_EMIT] && (walker_read_banks[ID_EMIT] & buffer_read_valid) == 4'd0;
  assign emit_banks = walker_read_grant[ID_EMIT] ? walker_read_banks[ID_EMIT] : 4'd0;
  assign walker_read_grant[ID_LENGTH] = walker_read_valid[ID_LENGTH] && (walker_read_banks[ID_LENGTH] & (buffer_read_valid | emit_banks)) == 4'd0;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    always_comb begin
      if (buffer_read_valid[bank]) begin
        bank_read_enable[bank] = 1'b1;
        bank_read_address[bank] = buffer_read_line[bank];
      end else if (emit_banks[bank]) begin
        bank_read_enable[bank] = 1'b1;
        bank_read_address[bank] = walker_read_line[ID_EMIT];
      end else begin
        bank_read_enable[bank] = walker_read_grant[ID_LENGTH] && walker_read_banks[ID_LENGTH][bank];
        bank_read_address[bank] = walker_read_line[ID_LENGTH];
      end
    end

    sram_tp_64x64 u_bank (
      .clk(clk),
      .read_enable(bank_read_enable[bank]),
      .read_address(bank_read_address[bank]),
      .read_data(bank_read_data[bank]),
      .write_enable(capture_valid),
      .write_address(beat_line),
      .write_data(capture_data[64 * bank +: 64])
    );

    assign buffer_read_data[bank] = bank_read_data[bank];
    assign walker_read_data[64 * bank +: 64] = bank_read_data[bank];
  end

endmodule
