// Byte packer
module byte_packer
  import laburnum_pkg::*;
#(
  parameter int BEAT_CREDITS = 128,
  parameter int MESSAGE_CREDITS = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  // Items from the field extractor
  input  logic head_valid,
  input  item_control_t head_control,
  output logic head_pop,

  // Encode lanes
  output logic load_input,
  output logic load_first,
  output logic load_second,
  input  lane_bytes_t [LANES-1:0] lane_bytes,

  // Beats to the output stream
  output logic beat_valid,
  output output_beat_t beat,
  input  logic beat_free,
  input  logic message_free
);

  localparam int LANE_BYTES = 15;
  localparam int PAIR_BYTES = 2 * LANE_BYTES;
  localparam int ITEM_BYTES = LANES * LANE_BYTES;
  localparam int WINDOW_BYTES = 32 + ITEM_BYTES;
  localparam int WINDOW_BITS = 8 * WINDOW_BYTES;

  // Control beside the lanes
  logic input_valid;
  item_control_t input_control;
  logic first_valid;
  item_control_t first_control;
  logic second_valid;
  item_control_t second_control;

  // Compacted item
  logic item_valid;
  item_control_t item_control;
  logic [ITEM_BYTES-1:0][7:0] item_bytes;
  logic [6:0] item_count;

  // Window
  logic [WINDOW_BYTES-1:0][7:0] window;
  logic [6:0] fill;
  logic [31:0] message_id;
  logic message_has_beat;

  // Last beat of a closed message, held in the window's first 32 bytes
  logic tail_valid;
  logic [5:0] tail_count;
  logic [31:0] tail_id;
  logic [1:0] tail_status;
  logic tail_first;

  // Credits
  logic [7:0] beat_credits;
  logic [2:0] message_credits;

  // Compaction
  logic [LANES-1:0][LANE_BYTES-1:0][7:0] lane_data;
  logic [LANES-1:0][4:0] lane_count;
  logic [PAIR_BYTES-1:0][7:0] low_pair;
  logic [PAIR_BYTES-1:0][7:0] high_pair;
  logic [5:0] low_count;
  logic [5:0] high_count;
  logic [ITEM_BYTES-1:0][7:0] compact;
  logic [6:0] compact_count;

  // Window update
  logic beat_credit;
  logic message_credit;
  logic drain;
  logic drain_tail;
  logic closing;
  logic emit_last;
  logic close_behind;
  logic emit;
  logic accept;
  logic advance;
  logic [6:0] kept;
  logic [6:0] place;
  logic [WINDOW_BYTES-1:0][7:0] drained;
  logic [WINDOW_BYTES-1:0][7:0] base;
  logic [WINDOW_BYTES-1:0][7:0] placed_low;
  logic [WINDOW_BYTES-1:0][7:0] placed;
  logic [WINDOW_BYTES-1:0][7:0] appended;
  logic [6:0] next_fill;
  logic is_data;
  logic is_start;
  logic is_end;
  logic is_next;
  logic opens;
  logic appends;

  logic input_clk;
  logic first_clk;
  logic second_clk;
  logic item_clk;
  logic window_clk;
  logic message_clk;
  logic tail_clk;
  logic beat_clk;

  // Move the lane pipeline when the window takes the item
  assign advance = !item_valid || accept;
  assign head_pop = advance && head_valid;
  assign load_input = advance && head_valid;
  assign load_first = advance && input_valid;
  assign load_second = advance && first_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      item_valid <= 1'b0;
    end else if (advance) begin
      input_valid <= head_valid;
      first_valid <= input_valid;
      second_valid <= first_valid;
      item_valid <= second_valid;
    end
  end

  clock_gate u_input_gate (
    .clk(clk),
    .enable(load_input),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_control <= head_control;
  end

  clock_gate u_first_gate (
    .clk(clk),
    .enable(load_first),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(first_clk)
  );

  clock_gate u_second_gate (
    .clk(clk),
    .enable(load_second),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_control <= input_control;
  end

  always_ff @(posedge second_clk) begin
    second_control <= first_control;
  end

  // Merge lane pairs
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_data[lane] = lane_bytes[lane].bytes;
      lane_count[lane] = 5'(lane_bytes[lane].count);
    end
  end

  byte_merge #(
    .LOW_BYTES(LANE_BYTES),
    .HIGH_BYTES(LANE_BYTES),
    .COUNT_BITS(5)
  ) u_low_merge (
    .low(lane_data[0]),
    .low_count(lane_count[0]),
    .high(lane_data[1]),
    .merged(low_pair)
  );

  byte_merge #(
    .LOW_BYTES(LANE_BYTES),
    .HIGH_BYTES(LANE_BYTES),
    .COUNT_BITS(5)
  ) u_high_merge (
    .low(lane_data[2]),
    .low_count(lane_count[2]),
    .high(lane_data[3]),
    .merged(high_pair)
  );

  assign low_count = 6'(lane_count[0]) + 6'(lane_count[1]);
  assign high_count = 6'(lane_count[2]) + 6'(lane_count[3]);

  // Merge the two pairs
  byte_merge #(
    .LOW_BYTES(PAIR_BYTES),
    .HIGH_BYTES(PAIR_BYTES),
    .COUNT_BITS(6)
  ) u_item_merge (
    .low(low_pair),
    .low_count(low_count),
    .high(high_pair),
    .merged(compact)
  );

  assign compact_count = 7'(low_count) + 7'(high_count);

  clock_gate u_item_gate (
    .clk(clk),
    .enable(advance && second_valid),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(item_clk)
  );

  always_ff @(posedge item_clk) begin
    item_control <= second_control;
    item_bytes <= compact;
    item_count <= compact_count;
  end

  // Decide what the window does this cycle
  assign beat_credit = beat_credits != 8'd0;
  assign message_credit = message_credits != 3'd0;
  assign is_data = item_valid && item_control.kind == ITEM_DATA;
  assign is_start = item_valid && item_control.kind == ITEM_START;
  assign is_end = item_valid && item_control.kind == ITEM_END;
  assign is_next = item_valid && item_control.kind == ITEM_NEXT;
  assign drain = (fill > 7'd32 || tail_valid) && beat_credit;
  assign drain_tail = drain && tail_valid;
  assign kept = drain ? fill - 7'd32 : fill;

  // A next item sends the open message's last beat and opens its own message in one cycle, so it needs both credits.
  assign closing = is_end || is_next && message_credit;
  assign emit_last = closing && fill <= 7'd32 && !tail_valid && beat_credit;

  // Close behind a full beat: the rest of the message stays in the window's first 32 bytes as its last beat, and
  // a next item's bytes go in behind them, so that a move never waits for the window to drain.
  assign close_behind = closing && drain && fill <= 7'd64;
  assign emit = drain || emit_last;

  always_comb begin
    accept = 1'b0;
    if (is_data) begin
      accept = kept <= 7'd32;
    end else if (is_start) begin
      accept = message_credit;
    end else if (is_end || is_next) begin
      accept = emit_last || close_behind;
    end
  end

  assign opens = (is_start || is_next) && accept;
  assign appends = (is_data || is_next) && accept;

  // Append the item behind the kept bytes; a next item starts a fresh window, or its second beat behind a last beat
  assign place = is_next ? (close_behind ? 7'd32 : 7'd0) : kept;
  assign drained = {256'd0, window[WINDOW_BYTES-1:32]};
  assign base = drain ? drained : window;
  assign placed_low = WINDOW_BITS'(item_bytes) << {place[4:0], 3'b000};
  assign placed = place[5] ? placed_low << 256 : placed_low;

  always_comb begin
    for (int index = 0; index < WINDOW_BYTES; index++) begin
      appended[index] = 7'(index) < place ? base[index] : placed[index];
    end
  end

  always_comb begin
    next_fill = kept;
    if (appends) begin
      next_fill = place + item_count;
    end else if (close_behind) begin
      next_fill = 7'd32;
    end else if (emit_last) begin
      next_fill = 7'd0;
    end
  end

  clock_gate u_window_gate (
    .clk(clk),
    .enable(drain || appends),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= appends ? appended : base;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
    end else begin
      fill <= next_fill;
    end
  end

  // Track the open message
  clock_gate u_message_gate (
    .clk(clk),
    .enable(opens),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(message_clk)
  );

  always_ff @(posedge message_clk) begin
    message_id <= item_control.literal;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      message_has_beat <= 1'b0;
    end else if (opens) begin
      message_has_beat <= 1'b0;
    end else if (emit && !drain_tail) begin
      message_has_beat <= 1'b1;
    end
  end

  // Hold the closed message's last beat until it leaves
  always_ff @(posedge clk) begin
    if (rst) begin
      tail_valid <= 1'b0;
    end else if (close_behind) begin
      tail_valid <= 1'b1;
    end else if (drain_tail) begin
      tail_valid <= 1'b0;
    end
  end

  clock_gate u_tail_gate (
    .clk(clk),
    .enable(close_behind),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(tail_clk)
  );

  // A message behind an earlier last beat has sent no beat yet
  always_ff @(posedge tail_clk) begin
    tail_count <= kept[5:0];
    tail_id <= message_id;
    tail_status <= is_end ? item_control.literal[1:0] : STATUS_OK;
    tail_first <= tail_valid;
  end

  // Register the beat
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= emit;
    end
  end

  clock_gate u_beat_gate (
    .clk(clk),
    .enable(emit),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat.data <= window[31:0];
    if (drain_tail) begin
      beat.count <= tail_count;
      beat.first <= tail_first;
      beat.last <= 1'b1;
      beat.id <= tail_id;
      beat.status <= tail_status;
    end else begin
      beat.count <= drain ? 6'd32 : fill[5:0];
      beat.first <= !message_has_beat;
      beat.last <= emit_last;
      beat.id <= message_id;
      beat.status <= emit_last && is_end ? item_control.literal[1:0] : STATUS_OK;
    end
  end

  // Count free output buffer beats and message entries
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_credits <= 8'(BEAT_CREDITS);
      message_credits <= 3'(MESSAGE_CREDITS);
    end else begin
      beat_credits <= beat_credits - 8'(emit) + 8'(beat_free);
      message_credits <= message_credits - 3'(opens) + 3'(message_free);
    end
  end

endmodule
