// Reference outcome of one command
class ref_result;
  expectation outcomes [$];
  int scalar_fields;
  int head_fields;
  int string_fields;
  longint string_bytes;
  longint string_firsts [$];
  longint string_lasts [$];
  int message_fields;
  longint last_block_first;
  bit fault;

  function new();
    scalar_fields = 0;
    head_fields = 0;
    string_fields = 0;
    string_bytes = 0;
    message_fields = 0;
    last_block_first = -1;
    fault = 0;
  endfunction

  function expectation add(bit [1:0] status, bit exact);
    expectation item;
    item = new(status, exact);
    outcomes.push_back(item);
    return item;
  endfunction

  function expectation primary();
    return outcomes[0];
  endfunction

endclass
