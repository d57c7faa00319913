// Testbench steps shared by the tests

  bit written_descriptor [1024];
  bit written_type [256];

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  // Bring both domains out of reset and read the identity registers
  task automatic start_up();
    logic [31:0] value;
    int response;
    foreach (written_descriptor[i]) begin
      written_descriptor[i] = 0;
    end
    foreach (written_type[t]) begin
      written_type[t] = 0;
    end
    core_cycles(20);
    @(posedge fabric_clk);
    #(fabric_period * 0.4);
    fabric_rst_n = 1;
    @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1;
    core_cycles(12);
    fabric_cycles(4);
    core_in_reset = 0;
    u_memory.checking = 1;
    u_ahb.checking = 1;
    u_command.checking = 1;
    u_output.checking = 1;
    reset_checking = 1;
    laburnum_tb_pkg::gate_checking = (scan_en === 1'b0 && test_mode === 1'b0);

    u_ahb.read(ADDRESS_ID, value, response);
    if (response != OKAY || value != ID_VALUE) begin
      fail($sformatf("ID reads %h with response %0d", value, response));
    end
    u_ahb.read(ADDRESS_CONFIG, value, response);
    lanes = int'(value[3:0]);
    if (response != OKAY || value[31:4] != {16'd1024, 8'd64, 4'd0} || lanes < 1 || lanes > 6) begin
      fail($sformatf("CONFIG reads %h with response %0d", value, response));
    end
    if (lanes < 1) begin
      lanes = 1;
    end
    $display("%0t: out of reset, %0d lanes", $realtime, lanes);
  endtask

  // Expected response of a word access
  function automatic int predict(logic [15:0] address, logic write, logic [31:0] data, logic [2:0] size);
    if (size != 3'd2 || address[1:0] != 2'd0) begin
      return ERROR;
    end
    if (address < ADDRESS_TYPE) begin
      if (core_in_reset) begin
        return ERROR;
      end
      if (write && address[2] && schema_rules::descriptor_refused({data, staging})) begin
        return ERROR;
      end
      return OKAY;
    end
    if (address < ADDRESS_TYPE + 16'h0400) begin
      if (core_in_reset) begin
        return ERROR;
      end
      if (write && schema_rules::type_refused(data)) begin
        return ERROR;
      end
      return OKAY;
    end
    case (address)
      ADDRESS_ID, ADDRESS_CONFIG, ADDRESS_STATUS: return write ? ERROR : OKAY;
      ADDRESS_TYPE_CLEAR: return (!write || core_in_reset) ? ERROR : OKAY;
      default: return ERROR;
    endcase
  endfunction

  // Open the schema version that a write will make, or return -1
  function automatic int open_version(logic [15:0] address, logic [31:0] data);
    schema_image next;
    int index;
    if (address < ADDRESS_TYPE && address[2] == 1'b0) begin
      staging = data;
      return -1;
    end
    next = history.open($realtime);
    if (address < ADDRESS_TYPE) begin
      index = int'(address[12:3]);
      next.descriptors[index] = {data, staging};
      written_descriptor[index] = 1;
    end else if (address < ADDRESS_TYPE + 16'h0400) begin
      index = int'(address[9:2]);
      next.types[index] = data;
      next.valid[index] = 1;
      written_type[index] = 1;
    end else begin
      next.valid[data[7:0]] = 0;
    end
    return history.latest_number();
  endfunction

  // Accesses that the loader answers at once
  function automatic bit zero_wait(logic [15:0] address, logic write);
    return address == ADDRESS_ID || address == ADDRESS_CONFIG || address == ADDRESS_STATUS ||
           (write && address < ADDRESS_TYPE && address[2] == 1'b0);
  endfunction

  // A register write checked against its expected response and wait states
  task automatic register_write(logic [15:0] address, logic [31:0] data, output int response);
    int want;
    int version;
    int tag;
    int waits;
    logic [31:0] unused;
    want = predict(address, 1'b1, data, 3'd2);
    version = -1;
    if (want == OKAY) begin
      version = open_version(address, data);
    end
    tag = u_ahb.post(address, 1'b1, data, 2'd2, 3'd2, 3'd0);
    u_ahb.wait_done(tag, response, unused);
    waits = u_ahb.wait_states(tag);
    if (response != want) begin
      fail($sformatf("write of %h to %h: response %0d, expected %0d", data, address, response, want));
    end
    if (response == OKAY && zero_wait(address, 1'b1) && waits != 0) begin
      fail($sformatf("write to %h took %0d wait states", address, waits));
    end
    if (response == ERROR && !core_in_reset && address < ADDRESS_TYPE + 16'h0400 && waits > 1) begin
      fail($sformatf("refused write to %h took %0d wait states", address, waits));
    end
    if (version >= 0) begin
      if (response == OKAY) begin
        history.complete(version);
      end else begin
        history.withdraw();
      end
    end
  endtask

  task automatic register_write_quiet(logic [15:0] address, logic [31:0] data);
    int response;
    register_write(address, data, response);
  endtask

  // Expected read data, where the bench knows it
  function automatic bit expected_read(logic [15:0] address, output logic [31:0] value);
    schema_image current;
    bit [63:0] descriptor;
    current = history.latest();
    value = 0;
    if (address < ADDRESS_TYPE) begin
      descriptor = current.descriptors[address[12:3]];
      value = address[2] ? descriptor[63:32] : descriptor[31:0];
      return written_descriptor[address[12:3]];
    end
    if (address < ADDRESS_TYPE + 16'h0400) begin
      value = current.types[address[9:2]];
      return written_type[address[9:2]];
    end
    if (address == ADDRESS_ID) begin
      value = ID_VALUE;
      return 1;
    end
    if (address == ADDRESS_CONFIG) begin
      value = {16'd1024, 8'd64, 4'd0, 4'(lanes)};
      return 1;
    end
    return 0;
  endfunction

  // Wait states of a DESC or TYPE read at the specified clocks
  function automatic void check_read_waits(logic [15:0] address, int waits, int idle);
    if (address >= ADDRESS_TYPE + 16'h0400) begin
      return;
    end
    if (waits < 5 || waits > 8) begin
      fail($sformatf("read of %h took %0d wait states", address, waits));
    end else if (idle >= 2 && waits > 6) begin
      fail($sformatf("read of %h took %0d wait states after %0d idle cycles", address, waits, idle));
    end
  endfunction

  // A register read checked against the model
  task automatic register_read(logic [15:0] address, output logic [31:0] value, output int response);
    int want;
    int tag;
    int waits;
    logic [31:0] expected;
    want = predict(address, 1'b0, 32'd0, 3'd2);
    tag = u_ahb.post(address, 1'b0, 32'd0, 2'd2, 3'd2, 3'd0);
    u_ahb.wait_done(tag, response, value);
    waits = u_ahb.wait_states(tag);
    if (response == OKAY) begin
      check_read_waits(address, waits, u_ahb.idle_cycles(tag));
    end
    if (response != want) begin
      fail($sformatf("read of %h: response %0d, expected %0d", address, response, want));
    end else if (response == OKAY && expected_read(address, expected) && value !== expected) begin
      fail($sformatf("read of %h gives %h, expected %h", address, value, expected));
    end
    if (response == OKAY && zero_wait(address, 1'b0) && waits != 0) begin
      fail($sformatf("read of %h took %0d wait states", address, waits));
    end
    if (response == OKAY && address == ADDRESS_STATUS && value[31:3] != 0) begin
      fail($sformatf("STATUS reads %h", value));
    end
  endtask

  task automatic register_check(logic [15:0] address);
    logic [31:0] value;
    int response;
    register_read(address, value, response);
  endtask

  // Pipelined schema writes, as a loader issues them
  task automatic schema_burst(logic [15:0] addresses [$], logic [31:0] values [$]);
    int tags [$];
    int wants [$];
    int versions [$];
    int response;
    logic [31:0] unused;
    foreach (addresses[k]) begin
      int want;
      want = predict(addresses[k], 1'b1, values[k], 3'd2);
      wants.push_back(want);
      versions.push_back((want == OKAY) ? open_version(addresses[k], values[k]) : -1);
      tags.push_back(u_ahb.post(addresses[k], 1'b1, values[k], 2'd2, 3'd2, 3'd0));
    end
    foreach (tags[k]) begin
      u_ahb.wait_done(tags[k], response, unused);
      if (response != wants[k]) begin
        fail($sformatf("write of %h to %h: response %0d, expected %0d", values[k], addresses[k], response,
                       wants[k]));
      end
      if (versions[k] >= 0 && response == OKAY) begin
        history.complete(versions[k]);
      end
    end
  endtask

  // Schema plan
  function automatic void plan_restart(int first);
    plan_next = first;
    plan_first_loaded = first;
    plan_types.delete();
  endfunction

  function automatic void add_type(int type_index, int lines, bit has_messages);
    plan.types[type_index] = schema_rules::type_entry(plan_next, 0, lines, has_messages);
    plan_types.push_back(type_index);
  endfunction

  function automatic int add_field(int type_index, int number, int kind, int offset, int presence, int child);
    int index;
    bit [31:0] entry;
    index = plan_next;
    plan.descriptors[index] = schema_rules::descriptor(29'(number), 4'(kind), offset, presence, child);
    entry = plan.types[type_index];
    entry[20:10] = entry[20:10] + 11'd1;
    plan.types[type_index] = entry;
    plan_next++;
    return index;
  endfunction

  // Load what the plan added since the last load
  task automatic load_plan();
    logic [15:0] addresses [$];
    logic [31:0] values [$];
    for (int i = plan_first_loaded; i < plan_next; i++) begin
      addresses.push_back(16'(8 * i));
      values.push_back(plan.descriptors[i][31:0]);
      addresses.push_back(16'(8 * i + 4));
      values.push_back(plan.descriptors[i][63:32]);
      if (addresses.size() >= 32) begin
        schema_burst(addresses, values);
        addresses.delete();
        values.delete();
      end
    end
    foreach (plan_types[k]) begin
      addresses.push_back(ADDRESS_TYPE + 16'(4 * plan_types[k]));
      values.push_back(plan.types[plan_types[k]]);
    end
    schema_burst(addresses, values);
    $display("%0t: loaded descriptors %0d to %0d and %0d types", $realtime, plan_first_loaded, plan_next - 1,
             plan_types.size());
    plan_first_loaded = plan_next;
    plan_types.delete();
  endtask

  // Host memory objects
  function automatic longint unsigned allocate(longint unsigned size, longint unsigned alignment);
    longint unsigned address;
    address = (heap_next + alignment - 1) / alignment * alignment;
    heap_next = address + ((size == 0) ? 1 : size);
    return address;
  endfunction

  function automatic int type_lines(int type_index);
    return int'(plan.types[type_index][25:21]);
  endfunction

  // A new object of a planned type with every presence bit clear
  function automatic longint unsigned new_object(int type_index);
    longint unsigned object;
    bit [31:0] entry;
    entry = plan.types[type_index];
    object = allocate(32 * longint'(entry[25:21]), 32);
    memory.define_range(object, 32 * longint'(entry[25:21]));
    for (int i = int'(entry[9:0]); i < int'(entry[9:0]) + int'(entry[20:10]); i++) begin
      int presence;
      presence = int'(plan.descriptors[i][55:48]);
      if (presence != 255) begin
        set_presence(object, presence, 0);
      end
    end
    return object;
  endfunction

  function automatic void set_presence(longint unsigned object, int presence, bit value);
    byte unsigned flags;
    flags = memory.read_byte(object + longint'(presence / 8));
    flags[presence % 8] = value;
    memory.write_byte(object + longint'(presence / 8), flags);
  endfunction

  // Write a field value and mark it present
  function automatic void set_field(longint unsigned object, int index, bit [63:0] value);
    bit [63:0] descriptor;
    int size;
    descriptor = plan.descriptors[index];
    size = schema_rules::object_bytes(descriptor[35:32]);
    memory.write_value(object + longint'(descriptor[47:36]), value, (size > 8) ? 8 : size);
    if (descriptor[55:48] != 8'd255) begin
      set_presence(object, int'(descriptor[55:48]), 1);
    end
  endfunction

  function automatic void clear_field(longint unsigned object, int index);
    bit [63:0] descriptor;
    descriptor = plan.descriptors[index];
    if (descriptor[55:48] != 8'd255) begin
      set_presence(object, int'(descriptor[55:48]), 0);
    end
  endfunction

  function automatic void set_string(longint unsigned object, int index, longint unsigned pointer,
                                     longint unsigned length);
    bit [63:0] descriptor;
    descriptor = plan.descriptors[index];
    set_field(object, index, pointer);
    memory.write_value(object + longint'(descriptor[47:36]) + 8, length, 4);
  endfunction

  // String data at an address with the given offset within its line
  function automatic longint unsigned new_string(longint unsigned length, int line_offset);
    longint unsigned pointer;
    pointer = allocate(length + 64, 32) + longint'(line_offset);
    for (longint unsigned k = 0; k < length; k++) begin
      memory.write_byte(pointer + k, 8'(rng.next32()));
    end
    return pointer;
  endfunction

  // Commands
  function automatic bit [31:0] new_request_id();
    request_counter++;
    return {rng.next32() & 32'hFFFF_F000} | 32'(request_counter & 12'hFFF);
  endfunction

  function automatic void send(longint unsigned pointer, int type_index, string label);
    u_command.push(make_command(pointer, 8'(type_index), new_request_id()), label);
  endfunction

  function automatic void send_raw(bit [127:0] command, string label);
    u_command.push(command, label);
  endfunction

  // Wait for every command to leave the port
  task automatic drain(int limit);
    longint start;
    start = core_cycle;
    while (u_command.pending() > 0 || board.outstanding() > 0) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        fail($sformatf("%0d commands waiting and %0d messages outstanding after %0d cycles; the oldest is %s",
                       u_command.pending(), board.outstanding(), limit,
                       (board.outstanding() > 0) ? board.expected[0].label : "not yet accepted"));
        finish_run(1);
      end
    end
    core_cycles(4);
  endtask

  // Resets in mid-cycle, released just before an edge
  task automatic assert_core_reset();
    #(core_period * 0.3);
    core_rst_n = 0;
    core_in_reset = 1;
    $display("%0t: core reset asserted", $realtime);
  endtask

  task automatic release_core_reset();
    schema_image next;
    @(posedge core_clk);
    #(core_period - 0.05);
    core_rst_n = 1;
    board.flush();
    next = history.open($realtime);
    foreach (next.valid[t]) begin
      next.valid[t] = 0;
    end
    history.complete(history.latest_number());
    board.last_version = history.latest_number();
    $display("%0t: core reset released", $realtime);
  endtask

  task automatic assert_fabric_reset();
    #(fabric_period * 0.3);
    fabric_rst_n = 0;
    staging = 0;
    $display("%0t: fabric reset asserted", $realtime);
  endtask

  task automatic release_fabric_reset();
    @(posedge fabric_clk);
    #(fabric_period - 0.05);
    fabric_rst_n = 1;
    $display("%0t: fabric reset released", $realtime);
  endtask

  // Reload every type entry after a core reset cleared the valid flags
  task automatic reload_types();
    logic [15:0] addresses [$];
    logic [31:0] values [$];
    foreach (written_type[t]) begin
      if (written_type[t]) begin
        addresses.push_back(ADDRESS_TYPE + 16'(4 * t));
        values.push_back(history.latest().types[t]);
      end
    end
    schema_burst(addresses, values);
  endtask

  // Throughput over the bodies of one kind of message
  function automatic real field_rate(string label, bit all_fields);
    message_figures figure;
    if (!board.figures.exists(label)) begin
      return 0.0;
    end
    figure = board.figures[label];
    if (figure.cycles == 0) begin
      return 0.0;
    end
    return real'(all_fields ? figure.all_fields : figure.scalar_fields) / real'(figure.cycles) / real'(lanes);
  endfunction

  function automatic real string_rate(string label);
    message_figures figure;
    if (!board.figures.exists(label)) begin
      return 0.0;
    end
    figure = board.figures[label];
    if (figure.cycles == 0) begin
      return 0.0;
    end
    return real'(figure.string_bytes) / real'(figure.cycles);
  endfunction

  // String bytes over the cycles from the beat of each string's first byte to the beat of its last
  function automatic real string_window_rate(string label);
    message_figures figure;
    if (!board.figures.exists(label)) begin
      return 0.0;
    end
    figure = board.figures[label];
    if (figure.string_window_cycles == 0) begin
      return 0.0;
    end
    return real'(figure.string_window_bytes) / real'(figure.string_window_cycles);
  endfunction

  // Fail a string figure that did not see every string of its case
  function automatic void check_string_window(string label, int strings);
    message_figures figure;
    figure = board.figures.exists(label) ? board.figures[label] : null;
    if (figure == null || figure.string_window_bytes != figure.string_bytes ||
        figure.string_window_bytes != longint'(strings) * 4096) begin
      fail($sformatf("the string windows of %s did not hold all %0d strings", label, strings));
    end
  endfunction

  function automatic void print_figure(string label);
    message_figures figure;
    if (!board.figures.exists(label)) begin
      $display("%s: no messages", label);
      return;
    end
    figure = board.figures[label];
    $display("%s: %0d messages, %0d body cycles, %0d beats, %0d bytes, %0d scalar fields, %0d fields, %0d string bytes, %0d string cycles",
             label, figure.messages, figure.cycles, figure.beats, figure.bytes, figure.scalar_fields,
             figure.all_fields, figure.string_bytes, figure.string_window_cycles);
  endfunction

  // Cycles of each body of one kind of message at the output port. A body runs from its first beat to its
  // last, both counted, and is extended back by the lane cycles that the fields wholly inside its first beat
  // need at LANES fields a cycle, since that beat cannot leave before they are encoded. So long as the
  // last beat leaves no sooner after its fields than the first beat does, the window holds every cycle
  // in which the body's fields are encoded.
  function automatic bit port_windows(string label, output longint starts [$], output longint ends [$]);
    message_figures figure;
    starts.delete();
    ends.delete();
    if (!board.figures.exists(label)) begin
      fail($sformatf("no %s messages were checked", label));
      return 0;
    end
    figure = board.figures[label];
    foreach (figure.first_cycles[m]) begin
      starts.push_back(figure.first_cycles[m] - longint'((figure.head_fields[m] + lanes - 1) / lanes));
      ends.push_back(figure.last_cycles[m]);
    end
    return 1;
  endfunction

  // Forget the lane loads seen so far
  function automatic void lane_restart();
    laburnum_tb_pkg::lane_loads.delete();
  endfunction

  // Split the lane loads since the restart into the bodies of one kind of message, in command order, by
  // the model's count of scalar fields in each. A body runs from the cycle in which its first field
  // enters the lanes to that of its last. Returns 0 when no lane probe is bound.
  function automatic bit lane_windows(string label, output longint starts [$], output longint ends [$]);
    message_figures figure;
    int body;
    int remaining;
    longint start;
    longint loads;
    longint fields;
    starts.delete();
    ends.delete();
    if (laburnum_tb_pkg::lane_probes == 0) begin
      if (probes_expected) begin
        fail("no lane probe is bound");
      end
      return 0;
    end
    if (laburnum_tb_pkg::lane_probes != lanes) begin
      fail($sformatf("%0d lane probes are bound for %0d lanes", laburnum_tb_pkg::lane_probes, lanes));
      return 0;
    end
    if (!board.figures.exists(label)) begin
      fail($sformatf("no %s messages were checked", label));
      return 0;
    end
    figure = board.figures[label];
    fields = 0;
    foreach (figure.message_fields[m]) begin
      fields += figure.message_fields[m];
      if (figure.message_fields[m] == 0) begin
        fail($sformatf("%s message %0d has no scalar field to time", label, m));
        return 0;
      end
    end
    loads = 0;
    foreach (laburnum_tb_pkg::lane_loads[cycle]) begin
      loads += laburnum_tb_pkg::lane_loads[cycle];
    end
    if (loads != fields) begin
      fail($sformatf("%s: %0d fields entered the lanes, the model has %0d", label, loads, fields));
      return 0;
    end

    // Walk the cycles in order and close each body on its last field
    body = 0;
    remaining = figure.message_fields[0];
    start = -1;
    foreach (laburnum_tb_pkg::lane_loads[cycle]) begin
      int count;
      count = laburnum_tb_pkg::lane_loads[cycle];
      while (count > 0) begin
        int taken;
        if (start < 0) begin
          start = cycle;
        end
        taken = (count < remaining) ? count : remaining;
        count -= taken;
        remaining -= taken;
        if (remaining == 0) begin
          starts.push_back(start);
          ends.push_back(cycle);
          start = -1;
          body++;
          if (body < figure.message_fields.size()) begin
            remaining = figure.message_fields[body];
          end else if (count > 0) begin
            fail($sformatf("%s: lane loads after the last body", label));
            return 0;
          end
        end
      end
    end
    return 1;
  endfunction

  // Sum of the windows of all bodies
  function automatic longint window_cycles(const ref longint starts [$], const ref longint ends [$]);
    longint cycles;
    cycles = 0;
    foreach (starts[m]) begin
      cycles += ends[m] - starts[m] + 1;
    end
    return cycles;
  endfunction

  // Body windows of the field rate: the port windows, each one cycle shorter when the body's last descriptor
  // block begins before the first byte of its last beat. That block then completes a full beat, and the last
  // beat can only leave in the cycle after it, though the lanes encode the block in one cycle.
  function automatic bit body_windows(string label, output longint starts [$], output longint ends [$],
                                      output int shortened);
    message_figures figure;
    shortened = 0;
    if (!port_windows(label, starts, ends)) begin
      return 0;
    end
    figure = board.figures[label];
    foreach (ends[m]) begin
      if (figure.last_block_firsts[m] >= 0 && figure.last_block_firsts[m] < figure.last_beat_firsts[m]) begin
        ends[m]--;
        shortened++;
      end
    end
    return 1;
  endfunction

  // Cycles of one kind of flat message, over its bodies and over its whole window, at the port and, where
  // probes are bound, at the lanes. Each body window must then hold its body's lane window. Returns null
  // when no body was checked.
  function automatic flat_cycles flat_windows(string label);
    flat_cycles result;
    message_figures figure;
    longint port_starts [$];
    longint port_ends [$];
    longint body_starts [$];
    longint body_ends [$];
    longint lane_starts [$];
    longint lane_ends [$];
    int shortened;
    if (!port_windows(label, port_starts, port_ends) || port_starts.size() == 0) begin
      return null;
    end
    void'(body_windows(label, body_starts, body_ends, shortened));
    figure = board.figures[label];
    result = new(lanes);
    result.fields = figure.scalar_fields;
    result.bodies = port_starts.size();
    result.body_cycles = window_cycles(body_starts, body_ends);
    result.window_cycles = port_ends[$] - port_starts[0] + 1;
    $display("%s: %0d bodies over %0d port cycles, %0d with %0d windows shortened at the last beat, window of %0d cycles",
             label, result.bodies, window_cycles(port_starts, port_ends), result.body_cycles, shortened,
             result.window_cycles);

    // Lane windows from the probes
    if (!lane_windows(label, lane_starts, lane_ends)) begin
      return result;
    end
    result.at_lanes = 1;
    result.lane_body_cycles = window_cycles(lane_starts, lane_ends);
    result.lane_window_cycles = lane_ends[$] - lane_starts[0] + 1;
    $display("%s: %0d bodies over %0d lane cycles, window of %0d cycles", label, lane_starts.size(),
             result.lane_body_cycles, result.lane_window_cycles);
    foreach (lane_starts[m]) begin
      if (body_ends[m] - body_starts[m] < lane_ends[m] - lane_starts[m]) begin
        fail($sformatf("%s body %0d: the port window of %0d cycles is shorter than the %0d lane cycles", label, m,
                       body_ends[m] - body_starts[m] + 1, lane_ends[m] - lane_starts[m] + 1));
      end
    end
    return result;
  endfunction

  // Field rate over the bodies of several flat cases, each body over its own window
  function automatic void print_body_rate(string name, flat_cycles cases [$]);
    longint fields;
    longint cycles;
    longint lane_cycles;
    bit at_lanes;
    fields = 0;
    cycles = 0;
    lane_cycles = 0;
    at_lanes = 1;
    foreach (cases[k]) begin
      if (cases[k] == null) begin
        fail($sformatf("%s: a case of its bodies was not checked", name));
        return;
      end
      fields += cases[k].fields;
      cycles += cases[k].body_cycles;
      lane_cycles += cases[k].lane_body_cycles;
      at_lanes &= cases[k].at_lanes;
    end
    $display("FIGURE %s %0.4f", name, real'(fields) / real'(cycles) / real'(lanes));
    if (at_lanes) begin
      $display("FIGURE %s_at_lanes %0.4f", name, real'(fields) / real'(lane_cycles) / real'(lanes));
    end
  endfunction

  // Lowest sustained field rate of several flat cases, each over its own whole window
  function automatic void print_window_rate(string name, flat_cycles cases [$]);
    real rate;
    real lane_rate;
    bit at_lanes;
    rate = 0.0;
    lane_rate = 0.0;
    at_lanes = 1;
    foreach (cases[k]) begin
      if (cases[k] == null) begin
        fail($sformatf("%s: a case of its windows was not checked", name));
        return;
      end
      if (k == 0 || cases[k].window_rate() < rate) begin
        rate = cases[k].window_rate();
      end
      if (cases[k].at_lanes && (k == 0 || cases[k].lane_window_rate() < lane_rate)) begin
        lane_rate = cases[k].lane_window_rate();
      end
      at_lanes &= cases[k].at_lanes;
    end
    $display("FIGURE %s %0.4f", name, rate);
    if (at_lanes) begin
      $display("FIGURE %s_at_lanes %0.4f", name, lane_rate);
    end
  endfunction
