// Command queue
module cmd_queue (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  // Command stream port
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [127:0] cmd_data,

  // Commands to the walker
  output logic command_valid,
  input  logic command_ready,
  output logic [127:0] command_data
);

  localparam int DEPTH = 2;

  logic port_valid;
  logic [127:0] port_data;
  logic [DEPTH-1:0][127:0] entries;
  logic [1:0] count;
  logic write_pointer;
  logic read_pointer;
  logic take;
  logic pop;
  logic [1:0] count_next;

  logic port_clk;
  logic [DEPTH-1:0] entry_clk;

  assign take = cmd_valid && cmd_ready;
  assign pop = command_valid && command_ready;

  // Capture the port while it is ready
  clock_gate u_port_gate (
    .clk(clk),
    .enable(cmd_ready),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= cmd_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= take;
    end
  end

  // Write the captured command into the queue
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    clock_gate u_entry_gate (
      .clk(clk),
      .enable(port_valid && write_pointer == 1'(entry)),
      .reset(rst),
      .test_enable(test_enable),
      .gated_clk(entry_clk[entry])
    );

    logic [127:0] stored;

    always_ff @(posedge entry_clk[entry]) begin
      stored <= port_data;
    end

    assign entries[entry] = stored;
  end

  assign count_next = count + 2'(port_valid) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer ^ port_valid;
      read_pointer <= read_pointer ^ pop;
      // Keep room for the command in the port register and one more
      cmd_ready <= count_next + 2'(take) < 2'(DEPTH);
    end
  end

  assign command_valid = count != 2'd0;
  assign command_data = entries[read_pointer];

endmodule
