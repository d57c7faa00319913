// A command accepted by the block
class command_record;
  bit [127:0] command;
  int index;
  longint accepted_cycle;
  realtime accepted_time;
  int oldest_version;
  string label;

  function new(bit [127:0] command, int index);
    this.command = command;
    this.index = index;
  endfunction

  function bit [31:0] request_id();
    return command[103:72];
  endfunction

endclass
