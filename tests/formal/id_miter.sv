// Output stream against its first-beat mutant

module id_miter
  import laburnum_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic test_enable,
  input logic beat_valid,
  input output_beat_t beat,
  input logic out_ready,

  // Design outputs
  input logic beat_free,
  input logic message_free,
  input logic out_valid,
  input logic [255:0] out_data,
  input logic [31:0] out_keep,
  input logic out_last,
  input logic [31:0] out_id,
  input logic [1:0] out_status,
  input logic message_done,

  // Design entries
  input logic [2:0] message_head,
  input logic [2:0] message_tail,
  input logic [3:0] stored_closed,
  input logic [3:0][6:0] stored_last_address,
  input logic [3:0][5:0] stored_count,
  input logic [3:0][1:0] stored_status,
  input logic [3:0][31:0] stored_id,
  input logic [3:0] written,

  // Design read path
  input logic [7:0] write_pointer,
  input logic [7:0] read_pointer,
  input logic read_issue,
  input logic [3:0][63:0] read_data,
  input logic read_valid,
  input logic read_last,
  input logic [5:0] read_count,
  input logic [31:0] read_id,
  input logic [1:0] read_status,
  input logic [2:0][255:0] prefetch_data,
  input logic [2:0][5:0] prefetch_count_field,
  input logic [2:0] prefetch_last,
  input logic [2:0][31:0] prefetch_id,
  input logic [2:0][1:0] prefetch_status,
  input logic [1:0] prefetch_head,
  input logic [1:0] prefetch_tail,
  input logic [1:0] prefetch_count
);

  logic started = 1'b0;
  logic buffer_filled;
  logic mutant_beat_free;
  logic mutant_message_free;
  logic mutant_out_valid;
  logic [255:0] mutant_out_data;
  logic [31:0] mutant_out_keep;
  logic mutant_out_last;
  logic [31:0] mutant_out_id;
  logic [1:0] mutant_out_status;
  logic mutant_message_done;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Mutant copy on the same beats
  out_stream_mutant #(
    .MESSAGES(OUTPUT_MESSAGES)
  ) u_mutant_stream (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .beat_valid(beat_valid),
    .beat(beat),
    .beat_free(mutant_beat_free),
    .message_free(mutant_message_free),
    .out_valid(mutant_out_valid),
    .out_ready(out_ready),
    .out_data(mutant_out_data),
    .out_keep(mutant_out_keep),
    .out_last(mutant_out_last),
    .out_id(mutant_out_id),
    .out_status(mutant_out_status),
    .message_done(mutant_message_done)
  );

  // Give the mutant the design's read data after each read
  // Both buffers take the same writes and reads, the read address was written since the reset and
  // is not written in the same cycle, so their words are equal. The assertions below prove each of
  // these conditions one cycle before the assumption relies on it.
  always_comb begin
    if (started && read_valid) begin
      assume (u_mutant_stream.read_data == read_data);
    end
  end

  // Note when every address has been written since the reset
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_filled <= 1'b0;
    end else if (beat_valid && write_pointer[6:0] == 7'd127) begin
      buffer_filled <= 1'b1;
    end
  end

  // Return the same credits to the one byte packer
  always_comb begin
    if (started) begin
      credit_equal: assert (mutant_beat_free == beat_free && mutant_message_free == message_free);
    end
  end

  // Count the same finished messages
  always_comb begin
    if (started) begin
      done_equal: assert (mutant_message_done == message_done);
    end
  end

  // Send a beat in the same cycles
  always_comb begin
    if (started) begin
      out_valid_equal: assert (mutant_out_valid == out_valid);
    end
  end

  // Send the same ID on every beat
  always_comb begin
    if (started && out_valid) begin
      out_id_equal: assert (mutant_out_id == out_id);
    end
  end

  // Send the same payload on every beat
  always_comb begin
    if (started && out_valid) begin
      out_payload_equal: assert (mutant_out_data == out_data && mutant_out_keep == out_keep && mutant_out_last == out_last && mutant_out_status == out_status);
    end
  end

  // Write and read the same buffer addresses
  always_comb begin
    if (started) begin
      read_request_equal: assert (u_mutant_stream.write_pointer == write_pointer && u_mutant_stream.read_pointer == read_pointer && u_mutant_stream.read_issue == read_issue);
    end
  end

  // Read only addresses written since the reset
  always_comb begin
    if (started && !rst && read_issue) begin
      read_address_written: assert (buffer_filled || read_pointer < write_pointer);
    end
  end

  // Never write the address being read
  always_comb begin
    if (started && !rst && read_issue && beat_valid) begin
      read_write_apart: assert (read_pointer[6:0] != write_pointer[6:0]);
    end
  end

`ifndef PROPERTIES_ONLY

  // Keep the pointers apart and unwrapped until then
  always_comb begin
    if (started && !buffer_filled) begin
      filled_pointers: assert (!write_pointer[7] && read_pointer <= write_pointer);
    end
  end

  // Hold the same queue pointers
  always_comb begin
    if (started) begin
      pointer_equal: assert (u_mutant_stream.message_head == message_head && u_mutant_stream.message_tail == message_tail && u_mutant_stream.read_valid == read_valid && u_mutant_stream.prefetch_head == prefetch_head && u_mutant_stream.prefetch_tail == prefetch_tail && u_mutant_stream.prefetch_count == prefetch_count);
    end
  end

  // Keep the prefetch pointers in range, the tail behind the queued beats and room for the read beat
  always_comb begin
    if (started) begin
      prefetch_order: assert (prefetch_head < 2'd3 && prefetch_tail < 2'd3 && 3'(prefetch_tail) == (3'(prefetch_head) + 3'(prefetch_count)) % 3'd3 && 3'(prefetch_count) + 3'(read_valid) <= 3'd3);
    end
  end

  // Hold the same entries, and the same ID in every entry written since the reset
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    always_comb begin
      if (started) begin
        entry_equal: assert (u_mutant_stream.messages[entry].closed == stored_closed[entry] && u_mutant_stream.messages[entry].count == stored_count[entry] && u_mutant_stream.messages[entry].status == stored_status[entry]);
      end
    end

    // Compare the last address only once the entry is closed, since the first reset loads it from each copy's own pointer
    always_comb begin
      if (started && stored_closed[entry]) begin
        entry_address_equal: assert (u_mutant_stream.messages[entry].last_address == stored_last_address[entry]);
      end
    end

    always_comb begin
      if (started && written[entry]) begin
        entry_id_equal: assert (u_mutant_stream.messages[entry].id == stored_id[entry]);
      end
    end
  end

  // Hold the same beat in the read stage
  always_comb begin
    if (started && read_valid) begin
      read_stage_equal: assert (u_mutant_stream.read_last == read_last && u_mutant_stream.read_count == read_count && u_mutant_stream.read_id == read_id && u_mutant_stream.read_status == read_status);
    end
  end

  // Hold the same beats in the prefetch queue
  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    logic queued;

    assign queued = (3'(slot) + 3'd3 - 3'(prefetch_head)) % 3'd3 < 3'(prefetch_count);

    always_comb begin
      if (started && queued) begin
        prefetch_equal: assert (u_mutant_stream.prefetch[slot].data == prefetch_data[slot] && u_mutant_stream.prefetch[slot].count == prefetch_count_field[slot] && u_mutant_stream.prefetch[slot].last == prefetch_last[slot] && u_mutant_stream.prefetch[slot].id == prefetch_id[slot] && u_mutant_stream.prefetch[slot].status == prefetch_status[slot]);
      end
    end
  end

`endif

endmodule

bind packer_stream id_miter u_id_miter (
  .clk(core_clk),
  .rst(core_rst),
  .test_enable(scan_en),
  .beat_valid(beat_valid),
  .beat(beat),
  .out_ready(out_ready),
  .beat_free(beat_free),
  .message_free(message_free),
  .out_valid(out_valid),
  .out_data(stream_data),
  .out_keep(stream_keep),
  .out_last(stream_last),
  .out_id(stream_id),
  .out_status(stream_status),
  .message_done(message_done),
  .message_head(u_out_stream.message_head),
  .message_tail(u_out_stream.message_tail),
  .stored_closed({u_out_stream.messages[3].closed, u_out_stream.messages[2].closed, u_out_stream.messages[1].closed, u_out_stream.messages[0].closed}),
  .stored_last_address({u_out_stream.messages[3].last_address, u_out_stream.messages[2].last_address, u_out_stream.messages[1].last_address, u_out_stream.messages[0].last_address}),
  .stored_count({u_out_stream.messages[3].count, u_out_stream.messages[2].count, u_out_stream.messages[1].count, u_out_stream.messages[0].count}),
  .stored_status({u_out_stream.messages[3].status, u_out_stream.messages[2].status, u_out_stream.messages[1].status, u_out_stream.messages[0].status}),
  .stored_id({u_out_stream.messages[3].id, u_out_stream.messages[2].id, u_out_stream.messages[1].id, u_out_stream.messages[0].id}),
  .written(u_out_stream.u_id_check.written),
  .write_pointer(u_out_stream.write_pointer),
  .read_pointer(u_out_stream.read_pointer),
  .read_issue(u_out_stream.read_issue),
  .read_data(u_out_stream.read_data),
  .read_valid(u_out_stream.read_valid),
  .read_last(u_out_stream.read_last),
  .read_count(u_out_stream.read_count),
  .read_id(u_out_stream.read_id),
  .read_status(u_out_stream.read_status),
  .prefetch_data({u_out_stream.prefetch[2].data, u_out_stream.prefetch[1].data, u_out_stream.prefetch[0].data}),
  .prefetch_count_field({u_out_stream.prefetch[2].count, u_out_stream.prefetch[1].count, u_out_stream.prefetch[0].count}),
  .prefetch_last({u_out_stream.prefetch[2].last, u_out_stream.prefetch[1].last, u_out_stream.prefetch[0].last}),
  .prefetch_id({u_out_stream.prefetch[2].id, u_out_stream.prefetch[1].id, u_out_stream.prefetch[0].id}),
  .prefetch_status({u_out_stream.prefetch[2].status, u_out_stream.prefetch[1].status, u_out_stream.prefetch[0].status}),
  .prefetch_head(u_out_stream.prefetch_head),
  .prefetch_tail(u_out_stream.prefetch_tail),
  .prefetch_count(u_out_stream.prefetch_count)
);
