// Submessage length caches
module length_cache (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  // Cache of each pass's command
  input  logic length_select,
  input  logic emit_select,

  // Length pass: read or write one 32-bit size
  input  logic length_valid,
  input  logic length_write,
  input  logic [7:0] length_index,
  input  logic [31:0] length_size,
  output logic length_ready,
  output logic length_result_valid,
  output logic [31:0] length_result,

  // Emit pass: read one size
  input  logic emit_valid,
  input  logic [7:0] emit_index,
  output logic emit_result_valid,
  output logic [31:0] emit_result
);

  typedef enum logic [1:0] {
    OP_IDLE,
    OP_READ,
    OP_MERGE,
    OP_WRITE
  } op_state_e;

  op_state_e state;
  logic op_write;
  logic op_select;
  logic [7:0] op_index;
  logic [31:0] op_size;
  logic [63:0] merged;
  logic emit_pending;
  logic emit_half;
  logic emit_cache;

  logic [1:0] read_enable;
  logic [1:0][6:0] read_address;
  logic [1:0][63:0] read_data;
  logic [1:0] write_enable;
  logic [63:0] op_data;

  logic op_clk;
  logic merge_clk;

  assign length_ready = state == OP_IDLE;

  // Hold the length pass's operation
  clock_gate u_op_gate (
    .clk(clk),
    .enable(length_valid && length_ready),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_write <= length_write;
    op_select <= length_select;
    op_index <= length_index;
    op_size <= length_size;
  end

  // Step read, merge and write
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= OP_IDLE;
    end else begin
      case (state)
        OP_IDLE: begin
          if (length_valid) begin
            state <= OP_READ;
          end
        end
        OP_READ: begin
          state <= OP_MERGE;
        end
        OP_MERGE: begin
          state <= op_write ? OP_WRITE : OP_IDLE;
        end
        default: begin
          state <= OP_IDLE;
        end
      endcase
    end
  end

  // Keep the other half of the word
  assign op_data = read_data[op_select];

  clock_gate u_merge_gate (
    .clk(clk),
    .enable(state == OP_MERGE),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merged <= op_index[0] ? {op_size, op_data[31:0]} : {op_data[63:32], op_size};
  end

  assign length_result_valid = state == OP_MERGE && !op_write;
  assign length_result = op_index[0] ? op_data[63:32] : op_data[31:0];

  // Steer each cache's read port to its pass
  for (genvar cache = 0; cache < 2; cache++) begin : g_cache
    always_comb begin
      if (state == OP_READ && op_select == 1'(cache)) begin
        read_enable[cache] = 1'b1;
        read_address[cache] = op_index[7:1];
      end else begin
        read_enable[cache] = emit_valid && emit_select == 1'(cache);
        read_address[cache] = emit_index[7:1];
      end
    end

    assign write_enable[cache] = state == OP_WRITE && op_select == 1'(cache);

    sram_tp_128x64 u_cache (
      .clk(clk),
      .read_enable(read_enable[cache]),
      .read_address(read_address[cache]),
      .read_data(read_data[cache]),
      .write_enable(write_enable[cache]),
      .write_address(op_index[7:1]),
      .write_data(merged)
    );
  end

  // Return the emit pass's size
  always_ff @(posedge clk) begin
    if (rst) begin
      emit_pending <= 1'b0;
    end else begin
      emit_pending <= emit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_valid) begin
      emit_half <= emit_index[0];
      emit_cache <= emit_select;
    end
  end

  assign emit_result_valid = emit_pending;
  assign emit_result = emit_half ? read_data[emit_cache][63:32] : read_data[emit_cache][31:0];

endmodule
