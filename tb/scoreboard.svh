// Expected messages and their checks
class scoreboard;
  host_memory memory;
  schema_history history;
  ref_model model;
  command_record expected [$];
  message_figures figures [string];
  int last_version;
  int accepted;
  int completed;
  int error_count;
  int verbose;
  int status_count [4];

  function new(host_memory memory, schema_history history);
    this.memory = memory;
    this.history = history;
    model = new(memory);
    last_version = 0;
    accepted = 0;
    completed = 0;
    error_count = 0;
    verbose = 0;
    foreach (status_count[k]) begin
      status_count[k] = 0;
    end
  endfunction

  function void report(string text);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR: %0t scoreboard: %s", $realtime, text);
    end
  endfunction

  // A command was accepted at the port
  function void accept(bit [127:0] command, longint cycle, string label);
    command_record record;
    record = new(command, accepted);
    record.accepted_cycle = cycle;
    record.accepted_time = $realtime;
    record.oldest_version = history.completed;
    record.label = label;
    expected.push_back(record);
    accepted++;
  endfunction

  function int outstanding();
    return expected.size();
  endfunction

  function bit [31:0] next_id();
    if (expected.size() == 0) begin
      return 32'hFFFF_FFFF;
    end
    return expected[0].request_id();
  endfunction

  // A core reset drops every command in flight
  function void flush();
    if (expected.size() > 0) begin
      $display("%0t: core reset dropped %0d commands", $realtime, expected.size());
    end
    expected.delete();
    history.prune(history.completed);
    last_version = history.completed;
  endfunction

  // Print the first difference against an outcome
  function void describe_mismatch(command_record record, expectation want, const ref byte unsigned got [$],
                                  input bit [1:0] got_status);
    int first_difference;
    first_difference = -1;
    for (int k = 0; k < got.size() && k < want.data.size(); k++) begin
      if (got[k] != want.data[k]) begin
        first_difference = k;
        break;
      end
    end
    report($sformatf("command %0d (%s, id %h, pointer %h, type %0d): expected %s, got %0d bytes, status %0d",
                     record.index, record.label, record.request_id(), record.command[63:0],
                     record.command[71:64], want.describe(), got.size(), got_status));
    if (first_difference >= 0) begin
      $display("       first difference at byte %0d: expected %h, got %h", first_difference,
               want.data[first_difference], got[first_difference]);
    end else if (got.size() != want.data.size()) begin
      $display("       bytes agree over the shorter length");
    end
  endfunction

  // Check a whole message against the schema versions it may have used
  function void complete(const ref byte unsigned got [$], input bit [1:0] got_status, input bit [31:0] got_id,
                         input longint first_cycle, input longint last_cycle, input int beats,
                         const ref longint beat_cycles [$]);
    command_record record;
    ref_result result;
    ref_result first_result;
    int lowest;
    int highest;
    int used;
    message_figures figure;
    if (expected.size() == 0) begin
      report($sformatf("message of id %h with no command outstanding", got_id));
      return;
    end
    record = expected.pop_front();
    completed++;
    if (got_id != record.request_id()) begin
      report($sformatf("command %0d: out_id %h, expected %h", record.index, got_id, record.request_id()));
    end
    // A message that ends after a write's response used the new schema
    lowest = (record.oldest_version > last_version) ? record.oldest_version : last_version;
    if (history.completed > lowest) begin
      lowest = history.completed;
    end
    highest = history.started_by($realtime);
    used = -1;
    first_result = null;
    for (int version = lowest; version <= highest && used < 0; version++) begin
      schema_image schema;
      schema = history.get(version);
      if (schema == null) begin
        continue;
      end
      result = model.encode(schema, record.command);
      if (first_result == null) begin
        first_result = result;
      end
      if (result.fault) begin
        report($sformatf("command %0d: the reference model cannot hold this message", record.index));
        used = version;
        break;
      end
      foreach (result.outcomes[k]) begin
        if (result.outcomes[k].accepts(got, got_status)) begin
          used = version;
          break;
        end
      end
    end
    if (used < 0) begin
      if (first_result == null) begin
        report($sformatf("command %0d: no schema version %0d to %0d is kept", record.index, lowest, highest));
      end else begin
        describe_mismatch(record, first_result.primary(), got, got_status);
      end
    end else begin
      last_version = used;
      if (verbose > 0) begin
        $display("%0t: command %0d (%s) gave %0d bytes in %0d beats over %0d cycles, status %0d, schema version %0d",
                 $realtime, record.index, record.label, got.size(), beats, last_cycle - first_cycle + 1, got_status,
                 used);
      end

      // Throughput of the body
      if (!figures.exists(record.label)) begin
        figures[record.label] = new();
      end
      figure = figures[record.label];
      if (figure.messages == 0) begin
        figure.first_cycle = first_cycle;
      end
      figure.last_cycle = last_cycle;
      figure.messages++;
      figure.cycles += last_cycle - first_cycle + 1;
      figure.beats += beats;
      figure.scalar_fields += result.scalar_fields;
      figure.message_fields.push_back(result.scalar_fields);
      figure.head_fields.push_back(result.head_fields);
      figure.first_cycles.push_back(first_cycle);
      figure.last_cycles.push_back(last_cycle);
      figure.last_block_firsts.push_back(result.last_block_first);
      figure.last_beat_firsts.push_back((got.size() == 0) ? 0 : longint'((got.size() - 1) / 32 * 32));
      figure.versions.push_back(used);
      figure.all_fields += result.scalar_fields + result.string_fields + result.message_fields;
      figure.string_bytes += result.string_bytes;

      // Count each string from the beat of its first byte to the beat of its last
      foreach (result.string_firsts[k]) begin
        longint first_beat;
        longint last_beat;
        first_beat = result.string_firsts[k] / 32;
        last_beat = result.string_lasts[k] / 32;
        if (last_beat < beat_cycles.size()) begin
          figure.string_window_bytes += result.string_lasts[k] - result.string_firsts[k] + 1;
          figure.string_window_cycles += beat_cycles[last_beat] - beat_cycles[first_beat] + 1;
        end
      end
      figure.bytes += got.size();
    end
    status_count[got_status]++;

    // Keep only the versions still needed
    prune();
  endfunction

  function void prune();
    int keep;
    keep = last_version;
    if (expected.size() > 0 && expected[0].oldest_version > keep) begin
      keep = expected[0].oldest_version;
    end
    if (expected.size() == 0 && history.completed > keep) begin
      keep = history.completed;
    end
    history.prune(keep);
  endfunction

endclass
