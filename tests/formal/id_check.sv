// Message ID of the output stream entries

module id_check
  import laburnum_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic test_enable,
  input logic beat_valid,
  input output_beat_t beat,
  input logic [1:0] open_entry,
  input logic [3:0][31:0] stored_id,
  input logic [3:0] stored_closed,
  input logic [3:0][6:0] stored_last_address,
  input logic [2:0] message_head,
  input logic [2:0] message_tail,
  input logic [7:0] write_pointer,
  input logic [7:0] read_pointer,
  input logic read_issue
);

  logic started = 1'b0;
  logic [3:0] entry_load;
  logic [3:0] written;
  logic [3:0][31:0] mutant_id;
  logic [2:0] open_count;
  logic [1:0] tail_entry;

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

  // Find the entries whose clock gate opens on this beat
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      entry_load[entry] = beat_valid && (beat.first || beat.last) && open_entry == 2'(entry);
    end
  end

  // Mark the entries that a first beat has written since the reset
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (rst) begin
        written[entry] <= 1'b0;
      end else if (entry_load[entry] && beat.first) begin
        written[entry] <= 1'b1;
      end
    end
  end

  // Load the ID as the mutant does, whenever the entry's gate opens
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (rst || entry_load[entry]) begin
        mutant_id[entry] <= beat.id;
      end
    end
  end

  // Last beat carries the stored ID
  always_comb begin
    if (started && beat_valid && beat.last && !beat.first) begin
      last_beat_id: assert (beat.id == stored_id[open_entry]);
    end
  end

  // Same ID in both designs for every entry written since the reset
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    always_comb begin
      if (started && written[entry]) begin
        written_entry_id: assert (mutant_id[entry] == stored_id[entry]);
      end
    end
  end

  // Read only entries written since the reset
  always_comb begin
    if (started && !rst && read_issue) begin
      read_entry_written: assert (written[message_head[1:0]]);
    end
  end

`ifndef PROPERTIES_ONLY

  // Count the entries between head and tail
  assign open_count = message_tail - message_head;
  assign tail_entry = message_tail[1:0] - 2'd1;

  // Hold no unread beat without an entry
  always_comb begin
    if (started && open_count == 3'd0) begin
      empty_buffer: assert (write_pointer == read_pointer);
    end
  end

  // Close the newest entry on the last written beat
  always_comb begin
    if (started && open_count != 3'd0 && stored_closed[tail_entry]) begin
      closed_last_address: assert (stored_last_address[tail_entry] == write_pointer[6:0] - 7'd1);
    end
  end

  // Send a beat after the first only into the open newest entry
  always_comb begin
    if (started && beat_valid && !beat.first) begin
      later_beat_open: assert (open_count != 3'd0 && !stored_closed[tail_entry]);
    end
  end

  // Keep every entry between head and tail written
  for (genvar offset = 0; offset < 4; offset++) begin : g_offset
    always_comb begin
      if (started && 3'(offset) < open_count) begin
        open_entry_written: assert (written[message_head[1:0] + 2'(offset)]);
      end
    end
  end

`endif

endmodule

// Item order and credits of the byte packer
module id_order_check
  import laburnum_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic test_mode,
  input logic item_valid,
  input item_kind_e item_kind,
  input logic opens,
  input logic closes,
  input logic message_has_beat,
  input logic [6:0] fill,
  input logic [7:0] beat_credits,
  input logic [2:0] message_credits,
  input logic beat_valid,
  input output_beat_t beat,
  input logic [7:0] write_pointer,
  input logic [7:0] read_pointer,
  input logic beat_free,
  input logic message_free,
  input logic [2:0] message_head,
  input logic [2:0] message_tail,
  input logic [3:0] stored_closed,
  input logic [31:0] message_id,
  input logic held_valid,
  input logic held_first,
  input logic [31:0] held_id,
  input logic [3:0][31:0] stored_id
);

  logic started = 1'b0;
  logic message_open;
  logic [2:0] open_count;
  logic tail_closed;
  logic [31:0] tail_id;
  logic [7:0] buffered_beats;
  logic pending_open;
  logic pending_first;
  logic held_opens;
  logic held_later;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Keep scan and test mode off
  always_comb begin
    assume (!scan_en);
    assume (!test_mode);
  end

`ifndef ANY_ITEM_ORDER

  // Track the message that the packer's item stage holds open
  always_ff @(posedge clk) begin
    if (rst) begin
      message_open <= 1'b0;
    end else if (opens) begin
      message_open <= 1'b1;
    end else if (closes) begin
      message_open <= 1'b0;
    end
  end

  // Take a start item only outside a message, and the others only inside one
  always_comb begin
    if (started && item_valid) begin
      assume (message_open ? item_kind != ITEM_START : item_kind == ITEM_START);
    end
  end

`endif

