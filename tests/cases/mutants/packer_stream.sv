// Byte packer and output stream
module packer_stream
  import laburnum_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic test_mode,

  input  logic head_valid,
  input  item_control_t head_control,
  output logic head_pop,
  output logic load_input,
  output logic load_first,
  output logic load_second,
  input  lane_bytes_t [LANES-1:0] lane_bytes,

  output logic out_valid,
  input  logic out_ready,
  output logic [255:0] out_data,
  output logic [31:0] out_keep,
  output logic out_last,
  output logic [31:0] out_id,
  output logic [1:0] out_status,
  output logic message_done,
  output logic core_rst
);

  logic [255:0] stream_data;
  logic [31:0] stream_keep;
  logic stream_last;
  logic [31:0] stream_id;
  logic [1:0] stream_status;
  logic beat_valid;
  output_beat_t beat;
  logic beat_free;
  logic message_free;

  // Reset as the top synchronizes it
  reset_sync u_core_reset (
    .clk(core_clk),
    .reset_n_in(core_rst_n),
    .test_mode(test_mode),
    .reset_out(core_rst)
  );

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
    .out_data(stream_data),
    .out_keep(stream_keep),
    .out_last(stream_last),
    .out_id(stream_id),
    .out_status(stream_status),
    .message_done(message_done)
  );

  // Show the payload only with out_valid, since a beat is defined only there
  assign out_data = out_valid ? stream_data : '0;
  assign out_keep = out_valid ? stream_keep : '0;
  assign out_last = out_valid && stream_last;
  assign out_id = out_valid ? stream_id : '0;
  assign out_status = out_valid ? stream_status : '0;

endmodule

// Byte packer and output stream with items in message order
module packer_stream_ordered
  import laburnum_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic test_mode,

  input  logic head_valid,
  input  item_control_t head_control,
  output logic head_pop,
  output logic load_input,
  output logic load_first,
  output logic load_second,
  input  lane_bytes_t [LANES-1:0] lane_bytes,

  output logic out_valid,
  input  logic out_ready,
  output logic [255:0] out_data,
  output logic [31:0] out_keep,
  output logic out_last,
  output logic [31:0] out_id,
  output logic [1:0] out_status,
  output logic message_done
);

  logic core_rst;
  logic message_open;
  logic item_valid;

  // Pass a data, end or next item only inside a message, and a start only outside one
  assign item_valid = head_valid && (message_open ? head_control.kind != ITEM_START : head_control.kind == ITEM_START);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      message_open <= 1'b0;
    end else if (head_pop && item_valid) begin
      message_open <= head_control.kind != ITEM_END;
    end
  end

  packer_stream u_packer_stream (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .head_valid(item_valid),
    .head_control(head_control),
    .head_pop(head_pop),
    .load_input(load_input),
    .load_first(load_first),
    .load_second(load_second),
    .lane_bytes(lane_bytes),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_keep(out_keep),
    .out_last(out_last),
    .out_id(out_id),
    .out_status(out_status),
    .message_done(message_done),
    .core_rst(core_rst)
  );

endmodule
