// Schema store
module schema_store
  import laburnum_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  // Emit pass
  input  logic [3:0] emit_bank_valid,
  input  logic [3:0][7:0] emit_bank_address,
  output logic [3:0] emit_bank_grant,
  output logic [3:0][63:0] emit_bank_data,
  input  logic emit_type_valid,
  input  logic [7:0] emit_type_address,
  output logic emit_type_grant,
  output logic [31:0] emit_type_data,
  output logic emit_type_known,

  // Length pass
  input  logic [3:0] length_bank_valid,
  input  logic [3:0][7:0] length_bank_address,
  output logic [3:0] length_bank_grant,
  output logic [3:0][63:0] length_bank_data,
  input  logic length_type_valid,
  input  logic [7:0] length_type_address,
  output logic length_type_grant,
  output logic [31:0] length_type_data,
  output logic length_type_known,

  // Command accounting
  input  logic command_start,
  input  logic message_done,
  output logic schema_write_waiting,
  output logic commands_active,

  // Accesses from the schema loader
  input  logic request_valid,
  input  schema_request_t request,
  output logic response_valid,
  output logic [63:0] response_data
);

  // Access state
  logic serving;
  logic [1:0] settled;
  logic [4:0] active_count;
  logic [4:0] active_next;
  logic read_bank_pending;
  logic read_type_pending;
  logic [1:0] read_bank;
  logic [TYPES-1:0] type_valid;

  // Access decode
  logic start;
  logic is_read;
  logic is_descriptor;
  logic perform_write;
  logic read_now;
  logic access_now;
  logic [3:0] access_bank;
  logic access_type;
  logic [3:0][63:0] bank_data;
  logic [31:0] type_data;
  logic type_enable;
  logic type_write;
  logic [7:0] type_address;
  logic type_known;
  logic [7:0] known_address;

  logic flags_clk;

  // Take a new access once the previous response has been seen
  assign start = request_valid && !serving;
  assign is_read = request.op == SCHEMA_READ_DESCRIPTOR || request.op == SCHEMA_READ_TYPE;
  assign is_descriptor = request.op == SCHEMA_READ_DESCRIPTOR || request.op == SCHEMA_WRITE_DESCRIPTOR;

  always_ff @(posedge clk) begin
    if (rst) begin
      serving <= 1'b0;
    end else if (start) begin
      serving <= 1'b1;
    end else if (response_valid || !request_valid) begin
      serving <= 1'b0;
    end
  end

  // Hold writes while a command is active
  // Register the flag because it crosses into the fabric clock
  // Short messages held by out_ready can leave more than two commands active
  // at once (passes, extractor queue, lane and packer stages, four buffered
  // messages), so the count is sized well past that bound.
  assign active_next = active_count + 5'(command_start) - 5'(message_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      active_count <= '0;
      commands_active <= 1'b0;
    end else begin
      active_count <= active_next;
      commands_active <= active_next != 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      schema_write_waiting <= 1'b0;
      settled <= '0;
    end else begin
      schema_write_waiting <= request_valid && !is_read && (start || (serving && !response_valid)) && !perform_write;
      settled <= schema_write_waiting ? {settled[0], 1'b1} : 2'b00;
    end
  end

  // Write once the walker has seen the wait for two cycles, so no command starts beside it
  assign perform_write = serving && request_valid && !is_read && !response_valid && settled[1] && !commands_active;
  assign read_now = start && is_read;
  assign access_now = read_now || perform_write;
  assign access_type = access_now && (request.op == SCHEMA_READ_TYPE || request.op == SCHEMA_WRITE_TYPE);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      access_bank[bank] = access_now && is_descriptor && request.index[1:0] == 2'(bank);
    end
  end

  // Grant the banks to AHB, then emit, then length
  assign emit_bank_grant = emit_bank_valid & ~access_bank;
  assign length_bank_grant = length_bank_valid & ~emit_bank_valid & ~access_bank;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic enable;
    logic [7:0] address;

    assign enable = access_bank[bank] || emit_bank_valid[bank] || length_bank_valid[bank];

    always_comb begin
      if (access_bank[bank]) begin
        address = request.index[9:2];
      end else if (emit_bank_valid[bank]) begin
        address = emit_bank_address[bank];
      end else begin
        address = length_bank_address[bank];
      end
    end

    sram_sp_256x64 u_bank (
      .clk(clk),
      .enable(enable),
      .write(access_bank[bank] && !is_read),
      .address(address),
      .write_data(request.data),
      .read_data(bank_data[bank])
    );
  end

  assign emit_bank_data = bank_data;
  assign length_bank_data = bank_data;

  // Grant the type table in the same order
  assign emit_type_grant = emit_type_valid && !access_type;
  assign length_type_grant = length_type_valid && !emit_type_valid && !access_type;
  assign type_enable = access_type || emit_type_valid || length_type_valid;
  assign type_write = access_type && request.op == SCHEMA_WRITE_TYPE;

  always_comb begin
    if (access_type) begin
      type_address = request.index[7:0];
    end else if (emit_type_valid) begin
      type_address = emit_type_address;
    end else begin
      type_address = length_type_address;
    end
  end

  sram_sp_256x32 u_types (
    .clk(clk),
    .enable(type_enable),
    .write(type_write),
    .address(type_address),
    .write_data(request.data[31:0]),
    .read_data(type_data)
  );

  assign emit_type_data = type_data;
  assign length_type_data = type_data;

  // Keep one valid flag per type
  clock_gate u_flags_gate (
    .clk(clk),
    .enable(perform_write && !is_descriptor),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    if (rst) begin
      type_valid <= '0;
    end else begin
      type_valid[request.index[7:0]] <= request.op == SCHEMA_WRITE_TYPE;
    end
  end

  // Look up the flag in the cycle after the request
  always_ff @(posedge clk) begin
    if (rst) begin
      known_address <= '0;
    end else if (type_enable) begin
      known_address <= type_address;
    end
  end

  assign type_known = type_valid[known_address];

  assign emit_type_known = type_known;
  assign length_type_known = type_known;

  // Answer the loader
  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
      read_bank_pending <= 1'b0;
      read_type_pending <= 1'b0;
    end else begin
      response_valid <= perform_write || read_bank_pending || read_type_pending;
      read_bank_pending <= read_now && is_descriptor;
      read_type_pending <= read_now && !is_descriptor;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      read_bank <= request.index[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (read_bank_pending) begin
      response_data <= bank_data[read_bank];
    end else if (read_type_pending) begin
      response_data <= {32'd0, type_data};
    end
  end

endmodule
