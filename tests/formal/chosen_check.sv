// Chosen and decided flags of the emit pass

module chosen_check (
  input logic clk,
  input logic rst,
  input logic test_enable,
  input logic [1:0] chosen,
  input logic [1:0] decided_all
);

  logic started = 1'b0;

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

  // A visit whose child was chosen is never decided
  always_comb begin
    if (started) begin
      visit_0_chosen_undecided: assert (!(chosen[0] && decided_all[0]));
      visit_1_chosen_undecided: assert (!(chosen[1] && decided_all[1]));
    end
  end

endmodule

bind walker_pass chosen_check u_chosen_check (.*);
