// Probes bound into the design
`timescale 1ns / 1ps

// Record each field that enters a lane's input stage. The load and valid are
// sampled at the falling edge, where they are settled for the next rising edge.
module lane_probe (
  input  logic clock,
  input  logic reset,
  input  logic load,
  input  logic valid
);
  longint cycle;

  initial begin
    cycle = 0;
    laburnum_tb_pkg::lane_probes++;
  end

  always @(posedge clock) begin
    cycle++;
  end

  always @(negedge clock) begin
    if (reset === 1'b0 && load === 1'b1 && valid === 1'b1) begin
      laburnum_tb_pkg::lane_loads[cycle + 1]++;
    end
  end

endmodule

// Check that a gated clock pulses only with its enable held, as the cell's latch
// takes it while the clock is low. The test pin is not looked at, so a gate
// that passes the clock in functional mode is caught.
module clock_gate_check (
  input  logic clock,
  input  logic enable,
  input  logic gated_clock
);
  logic enable_held;

  initial begin
    laburnum_tb_pkg::gate_probes++;
  end

  // Follow the enable while the clock is low
  always @(clock or enable) begin
    if (clock === 1'b0) begin
      enable_held = enable;
    end
  end

  always @(posedge gated_clock) begin
    if (laburnum_tb_pkg::gate_checking) begin
      laburnum_tb_pkg::gate_pulses++;
      if (enable_held !== 1'b1) begin
        laburnum_tb_pkg::gate_errors++;
        if (laburnum_tb_pkg::gate_errors <= 20) begin
          $display("ERROR: %0t clock gate %m: the gated clock pulsed with the enable at %b in functional mode",
                   $realtime, enable_held);
        end
      end
    end
  end

endmodule

// Every lane's input stage, where the lanes exist as modules
bind encode_lane lane_probe u_lane_probe (
  .clock(clk),
  .reset(rst),
  .load(load_input),
  .valid(lane_in.valid)
);

// Every clock gate cell, in the RTL and in netlists alike
bind ICGx1_ASAP7_75t_R clock_gate_check u_gate_check (
  .clock(CLK),
  .enable(ENA),
  .gated_clock(GCLK)
);
