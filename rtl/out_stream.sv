// Output stream
module out_stream
  import laburnum_pkg::*;
#(
  parameter int MESSAGES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  // Beats from the byte packer
  input  logic beat_valid,
  input  output_beat_t beat,
  output logic beat_free,
  output logic message_free,

  // Output port
  output logic out_valid,
  input  logic out_ready,
  output logic [255:0] out_data,
  output logic [31:0] out_keep,
  output logic out_last,
  output logic [31:0] out_id,
  output logic [1:0] out_status,
  output logic message_done
);

  localparam int PREFETCH = 3;

  // Open and stored messages
  typedef struct packed {
    logic [31:0] id;
    logic closed;
    logic [6:0] last_address;
    logic [5:0] count;
    logic [1:0] status;
  } message_entry_t;

  // Beat read from the buffer
  typedef struct packed {
    logic [255:0] data;
    logic [5:0] count;
    logic last;
    logic [31:0] id;
    logic [1:0] status;
  } stored_beat_t;

  message_entry_t [MESSAGES-1:0] messages;
  logic [2:0] message_head;
  logic [2:0] message_tail;
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;

  // Read stage
  logic read_valid;
  logic read_last;
  logic [5:0] read_count;
  logic [31:0] read_id;
  logic [1:0] read_status;
  logic [3:0][63:0] read_data;

  // Prefetch queue
  stored_beat_t [PREFETCH-1:0] prefetch;
  logic [1:0] prefetch_head;
  logic [1:0] prefetch_tail;
  logic [1:0] prefetch_count;

  // Read decision
  message_entry_t head_message;
  logic head_last;
  logic read_issue;
  logic port_load;
  logic prefetch_pop;
  stored_beat_t next_beat;
  logic [31:0] next_keep;
  logic [1:0] open_entry;

  logic [MESSAGES-1:0] message_clk;
  logic [PREFETCH-1:0] prefetch_clk;
  logic read_clk;
  logic port_clk;

  // Write beats into the banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_tp_128x64 u_buffer (
      .clk(clk),
      .read_enable(read_issue),
      .read_address(read_pointer[6:0]),
      .read_data(read_data[bank]),
      .write_enable(beat_valid),
      .write_address(write_pointer[6:0]),
      .write_data(beat.data[64*bank +: 64])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (beat_valid) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  // Open an entry on a first beat and close it on a last beat
  assign open_entry = beat.first ? message_tail[1:0] : message_tail[1:0] - 2'd1;

  for (genvar entry = 0; entry < MESSAGES; entry++) begin : g_message
    message_entry_t stored;

    clock_gate u_message_gate (
      .clk(clk),
      .enable(beat_valid && (beat.first || beat.last) && open_entry == 2'(entry)),
      .reset(rst),
      .test_enable(test_enable),
      .gated_clk(message_clk[entry])
    );

    always_ff @(posedge message_clk[entry]) begin
      if (rst) begin
        stored.closed <= 1'b0;
      end else begin
        stored.closed <= beat.last;
      end
    end

    always_ff @(posedge message_clk[entry]) begin
      if (beat.first) begin
        stored.id <= beat.id;
      end
      stored.last_address <= write_pointer[6:0];
      stored.count <= beat.count;
      stored.status <= beat.status;
    end

    assign messages[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      message_tail <= '0;
    end else if (beat_valid && beat.first) begin
      message_tail <= message_tail + 3'd1;
    end
  end

  // Read a stored beat while the prefetch queue has room
  assign head_message = messages[message_head[1:0]];
  assign head_last = head_message.closed && head_message.last_address == read_pointer[6:0];
  assign read_issue = write_pointer != read_pointer && 3'(prefetch_count) + 3'(read_valid) < 3'(PREFETCH);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      message_head <= '0;
      read_valid <= 1'b0;
      beat_free <= 1'b0;
      message_free <= 1'b0;
    end else begin
      if (read_issue) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (read_issue && head_last) begin
        message_head <= message_head + 3'd1;
      end
      read_valid <= read_issue;
      beat_free <= read_issue;
      message_free <= read_issue && head_last;
    end
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_issue),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_last <= head_last;
    read_count <= head_last ? head_message.count : 6'd32;
    read_id <= head_message.id;
    read_status <= head_last ? head_message.status : STATUS_OK;
  end

  // Queue the beat as it leaves the banks
  for (genvar entry = 0; entry < PREFETCH; entry++) begin : g_prefetch
    stored_beat_t stored;

    clock_gate u_prefetch_gate (
      .clk(clk),
      .enable(read_valid && prefetch_tail == 2'(entry)),
      .reset(rst),
      .test_enable(test_enable),
      .gated_clk(prefetch_clk[entry])
    );

    always_ff @(posedge prefetch_clk[entry]) begin
      stored.data <= read_data;
      stored.count <= read_count;
      stored.last <= read_last;
      stored.id <= read_id;
      stored.status <= read_status;
    end

    assign prefetch[entry] = stored;
  end

  // Load the port registers when the port is empty or taken
  assign port_load = !out_valid || out_ready;
  assign prefetch_pop = port_load && prefetch_count != 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_head <= '0;
      prefetch_tail <= '0;
      prefetch_count <= '0;
    end else begin
      if (read_valid) begin
        prefetch_tail <= prefetch_tail == 2'(PREFETCH - 1) ? 2'd0 : prefetch_tail + 2'd1;
      end
      if (prefetch_pop) begin
        prefetch_head <= prefetch_head == 2'(PREFETCH - 1) ? 2'd0 : prefetch_head + 2'd1;
      end
      prefetch_count <= prefetch_count + 2'(read_valid) - 2'(prefetch_pop);
    end
  end

  // Form the keep mask and clear the bytes beyond it
  assign next_beat = prefetch[prefetch_head];

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      next_keep[index] = 6'(index) < next_beat.count;
    end
  end

  clock_gate u_port_gate (
    .clk(clk),
    .enable(port_load),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= prefetch_count != 2'd0;
    end
  end

  always_ff @(posedge port_clk) begin
    for (int index = 0; index < 32; index++) begin
      out_data[8*index +: 8] <= next_beat.data[8*index +: 8] & {8{next_keep[index]}};
    end
    out_keep <= next_keep;
    out_last <= next_beat.last;
    out_id <= next_beat.id;
    out_status <= next_beat.status;
  end

  // Count messages that leave the port
  always_ff @(posedge clk) begin
    if (rst) begin
      message_done <= 1'b0;
    end else begin
      message_done <= out_valid && out_ready && out_last;
    end
  end

endmodule
