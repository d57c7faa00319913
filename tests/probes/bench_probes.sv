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

// Check the item order at the packer's item stage: a start item only outside a
// message, and every other kind only inside one. The flag follows the packer's
// own accept, as the output stream's ID proof assumes it.
module item_order_check
  import laburnum_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic item_valid,
  input  item_kind_e item_kind,
  input  logic accept,
  input  logic opens,
  input  logic closes
);
  logic message_open;

  initial begin
    message_open = 1'b0;
    laburnum_tb_pkg::order_probes++;
  end

  // Check the item at this edge against the flag before the edge
  always @(posedge clock) begin
    if (reset === 1'b0 && item_valid === 1'b1) begin
      laburnum_tb_pkg::order_checks++;
      if (message_open ? item_kind == ITEM_START : item_kind != ITEM_START) begin
        laburnum_tb_pkg::order_errors++;
        if (laburnum_tb_pkg::order_errors <= 20) begin
          $display("ERROR: %0t item order %m: %s item %s a message", $realtime, item_kind.name(),
                   message_open ? "inside" : "outside");
        end
      end
      if (accept === 1'b1) begin
        laburnum_tb_pkg::order_items++;
      end
    end
  end

  // Follow the message that the item stage opens and closes
  always @(posedge clock) begin
    if (reset !== 1'b0) begin
      message_open <= 1'b0;
    end else if (opens === 1'b1) begin
      message_open <= 1'b1;
    end else if (closes === 1'b1) begin
      message_open <= 1'b0;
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

// The byte packer's item stage
bind byte_packer item_order_check u_order_check (
  .clock(clk),
  .reset(rst),
  .item_valid(item_valid),
  .item_kind(item_control.kind),
  .accept(accept),
  .opens(opens),
  .closes(is_end && accept)
);
