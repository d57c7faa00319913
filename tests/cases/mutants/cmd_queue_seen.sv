// Command queue with its data seen only with command_valid
module cmd_queue_seen (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [127:0] cmd_data,
  output logic command_valid,
  input  logic command_ready,
  output logic [127:0] command_seen
);

  logic [127:0] command_data;

  cmd_queue u_cmd_queue (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .command_valid(command_valid),
    .command_ready(command_ready),
    .command_data(command_data)
  );

  assign command_seen = command_valid ? command_data : '0;

endmodule
