// Throughput of one kind of message
class message_figures;
  int messages;
  longint cycles;
  longint beats;
  longint scalar_fields;
  longint all_fields;
  longint string_bytes;
  longint string_window_bytes;
  longint string_window_cycles;
  longint bytes;
  longint first_cycle;
  longint last_cycle;
  int message_fields [$];
  int head_fields [$];
  longint first_cycles [$];
  longint last_cycles [$];
  longint last_block_firsts [$];
  longint last_beat_firsts [$];
  int versions [$];

  function new();
    messages = 0;
    cycles = 0;
    beats = 0;
    scalar_fields = 0;
    all_fields = 0;
    string_bytes = 0;
    string_window_bytes = 0;
    string_window_cycles = 0;
    bytes = 0;
    first_cycle = 0;
    last_cycle = 0;
  endfunction

endclass
