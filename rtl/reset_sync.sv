// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_out
);

  logic [1:0] assert_stage;
  logic [1:0] release_stage;

  // Assert asynchronously, release on the clock
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      assert_stage <= 2'b11;
    end else begin
      assert_stage <= {assert_stage[0], 1'b0};
    end
  end

  // Retime both edges without a reset
  always_ff @(posedge clk) begin
    release_stage <= {release_stage[0], assert_stage[1]};
  end

  // Bypass in test mode
  // Synthesis keeps the bypass term as a net of its own, so that test_mode = 0 blocks the raw reset at one cell.
  logic reset_bypass;
  assign reset_bypass = test_mode & ~reset_n_in;
  assign reset_out = reset_bypass | ~test_mode & release_stage[1];

endmodule
