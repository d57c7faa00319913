// Encode lane
module encode_lane
  import laburnum_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic load_input,
  input  logic load_first,
  input  logic load_second,
  input  lane_value_t lane_in,
  output lane_bytes_t lane_out
);

  // Input stage state
  logic input_valid;
  logic input_raw;
  logic input_varint;
  logic [31:0] input_tag;
  logic [63:0] input_value;
  logic [3:0] input_fixed_length;

  // First stage state
  logic first_valid;
  logic first_varint;
  logic [31:0] first_tag;
  logic [2:0] first_tag_length;
  logic [63:0] first_value;
  logic [3:0] first_value_length;

  // Input stage inputs
  logic [31:0] zigzag_32;
  logic [63:0] zigzag_64;
  logic [63:0] encoded_value;
  logic is_varint;
  logic [3:0] fixed_length;

  // First stage inputs
  logic [9:0] group_nonzero;
  logic [3:0] varint_length;
  logic [2:0] tag_length;

  // Second stage inputs
  logic [4:0][7:0] tag_bytes;
  logic [9:0][7:0] value_bytes;
  logic [14:0][7:0] packed_bytes;
  logic [3:0] byte_count;

  logic input_clk;
  logic first_clk;
  logic second_clk;

  clock_gate u_input_gate (
    .clk(clk),
    .enable(load_input),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(input_clk)
  );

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

  // Zigzag signed kinds
  assign zigzag_32 = {lane_in.value[30:0], 1'b0} ^ {32{lane_in.value[31]}};
  assign zigzag_64 = {lane_in.value[62:0], 1'b0} ^ {64{lane_in.value[63]}};

  always_comb begin
    case (lane_in.kind)
      KIND_SINT32: encoded_value = {32'd0, zigzag_32};
      KIND_SINT64: encoded_value = zigzag_64;
      default: encoded_value = lane_in.value;
    endcase
  end

  // Choose the value encoding
  always_comb begin
    is_varint = 1'b1;
    fixed_length = lane_in.raw_count;
    if (lane_in.raw) begin
      is_varint = 1'b0;
    end else if (lane_in.kind == KIND_FIXED32) begin
      is_varint = 1'b0;
      fixed_length = 4'd4;
    end else if (lane_in.kind == KIND_FIXED64) begin
      is_varint = 1'b0;
      fixed_length = 4'd8;
    end
  end

  // Register the input stage
  always_ff @(posedge input_clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= lane_in.valid;
    end
  end

  always_ff @(posedge input_clk) begin
    input_raw <= lane_in.raw;
    input_varint <= is_varint;
    input_tag <= {lane_in.number, lane_in.wire_type};
    input_value <= is_varint ? encoded_value : lane_in.value;
    input_fixed_length <= fixed_length;
  end

  // Count varint groups of seven bits
  always_comb begin
    for (int group = 0; group < 9; group++) begin
      group_nonzero[group] = |input_value[7*group +: 7];
    end
    group_nonzero[9] = input_value[63];
    varint_length = 4'd1;
    for (int group = 1; group < 10; group++) begin
      if (group_nonzero[group]) begin
        varint_length = 4'(group + 1);
      end
    end
  end

  // Size the tag from the field number
  always_comb begin
    if (input_tag[31:28] != 4'd0) begin
      tag_length = 3'd5;
    end else if (input_tag[27:21] != 7'd0) begin
      tag_length = 3'd4;
    end else if (input_tag[20:14] != 7'd0) begin
      tag_length = 3'd3;
    end else if (input_tag[13:7] != 7'd0) begin
      tag_length = 3'd2;
    end else begin
      tag_length = 3'd1;
    end
  end

  // Register the first stage
  always_ff @(posedge first_clk) begin
    if (rst) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= input_valid;
    end
  end

  always_ff @(posedge first_clk) begin
    first_varint <= input_varint;
    first_tag <= input_tag;
    first_tag_length <= input_raw ? 3'd0 : tag_length;
    first_value <= input_value;
    first_value_length <= input_varint ? varint_length : input_fixed_length;
  end

  // Form tag bytes
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      tag_bytes[index] = {3'(index + 1) < first_tag_length, first_tag[7*index +: 7]};
    end
    tag_bytes[4] = {4'd0, first_tag[31:28]};
  end

  // Form value bytes
  always_comb begin
    for (int index = 0; index < 9; index++) begin
      if (first_varint) begin
        value_bytes[index] = {4'(index + 1) < first_value_length, first_value[7*index +: 7]};
      end else if (index < 8) begin
        value_bytes[index] = first_value[8*index +: 8];
      end else begin
        value_bytes[index] = 8'd0;
      end
    end
    value_bytes[9] = {7'd0, first_value[63] & first_varint};
  end

  // Place the value after the tag
  always_comb begin
    for (int index = 0; index < 15; index++) begin
      packed_bytes[index] = 8'd0;
      for (int length = 0; length < 6; length++) begin
        if (first_tag_length == 3'(length)) begin
          if (index < length) begin
            packed_bytes[index] = tag_bytes[index];
          end else if (index - length < 10) begin
            packed_bytes[index] = value_bytes[index - length];
          end
        end
      end
    end
    byte_count = first_valid ? 4'(first_tag_length) + first_value_length : 4'd0;
  end

  // Register the second stage
  always_ff @(posedge second_clk) begin
    lane_out.bytes <= packed_bytes;
    lane_out.count <= byte_count;
  end

endmodule
