// Testbench classes
`timescale 1ns / 1ps
package laburnum_tb_pkg;

  `include "random_source.svh"
  `include "host_memory.svh"
  `include "schema_image.svh"
  `include "schema_rules.svh"
  `include "schema_history.svh"
  `include "expectation.svh"
  `include "ref_result.svh"
  `include "ref_model.svh"
  `include "command_record.svh"
  `include "message_figures.svh"
  `include "flat_cycles.svh"
  `include "scoreboard.svh"

  // Fields entering the lanes' input stage by core cycle, from the lane probes
  int lane_probes;
  int lane_loads [longint];

  // Clock gate pulses checked against their enables
  int gate_probes;
  bit gate_checking;
  longint gate_pulses;
  int gate_errors;

  // Items at the packer's item stage checked against the message order
  int order_probes;
  longint order_checks;
  longint order_items;
  int order_errors;

  // Build a command word
  function automatic bit [127:0] make_command(bit [63:0] pointer, bit [7:0] type_index, bit [31:0] request_id);
    bit [127:0] command;
    command = 0;
    command[63:0] = pointer;
    command[71:64] = type_index;
    command[103:72] = request_id;
    return command;
  endfunction

endpackage
