// Throughput of one kind of message
class message_figures;
  int messages;
  longint cycles;
  longint beats;
  longint scalar_fields;
  longint all_fields;
  longint string_bytes;
  longint bytes;

  function new();
    messages = 0;
    cycles = 0;
    beats = 0;
    scalar_fields = 0;
    all_fields = 0;
    string_bytes = 0;
    bytes = 0;
  endfunction

endclass