`ifndef PROPERTIES_ONLY

  assign open_count = message_tail - message_head;
  assign tail_closed = stored_closed[message_tail[1:0] - 2'd1];
  assign tail_id = stored_id[message_tail[1:0] - 2'd1];
  assign buffered_beats = write_pointer - read_pointer;
  assign pending_open = message_open && !message_has_beat;
  assign pending_first = beat_valid && beat.first;
  assign held_opens = held_valid && held_first;
  assign held_later = held_valid && !held_first;

  // Count every beat credit as free, on its way or in the buffer
  always_comb begin
    if (started) begin
      beat_credit_count: assert (9'(beat_credits) + 9'(beat_valid) + 9'(buffered_beats) + 9'(beat_free) == 9'd128);
    end
  end

  // Count every message credit as free, opened, held or in an entry
  always_comb begin
    if (started) begin
      message_credit_count: assert (4'(message_credits) + 4'(pending_open) + 4'(held_opens) + 4'(pending_first) + 4'(open_count) + 4'(message_free) == 4'd4);
    end
  end

  // Leave only a held last beat in the window outside a message
  always_comb begin
    if (started && !message_open) begin
      closed_window_fill: assert (fill == (held_valid ? 7'd32 : 7'd0));
    end
  end

  // Keep the open message's first beat on its way or in the newest entry, still open, with no held beat ahead
  always_comb begin
    if (started && message_open && message_has_beat) begin
      open_message_entry: assert (!held_valid && !(beat_valid && beat.last) && (pending_first || open_count != 3'd0 && !tail_closed));
    end
  end

  // Keep the first beat of a held beat's message on its way or in the newest entry, still open
  always_comb begin
    if (started && held_later) begin
      held_beat_entry: assert (!(beat_valid && beat.last) && (pending_first || open_count != 3'd0 && !tail_closed));
    end
  end

  // Give a held later beat the ID of its first beat on its way or of the newest entry
  always_comb begin
    if (started && held_later) begin
      held_beat_id: assert (held_id == (pending_first ? beat.id : tail_id));
    end
  end

  // Keep the open message's ID in its first beat or in the newest entry
  always_comb begin
    if (started && message_open && message_has_beat) begin
      open_message_id: assert (message_id == (pending_first ? beat.id : tail_id));
    end
  end

  // Carry the newest entry's ID on every beat after the first
  always_comb begin
    if (started && beat_valid && !beat.first) begin
      later_beat_id: assert (beat.id == tail_id);
    end
  end

`endif

endmodule

bind out_stream id_check u_id_check (
  .clk(clk),
  .rst(rst),
  .test_enable(test_enable),
  .beat_valid(beat_valid),
  .beat(beat),
  .open_entry(open_entry),
  .stored_id({messages[3].id, messages[2].id, messages[1].id, messages[0].id}),
  .stored_closed({messages[3].closed, messages[2].closed, messages[1].closed, messages[0].closed}),
  .stored_last_address({messages[3].last_address, messages[2].last_address, messages[1].last_address, messages[0].last_address}),
  .message_head(message_head),
  .message_tail(message_tail),
  .write_pointer(write_pointer),
  .read_pointer(read_pointer),
  .read_issue(read_issue)
);

bind packer_stream id_order_check u_id_order_check (
  .clk(core_clk),
  .rst(core_rst),
  .scan_en(scan_en),
  .test_mode(test_mode),
  .item_valid(u_byte_packer.item_valid),
  .item_kind(u_byte_packer.item_control.kind),
  .opens(u_byte_packer.opens),
  .closes(u_byte_packer.is_end && u_byte_packer.accept),
  .message_has_beat(u_byte_packer.message_has_beat),
  .fill(u_byte_packer.fill),
  .beat_credits(u_byte_packer.beat_credits),
  .message_credits(u_byte_packer.message_credits),
  .beat_valid(beat_valid),
  .beat(beat),
  .write_pointer(u_out_stream.write_pointer),
  .read_pointer(u_out_stream.read_pointer),
  .beat_free(beat_free),
  .message_free(message_free),
  .message_head(u_out_stream.message_head),
  .message_tail(u_out_stream.message_tail),
  .stored_closed({u_out_stream.messages[3].closed, u_out_stream.messages[2].closed, u_out_stream.messages[1].closed, u_out_stream.messages[0].closed}),
  .message_id(u_byte_packer.message_id),
  .held_valid(u_byte_packer.tail_valid),
  .held_first(u_byte_packer.tail_first),
  .held_id(u_byte_packer.tail_id),
  .stored_id({u_out_stream.messages[3].id, u_out_stream.messages[2].id, u_out_stream.messages[1].id, u_out_stream.messages[0].id})
);
