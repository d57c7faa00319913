// Cycles of one case of flat bodies
class flat_cycles;
  int lanes;
  longint fields;
  int bodies;
  longint body_cycles;
  longint window_cycles;
  bit at_lanes;
  longint lane_body_cycles;
  longint lane_window_cycles;

  function new(int lanes);
    this.lanes = lanes;
    fields = 0;
    bodies = 0;
    body_cycles = 0;
    window_cycles = 0;
    at_lanes = 0;
    lane_body_cycles = 0;
    lane_window_cycles = 0;
  endfunction

  // Fields per cycle per lane over the whole window, the gaps between bodies included
  function real window_rate();
    return real'(fields) / real'(window_cycles) / real'(lanes);
  endfunction

  function real lane_window_rate();
    return real'(fields) / real'(lane_window_cycles) / real'(lanes);
  endfunction

endclass
