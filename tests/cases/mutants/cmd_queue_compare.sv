// Command queue against a patched copy
module cmd_queue_compare;
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic test_enable = 1'b0;
  logic cmd_valid = 1'b0;
  logic command_ready = 1'b0;
  logic [127:0] cmd_data = '0;
  logic ready_design, ready_patched;
  logic valid_design, valid_patched;
  logic [127:0] data_design, data_patched;
  int seed;
  int scan;
  int differences = 0;

  cmd_queue u_design (
    .clk(clk), .rst(rst), .test_enable(test_enable),
    .cmd_valid(cmd_valid), .cmd_ready(ready_design), .cmd_data(cmd_data),
    .command_valid(valid_design), .command_ready(command_ready), .command_data(data_design)
  );

  cmd_queue_patched u_patched (
    .clk(clk), .rst(rst), .test_enable(test_enable),
    .cmd_valid(cmd_valid), .cmd_ready(ready_patched), .cmd_data(cmd_data),
    .command_valid(valid_patched), .command_ready(command_ready), .command_data(data_patched)
  );

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("scan=%d", scan)) scan = 0;
    void'($urandom(seed));
    repeat (8) @(posedge clk);

    // Drive random inputs and compare at each falling edge
    for (int cycle = 0; cycle < 200000; cycle++) begin
      @(negedge clk);
      if (ready_design !== ready_patched || valid_design !== valid_patched
          || valid_design && data_design !== data_patched) begin
        differences++;
        if (differences <= 3)
          $display("cycle %0d: cmd_ready %b/%b, command_valid %b/%b, data %h/%h", cycle, ready_design,
                   ready_patched, valid_design, valid_patched, data_design[31:0], data_patched[31:0]);
      end
      rst = $urandom % 40 == 0;
      test_enable = scan != 0 && $urandom % 8 == 0;
      cmd_valid = $urandom;
      command_ready = $urandom;
      cmd_data = {$urandom, $urandom, $urandom, $urandom};
    end
    $display("compare_cmd_queue: %0d cycles differ in 200000", differences);
    $finish;
  end
endmodule
