// Testbench tests

  localparam int KIND_INT32 = 0;
  localparam int KIND_INT64 = 1;
  localparam int KIND_UINT32 = 2;
  localparam int KIND_UINT64 = 3;
  localparam int KIND_SINT32 = 4;
  localparam int KIND_SINT64 = 5;
  localparam int KIND_BOOL = 6;
  localparam int KIND_ENUM = 7;
  localparam int KIND_FIXED32 = 8;
  localparam int KIND_FIXED64 = 9;
  localparam int KIND_STRING = 10;
  localparam int KIND_MESSAGE = 11;
  localparam int NO_PRESENCE = 255;

  longint unsigned graph_lines [$];

  // Random scalar with a spread of encoded sizes
  function automatic bit [63:0] random_value(int kind);
    bit [63:0] value;
    case (rng.below(8))
      0: value = 0;
      1: value = rng.below(128);
      2: value = rng.below(16384);
      3: value = rng.next32();
      4: value = rng.next64();
      5: value = -64'(rng.range(1, 100));
      6: value = -64'(rng.next32());
      default: value = rng.below(1 << 21);
    endcase
    if (kind == KIND_BOOL) begin
      value = rng.chance(50) ? 64'd0 : 64'(rng.range(1, 255));
    end
    return value;
  endfunction

  // Workload values: mostly short varints, as the sustained figure assumes
  function automatic bit [63:0] workload_value(int kind);
    if (kind == KIND_BOOL) begin
      return rng.chance(50) ? 64'd0 : 64'(rng.range(1, 255));
    end
    if (rng.chance(5)) begin
      return -64'(rng.range(1, 1000));
    end
    return rng.below(rng.chance(50) ? 128 : 65536);
  endfunction

  function automatic void note_lines(longint unsigned address, longint unsigned size);
    if (size == 0) begin
      return;
    end
    for (longint unsigned line = address >> 5; line <= (address + size - 1) >> 5; line++) begin
      graph_lines.push_back(line);
    end
  endfunction

  // Children that random_object may still add to the graph in hand
  int object_budget;

  // Fill every field of an object at random; children come from the same plan.
  // The walk keeps its own stack, because the bench's compiler rejects a
  // recursive function once it splits the generated code.
  function automatic longint unsigned random_object(int type_index, int depth, int max_depth);
    int frame_type [$];
    int frame_depth [$];
    int frame_next [$];
    int frame_field [$];
    longint unsigned frame_object [$];
    longint unsigned object;
    bit [31:0] entry;

    // Open the root
    entry = plan.types[type_index];
    object = new_object(type_index);
    note_lines(object, 32 * longint'(entry[25:21]));
    frame_type.push_back(type_index);
    frame_depth.push_back(depth);
    frame_next.push_back(int'(entry[9:0]));
    frame_field.push_back(0);
    frame_object.push_back(object);

    while (frame_type.size() > 0) begin
      int top;
      int i;
      bit [63:0] descriptor;
      int kind;
      top = frame_type.size() - 1;
      entry = plan.types[frame_type[top]];

      // Close a finished object and hand it to its parent
      if (frame_next[top] >= int'(entry[9:0]) + int'(entry[20:10])) begin
        longint unsigned child;
        child = frame_object[top];
        void'(frame_type.pop_back());
        void'(frame_depth.pop_back());
        void'(frame_next.pop_back());
        void'(frame_object.pop_back());
        void'(frame_field.pop_back());
        if (frame_type.size() == 0) begin
          return child;
        end
        set_field(frame_object[top - 1], frame_field[top - 1], child);
        continue;
      end

      i = frame_next[top];
      frame_next[top] = i + 1;
      descriptor = plan.descriptors[i];
      kind = int'(descriptor[35:32]);
      if (descriptor[55:48] != 8'd255 && rng.chance(25)) begin
        continue;
      end
      if (kind == KIND_STRING) begin
        longint unsigned length;
        longint unsigned pointer;
        case (rng.below(10))
          0: length = 0;
          1: length = rng.range(1000, 2500);
          2, 3: length = rng.range(1, 31);
          default: length = rng.range(0, 300);
        endcase
        pointer = new_string(length, rng.below(32));
        note_lines(pointer, length);
        set_string(frame_object[top], i, pointer, length);
      end else if (kind == KIND_MESSAGE) begin
        if (frame_depth[top] >= max_depth || object_budget <= 0 || rng.chance(20)) begin
          set_field(frame_object[top], i, 64'd0);
        end else begin
          bit [31:0] child_entry;
          longint unsigned child;
          object_budget--;
          // Open the child; its pointer is written when it closes
          frame_field[top] = i;
          child_entry = plan.types[int'(descriptor[63:56])];
          child = new_object(int'(descriptor[63:56]));
          note_lines(child, 32 * longint'(child_entry[25:21]));
          frame_type.push_back(int'(descriptor[63:56]));
          frame_depth.push_back(frame_depth[top] + 1);
          frame_next.push_back(int'(child_entry[9:0]));
          frame_field.push_back(0);
          frame_object.push_back(child);
        end
      end else begin
        set_field(frame_object[top], i, random_value(kind));
      end
    end
    return object;
  endfunction

  // A random type whose message fields name types from child_low up
  function automatic void random_type(int type_index, int child_low, int child_high, int most_fields);
    int lines;
    int cursor;
    int fields;
    int numbers [$];
    bit has_messages;
    bit [63:0] planned [$];
    lines = rng.range(1, 6);
    cursor = 4;
    fields = rng.range(0, most_fields);
    has_messages = 0;
    for (int k = 0; k < fields; k++) begin
      int kind;
      int size;
      int offset;
      int presence;
      int number;
      int child;
      kind = rng.below(12);
      if (kind == KIND_MESSAGE && child_low > child_high) begin
        kind = KIND_UINT32;
      end
      size = schema_rules::object_bytes(4'(kind));
      offset = (cursor + size - 1) / size * size;
      if (offset + size > lines * 32) begin
        break;
      end
      cursor = offset + size;
      presence = rng.chance(60) ? rng.below(32) : NO_PRESENCE;
      case (rng.below(6))
        0: number = rng.range(16, 2047);
        1: number = rng.range(2048, 1 << 20);
        2: number = rng.range(1 << 21, (1 << 29) - 1);
        default: number = rng.range(1, 15);
      endcase
      child = (kind == KIND_MESSAGE) ? rng.range(child_low, child_high) : 0;
      has_messages |= (kind == KIND_MESSAGE);
      planned.push_back(schema_rules::descriptor(29'(number), 4'(kind), offset, presence, child));
    end

    // Emit order differs from the layout
    for (int k = planned.size() - 1; k > 0; k--) begin
      int other;
      bit [63:0] swap;
      other = rng.below(k + 1);
      swap = planned[k];
      planned[k] = planned[other];
      planned[other] = swap;
    end
    add_type(type_index, lines, has_messages);
    foreach (planned[k]) begin
      void'(add_field(type_index, int'(planned[k][28:0]), int'(planned[k][35:32]), int'(planned[k][47:36]),
                      int'(planned[k][55:48]), int'(planned[k][63:56])));
    end
  endfunction

  // Output ready: all, none or a share of cycles
  function automatic void set_traffic(int ready_percent, int arready_percent, int latency);
    u_output.ready_percent = ready_percent;
    u_memory.arready_percent = arready_percent;
    u_memory.latency = latency;
  endfunction

  // A flat workload object with every field set
  function automatic longint unsigned workload_flat(int flat_type);
    longint unsigned object;
    bit [31:0] entry;
    object = new_object(flat_type);
    entry = plan.types[flat_type];
    for (int i = int'(entry[9:0]); i < int'(entry[9:0]) + int'(entry[20:10]); i++) begin
      set_field(object, i, workload_value(int'(plan.descriptors[i][35:32])));
    end
    return object;
  endfunction

  // Flat type of the workload: 480 bytes of object data and 408 fields. A multiple of four fields lets
  // the field-rate bound allow one edge cycle a body.
  function automatic void add_workload_flat(int flat_type);
    add_type(flat_type, 15, 0);
    for (int k = 0; k < 22; k++) begin
      int kinds [5];
      kinds = '{KIND_INT32, KIND_UINT32, KIND_SINT32, KIND_ENUM, KIND_FIXED32};
      void'(add_field(flat_type, k + 1, kinds[k % 5], 8 + 4 * k, NO_PRESENCE, 0));
    end
    for (int k = 0; k < 384; k++) begin
      void'(add_field(flat_type, 23 + k, KIND_BOOL, 96 + k, (k < 32) ? k : NO_PRESENCE, 0));
    end
    for (int k = 0; k < 2; k++) begin
      void'(add_field(flat_type, 407 + k, KIND_BOOL, 4 + k, NO_PRESENCE, 0));
    end
  endfunction

  // Sustained workload and its figures
  task automatic test_workload();
    int flat_type;
    int text_type;
    int order_type;
    int item_type;
    int text_field;
    int order_fields [$];
    int item_first;
    int root_type;
    int root_child_type;
    int root_first;
    int root_child_first;
    longint length_reads;
    message_figures window;
    flat_cycles flat;
    flat_cycles sustained;
    flat_cycles tag_cases [$];
    flat_cycles bodies [$];
    flat_cycles windows [$];
    watchdog_cycles = 120000;
    flat_type = 1;
    text_type = 2;
    order_type = 3;
    item_type = 4;
    plan_restart(0);

    add_workload_flat(flat_type);

    // String type
    add_type(text_type, 1, 0);
    text_field = add_field(text_type, 1, KIND_STRING, 0, NO_PRESENCE, 0);

    // Nested types
    add_type(item_type, 2, 0);
    item_first = plan_next;
    for (int k = 0; k < 12; k++) begin
      int kinds [4];
      kinds = '{KIND_UINT32, KIND_INT32, KIND_SINT32, KIND_FIXED32};
      void'(add_field(item_type, k + 1, kinds[k % 4], 4 * k, NO_PRESENCE, 0));
    end
    add_type(order_type, 2, 1);
    order_fields.push_back(add_field(order_type, 1, KIND_UINT64, 0, NO_PRESENCE, 0));
    order_fields.push_back(add_field(order_type, 2, KIND_INT32, 8, NO_PRESENCE, 0));
    order_fields.push_back(add_field(order_type, 3, KIND_BOOL, 12, NO_PRESENCE, 0));
    order_fields.push_back(add_field(order_type, 4, KIND_STRING, 16, NO_PRESENCE, 0));
    for (int k = 0; k < 4; k++) begin
      order_fields.push_back(add_field(order_type, 5 + k, KIND_MESSAGE, 32 + 8 * k, NO_PRESENCE, item_type));
    end
    load_plan();
    set_traffic(100, 100, 32);

    // Flat messages, which must not start a length pass
    $display("%0t: workload: flat messages", $realtime);
    length_reads = u_memory.reads_accepted[0];
    lane_restart();
    for (int m = 0; m < 12; m++) begin
      send(workload_flat(flat_type), flat_type, "flat");
    end
    drain(40000);
    if (u_memory.reads_accepted[0] != length_reads) begin
      fail($sformatf("flat commands issued %0d length-pass reads", u_memory.reads_accepted[0] - length_reads));
    end
    flat = flat_windows("flat");

    // Strings of 4 KB
    $display("%0t: workload: strings", $realtime);
    for (int m = 0; m < 6; m++) begin
      longint unsigned object;
      longint unsigned pointer;
      object = new_object(text_type);
      pointer = new_string(4096, 0);
      set_string(object, text_field, pointer, 4096);
      send(object, text_type, "string");
    end
    drain(40000);

    // Back-to-back nested messages
    $display("%0t: workload: nested messages", $realtime);
    for (int m = 0; m < 12; m++) begin
      longint unsigned order;
      order = new_object(order_type);
      set_field(order, order_fields[0], workload_value(KIND_UINT64));
      set_field(order, order_fields[1], workload_value(KIND_INT32));
      set_field(order, order_fields[2], workload_value(KIND_BOOL));
      set_string(order, order_fields[3], new_string(24, 5), 24);
      for (int k = 0; k < 4; k++) begin
        longint unsigned item;
        item = new_object(item_type);
        for (int f = 0; f < 12; f++) begin
          set_field(item, item_first + f, workload_value(KIND_UINT32));
        end
        set_field(order, order_fields[4 + k], item);
      end
      send(order, order_type, "nested");
    end
    drain(40000);

    print_figure("flat");
    print_figure("string");
    print_figure("nested");
    $display("FIGURE string_bytes_per_cycle %0.3f", string_rate("string"));
    $display("FIGURE nested_field_rate_per_lane %0.4f", field_rate("nested", 1));

    // Back-to-back flat messages over one window, the gaps between bodies included
    $display("%0t: workload: sustained flat messages", $realtime);
    lane_restart();
    for (int m = 0; m < 12; m++) begin
      send(workload_flat(flat_type), flat_type, "sustained flat");
    end
    drain(40000);
    print_figure("sustained flat");
    window = board.figures.exists("sustained flat") ? board.figures["sustained flat"] : null;
    sustained = null;
    if (window == null || window.messages != 12) begin
      fail("the sustained flat messages were not all checked");
    end else begin
      sustained = flat_windows("sustained flat");
    end

    // A 16-line root whose child, named after the string, is chased while the string streams
    root_type = 5;
    root_child_type = 6;
    add_type(root_child_type, 16, 0);
    root_child_first = plan_next;
    for (int k = 0; k < 4; k++) begin
      void'(add_field(root_child_type, k + 1, KIND_UINT32, 160 * k, NO_PRESENCE, 0));
    end
    add_type(root_type, 16, 1);
    root_first = plan_next;
    void'(add_field(root_type, 1, KIND_UINT32, 0, NO_PRESENCE, 0));
    void'(add_field(root_type, 2, KIND_STRING, 16, NO_PRESENCE, 0));
    void'(add_field(root_type, 3, KIND_MESSAGE, 8, NO_PRESENCE, root_child_type));
    for (int k = 1; k < 16; k++) begin
      void'(add_field(root_type, 3 + k, KIND_UINT32, 32 * k, NO_PRESENCE, 0));
    end
    load_plan();
    $display("%0t: workload: strings in a 16-line root", $realtime);
    for (int m = 0; m < 6; m++) begin
      longint unsigned root;
      longint unsigned child;
      child = new_object(root_child_type);
      for (int k = 0; k < 4; k++) begin
        set_field(child, root_child_first + k, workload_value(KIND_UINT32));
      end
      root = new_object(root_type);
      set_field(root, root_first, 64'(m));
      set_string(root, root_first + 1, new_string(4096, 0), 4096);
      set_field(root, root_first + 2, child);
      for (int k = 1; k < 16; k++) begin
        set_field(root, root_first + 2 + k, workload_value(KIND_UINT32));
      end
      send(root, root_type, "large root string");
    end
    drain(40000);
    print_figure("large root string");
    $display("FIGURE string_bytes_per_cycle_large_root %0.3f", string_window_rate("large root string"));
    $display("FIGURE large_root_body_bytes_per_cycle %0.3f", string_rate("large root string"));
    check_string_window("large root string", 6);
    if (board.status_count[1] + board.status_count[2] + board.status_count[3] != 0) begin
      fail("a workload message ended with an error status");
    end
    aligned_moves();
    two_byte_tags(8, tag_cases);

    // Field rates of the flat cases: each body over its own window, and each sustained case over its whole
    // window, of which the lower is the figure
    bodies.push_back(flat);
    windows.push_back(sustained);
    foreach (tag_cases[k]) begin
      bodies.push_back(tag_cases[k]);
    end
    windows.push_back(tag_cases[$]);
    print_body_rate("field_rate_per_lane", bodies);
    if (tag_cases[$] != null) begin
      $display("FIGURE sustained_field_rate_per_lane_two_byte_tags %0.4f", tag_cases[$].window_rate());
    end
    print_window_rate("sustained_field_rate_per_lane", windows);

    // Hold each sustained window to the specification's bound
    // A cycle lost at every move between back-to-back messages shows in no message and in no per-body window.
    foreach (windows[k]) begin
      if (windows[k] != null && windows[k].window_rate() < 0.99) begin
        fail($sformatf("sustained field rate of case %0d is %0.4f a lane, under 0.99", k, windows[k].window_rate()));
      end
    end
  endtask

  // Back-to-back flat messages of 408 BOOL fields with 2-byte tags, 1,224 bytes each: 38 full beats and a last
  // beat of 8 bytes, which the last descriptor block starts in the 38th. Two messages are sent and drained
  // first, so that the type is known to have no STRING field, then 12 are offered back to back. Returns the
  // two cases, the sustained one last.
  task automatic two_byte_tags(int tags_type, output flat_cycles cases [$]);
    int tags_first;
    message_figures figure;
    cases.delete();

    // Descriptors from the next aligned block, so that the type's blocks are those of a type at descriptor 0
    plan_next = (plan_next + 3) / 4 * 4;
    add_type(tags_type, 15, 0);
    tags_first = plan_next;
    for (int k = 0; k < 408; k++) begin
      void'(add_field(tags_type, 16 + k, KIND_BOOL, k, NO_PRESENCE, 0));
    end
    load_plan();
    set_traffic(100, 100, 32);

    // Two messages that mark the type as free of strings
    $display("%0t: workload: flat messages with 2-byte tags, descriptors %0d to %0d", $realtime, tags_first,
             tags_first + 407);
    lane_restart();
    for (int m = 0; m < 2; m++) begin
      send(workload_flat(tags_type), tags_type, "two-byte tags");
    end
    drain(40000);
    check_messages("two-byte tags", 2);
    cases.push_back(flat_windows("two-byte tags"));

    // Back-to-back messages over one window
    $display("%0t: workload: sustained flat messages with 2-byte tags", $realtime);
    lane_restart();
    for (int m = 0; m < 12; m++) begin
      send(workload_flat(tags_type), tags_type, "sustained two-byte tags");
    end
    drain(40000);
    print_figure("sustained two-byte tags");
    figure = board.figures.exists("sustained two-byte tags") ? board.figures["sustained two-byte tags"] : null;
    if (figure == null || figure.messages != 12) begin
      fail("the sustained flat messages with 2-byte tags were not all checked");
      cases.push_back(null);
    end else begin
      cases.push_back(flat_windows("sustained two-byte tags"));
    end
  endtask

  // Back-to-back flat messages in which every block of four fields encodes to exactly one 32-byte beat, so
  // the port sends a beat in every cycle of a body. A move to an early root costs no lane cycle and no
  // packer cycle, so each message's first beat must follow the last beat of the one before with no idle
  // cycle. The first message after the schema write ends without an early root, so its move is not
  // checked. A memory latency of 1 cycle keeps each root's 15 lines ahead of the walk.
  task automatic aligned_moves();
    int aligned_type;
    int aligned_first;
    int messages;
    message_figures figure;
    aligned_type = 7;
    messages = 8;
    plan_next = (plan_next + 3) / 4 * 4;
    add_type(aligned_type, 15, 0);
    aligned_first = plan_next;
    for (int k = 0; k < 120; k++) begin
      void'(add_field(aligned_type, 2048 + k, KIND_UINT32, 4 * k, NO_PRESENCE, 0));
    end
    load_plan();
    $display("%0t: workload: flat messages of whole beats, memory latency of 1 cycle", $realtime);
    u_memory.latency = 1;
    for (int m = 0; m < messages; m++) begin
      longint unsigned object;
      object = new_object(aligned_type);
      for (int k = 0; k < 120; k++) begin
        set_field(object, aligned_first + k, 64'(32'h1000_0000 + rng.next32() % 32'hF000_0000));
      end
      send(object, aligned_type, "whole beats");
    end
    drain(10000);
    u_memory.latency = 32;
    check_messages("whole beats", messages);
    if (!board.figures.exists("whole beats")) begin
      return;
    end
    figure = board.figures["whole beats"];
    for (int m = 1; m < figure.first_cycles.size(); m++) begin
      longint gap;
      gap = figure.first_cycles[m] - figure.last_cycles[m - 1] - 1;
      $display("whole beats: message %0d, %0d beats, first beat %0d idle cycles after the last of message %0d",
               m, figure.last_cycles[m] - figure.first_cycles[m] + 1, gap, m - 1);
      if (m >= 2 && gap > 0) begin
        fail($sformatf("whole beats: the move to message %0d cost %0d idle cycles at the port", m, gap));
      end
    end
  endtask

  // Start a new chase measurement
  function automatic void chase_restart();
    for (int pass = 0; pass < 2; pass++) begin
      u_memory.chase_samples[pass] = 0;
      u_memory.chase_longest[pass] = 0;
    end
  endfunction

  // Longest chase since the restart, with enough samples in each pass asked for
  function automatic int chase_result(string name, int length_samples, int emit_samples);
    $display("%s: length pass %0d samples, longest %0d; emit pass %0d samples, longest %0d", name,
             u_memory.chase_samples[0], u_memory.chase_longest[0], u_memory.chase_samples[1],
             u_memory.chase_longest[1]);
    if (u_memory.chase_samples[0] < length_samples || u_memory.chase_samples[1] < emit_samples) begin
      fail($sformatf("too few dependent reads were seen to measure %s", name));
    end
    return (u_memory.chase_longest[0] > u_memory.chase_longest[1]) ? u_memory.chase_longest[0] :
           u_memory.chase_longest[1];
  endfunction

  // A chain of one type through the MESSAGE field at index link, whose pointer lies in line pointer_line
  function automatic longint unsigned chase_chain(int type_index, int link, int pointer_line, int levels,
                                                  int value_first, int values);
    longint unsigned child;
    child = 0;
    for (int level = 0; level < levels; level++) begin
      longint unsigned object;
      object = new_object(type_index);
      for (int k = 0; k < values; k++) begin
        set_field(object, value_first + k, 64'(rng.below(3)));
      end
      set_field(object, link, child);
      if (child != 0) begin
        u_memory.chase_depends(child, (object >> 5) + longint'(pointer_line));
      end
      child = object;
    end
    return child;
  endfunction

  // Pointer chase on a deep chain and a right-only tree
  task automatic test_chase();
    int link_type;
    int node_type;
    int link_value;
    int link_next;
    int node_value;
    int node_left;
    int node_right;
    int later_type;
    int later_value;
    int later_left;
    int later_right;
    longint unsigned child;
    int longest;
    int later_longest;
    watchdog_cycles = 60000;
    link_type = 10;
    node_type = 11;
    later_type = 17;
    plan_restart(0);
    add_type(link_type, 1, 1);
    link_value = add_field(link_type, 1, KIND_INT32, 0, NO_PRESENCE, 0);
    link_next = add_field(link_type, 2, KIND_MESSAGE, 8, NO_PRESENCE, link_type);
    add_type(node_type, 1, 1);
    node_value = add_field(node_type, 1, KIND_UINT32, 0, NO_PRESENCE, 0);
    node_left = add_field(node_type, 2, KIND_MESSAGE, 8, NO_PRESENCE, node_type);
    node_right = add_field(node_type, 3, KIND_MESSAGE, 16, NO_PRESENCE, node_type);

    // Two-line node whose left candidate comes first but lies in the later line
    add_type(later_type, 2, 1);
    later_value = add_field(later_type, 1, KIND_UINT32, 0, NO_PRESENCE, 0);
    later_left = add_field(later_type, 2, KIND_MESSAGE, 40, NO_PRESENCE, later_type);
    later_right = add_field(later_type, 3, KIND_MESSAGE, 8, NO_PRESENCE, later_type);
    load_plan();
    set_traffic(100, 100, 32);

    // Chain 64 levels deep, built from its tail
    child = 0;
    for (int level = 0; level <= 64; level++) begin
      longint unsigned object;
      object = new_object(link_type);
      set_field(object, link_value, 64'(level * 3 + 1));
      set_field(object, link_next, child);
      if (child != 0) begin
        u_memory.chase_depends(child, object >> 5);
      end
      child = object;
    end
    $display("%0t: chase: chain 64 levels deep", $realtime);
    send(child, link_type, "chain");
    drain(30000);

    // Right-only tree of depth 32
    child = 0;
    for (int level = 0; level < 32; level++) begin
      longint unsigned object;
      object = new_object(node_type);
      set_field(object, node_value, 64'(level + 100));
      set_field(object, node_left, 64'd0);
      set_field(object, node_right, child);
      if (child != 0) begin
        u_memory.chase_depends(child, object >> 5);
      end
      child = object;
    end
    $display("%0t: chase: right-only tree of 32", $realtime);
    send(child, node_type, "tree");
    drain(30000);

    longest = (u_memory.chase_longest[0] > u_memory.chase_longest[1]) ? u_memory.chase_longest[0] :
              u_memory.chase_longest[1];
    $display("chase: length pass %0d samples, longest %0d; emit pass %0d samples, longest %0d",
             u_memory.chase_samples[0], u_memory.chase_longest[0], u_memory.chase_samples[1],
             u_memory.chase_longest[1]);
    if (u_memory.chase_samples[0] < 90 || u_memory.chase_samples[1] < 90) begin
      fail("too few dependent reads were seen to measure the chase");
    end

    // Right-only tree of depth 16 whose null left pointer lies in the line after the right one, so each
    // pick waits for the later line
    chase_restart();
    child = 0;
    for (int level = 0; level < 16; level++) begin
      longint unsigned object;
      object = new_object(later_type);
      set_field(object, later_value, 64'(level + 500));
      set_field(object, later_left, 64'd0);
      set_field(object, later_right, child);
      if (child != 0) begin
        u_memory.chase_depends(child, object >> 5);
        u_memory.chase_depends(child, (object >> 5) + 1);
      end
      child = object;
    end
    $display("%0t: chase: right-only tree of 16 with the left pointer in the later line", $realtime);
    send(child, later_type, "later line");
    drain(30000);
    later_longest = chase_result("later line chase", 15, 15);
    $display("FIGURE chase_cycles_later_line %0d", later_longest);
    if (later_longest > longest) begin
      longest = later_longest;
    end
    $display("FIGURE pointer_chase_cycles %0d", longest);
    chase_cases(link_type, link_value, link_next);
  endtask

  // Chases outside the bound's conditions, each measured on its own
  task automatic chase_cases(int link_type, int link_value, int link_next);
    int large_type;
    int large_link;
    int thirteen_type;
    int thirteen_link;
    int four_type;
    int four_link;
    int window_type;
    int window_first;
    int deep_type;
    int deep_first;
    int eight_type;
    int eight_first;
    longint unsigned child;
    watchdog_cycles = 120000;
    large_type = 12;
    thirteen_type = 13;
    four_type = 14;
    window_type = 15;
    deep_type = 16;

    // 16-line parents, and 13-line parents of 4-line children, with the pointer in the first burst
    add_type(large_type, 16, 1);
    void'(add_field(large_type, 1, KIND_UINT32, 0, NO_PRESENCE, 0));
    void'(add_field(large_type, 2, KIND_UINT32, 508, NO_PRESENCE, 0));
    large_link = add_field(large_type, 3, KIND_MESSAGE, 8, NO_PRESENCE, large_type);
    add_type(thirteen_type, 13, 1);
    void'(add_field(thirteen_type, 1, KIND_UINT32, 0, NO_PRESENCE, 0));
    thirteen_link = add_field(thirteen_type, 2, KIND_MESSAGE, 8, NO_PRESENCE, four_type);
    add_type(four_type, 4, 1);
    void'(add_field(four_type, 1, KIND_UINT32, 0, NO_PRESENCE, 0));
    four_link = add_field(four_type, 2, KIND_MESSAGE, 8, NO_PRESENCE, thirteen_type);

    // Four null MESSAGE fields in line 0, then the present one in line 1
    add_type(window_type, 2, 1);
    window_first = add_field(window_type, 1, KIND_INT32, 40, NO_PRESENCE, 0);
    for (int k = 0; k < 5; k++) begin
      void'(add_field(window_type, 2 + k, KIND_MESSAGE, 8 * k, NO_PRESENCE, window_type));
    end

    // About 200 scalar fields ahead of the MESSAGE field
    add_type(deep_type, 7, 1);
    deep_first = plan_next;
    for (int k = 0; k < 200; k++) begin
      void'(add_field(deep_type, k + 1, KIND_BOOL, 16 + k, NO_PRESENCE, 0));
    end
    void'(add_field(deep_type, 201, KIND_MESSAGE, 8, NO_PRESENCE, deep_type));

    // Eight MESSAGE fields, the last four in line 1
    eight_type = 18;
    add_type(eight_type, 2, 1);
    eight_first = plan_next;
    for (int k = 0; k < 8; k++) begin
      void'(add_field(eight_type, k + 1, KIND_MESSAGE, 8 * k, NO_PRESENCE, eight_type));
    end
    load_plan();

    // Length pass below large parents
    $display("%0t: chase: length pass below 16-line and 13-line parents", $realtime);
    chase_restart();
    send(chase_chain(large_type, large_link, 0, 8, large_link - 2, 2), large_type, "16-line parents");
    drain(30000);
    child = 0;
    for (int level = 0; level < 8; level++) begin
      longint unsigned object;
      bit thirteen;
      thirteen = (level % 2 == 1);
      object = new_object(thirteen ? thirteen_type : four_type);
      set_field(object, thirteen ? thirteen_link - 1 : four_link - 1, 64'(level));
      set_field(object, thirteen ? thirteen_link : four_link, child);
      if (child != 0) begin
        u_memory.chase_depends(child, object >> 5);
      end
      child = object;
    end
    send(child, thirteen_type, "13-line parents");
    drain(30000);
    void'(chase_result("length pass chase", 12, 0));
    $display("FIGURE length_pass_chase_cycles %0d", u_memory.chase_longest[0]);

    // Present candidate after four null ones
    $display("%0t: chase: four null candidates first", $realtime);
    chase_restart();
    child = 0;
    for (int level = 0; level < 16; level++) begin
      longint unsigned object;
      object = new_object(window_type);
      set_field(object, window_first, 64'(level));
      for (int k = 0; k < 4; k++) begin
        set_field(object, window_first + 1 + k, 64'd0);
      end
      set_field(object, window_first + 5, child);
      if (child != 0) begin
        u_memory.chase_depends(child, object >> 5);
        u_memory.chase_depends(child, (object >> 5) + 1);
      end
      child = object;
    end
    send(child, window_type, "null window");
    drain(30000);
    $display("FIGURE chase_cycles_null_window %0d", chase_result("null window chase", 12, 12));

    // The deep chain with a memory latency of 1 cycle
    $display("%0t: chase: memory latency of 1 cycle", $realtime);
    chase_restart();
    u_memory.latency = 1;
    send(chase_chain(link_type, link_next, 0, 24, link_value, 1), link_type, "fast memory");
    drain(30000);
    u_memory.latency = 32;
    $display("FIGURE chase_cycles_fast_memory %0d", chase_result("fast memory chase", 20, 20));

    // Child lines that arrive while the walk is still in the parent
    $display("%0t: chase: behind 200 scalar fields", $realtime);
    chase_restart();
    send(chase_chain(deep_type, deep_first + 200, 0, 8, deep_first, 200), deep_type, "deep walk");
    drain(30000);
    $display("FIGURE chase_cycles_deep_walk %0d", chase_result("deep walk chase", 6, 6));
    eight_candidate_chase(eight_type, eight_first);
    flat_sixth_candidate();
    scout_scan_chase();
    visit_burst_chase();
    window_chase();
  endtask

  // Present candidate after seven null ones, its pointer in line 1, which arrives before the scan reaches it
  task automatic eight_candidate_chase(int eight_type, int eight_first);
    longint unsigned child;
    $display("%0t: chase: seven null candidates first, memory latency of 1 cycle", $realtime);
    chase_restart();
    u_memory.latency = 1;
    child = 0;
    for (int level = 0; level < 6; level++) begin
      longint unsigned object;
      object = new_object(eight_type);
      for (int k = 0; k < 7; k++) begin
        set_field(object, eight_first + k, 64'd0);
      end
      set_field(object, eight_first + 7, child);
      if (child != 0) begin
        u_memory.chase_depends(child, (object >> 5) + 1);
      end
      child = object;
    end
    send(child, eight_type, "eight candidates");
    drain(20000);
    u_memory.latency = 32;
    check_messages("eight candidates", 1);
    void'(chase_result("eight candidates chase", 5, 5));
    first_line_late_candidates();
  endtask

  // Eight MESSAGE fields whose last four point into line 0, the present one last. With a memory latency of
  // 1 cycle line 0 has arrived before the scout scans the second four, which must take their pointers
  // from the held first line.
  task automatic first_line_late_candidates();
    int late_type;
    int late_first;
    longint unsigned child;
    late_type = 21;
    add_type(late_type, 2, 1);
    late_first = plan_next;
    for (int k = 0; k < 8; k++) begin
      void'(add_field(late_type, k + 1, KIND_MESSAGE, (k < 4) ? 32 + 8 * k : 8 * (k - 4), NO_PRESENCE, late_type));
    end
    load_plan();
    $display("%0t: chase: seven null candidates first, the last four in line 0, memory latency of 1 cycle",
             $realtime);
    u_memory.latency = 1;
    child = 0;
    for (int level = 0; level < 6; level++) begin
      longint unsigned object;
      object = new_object(late_type);
      for (int k = 0; k < 7; k++) begin
        set_field(object, late_first + k, 64'd0);
      end
      set_field(object, late_first + 7, child);
      child = object;
    end
    send(child, late_type, "late first-line candidates");
    drain(20000);
    u_memory.latency = 32;
    check_messages("late first-line candidates", 1);
  endtask

  // Present fifth candidate with MESSAGE fields of its own, followed by a null sixth of a flat type.
  // The sixth candidate's type entry is read after the fifth's and must not change what the walk
  // takes from the fifth, whose child still has a candidate to chase.
  task automatic flat_sixth_candidate();
    int sixth_type;
    int sixth_flat;
    int sixth_first;
    longint unsigned child;
    sixth_type = 19;
    sixth_flat = 20;
    add_type(sixth_flat, 1, 0);
    void'(add_field(sixth_flat, 1, KIND_UINT32, 0, NO_PRESENCE, 0));
    add_type(sixth_type, 2, 1);
    sixth_first = add_field(sixth_type, 1, KIND_INT32, 48, NO_PRESENCE, 0);
    for (int k = 0; k < 6; k++) begin
      void'(add_field(sixth_type, 2 + k, KIND_MESSAGE, 8 * k, NO_PRESENCE, (k == 5) ? sixth_flat : sixth_type));
    end
    load_plan();

    // Chain through the fifth candidate, the sixth left null
    $display("%0t: chase: four null candidates, the chosen fifth and a flat sixth", $realtime);
    child = 0;
    for (int level = 0; level < 4; level++) begin
      longint unsigned object;
      object = new_object(sixth_type);
      set_field(object, sixth_first, 64'(level + 700));
      for (int k = 0; k < 4; k++) begin
        set_field(object, sixth_first + 1 + k, 64'd0);
      end
      set_field(object, sixth_first + 5, child);
      set_field(object, sixth_first + 6, 64'd0);
      child = object;
    end
    send(child, sixth_type, "flat sixth candidate");
    drain(10000);
    check_messages("flat sixth candidate", 1);
  endtask

  // MESSAGE field behind 48 scalar fields of 2-line objects. The scout places it after twelve blocks, later
  // than the child's first line arrives, so the pointer comes from the first-line register.
  task automatic scout_scan_chase();
    int scan_type;
    int scan_first;
    scan_type = 24;

    // Start the type at a descriptor block
    plan_next = (plan_next + 3) / 4 * 4;
    add_type(scan_type, 2, 1);
    scan_first = plan_next;
    for (int k = 0; k < 48; k++) begin
      void'(add_field(scan_type, k + 1, KIND_BOOL, 16 + k, NO_PRESENCE, 0));
    end
    void'(add_field(scan_type, 49, KIND_MESSAGE, 8, NO_PRESENCE, scan_type));
    load_plan();

    // Chase a chain of 8 levels
    $display("%0t: chase: behind 48 scalar fields of 2-line objects", $realtime);
    chase_restart();
    send(chase_chain(scan_type, scan_first + 48, 0, 8, scan_first, 48), scan_type, "scout scan");
    drain(20000);
    check_messages("scout scan", 1);
    void'(chase_result("scout scan chase", 7, 7));
  endtask

  // 16-line objects with the pointer in the first line and a memory latency of 1 cycle. The pick waits
  // until the parent's last burst has left the read request register.
  task automatic visit_burst_chase();
    int burst_type;
    int burst_link;
    burst_type = 25;
    add_type(burst_type, 16, 1);
    void'(add_field(burst_type, 1, KIND_UINT32, 0, NO_PRESENCE, 0));
    void'(add_field(burst_type, 2, KIND_UINT32, 508, NO_PRESENCE, 0));
    burst_link = add_field(burst_type, 3, KIND_MESSAGE, 8, NO_PRESENCE, burst_type);
    load_plan();

    // Chase a chain of 8 levels
    $display("%0t: chase: 16-line objects, memory latency of 1 cycle", $realtime);
    chase_restart();
    u_memory.latency = 1;
    send(chase_chain(burst_type, burst_link, 0, 8, burst_link - 2, 2), burst_type, "visit bursts");
    drain(20000);
    u_memory.latency = 32;
    check_messages("visit bursts", 1);
    void'(chase_result("visit bursts chase", 7, 7));
  endtask

  // Nine MESSAGE fields of 3-line objects, the first eight absent by their presence bits and the ninth
  // present, its pointer in line 2. The scout scans the ninth's window only once the first line has
  // decided the eight, and by then line 2 has arrived, so its pointer is read back.
  task automatic window_chase();
    int window_type;
    int window_first;
    int window_offsets [9];
    window_type = 26;
    window_offsets = '{8, 16, 24, 32, 40, 48, 56, 64, 88};

    // Start the type at a descriptor block
    plan_next = (plan_next + 3) / 4 * 4;
    add_type(window_type, 3, 1);
    window_first = add_field(window_type, 1, KIND_INT32, 4, NO_PRESENCE, 0);
    for (int k = 0; k < 9; k++) begin
      void'(add_field(window_type, k + 2, KIND_MESSAGE, window_offsets[k], k, window_type));
    end
    load_plan();

    // Chase a chain of 8 levels with each memory latency
    for (int pass = 0; pass < 2; pass++) begin
      string label;
      string latency;
      longint unsigned child;
      label = (pass == 0) ? "window" : "window fast memory";
      latency = (pass == 0) ? "32 cycles" : "1 cycle";
      $display("%0t: chase: eight absent candidates first, memory latency of %s", $realtime, latency);
      chase_restart();
      u_memory.latency = (pass == 0) ? 32 : 1;
      child = 0;
      for (int level = 0; level < 8; level++) begin
        longint unsigned object;

        // Keep each object in one burst, so that line 2 arrives right behind line 0
        heap_next = (heap_next + 127) / 128 * 128;
        object = new_object(window_type);
        set_field(object, window_first, 64'(level + 900));
        set_field(object, window_first + 9, child);
        if (child != 0) begin
          u_memory.chase_depends(child, object >> 5);
          u_memory.chase_depends(child, (object >> 5) + 2);
        end
        child = object;
      end
      send(child, window_type, label);
      drain(20000);
      u_memory.latency = 32;
      check_messages(label, 1);
      void'(chase_result({label, " chase"}, 7, 7));
    end
  endtask

  // Shared schema for traffic around resets and races
  int traffic_flat;
  int traffic_nested;
  int traffic_child;
  int traffic_flat_first;
  int traffic_nested_first;
  int traffic_child_first;

  function automatic void plan_traffic_types(int first_type);
    traffic_flat = first_type;
    traffic_nested = first_type + 1;
    traffic_child = first_type + 2;

    // Child of the nested type
    add_type(traffic_child, 1, 0);
    traffic_child_first = plan_next;
    for (int k = 0; k < 6; k++) begin
      void'(add_field(traffic_child, 10 + k, (k % 2) ? KIND_SINT32 : KIND_UINT32, 4 + 4 * k, k, 0));
    end

    // Flat type across the one-byte tag boundary
    add_type(traffic_flat, 5, 0);
    traffic_flat_first = plan_next;
    for (int k = 0; k < 16; k++) begin
      void'(add_field(traffic_flat, 8 + k, (k % 2) ? KIND_INT32 : KIND_UINT64, 8 + 8 * k, (k < 8) ? k : NO_PRESENCE,
                      0));
    end

    // Nested type
    add_type(traffic_nested, 2, 1);
    traffic_nested_first = plan_next;
    void'(add_field(traffic_nested, 1, KIND_UINT32, 4, 0, 0));
    void'(add_field(traffic_nested, 2, KIND_STRING, 16, 1, 0));
    void'(add_field(traffic_nested, 3, KIND_MESSAGE, 32, NO_PRESENCE, traffic_child));
    void'(add_field(traffic_nested, 15, KIND_BOOL, 8, NO_PRESENCE, 0));
    void'(add_field(traffic_nested, 4, KIND_MESSAGE, 40, 2, traffic_child));
    void'(add_field(traffic_nested, 16, KIND_SINT64, 48, NO_PRESENCE, 0));
  endfunction

  function automatic longint unsigned traffic_object(int type_index);
    object_budget = 4;
    return random_object(type_index, 0, 2);
  endfunction

  // Commands of the traffic types, with a few of every kind
  function automatic void send_traffic(int count, string label);
    for (int m = 0; m < count; m++) begin
      int pick;
      pick = rng.below(3);
      if (pick == 0) begin
        send(traffic_object(traffic_flat), traffic_flat, label);
      end else begin
        send(traffic_object(traffic_nested), traffic_nested, label);
      end
    end
  endfunction

  // Send workload flat messages back to back and wait until the root of the third is offered for
  // reading while the second has not yet left the port. Fails when the case cannot be reached.
  task automatic await_next_root(int flat_type, int count, string label);
    longint unsigned roots [$];
    int done_before;
    int done_at_root;
    longint start;
    done_before = board.completed;
    for (int m = 0; m < count; m++) begin
      longint unsigned object;
      object = workload_flat(flat_type);
      roots.push_back(object);
      send(object, flat_type, label);
    end
    u_memory.watch(roots[2]);
    start = core_cycle;
    done_at_root = 0;
    while (u_memory.watch_cycle < 0 && core_cycle - start < 20000) begin
      @(posedge core_clk);
      done_at_root = board.completed - done_before;
    end
    if (u_memory.watch_cycle < 0) begin
      fail($sformatf("%s: the third root was never read", label));
    end else if (done_at_root >= 2) begin
      fail($sformatf("%s: the third root was read only after the second message had left", label));
    end else begin
      $display("%0t: %s: the third root is read at cycle %0d with %0d messages out", $realtime, label,
               u_memory.watch_cycle, done_at_root);
    end
  endtask

  // Reset one domain while the next command's root is being read, with commands back to back
  task automatic reset_at_next_root(bit core, int flat_type, int delay);
    string label;
    label = core ? "dropped at a root read" : "through a fabric reset";
    $display("%0t: %s reset %0d cycles after the next root's address", $realtime, core ? "core" : "fabric", delay);
    set_traffic(100, 100, 32);
    await_next_root(flat_type, 6, label);
    core_cycles(delay);
    if (core) begin
      // Offer a command through the reset; it is taken in the first cycle after the release
      u_command.hold_in_reset = 1;
      assert_core_reset();
      u_command.drop_all();
      send_raw(make_command(workload_flat(flat_type), 8'(flat_type), new_request_id()), "first after a root read");
      core_cycles(20);
      release_core_reset();
      core_cycles(1);
      u_command.hold_in_reset = 0;
      fabric_cycles(6);
      core_in_reset = 0;
      drain(4000);
      reload_types();
    end else begin
      assert_fabric_reset();
      fabric_cycles(8);
      release_fabric_reset();
      fabric_cycles(6);
      register_check(ADDRESS_ID);
    end

    // Back-to-back traffic after the reset
    for (int m = 0; m < 4; m++) begin
      send(workload_flat(flat_type), flat_type, "after a root read");
    end
    send_traffic(4, "after a root read");
    drain(30000);
  endtask

  // Core reset alone in mid-traffic
  task automatic test_reset_core();
    logic [31:0] value;
    int response;
    int flight_response;
    int tag;
    logic [31:0] unused;
    bit [63:0] previous;
    bit [63:0] replacement;
    watchdog_cycles = 80000;
    plan_restart(0);
    plan_traffic_types(20);
    add_workload_flat(23);
    load_plan();
    set_traffic(70, 80, 32);

    // Traffic before the reset
    send_traffic(12, "before");
    drain(20000);

    // Reset in mid-traffic, while a schema write waits in the crossing
    $display("%0t: core reset during traffic and a schema write", $realtime);
    send_traffic(10, "dropped");
    core_cycles(150);
    register_write_quiet(16'(8 * 1000), 32'h0000_0011);
    register_write_quiet(16'(8 * 1000 + 4), 32'h0000_0002);
    previous = history.latest().descriptors[1000];
    replacement = schema_rules::descriptor(29'd77, 4'(KIND_UINT32), 0, NO_PRESENCE, 0);
    register_write_quiet(16'(8 * 1000), replacement[31:0]);
    tag = u_ahb.post(16'(8 * 1000 + 4), 1'b1, replacement[63:32], 2'd2, 3'd2, 3'd0);
    fabric_cycles(2);
    u_command.hold_in_reset = 1;
    assert_core_reset();
    u_ahb.wait_done(tag, flight_response, unused);
    $display("%0t: the write in flight ended with response %0d", $realtime, flight_response);
    u_command.drop_all();

    // Ports stay closed while the reset is held; STATUS lags through its synchronizers
    send_raw(make_command(64'h0000_2000_0000, 8'(traffic_flat), 32'hC0DE_0001), "first after reset");
    fabric_cycles(6);
    register_read(ADDRESS_STATUS, value, response);
    if (response != OKAY || value[0] != 1'b1) begin
      fail($sformatf("STATUS reads %h with response %0d in core reset", value, response));
    end
    register_check(16'(8 * 3));
    register_check(ADDRESS_TYPE + 16'(4 * traffic_flat));
    register_write(ADDRESS_TYPE + 16'(4 * traffic_flat), plan.types[traffic_flat], response);
    register_check(ADDRESS_ID);
    core_cycles(30);

    // A command waits in the first cycle after the reset; its type is no longer valid
    release_core_reset();
    core_cycles(1);
    u_command.hold_in_reset = 0;

    // STATUS clears, and the tables answer, by the sixth fabric edge
    fabric_cycles(6);
    core_in_reset = 0;
    register_read(ADDRESS_STATUS, value, response);
    if (response != OKAY || value[0] != 1'b0) begin
      fail($sformatf("STATUS reads %h six fabric edges after the core reset", value));
    end
    register_check(16'(8 * traffic_flat_first));
    drain(4000);
    core_cycles(8);

    // Descriptors survive; the one written across the reset holds either value
    begin
      int write_response;
      write_response = flight_response;
      u_ahb.read(16'(8 * 1000 + 4), value, response);
      if (response != OKAY || (value !== previous[63:32] && value !== replacement[63:32]) ||
          (write_response == OKAY && value !== replacement[63:32])) begin
        fail($sformatf("descriptor 1000 holds %h after the reset; the write ended with %0d", value, write_response));
      end
    end
    begin
      schema_image current;
      current = history.open($realtime);
      current.descriptors[1000] = (value == replacement[63:32]) ? replacement : previous;
      written_descriptor[1000] = 1;
      history.complete(history.latest_number());
    end
    for (int i = 0; i < plan_next; i += 5) begin
      register_check(16'(8 * i));
      register_check(16'(8 * i + 4));
    end

    // Types come back only when they are written again
    reload_types();
    send_traffic(12, "after");
    drain(20000);

    // A second reset, with a type write in the first core cycle after it
    send_traffic(8, "dropped");
    core_cycles(100);
    assert_core_reset();
    u_command.drop_all();
    fabric_cycles(6);
    register_write(ADDRESS_TYPE_CLEAR, 32'(traffic_flat), response);
    core_cycles(20);
    fork
      release_core_reset();
      begin
        @(negedge core_clk);
        tag = u_ahb.post(ADDRESS_TYPE + 16'(4 * traffic_nested), 1'b1, plan.types[traffic_nested], 2'd2, 3'd2,
                         3'd0);
      end
    join
    u_ahb.wait_done(tag, response, unused);
    core_in_reset = 0;
    $display("%0t: type write at the end of the reset: response %0d", $realtime, response);
    if (response == OKAY) begin
      schema_image current;
      current = history.open($realtime);
      current.types[traffic_nested] = plan.types[traffic_nested];
      current.valid[traffic_nested] = 1;
      history.complete(history.latest_number());
    end
    reload_types();
    send_traffic(12, "after");
    drain(20000);

    // Descriptor reads that meet a core reset at several points of their crossing
    for (int offset = 0; offset < 6; offset++) begin
      logic [31:0] expected;
      tag = u_ahb.post(16'(8 * traffic_flat_first), 1'b0, 32'd0, 2'd2, 3'd2, 3'd0);
      @(posedge fabric_clk);
      core_cycles(offset);
      assert_core_reset();
      u_ahb.wait_done(tag, response, value);
      void'(expected_read(16'(8 * traffic_flat_first), expected));
      if (response == OKAY && value !== expected) begin
        fail($sformatf("read across the reset gives %h, expected %h", value, expected));
      end
      fabric_cycles(6);
      release_core_reset();
      fabric_cycles(6);
      core_in_reset = 0;
    end
    reload_types();
    send_traffic(8, "after");
    drain(20000);

    // Resets while the next command's root is being read
    reset_at_next_root(1, 23, 2);
    reset_at_next_root(1, 23, 20);
  endtask

  // Fabric reset alone in mid-traffic
  task automatic test_reset_fabric();
    logic [31:0] value;
    int response;
    int tag;
    int tail_write;
    int tail_read;
    logic [31:0] unused;
    bit [63:0] previous;
    bit [63:0] replacement;
    bit [31:0] kept_entry;
    longint released;
    watchdog_cycles = 80000;
    plan_restart(0);
    plan_traffic_types(20);
    add_workload_flat(23);
    load_plan();
    set_traffic(60, 80, 32);
    register_write_quiet(16'(8 * 1003), 32'h0000_0031);
    register_write_quiet(16'(8 * 1003 + 4), 32'h0000_0002);

    for (int round = 0; round < 2; round++) begin
      // A type that the tail write must leave alone
      kept_entry = schema_rules::type_entry(100 + round, 3, 2, 0);
      register_write_quiet(ADDRESS_TYPE + 16'(4 * (200 + round)), kept_entry);

      register_write_quiet(16'(8 * (1001 + round)), 32'h0000_0021);
      register_write_quiet(16'(8 * (1001 + round) + 4), 32'h0000_0002);

      // A schema write waits behind traffic when the reset comes
      $display("%0t: fabric reset %0d during traffic and a schema write", $realtime, round);
      send_traffic(20, "traffic");
      core_cycles(200);
      previous = history.latest().descriptors[1001 + round];
      replacement = schema_rules::descriptor(29'(300 + round), 4'(KIND_SINT64), 8, NO_PRESENCE, 0);
      register_write_quiet(16'(8 * (1001 + round)), replacement[31:0]);
      tag = u_ahb.post(16'(8 * (1001 + round) + 4), 1'b1, replacement[63:32], 2'd2, 3'd2, 3'd0);
      fabric_cycles(3 + round);
      assert_fabric_reset();
      u_ahb.wait_done(tag, response, unused);
      $display("%0t: the write in flight ended with response %0d", $realtime, response);
      fabric_cycles(8);

      // Transfers in the first cycles after the release are answered but not performed
      tail_write = u_ahb.post(ADDRESS_TYPE + 16'(4 * (200 + round)), 1'b1, schema_rules::type_entry(7, 7, 7, 1), 2'd2,
                              3'd2, 3'd0);
      tail_read = u_ahb.post(ADDRESS_ID, 1'b0, 32'd0, 2'd2, 3'd2, 3'd0);
      release_fabric_reset();
      released = fabric_cycle;
      u_ahb.wait_done(tail_write, response, unused);
      if (response != OKAY) begin
        fail($sformatf("write in the reset's last cycles: response %0d, expected OKAY", response));
      end
      u_ahb.wait_done(tail_read, response, value);
      if (response != OKAY || value != 32'd0) begin
        fail($sformatf("ID read in the reset's last cycles gives %h, response %0d, expected zero", value, response));
      end

      // The first transfer in the sixth cycle after the release is handled normally
      while (fabric_cycle < released + 4) begin
        @(posedge fabric_clk);
      end
      if (round == 0) begin
        register_check(ADDRESS_ID);
      end else begin
        register_check(16'(8 * traffic_flat_first));
      end
      register_check(ADDRESS_TYPE + 16'(4 * (200 + round)));

      // The staging register was cleared, so a lone DESC_HI names field 0
      register_write(16'(8 * 1003 + 4), replacement[63:32], response);
      register_check(16'(8 * 1003 + 4));

      // The write in flight took effect wholly or not at all
      u_ahb.read(16'(8 * (1001 + round) + 4), value, response);
      if (response != OKAY || (value !== previous[63:32] && value !== replacement[63:32])) begin
        fail($sformatf("descriptor %0d holds %h after the fabric reset", 1001 + round, value));
      end
      begin
        schema_image current;
        current = history.open($realtime);
        current.descriptors[1001 + round] = (value == replacement[63:32]) ? replacement : previous;
        written_descriptor[1001 + round] = 1;
        history.complete(history.latest_number());
      end

      // Traffic went on through the reset, and writes work again
      drain(30000);
      register_write_quiet(16'(8 * 1003), replacement[31:0]);
      register_write_quiet(16'(8 * 1003 + 4), replacement[63:32]);
      register_check(16'(8 * 1003 + 4));
    end

    // TYPE and TYPE_CLEAR writes cut off at several points of their crossing
    for (int round = 0; round < 8; round++) begin
      cut_off_type_write(210 + round, round % 2 == 1, round < 2, (round < 2) ? 0 : 2 * (round / 2) - 1);
    end
    send_traffic(10, "after");
    drain(20000);

    // Resets while the next command's root is being read
    reset_at_next_root(0, 23, 2);
    reset_at_next_root(0, 23, 20);
    test_mode_release();
  endtask

  // Read a descriptor and report its wait states
  task automatic timed_read(logic [15:0] address, string label, output int waits, output realtime address_end);
    int tag;
    int response;
    logic [31:0] value;
    logic [31:0] expected;
    tag = u_ahb.post(address, 1'b0, 32'd0, 2'd2, 3'd2, 3'd0);
    u_ahb.wait_done(tag, response, value);
    waits = u_ahb.wait_states(tag);
    address_end = u_ahb.address_end_time(tag);
    void'(expected_read(address, expected));
    $display("%0t: %s: read of %h took %0d wait states", $realtime, label, address, waits);
    if (response != OKAY || value !== expected) begin
      fail($sformatf("%s: read of %h gives %h with response %0d, expected %h", label, address, value, response,
                     expected));
    end
  endtask

  // A fabric reset in test mode ends at the first edge after the pin is released
  task automatic test_mode_release();
    real functional_period;
    bit gate_checking_before;
    logic [15:0] address;
    int clear_waits;
    int first_waits;
    realtime released;
    realtime address_end;
    drain(20000);
    functional_period = core_period;
    gate_checking_before = laburnum_tb_pkg::gate_checking;
    laburnum_tb_pkg::gate_checking = 0;
    address = 16'(8 * traffic_flat_first);

    // Run both clocks at the scan frequency, so that both reads see the clocks in the same phase
    @(posedge fabric_clk);
    core_period = 5.0;
    fabric_period = 5.0;
    test_mode = 1;
    fabric_cycles(6);
    $display("%0t: test mode, both clocks at 5.0 ns", $realtime);
    timed_read(address, "test mode", clear_waits, address_end);

    // Start the same read in the first cycle after a fabric reset
    assert_fabric_reset();
    fabric_cycles(4);
    release_fabric_reset();
    released = $realtime;
    timed_read(address, "first cycle after the fabric reset", first_waits, address_end);
    if (address_end - released > fabric_period + 0.1) begin
      fail($sformatf("the read after the test-mode reset was taken %0.3f ns after the release",
                     address_end - released));
    end
    if (first_waits != clear_waits) begin
      fail($sformatf("test mode: a read in the first cycle after the fabric reset took %0d wait states, not %0d",
                     first_waits, clear_waits));
    end

    // Return to the functional mode
    @(posedge fabric_clk);
    test_mode = 0;
    core_period = functional_period;
    fabric_period = 2.0;
    fabric_cycles(6);
    laburnum_tb_pkg::gate_checking = gate_checking_before;
    register_check(address);
  endtask

  // A TYPE or TYPE_CLEAR write cut off by a fabric reset leaves the old or the new entry and flag
  task automatic cut_off_type_write(int type_index, bit clear, bit held, int delay);
    logic [15:0] address;
    logic [31:0] data;
    bit [31:0] old_entry;
    bit [31:0] new_entry;
    logic [31:0] value;
    logic [31:0] unused;
    int response;
    int write_response;
    int version;
    int tag;
    string outcome;
    old_entry = schema_rules::type_entry(traffic_flat_first, 16, 5, 0);
    new_entry = schema_rules::type_entry(traffic_flat_first, 9, 5, 0);

    // Start from a valid old entry for a clear, and from a cleared one for a write
    register_write_quiet(ADDRESS_TYPE + 16'(4 * type_index), old_entry);
    if (!clear) begin
      register_write_quiet(ADDRESS_TYPE_CLEAR, 32'(type_index));
    end
    address = clear ? ADDRESS_TYPE_CLEAR : ADDRESS_TYPE + 16'(4 * type_index);
    data = clear ? 32'(type_index) : new_entry;

    // Hold a command at the output so that the write waits in the crossing
    if (held) begin
      u_output.ready_percent = 0;
      send(traffic_object(traffic_flat), traffic_flat, "holds the write");
      core_cycles(120);
    end
    version = open_version(address, data);
    tag = u_ahb.post(address, 1'b1, data, 2'd2, 3'd2, 3'd0);
    fabric_cycles(1 + delay);
    assert_fabric_reset();
    u_ahb.wait_done(tag, write_response, unused);
    fabric_cycles(6);
    release_fabric_reset();
    fabric_cycles(6);
    u_output.ready_percent = 60;
    drain(20000);

    // The entry read back decides the flag a command must see
    u_ahb.read(ADDRESS_TYPE + 16'(4 * type_index), value, response);
    if (response != OKAY) begin
      fail($sformatf("TYPE %0d read after the cut-off write: response %0d", type_index, response));
    end
    if (clear) begin
      outcome = "flag old or clear";
      if (value !== old_entry) begin
        fail($sformatf("TYPE %0d holds %h after a cut-off TYPE_CLEAR", type_index, value));
      end
    end else if (value === new_entry) begin
      outcome = "new entry";
      history.complete(version);
    end else if (value === old_entry) begin
      outcome = "old entry";
      history.withdraw();
    end else begin
      outcome = "neither";
      fail($sformatf("TYPE %0d holds %h after a cut-off write", type_index, value));
    end
    if (!clear && write_response == OKAY && value !== new_entry) begin
      fail($sformatf("TYPE %0d write ended with OKAY but was not stored", type_index));
    end
    send(traffic_object(traffic_flat), type_index, $sformatf("after a cut-off %s", clear ? "clear" : "write"));
    drain(10000);
    $display("%0t: cut-off %s of type %0d (held %0d, delay %0d): response %0d, %s, command status %0s", $realtime,
             clear ? "TYPE_CLEAR" : "TYPE write", type_index, held, delay, write_response, outcome,
             (board.last_version == version) ? "as the new state" : "as the old state");

    // Leave the type valid and known
    register_write_quiet(ADDRESS_TYPE + 16'(4 * type_index), old_entry);
  endtask

  // Memory errors in each pass
  int error_flat;
  int error_parent;
  int error_child;
  int error_flat_value;
  int error_flat_text;
  int error_parent_value;
  int error_parent_text;
  int error_early;
  int error_parent_child;
  int error_parent_tail;
  int error_child_first;

  function automatic longint unsigned error_child_object();
    longint unsigned child;
    child = new_object(error_child);
    set_field(child, error_child_first, rng.next64());
    set_string(child, error_child_first + 1, new_string(300, 7), 300);
    set_field(child, error_child_first + 2, -64'd5);
    set_field(child, error_child_first + 3, 64'd1);
    return child;
  endfunction

  function automatic longint unsigned error_parent_object(longint unsigned child);
    longint unsigned parent;
    parent = new_object(error_parent);
    set_field(parent, error_parent_value, 64'd1234);
    set_string(parent, error_parent_text, new_string(40, 3), 40);
    set_field(parent, error_parent_child, child);
    set_field(parent, error_parent_tail, 64'd99);
    return parent;
  endfunction

  // Lines that the emit pass reads ahead of an output held from the start of a long string
  task automatic stalled_read_ahead(string label, int error_line, output longint lines);
    longint unsigned flat;
    longint unsigned text;
    longint start;
    longint seen;
    u_output.ready_percent = 0;
    flat = new_object(error_flat);
    set_field(flat, error_flat_value, 64'd11);
    text = allocate(8192, 128);
    for (longint unsigned k = 0; k < 8192; k += 8) begin
      memory.write_value(text + k, rng.next64(), 8);
    end
    set_string(flat, error_flat_text, text, 8192);
    if (error_line >= 0) begin
      memory.inject(text + 32 * error_line, 2'b10, 2'b10);
    end
    start = u_memory.lines_accepted[1];
    send(flat, error_flat, label);

    // Reads stop once the output buffer and the line quota are full
    seen = -1;
    while (u_memory.lines_accepted[1] != seen || u_command.pending() > 0) begin
      seen = u_memory.lines_accepted[1];
      core_cycles(300);
    end
    lines = seen - start;
    u_output.ready_percent = 100;
    drain(10000);
  endtask

  // An error beat on a root opened early, while the message before it is still leaving. The early
  // message must end with a memory error and no bytes, and the one before it with status OK.
  task automatic early_root_error(int flat_type, int line, bit [1:0] response, string label);
    longint unsigned roots [3];
    int done_before;
    int done_at_root;
    int done_at_error;
    int done_now;
    longint beats_at_root;
    longint beats_at_error;
    longint beats_after;
    longint beats_after_error;
    longint start;
    message_figures figure;
    $display("%0t: errors: %s on line %0d of an early root", $realtime, (response == 2'b10) ? "SLVERR" : "DECERR",
             line);
    done_before = board.completed;
    for (int m = 0; m < 3; m++) begin
      roots[m] = workload_flat(flat_type);
    end
    memory.inject(roots[2] + 32 * line, response, 2'b10);
    u_memory.watch(roots[2]);
    send(roots[0], flat_type, "ahead of an early root");
    send(roots[1], flat_type, "beside an early root");
    send(roots[2], flat_type, label);

    // Wait for the read of the early root and for its error beat, then for the message before it to leave
    start = core_cycle;
    done_at_root = 0;
    beats_at_root = 0;
    while (u_memory.watch_cycle < 0 && core_cycle - start < 20000) begin
      @(posedge core_clk);
      done_at_root = board.completed - done_before;
      beats_at_root = u_output.beats;
    end
    done_at_error = 0;
    beats_at_error = 0;
    while (u_memory.watch_error_cycle < 0 && core_cycle - start < 20000) begin
      @(posedge core_clk);
      done_at_error = board.completed - done_before;
      beats_at_error = u_output.beats;
    end
    done_now = done_at_error;
    while (done_now < 2 && core_cycle - start < 20000) begin
      @(posedge core_clk);
      done_now = board.completed - done_before;
    end
    beats_after = u_output.beats - beats_at_root;
    beats_after_error = u_output.beats - beats_at_error;
    drain(20000);

    // The root must have been opened, and its error beat taken, while the message before it was leaving
    if (u_memory.watch_cycle < 0) begin
      fail($sformatf("%s: the root was never read", label));
    end else if (done_at_root >= 2 || beats_after < 4) begin
      fail($sformatf("%s: the root was read with %0d messages out and only %0d beats left before it", label,
                     done_at_root, beats_after));
    end else if (u_memory.watch_error_cycle < 0) begin
      fail($sformatf("%s: no error beat was sent", label));
    end else if (done_at_error >= 2 || beats_after_error < 2) begin
      fail($sformatf("%s: the error beat came with %0d messages out and only %0d beats left before it", label,
                     done_at_error, beats_after_error));
    end else begin
      $display("%0t: %s: the root is read with %0d beats of the message before it still to leave, its error beat with %0d",
               $realtime, label, beats_after, beats_after_error);
    end
    if (u_memory.watch_reads != 1) begin
      fail($sformatf("%s: the root's first line was read %0d times, expected once", label, u_memory.watch_reads));
    end
    figure = board.figures.exists(label) ? board.figures[label] : null;
    if (figure == null || figure.messages != 1) begin
      fail($sformatf("%s: the early message was not checked", label));
    end else if (figure.bytes != 0) begin
      fail($sformatf("%s: the early message ended with %0d bytes, expected none", label, figure.bytes));
    end
  endtask

  // An error beat of the current message while the next root is open. The current message starts from
  // an idle emit pass, so that its own root is not the early one. The open root is dropped with the
  // message, then taken as from idle, so its first line is read twice and its message must be whole.
  task automatic early_root_dropped(int flat_type, int line, bit [1:0] response, string label);
    longint unsigned current;
    longint unsigned next;
    int done_before;
    int done_at_root;
    longint start;
    $display("%0t: errors: %s on line %0d of a message whose next root is open", $realtime,
             (response == 2'b10) ? "SLVERR" : "DECERR", line);
    done_before = board.completed;
    current = workload_flat(flat_type);
    next = workload_flat(flat_type);
    memory.inject(current + 32 * line, response, 2'b10);
    u_memory.watch(next);
    send(current, flat_type, "error beside an early root");
    send(next, flat_type, label);

    // Wait for the first read of the next root
    start = core_cycle;
    done_at_root = 0;
    while (u_memory.watch_cycle < 0 && core_cycle - start < 20000) begin
      @(posedge core_clk);
      done_at_root = board.completed - done_before;
    end
    drain(20000);

    // The next root must have been read before the error beat, and again after it
    if (u_memory.watch_cycle < 0) begin
      fail($sformatf("%s: the root was never read", label));
    end else if (done_at_root >= 1) begin
      fail($sformatf("%s: the root was read only after the message before it had left", label));
    end else if (u_memory.watch_error_cycle < 0) begin
      fail($sformatf("%s: no error beat was sent", label));
    end else if (u_memory.watch_error_cycle <= u_memory.watch_cycle) begin
      fail($sformatf("%s: the error beat came in cycle %0d, before the root was opened in cycle %0d", label,
                     u_memory.watch_error_cycle, u_memory.watch_cycle));
    end else if (u_memory.watch_reads != 2) begin
      fail($sformatf("%s: the root's first line was read %0d times, expected twice", label, u_memory.watch_reads));
    end else begin
      $display("%0t: %s: the root is opened in cycle %0d, the error beat comes in cycle %0d, and the root is read twice",
               $realtime, label, u_memory.watch_cycle, u_memory.watch_error_cycle);
    end
    check_messages(label, 1);
  endtask

  task automatic test_errors();
    longint unsigned flat;
    longint unsigned parent;
    longint unsigned child;
    longint unsigned text;
    longint clean_lines;
    longint later_lines;
    longint cut_lines;
    watchdog_cycles = 80000;
    error_flat = 30;
    error_parent = 31;
    error_child = 32;
    error_early = 33;
    plan_restart(0);
    add_type(error_flat, 1, 0);
    error_flat_value = add_field(error_flat, 1, KIND_UINT32, 0, NO_PRESENCE, 0);
    error_flat_text = add_field(error_flat, 2, KIND_STRING, 16, NO_PRESENCE, 0);
    add_type(error_child, 2, 0);
    error_child_first = plan_next;
    void'(add_field(error_child, 1, KIND_UINT64, 0, NO_PRESENCE, 0));
    void'(add_field(error_child, 2, KIND_STRING, 16, NO_PRESENCE, 0));
    void'(add_field(error_child, 3, KIND_INT32, 32, NO_PRESENCE, 0));
    void'(add_field(error_child, 4, KIND_BOOL, 36, NO_PRESENCE, 0));
    add_type(error_parent, 2, 1);
    error_parent_value = add_field(error_parent, 1, KIND_UINT32, 0, NO_PRESENCE, 0);
    error_parent_text = add_field(error_parent, 2, KIND_STRING, 16, NO_PRESENCE, 0);
    error_parent_child = add_field(error_parent, 3, KIND_MESSAGE, 32, NO_PRESENCE, error_child);
    error_parent_tail = add_field(error_parent, 4, KIND_UINT32, 40, NO_PRESENCE, 0);
    add_workload_flat(error_early);
    load_plan();
    set_traffic(100, 100, 32);
    stalled_read_ahead("read-ahead", -1, clean_lines);
    $display("%0t: errors: %0d string lines read ahead of a held output", $realtime, clean_lines);

    // SLVERR in the middle of a flat message's string
    $display("%0t: errors: SLVERR mid-string", $realtime);
    flat = new_object(error_flat);
    set_field(flat, error_flat_value, 64'd7);
    text = new_string(1000, 5);
    set_string(flat, error_flat_text, text, 1000);
    memory.inject(text + 320, 2'b10, 2'b11);
    send(flat, error_flat, "slverr string");
    send(error_parent_object(error_child_object()), error_parent, "good");
    drain(10000);

    // SLVERR in a submessage's string, seen by the emit pass only
    child = error_child_object();
    memory.inject(memory.read_value(child + 16, 8) + 200, 2'b10, 2'b11);
    send(error_parent_object(child), error_parent, "slverr child string");
    send(error_parent_object(error_child_object()), error_parent, "good");
    drain(10000);

    // DECERR on an object line of the length pass and of the emit pass
    $display("%0t: errors: DECERR on object lines", $realtime);
    child = error_child_object();
    memory.inject(child + 32, 2'b11, 2'b01);
    send(error_parent_object(child), error_parent, "decerr child length");
    send(error_parent_object(error_child_object()), error_parent, "good");
    drain(10000);
    child = error_child_object();
    memory.inject(child + 32, 2'b11, 2'b10);
    send(error_parent_object(child), error_parent, "decerr child emit");
    send(error_parent_object(error_child_object()), error_parent, "good");
    drain(10000);
    flat = new_object(error_flat);
    set_field(flat, error_flat_value, 64'd8);
    set_string(flat, error_flat_text, new_string(100, 0), 100);
    memory.inject(flat, 2'b11, 2'b11);
    send(flat, error_flat, "decerr flat root");
    send(error_parent_object(error_child_object()), error_parent, "good");
    drain(10000);

    // DECERR on the line that holds a pointer, with zero and with other data
    $display("%0t: errors: DECERR on pointer lines", $realtime);
    for (int variant = 0; variant < 4; variant++) begin
      bit [255:0] data;
      bit [1:0] passes;
      parent = error_parent_object(error_child_object());
      data = 0;
      if (variant % 2) begin
        data[63:0] = 64'h0000_5550_0000_0000;
        data[127:64] = 64'h0000_5550_0000_0100;
      end
      passes = (variant < 2) ? 2'b11 : 2'b10;
      memory.inject_with_data(parent + 32, 2'b11, passes, data);
      send(parent, error_parent, $sformatf("decerr pointer %0d", variant));
      send(error_parent_object(error_child_object()), error_parent, "good");
      drain(10000);
    end

    // DECERR on a string's first data line, and on a child's pointer-free line
    text = new_string(64, 0);
    flat = new_object(error_flat);
    set_field(flat, error_flat_value, 64'd9);
    set_string(flat, error_flat_text, text, 64);
    memory.inject(text, 2'b11, 2'b11);
    send(flat, error_flat, "decerr string start");
    child = error_child_object();
    memory.inject(child, 2'b11, 2'b11);
    send(error_parent_object(child), error_parent, "decerr child line 0");
    send(error_parent_object(error_child_object()), error_parent, "good");
    drain(10000);

    // Errors back to back, then clean traffic
    for (int m = 0; m < 6; m++) begin
      child = error_child_object();
      if (m % 2 == 0) begin
        memory.inject(child + 32 * (m % 4 == 0 ? 0 : 1), 2'b11, 2'(m % 3 + 1));
      end
      send(error_parent_object(child), error_parent, "mixed");
    end
    drain(20000);
    if (board.status_count[1] < 10) begin
      fail($sformatf("only %0d messages ended with a memory error", board.status_count[1]));
    end

    // Error beats of a root opened early; the first message of the type lets the next roots open early
    send(workload_flat(error_early), error_early, "early root type");
    drain(10000);
    early_root_error(error_early, 0, 2'b10, "slverr early root");
    early_root_error(error_early, 9, 2'b11, "decerr early root");

    // Error beats of the message before an open root, which is then read again from idle
    early_root_dropped(error_early, 0, 2'b10, "root dropped at slverr");
    early_root_dropped(error_early, 14, 2'b11, "root dropped at decerr");
    send(workload_flat(error_early), error_early, "after an early root error");
    send(error_parent_object(error_child_object()), error_parent, "good");
    drain(10000);

    // An error cuts a string short while the line quota is full, and every line comes back
    stalled_read_ahead("slverr read-ahead", int'(clean_lines) - 8, cut_lines);
    stalled_read_ahead("read-ahead", -1, later_lines);
    $display("%0t: errors: %0d string lines read ahead after the errors", $realtime, later_lines);
    if (later_lines != clean_lines) begin
      fail($sformatf("after the errors the emit pass read %0d lines ahead of a held output, %0d before", later_lines,
                     clean_lines));
    end
  endtask

  // Nesting, submessage and size limits, and refused schema entries
  int limit_link;
  int limit_wide;
  int limit_mid;
  int limit_leaf;
  int limit_big;
  int limit_sized;
  int limit_huge;
  int limit_twin;

  function automatic void plan_limit_types(int first_type);
    limit_link = first_type;
    limit_wide = first_type + 1;
    limit_mid = first_type + 2;
    limit_leaf = first_type + 3;
    limit_big = first_type + 4;
    limit_sized = first_type + 5;
    limit_huge = first_type + 6;
    limit_twin = first_type + 7;
    add_type(limit_link, 1, 1);
    void'(add_field(limit_link, 1, KIND_INT32, 0, NO_PRESENCE, 0));
    void'(add_field(limit_link, 2, KIND_MESSAGE, 8, NO_PRESENCE, limit_link));
    add_type(limit_wide, 16, 1);
    for (int k = 0; k < 64; k++) begin
      void'(add_field(limit_wide, k + 1, KIND_MESSAGE, 8 * k, NO_PRESENCE, limit_mid));
    end
    add_type(limit_mid, 1, 1);
    for (int k = 0; k < 4; k++) begin
      void'(add_field(limit_mid, k + 1, KIND_MESSAGE, 8 * k, NO_PRESENCE, limit_leaf));
    end
    add_type(limit_leaf, 1, 0);
    void'(add_field(limit_leaf, 1, KIND_UINT32, 0, NO_PRESENCE, 0));
    add_type(limit_big, 16, 0);
    void'(add_field(limit_big, 1, KIND_UINT32, 0, NO_PRESENCE, 0));
    void'(add_field(limit_big, 2, KIND_BOOL, 503, NO_PRESENCE, 0));
    void'(add_field(limit_big, 3, KIND_FIXED64, 504, NO_PRESENCE, 0));
    void'(add_field(limit_big, 4, KIND_STRING, 256, NO_PRESENCE, 0));
    add_type(limit_sized, 1, 1);
    void'(add_field(limit_sized, 1, KIND_MESSAGE, 0, NO_PRESENCE, limit_huge));
    void'(add_field(limit_sized, 2, KIND_MESSAGE, 8, NO_PRESENCE, limit_twin));
    add_type(limit_huge, 1, 0);
    void'(add_field(limit_huge, 1, KIND_STRING, 0, NO_PRESENCE, 0));
    add_type(limit_twin, 1, 0);
    void'(add_field(limit_twin, 1, KIND_STRING, 0, NO_PRESENCE, 0));
    void'(add_field(limit_twin, 2, KIND_STRING, 16, NO_PRESENCE, 0));
  endfunction

  // A chain with the given number of submessages below its root
  function automatic longint unsigned limit_chain(int submessages);
    longint unsigned child;
    child = 0;
    for (int level = 0; level <= submessages; level++) begin
      longint unsigned object;
      object = new_object(limit_link);
      set_field(object, plan.types[limit_link][9:0], 64'(level));
      set_field(object, plan.types[limit_link][9:0] + 1, child);
      child = object;
    end
    return child;
  endfunction

  // A root of 512 bytes with 64 children and three grandchildren each, one more when extra is set
  function automatic longint unsigned limit_fan(bit extra);
    longint unsigned root;
    int first_wide;
    int first_mid;
    root = new_object(limit_wide);
    first_wide = int'(plan.types[limit_wide][9:0]);
    first_mid = int'(plan.types[limit_mid][9:0]);
    for (int k = 0; k < 64; k++) begin
      longint unsigned mid;
      mid = new_object(limit_mid);
      for (int g = 0; g < 4; g++) begin
        if (g < 3 || (extra && k == 63)) begin
          longint unsigned leaf;
          leaf = new_object(limit_leaf);
          set_field(leaf, int'(plan.types[limit_leaf][9:0]), 64'(k * 4 + g));
          set_field(mid, first_mid + g, leaf);
        end else begin
          set_field(mid, first_mid + g, 64'd0);
        end
      end
      set_field(root, first_wide + k, mid);
    end
    return root;
  endfunction

  task automatic refused_descriptor(int index, bit [63:0] value);
    int response;
    register_write(16'(8 * index), value[31:0], response);
    register_write(16'(8 * index + 4), value[63:32], response);
    register_check(16'(8 * index));
    register_check(16'(8 * index + 4));
  endtask

  task automatic test_limits();
    longint unsigned root;
    longint unsigned sized;
    longint unsigned huge;
    longint unsigned twin;
    longint unsigned big;
    int response;
    int first;
    watchdog_cycles = 300000;
    plan_restart(0);
    plan_limit_types(40);
    load_plan();
    set_traffic(100, 100, 32);

    // Nesting at 64 and 65 levels
    $display("%0t: limits: nesting", $realtime);
    send(limit_chain(64), limit_link, "depth 64");
    send(limit_chain(65), limit_link, "depth 65");
    send(limit_chain(3), limit_link, "depth 3");
    drain(40000);

    // 256 and 257 submessages under a 512-byte root, each return reading the root's 16 lines again
    $display("%0t: limits: submessages", $realtime);
    send(limit_fan(0), limit_wide, "256 submessages");
    send(limit_fan(1), limit_wide, "257 submessages");
    drain(150000);

    // The 512-byte flat object
    big = new_object(limit_big);
    first = int'(plan.types[limit_big][9:0]);
    set_field(big, first, 64'd512);
    set_field(big, first + 1, 64'd1);
    set_field(big, first + 2, 64'hFEDC_BA98_7654_3210);
    set_string(big, first + 3, new_string(77, 11), 77);
    send(big, limit_big, "512-byte object");
    drain(10000);

    // Roots that pass the top of the 48-bit space read nothing
    $display("%0t: limits: roots at the top of the address space", $realtime);
    begin
      longint reads;
      longint unsigned top_root;
      memory.define_range(64'h0000_FFFF_FFFF_FC00, 1024);
      reads = u_memory.reads_accepted[0] + u_memory.reads_accepted[1];
      send(64'h0000_FFFF_FFFF_FF00, limit_big, "flat root past the top");
      send(64'h0000_FFFF_FFFF_FE20, limit_wide, "nested root past the top");
      send(64'h0000_FFFF_FFFF_FFE0, limit_big, "flat root of one line past the top");
      drain(10000);
      if (u_memory.reads_accepted[0] + u_memory.reads_accepted[1] != reads) begin
        fail($sformatf("roots past the top issued %0d reads",
                       u_memory.reads_accepted[0] + u_memory.reads_accepted[1] - reads));
      end

      // A root whose last line is the top one is read as usual
      top_root = 64'h0000_FFFF_FFFF_FFE0;
      set_field(top_root, int'(plan.types[limit_link][9:0]), 64'd77);
      set_field(top_root, int'(plan.types[limit_link][9:0]) + 1, 64'd0);
      send(top_root, limit_link, "root at the top");
      drain(10000);
    end

    // Sizes past 2^32 - 1 below the root
    $display("%0t: limits: sizes", $realtime);
    first = int'(plan.types[limit_sized][9:0]);
    for (int variant = 0; variant < 3; variant++) begin
      int huge_first;
      int twin_first;
      huge_first = int'(plan.types[limit_huge][9:0]);
      twin_first = int'(plan.types[limit_twin][9:0]);
      sized = new_object(limit_sized);
      huge = new_object(limit_huge);
      twin = new_object(limit_twin);
      if (variant == 2) begin
        set_string(huge, huge_first, new_string(100, 3), 64'd100);
        set_string(twin, twin_first, new_string(40, 0), 64'd40);
        set_string(twin, twin_first + 1, new_string(16, 9), 64'd16);
      end else begin
        // One byte over the limit with its tag and five-byte length prefix
        set_string(huge, huge_first, new_string(16, 0), 64'hFFFF_FFFA);
        set_string(twin, twin_first, new_string(16, 0), 64'h8000_0000);
        set_string(twin, twin_first + 1, new_string(16, 0), 64'h7FFF_FFFA);
      end
      set_field(sized, first, (variant == 1) ? 64'd0 : huge);
      set_field(sized, first + 1, (variant == 0) ? 64'd0 : twin);
      send(sized, limit_sized, $sformatf("size %0d", variant));
    end
    drain(20000);

    // Refused type entries leave the table as it was
    $display("%0t: limits: refused schema entries", $realtime);
    register_write_quiet(ADDRESS_TYPE + 16'(4 * 90), schema_rules::type_entry(0, 1, 1, 0));
    register_write_quiet(ADDRESS_TYPE_CLEAR, 32'd90);
    register_write(ADDRESS_TYPE + 16'(4 * 90), schema_rules::type_entry(0, 1, 17, 0), response);
    register_write(ADDRESS_TYPE + 16'(4 * 90), schema_rules::type_entry(0, 1, 0, 0), response);
    register_write(ADDRESS_TYPE + 16'(4 * 90), schema_rules::type_entry(1000, 25, 1, 0), response);
    register_write(ADDRESS_TYPE + 16'(4 * 90), schema_rules::type_entry(0, 1, 1, 0) | 32'h0800_0000, response);
    register_check(ADDRESS_TYPE + 16'(4 * 90));
    register_write(ADDRESS_TYPE + 16'(4 * limit_leaf), schema_rules::type_entry(1023, 2, 1, 0), response);
    register_check(ADDRESS_TYPE + 16'(4 * limit_leaf));
    register_write(ADDRESS_TYPE + 16'(4 * 91), schema_rules::type_entry(1000, 24, 16, 0), response);
    send(limit_chain(1), 90, "refused type");
    send(limit_chain(2), limit_link, "after refused type");
    drain(10000);

    // Refused descriptors
    register_write_quiet(16'(8 * 1010), 32'h0000_0041);
    register_write_quiet(16'(8 * 1010 + 4), 32'h0000_0002);
    refused_descriptor(1010, schema_rules::descriptor(29'd0, 4'(KIND_UINT32), 0, NO_PRESENCE, 0));
    refused_descriptor(1010, schema_rules::descriptor(29'd5, 4'd12, 0, NO_PRESENCE, 0));
    refused_descriptor(1010, schema_rules::descriptor(29'd5, 4'd15, 0, NO_PRESENCE, 0));
    refused_descriptor(1010, schema_rules::descriptor(29'd5, 4'(KIND_UINT32), 0, NO_PRESENCE, 0) ^ 64'h2000_0000);
    refused_descriptor(1010, schema_rules::descriptor(29'd5, 4'(KIND_UINT32), 2, NO_PRESENCE, 0));
    refused_descriptor(1010, schema_rules::descriptor(29'd5, 4'(KIND_STRING), 8, NO_PRESENCE, 0));
    refused_descriptor(1010, schema_rules::descriptor(29'd5, 4'(KIND_BOOL), 512, NO_PRESENCE, 0));
    refused_descriptor(1010, schema_rules::descriptor(29'd5, 4'(KIND_FIXED64), 512, NO_PRESENCE, 0));
    refused_descriptor(1010, schema_rules::descriptor(29'd5, 4'(KIND_STRING), 4080, NO_PRESENCE, 0));
    refused_descriptor(1011, schema_rules::descriptor(29'd6, 4'(KIND_FIXED64), 504, NO_PRESENCE, 0));
    refused_descriptor(1011, schema_rules::descriptor(29'h1FFF_FFFF, 4'(KIND_BOOL), 511, 254, 0));
    send(limit_chain(4), limit_link, "after refused descriptors");
    drain(10000);
  endtask

  // Schema writes during traffic
  task automatic test_schema_race();
    int flat_count;
    watchdog_cycles = 120000;
    plan_restart(0);
    plan_traffic_types(50);
    add_workload_flat(53);
    load_plan();
    set_traffic(75, 90, 32);
    flat_count = int'(plan.types[traffic_flat][20:10]);

    fork
      begin
        send_traffic(70, "race");
        for (int m = 0; m < 20; m++) begin
          send(traffic_object(traffic_flat), traffic_flat, "race flat");
        end
        drain(60000);
      end
      begin
        for (int round = 0; round < 14; round++) begin
          bit [63:0] descriptor;
          int index;
          core_cycles(rng.range(60, 260));
          case (round % 7)
            0, 1: begin
              // Move a flat field across the one-byte tag boundary
              index = traffic_flat_first + 7 + rng.below(2);
              descriptor = history.latest().descriptors[index];
              descriptor[28:0] = (descriptor[28:0] == 29'd15) ? 29'd16 : 29'd15;
              register_write_quiet(16'(8 * index), descriptor[31:0]);
              register_write_quiet(16'(8 * index + 4), descriptor[63:32]);
            end
            2: begin
              // Renumber a child field, which changes submessage sizes
              index = traffic_child_first + rng.below(6);
              descriptor = history.latest().descriptors[index];
              descriptor[28:0] = descriptor[28:0] ^ 29'h10;
              register_write_quiet(16'(8 * index), descriptor[31:0]);
              register_write_quiet(16'(8 * index + 4), descriptor[63:32]);
            end
            3: begin
              // Shorten and restore the flat type
              bit [31:0] entry;
              entry = plan.types[traffic_flat];
              entry[20:10] = 11'(flat_count - 3);
              register_write_quiet(ADDRESS_TYPE + 16'(4 * traffic_flat), entry);
              core_cycles(rng.range(20, 120));
              register_write_quiet(ADDRESS_TYPE + 16'(4 * traffic_flat), plan.types[traffic_flat]);
            end
            4: begin
              // Clear the child type for a while
              register_write_quiet(ADDRESS_TYPE_CLEAR, 32'(traffic_child));
              core_cycles(rng.range(40, 200));
              register_write_quiet(ADDRESS_TYPE + 16'(4 * traffic_child), plan.types[traffic_child]);
            end
            5: begin
              // Clear the flat type for a while
              register_write_quiet(ADDRESS_TYPE_CLEAR, 32'(traffic_flat) | 32'hFFFF_FF00);
              core_cycles(rng.range(40, 200));
              register_write_quiet(ADDRESS_TYPE + 16'(4 * traffic_flat), plan.types[traffic_flat]);
            end
            default: begin
              // Readback competes with traffic
              register_check(16'(8 * (traffic_nested_first + rng.below(6))));
              register_check(ADDRESS_TYPE + 16'(4 * traffic_nested));
            end
          endcase
        end
      end
    join
    $display("%0t: schema race: %0d messages checked against %0d schema versions", $realtime, board.completed,
             history.latest_number());
    schema_write_at_next_root(53);
  endtask

  // A schema write that arrives while a command waits with its root already read. That command and
  // those before it are active, so the write waits for their last beats and they use the old schema.
  task automatic schema_write_at_next_root(int flat_type);
    int first;
    int old_version;
    int done_before;
    int done_at_response;
    int response;
    bit [63:0] descriptor;
    message_figures figure;
    string label;
    label = "write at a root read";
    $display("%0t: schema write while a command waits with its root read", $realtime);
    set_traffic(40, 100, 32);
    first = int'(plan.types[flat_type][9:0]);
    old_version = history.latest_number();
    done_before = board.completed;
    await_next_root(flat_type, 5, label);

    // Give the first field a two-byte tag
    descriptor = history.latest().descriptors[first];
    descriptor[28:0] = 29'd2000;
    register_write_quiet(16'(8 * first), descriptor[31:0]);
    register_write(16'(8 * first + 4), descriptor[63:32], response);
    done_at_response = board.completed - done_before;
    $display("%0t: the write ended with response %0d after %0d messages", $realtime, response, done_at_response);
    if (response != OKAY || done_at_response < 3) begin
      fail($sformatf("the schema write ended with response %0d after %0d messages, before the command with its root read",
                     response, done_at_response));
    end
    drain(30000);
    figure = board.figures.exists(label) ? board.figures[label] : null;
    if (figure == null || figure.messages != 5) begin
      fail("the messages around the schema write were not all checked");
    end else begin
      for (int m = 0; m < 3; m++) begin
        if (figure.versions[m] != old_version) begin
          fail($sformatf("message %0d, active when the write came, used schema version %0d, not %0d", m,
                         figure.versions[m], old_version));
        end
      end
    end

    // Restore the field number
    descriptor[28:0] = 29'd1;
    register_write_quiet(16'(8 * first), descriptor[31:0]);
    register_write_quiet(16'(8 * first + 4), descriptor[63:32]);
    send(workload_flat(flat_type), flat_type, "after the write");
    drain(10000);
  endtask

  // A child of the traffic type with its first fields present
  function automatic longint unsigned sized_child(int fields);
    longint unsigned child;
    child = new_object(traffic_child);
    for (int k = 0; k < fields; k++) begin
      set_field(child, traffic_child_first + k, 64'(1000 * k + 1));
    end
    return child;
  endfunction

  // Back-pressure on the output and on read addresses
  task automatic test_backpressure();
    int small_type;
    int strings_type;
    int strings_first;
    int large_type;
    int large_first;
    int first;
    int tiny_first;
    watchdog_cycles = 150000;
    small_type = 60;
    strings_type = 61;
    large_type = 62;
    plan_restart(0);
    plan_traffic_types(20);

    // Thirty string headers in one object
    add_type(strings_type, 16, 0);
    strings_first = plan_next;
    for (int k = 0; k < 30; k++) begin
      void'(add_field(strings_type, k + 1, KIND_STRING, 16 * k, NO_PRESENCE, 0));
    end

    // A 16-line root with one child
    add_type(large_type, 16, 1);
    large_first = plan_next;
    void'(add_field(large_type, 1, KIND_UINT32, 500, NO_PRESENCE, 0));
    void'(add_field(large_type, 2, KIND_MESSAGE, 8, NO_PRESENCE, traffic_child));

    // Many small fields in each line
    add_type(small_type, 3, 0);
    first = plan_next;
    for (int k = 0; k < 96; k++) begin
      void'(add_field(small_type, k + 1, KIND_BOOL, k, NO_PRESENCE, 0));
    end
    add_workload_flat(63);

    // One-beat messages
    add_type(64, 1, 0);
    tiny_first = plan_next;
    void'(add_field(64, 1, KIND_UINT32, 4, 0, 0));
    void'(add_field(64, 2, KIND_SINT32, 8, 1, 0));
    load_plan();

    // Flat messages of 480 bytes back to back while the output stalls, checked in order and content
    $display("%0t: backpressure: back-to-back flat messages", $realtime);
    set_traffic(0, 100, 32);
    for (int m = 0; m < 12; m++) begin
      send(workload_flat(63), 63, "flat under back-pressure");
    end
    core_cycles(800);
    u_output.ready_percent = 30;
    core_cycles(400);
    u_output.ready_percent = 0;
    core_cycles(300);
    u_output.ready_percent = 60;
    drain(40000);
    if (!board.figures.exists("flat under back-pressure") || board.figures["flat under back-pressure"].messages != 12) begin
      fail("the flat messages under back-pressure were not all checked");
    end

    // Short messages queue whole behind a stalled port, so the next ID is held while the current message
    // leaves a beat at a time; every beat's ID is checked
    $display("%0t: backpressure: IDs behind a stalled port", $realtime);
    set_traffic(0, 100, 32);
    for (int m = 0; m < 24; m++) begin
      longint unsigned object;
      if (m % 4 == 3) begin
        object = new_object(small_type);
        for (int k = 0; k < 96; k++) begin
          set_field(object, first + k, 64'(rng.below(3)));
        end
        send(object, small_type, "IDs behind a stalled port");
      end else begin
        object = new_object(64);
        for (int k = 0; k < 2; k++) begin
          if (rng.chance(60)) begin
            set_field(object, tiny_first + k, 64'(rng.next32()));
          end
        end
        send(object, 64, "IDs behind a stalled port");
      end
    end
    core_cycles(1500);
    u_output.ready_percent = 35;
    core_cycles(300);
    u_output.ready_percent = 0;
    core_cycles(200);
    u_output.ready_percent = 50;
    drain(40000);

    // Output buffer full while later fields wait
    $display("%0t: backpressure: output stalled", $realtime);
    set_traffic(0, 100, 32);
    for (int m = 0; m < 60; m++) begin
      longint unsigned object;
      object = new_object(small_type);
      for (int k = 0; k < 96; k++) begin
        set_field(object, first + k, 64'(rng.below(3)));
      end
      send(object, small_type, "small fields");
    end
    core_cycles(2500);
    u_output.ready_percent = 100;
    core_cycles(300);
    u_output.ready_percent = 0;
    core_cycles(800);
    u_output.ready_percent = 25;
    drain(60000);

    // Random stalls on both sides
    $display("%0t: backpressure: random stalls", $realtime);
    u_memory.interleave = 1;
    set_traffic(35, 40, 32);
    u_command.valid_percent = 60;
    send_traffic(30, "stalled");
    for (int m = 0; m < 4; m++) begin
      longint unsigned object;
      longint unsigned length;
      object = new_object(traffic_nested);
      length = rng.range(500, 1500);
      set_string(object, traffic_nested_first + 1, new_string(length, rng.below(32)), length);
      set_field(object, traffic_nested_first + 2, 64'd0);
      set_field(object, traffic_nested_first + 4, 64'd0);
      send(object, traffic_nested, "stalled string");
    end
    drain(60000);

    // Address stalls alone
    set_traffic(100, 10, 20);
    send_traffic(10, "address stalls");
    drain(40000);
    u_command.valid_percent = 100;

    // The next command's length pass writes its sizes while a long string holds the emit pass
    $display("%0t: backpressure: sizes written beside a held emit pass", $realtime);
    set_traffic(30, 100, 32);
    for (int m = 0; m < 12; m++) begin
      longint unsigned object;
      longint unsigned length;
      object = new_object(traffic_nested);
      length = 3000 + 7 * m;
      set_field(object, traffic_nested_first, 64'(m));
      set_string(object, traffic_nested_first + 1, new_string(length, m), length);
      set_field(object, traffic_nested_first + 2, sized_child(m % 6 + 1));
      set_field(object, traffic_nested_first + 3, 64'd1);
      set_field(object, traffic_nested_first + 4, sized_child((m + 3) % 6 + 1));
      set_field(object, traffic_nested_first + 5, 64'(-m));
      send(object, traffic_nested, "sizes beside a held emit");
    end
    drain(60000);

    // Many short strings at a long latency keep every read slot busy
    $display("%0t: backpressure: many short strings", $realtime);
    set_traffic(100, 100, 90);
    u_memory.interleave = 0;
    for (int m = 0; m < 6; m++) begin
      longint unsigned object;
      object = new_object(strings_type);
      for (int k = 0; k < 30; k++) begin
        longint unsigned length;
        length = rng.range(1, 40);
        set_string(object, strings_first + k, new_string(length, rng.below(32)), length);
      end
      send(object, strings_type, "short strings");
      send(traffic_object(traffic_nested), traffic_nested, "short strings neighbour");
    end
    drain(60000);

    // A long string streams beside the length pass of a 16-line root
    for (int m = 0; m < 3; m++) begin
      longint unsigned object;
      longint unsigned root;
      object = new_object(strings_type);
      for (int k = 0; k < 30; k++) begin
        set_string(object, strings_first + k, 64'd0, 0);
      end
      set_string(object, strings_first, new_string(4096, 0), 4096);
      send(object, strings_type, "long string");
      root = new_object(large_type);
      set_field(root, large_first, 64'(m));
      set_field(root, large_first + 1, traffic_object(traffic_child));
      send(root, large_type, "large root");
    end
    drain(60000);
    string_stall_cases(56);
    string_read_waits(strings_type, strings_first);
    $display("%0t: backpressure: at most %0d reads were outstanding", $realtime, u_memory.most_outstanding);
  endtask

  // The output stalls in the middle of a long string whose root has fields after it and a chased child
  task automatic string_stall_cases(int first_type);
    int child_type;
    int root_type;
    int child_first;
    int root_first;
    child_type = first_type;
    root_type = first_type + 1;
    add_type(child_type, 16, 0);
    child_first = plan_next;
    for (int k = 0; k < 4; k++) begin
      void'(add_field(child_type, k + 1, KIND_UINT32, 160 * k, NO_PRESENCE, 0));
    end
    add_type(root_type, 16, 1);
    root_first = plan_next;
    void'(add_field(root_type, 1, KIND_UINT32, 0, NO_PRESENCE, 0));
    void'(add_field(root_type, 2, KIND_STRING, 16, NO_PRESENCE, 0));
    void'(add_field(root_type, 3, KIND_MESSAGE, 8, NO_PRESENCE, child_type));
    for (int k = 1; k < 16; k++) begin
      void'(add_field(root_type, 3 + k, KIND_UINT32, 32 * k, NO_PRESENCE, 0));
    end
    load_plan();
    $display("%0t: backpressure: output stalls in the middle of a released string", $realtime);
    set_traffic(100, 100, 32);
    for (int m = 0; m < 3; m++) begin
      longint unsigned root;
      longint unsigned child;
      longint beats;
      longint start;

      // The last one also stalls read addresses, so the root is read again late
      if (m == 2) begin
        set_traffic(100, 15, 32);
      end
      child = new_object(child_type);
      for (int k = 0; k < 4; k++) begin
        set_field(child, child_first + k, 64'(77 * k + m));
      end
      root = new_object(root_type);
      set_field(root, root_first, 64'(m));
      set_string(root, root_first + 1, new_string(4096, 9 * m), 4096);
      set_field(root, root_first + 2, child);
      for (int k = 1; k < 16; k++) begin
        set_field(root, root_first + 2 + k, workload_value(KIND_UINT32));
      end
      beats = u_output.beats;
      send(root, root_type, "stall in a released string");

      // Stall once 40 beats of the string have left, then let it go a beat at a time
      start = core_cycle;
      while (u_output.beats - beats < 40 && core_cycle - start < 5000) begin
        @(posedge core_clk);
      end
      u_output.ready_percent = 0;
      core_cycles(400);
      u_output.ready_percent = 30 + 30 * m;
      core_cycles(200);
      u_output.ready_percent = 0;
      core_cycles(100);
      u_output.ready_percent = 100;
      drain(20000);
    end
    set_traffic(100, 100, 32);
    check_messages("stall in a released string", 3);
  endtask

  // A string read waits for room in the emit pass's quota while the next command's length pass has
  // reads to make. The length pass must not read until the string's last read has been made.
  task automatic string_read_waits(int strings_type, int strings_first);
    longint unsigned object;
    longint unsigned nested;
    longint emit_start;
    longint emit_lines;
    longint length_start;
    longint length_during_wait;
    longint lines_at_first_length_read;
    longint start;
    longint seen;
    $display("%0t: backpressure: a string read waits for room beside a length pass", $realtime);
    set_traffic(0, 100, 32);
    u_memory.interleave = 1;
    object = new_object(strings_type);
    for (int k = 0; k < 30; k++) begin
      set_string(object, strings_first + k, 64'd0, 0);
    end
    set_string(object, strings_first, new_string(8192, 0), 8192);
    emit_start = u_memory.lines_accepted[1];
    send(object, strings_type, "string waiting for room");

    // Wait until the emit pass stops reading, with its quota full
    seen = -1;
    while (u_memory.lines_accepted[1] != seen || u_command.pending() > 0) begin
      seen = u_memory.lines_accepted[1];
      core_cycles(300);
    end
    emit_lines = seen - emit_start;

    // The next command has message fields, so its length pass starts at once
    length_start = u_memory.reads_accepted[0];
    nested = traffic_object(traffic_nested);
    send(nested, traffic_nested, "length pass beside a waiting string");
    core_cycles(600);
    length_during_wait = u_memory.reads_accepted[0] - length_start;
    $display("%0t: %0d string lines read before the wait, %0d length-pass reads during it", $realtime, emit_lines,
             length_during_wait);
    if (length_during_wait != 0) begin
      fail($sformatf("the length pass made %0d reads while a string read waited for room", length_during_wait));
    end

    // Let the string go and note how far it had read at the length pass's first read
    u_output.ready_percent = 100;
    start = core_cycle;
    lines_at_first_length_read = -1;
    while (u_memory.reads_accepted[0] == length_start && core_cycle - start < 20000) begin
      @(posedge core_clk);
    end
    lines_at_first_length_read = u_memory.lines_accepted[1] - emit_start;
    drain(20000);
    $display("%0t: the length pass read first with %0d string and root lines read", $realtime,
             lines_at_first_length_read);
    if (lines_at_first_length_read < 16 + 256) begin
      fail($sformatf("the length pass read before the string's last read, after %0d of %0d lines",
                     lines_at_first_length_read, 16 + 256));
    end
    check_messages("string waiting for room", 1);
    check_messages("length pass beside a waiting string", 1);

    // Messages with strings open from idle, and children close, while the port is stalled
    $display("%0t: backpressure: messages open behind a stalled port", $realtime);
    set_traffic(0, 100, 32);
    for (int m = 0; m < 4; m++) begin
      object = new_object(strings_type);
      for (int k = 0; k < 30; k++) begin
        set_string(object, strings_first + k, 64'd0, 0);
      end
      set_string(object, strings_first + m, new_string(20 + m, m), 20 + m);
      send(object, strings_type, "opened behind a stalled port");
      send(traffic_object(traffic_nested), traffic_nested, "closed behind a stalled port");
    end
    core_cycles(1500);
    u_output.ready_percent = 20;
    core_cycles(300);
    u_output.ready_percent = 100;
    drain(20000);
    check_messages("opened behind a stalled port", 4);
    check_messages("closed behind a stalled port", 4);
  endtask

  // Register access and every error response
  task automatic raw_access(logic [15:0] address, logic write, logic [31:0] data, logic [2:0] size, int want);
    int tag;
    int response;
    logic [31:0] value;
    tag = u_ahb.post(address, write, data, 2'd2, size, 3'd0);
    u_ahb.wait_done(tag, response, value);
    if (response != want) begin
      fail($sformatf("%s of %h, size %0d: response %0d, expected %0d", write ? "write" : "read", address, size,
                     response, want));
    end
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    int response;
    int tags [$];
    logic [31:0] values [$];
    int first;
    longint unsigned object;
    longint unsigned pointer;
    watchdog_cycles = 80000;
    plan_restart(0);
    plan_traffic_types(20);
    load_plan();
    set_traffic(100, 100, 32);

    // Identity and idle status
    $display("%0t: ahb: identity and status", $realtime);
    register_check(ADDRESS_ID);
    register_check(ADDRESS_CONFIG);
    register_read(ADDRESS_STATUS, value, response);
    if (value[2:0] != 3'd0) begin
      fail($sformatf("STATUS reads %h while idle", value));
    end

    // Write and read back the ends of both tables
    $display("%0t: ahb: load and readback", $realtime);
    begin
      int indices [8];
      int types [4];
      indices = '{0, 1, 2, 3, 511, 512, 1020, 1023};
      types = '{0, 1, 127, 255};
      foreach (indices[k]) begin
        bit [63:0] descriptor;
        int number;
        int kind;
        int presence;
        int child;
        if (indices[k] < plan_next) begin
          continue;
        end
        number = rng.range(1, (1 << 29) - 1);
        kind = rng.below(12);
        presence = rng.below(256);
        child = rng.below(256);
        descriptor = schema_rules::descriptor(29'(number), 4'(kind), 0, presence, child);
        register_write_quiet(16'(8 * indices[k]), descriptor[31:0]);
        register_write_quiet(16'(8 * indices[k] + 4), descriptor[63:32]);
        register_check(16'(8 * indices[k]));
        register_check(16'(8 * indices[k] + 4));
      end
      foreach (types[k]) begin
        int first_descriptor;
        int count;
        int lines;
        int nested;
        first_descriptor = rng.below(512);
        count = rng.below(512);
        lines = rng.range(1, 16);
        nested = rng.below(2);
        register_write_quiet(ADDRESS_TYPE + 16'(4 * types[k]),
                             schema_rules::type_entry(first_descriptor, count, lines, nested[0]));
        register_check(ADDRESS_TYPE + 16'(4 * types[k]));
      end
    end

    // Readback gives the stored descriptor, not the staged half
    register_write_quiet(16'(8 * 1020), 32'h1234_5678);
    register_check(16'(8 * 1020));
    register_check(16'(8 * 1020 + 4));

    // Pipelined readback across both tables
    begin
      logic [15:0] addresses [$];
      for (int k = 0; k < 8; k++) begin
        addresses.push_back(16'(8 * (traffic_flat_first + k) + 4 * (k % 2)));
        addresses.push_back(ADDRESS_TYPE + 16'(4 * (20 + k % 3)));
      end
      foreach (addresses[k]) begin
        tags.push_back(u_ahb.post(addresses[k], 1'b0, 32'd0, 2'd2, 3'd2, 3'd0));
      end
      foreach (tags[k]) begin
        logic [31:0] expected;
        u_ahb.wait_done(tags[k], response, value);
        void'(expected_read(addresses[k], expected));
        if (response != OKAY || value !== expected) begin
          fail($sformatf("pipelined read of %h gives %h, response %0d, expected %h", addresses[k], value, response,
                         expected));
        end
      end
      tags.delete();
    end

    // An INCR burst with BUSY and IDLE between its beats acts as single transfers
    begin
      bit [63:0] descriptor;
      logic [31:0] unused;
      descriptor = schema_rules::descriptor(29'd4242, 4'(KIND_SINT64), 16, 9, 0);
      tags.push_back(u_ahb.post(16'(8 * 1021), 1'b1, descriptor[31:0], 2'd2, 3'd2, 3'd1));
      tags.push_back(u_ahb.post(16'(8 * 1021 + 4), 1'b1, 32'd0, 2'd1, 3'd2, 3'd1));
      tags.push_back(u_ahb.post(16'(8 * 1021 + 4), 1'b1, descriptor[63:32], 2'd3, 3'd2, 3'd1));
      tags.push_back(u_ahb.post(16'h0000, 1'b0, 32'd0, 2'd0, 3'd2, 3'd0));
      tags.push_back(u_ahb.post(ADDRESS_ID, 1'b0, 32'd0, 2'd2, 3'd2, 3'd1));
      tags.push_back(u_ahb.post(ADDRESS_CONFIG, 1'b0, 32'd0, 2'd3, 3'd2, 3'd1));
      foreach (tags[k]) begin
        u_ahb.wait_done(tags[k], response, value);
        if (response != OKAY) begin
          fail($sformatf("burst transfer %0d: response %0d", k, response));
        end
        if (k == 4 && value != ID_VALUE) begin
          fail($sformatf("ID in a burst reads %h", value));
        end
      end
      tags.delete();
      begin
        schema_image current;
        current = history.open($realtime);
        current.descriptors[1021] = descriptor;
        written_descriptor[1021] = 1;
        history.complete(history.latest_number());
      end
      staging = descriptor[31:0];
      register_check(16'(8 * 1021));
      register_check(16'(8 * 1021 + 4));
    end

    // Every error response
    $display("%0t: ahb: error responses", $realtime);
    register_write_quiet(16'(8 * 1022), 32'h0000_0051);
    register_write_quiet(16'(8 * 1022 + 4), 32'h0000_0002);
    register_write_quiet(ADDRESS_TYPE + 16'(4 * 200), schema_rules::type_entry(3, 3, 3, 0));
    raw_access(16'h0000, 1'b0, 32'd0, 3'd0, ERROR);
    raw_access(16'h0004, 1'b1, 32'd0, 3'd1, ERROR);
    raw_access(ADDRESS_TYPE, 1'b1, 32'd0, 3'd0, ERROR);
    raw_access(ADDRESS_ID, 1'b0, 32'd0, 3'd1, ERROR);
    raw_access(ADDRESS_STATUS, 1'b0, 32'd0, 3'd3, ERROR);
    raw_access(16'h0002, 1'b0, 32'd0, 3'd2, ERROR);
    raw_access(16'h2001, 1'b1, 32'd0, 3'd2, ERROR);
    raw_access(16'h3003, 1'b0, 32'd0, 3'd2, ERROR);
    raw_access(16'h2400, 1'b0, 32'd0, 3'd2, ERROR);
    raw_access(16'h2FFC, 1'b1, 32'd0, 3'd2, ERROR);
    raw_access(16'h3010, 1'b0, 32'd0, 3'd2, ERROR);
    raw_access(16'h4000, 1'b1, 32'd0, 3'd2, ERROR);
    raw_access(16'hFFFC, 1'b0, 32'd0, 3'd2, ERROR);
    raw_access(ADDRESS_ID, 1'b1, 32'd0, 3'd2, ERROR);
    raw_access(ADDRESS_CONFIG, 1'b1, 32'd0, 3'd2, ERROR);
    raw_access(ADDRESS_STATUS, 1'b1, 32'd0, 3'd2, ERROR);
    raw_access(ADDRESS_TYPE_CLEAR, 1'b0, 32'd0, 3'd2, ERROR);
    register_write(ADDRESS_TYPE + 16'(4 * 200), schema_rules::type_entry(0, 0, 17, 0), response);
    refused_descriptor(1022, schema_rules::descriptor(29'd0, 4'(KIND_BOOL), 1, NO_PRESENCE, 0));
    refused_descriptor(1022, schema_rules::descriptor(29'd9, 4'(KIND_INT64), 4, NO_PRESENCE, 0));
    register_check(ADDRESS_TYPE + 16'(4 * 200));

    // An error in the middle of pipelined transfers
    tags.push_back(u_ahb.post(ADDRESS_ID, 1'b1, 32'd0, 2'd2, 3'd2, 3'd0));
    tags.push_back(u_ahb.post(ADDRESS_ID, 1'b0, 32'd0, 2'd2, 3'd2, 3'd0));
    tags.push_back(u_ahb.post(16'h5000, 1'b0, 32'd0, 2'd2, 3'd2, 3'd0));
    tags.push_back(u_ahb.post(ADDRESS_CONFIG, 1'b0, 32'd0, 2'd2, 3'd2, 3'd0));
    foreach (tags[k]) begin
      u_ahb.wait_done(tags[k], response, value);
      if (response != ((k % 2 == 0) ? ERROR : OKAY)) begin
        fail($sformatf("pipelined transfer %0d: response %0d", k, response));
      end
    end
    tags.delete();

    // TYPE_CLEAR makes a type's commands fail until it is written again
    $display("%0t: ahb: type clear", $realtime);
    register_write_quiet(ADDRESS_TYPE_CLEAR, 32'(traffic_flat));
    send(traffic_object(traffic_flat), traffic_flat, "cleared type");
    drain(5000);
    register_write_quiet(ADDRESS_TYPE + 16'(4 * traffic_flat), plan.types[traffic_flat]);
    send(traffic_object(traffic_flat), traffic_flat, "type written again");
    drain(5000);

    // STATUS shows a command that is held at the output
    $display("%0t: ahb: status during a command", $realtime);
    u_output.ready_percent = 0;
    object = new_object(traffic_nested);
    pointer = new_string(3000, 0);
    set_string(object, traffic_nested_first + 1, pointer, 3000);
    send(object, traffic_nested, "held");
    core_cycles(400);
    register_read(ADDRESS_STATUS, value, response);
    if (response != OKAY || value[2] != 1'b1 || value[0] != 1'b0) begin
      fail($sformatf("STATUS reads %h with a command active", value));
    end
    u_output.ready_percent = 100;
    drain(10000);
    register_read(ADDRESS_STATUS, value, response);
    if (value[2:0] != 3'd0) begin
      fail($sformatf("STATUS reads %h after the command", value));
    end

    // HPROT and HMASTLOCK are ignored
    begin
      int tag;
      logic [31:0] unused;
      tag = u_ahb.post_full(ADDRESS_TYPE + 16'(4 * 255), 1'b1, schema_rules::type_entry(5, 5, 5, 1), 2'd2, 3'd2,
                            3'd0, 4'b0000, 1'b1);
      void'(open_version(ADDRESS_TYPE + 16'(4 * 255), schema_rules::type_entry(5, 5, 5, 1)));
      u_ahb.wait_done(tag, response, unused);
      history.complete(history.latest_number());
      if (response != OKAY) begin
        fail("a locked write without HPROT was refused");
      end
      register_check(ADDRESS_TYPE + 16'(4 * 255));
    end
    send_traffic(6, "after");
    drain(10000);
    read_wait_states();
    status_lag(0);
    status_lag(1);
  endtask

  // DESC and TYPE read wait states, alone and right behind other crossing accesses
  task automatic read_wait_states();
    int tags [$];
    logic [15:0] addresses [$];
    int response;
    logic [31:0] value;
    $display("%0t: ahb: read wait states", $realtime);
    for (int k = 0; k < 6; k++) begin
      fabric_cycles(2 + k % 3);
      register_check((k % 2) ? ADDRESS_TYPE + 16'(4 * traffic_nested) : 16'(8 * (traffic_flat_first + k)));
    end
    addresses = '{16'(8 * traffic_flat_first + 4), ADDRESS_TYPE + 16'(4 * traffic_flat), 16'(8 * traffic_child_first),
                  ADDRESS_TYPE + 16'(4 * traffic_child)};
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        register_write_quiet(ADDRESS_TYPE + 16'(4 * traffic_child), plan.types[traffic_child]);
        void'(open_version(ADDRESS_TYPE + 16'(4 * traffic_nested), plan.types[traffic_nested]));
        tags.push_back(u_ahb.post(ADDRESS_TYPE + 16'(4 * traffic_nested), 1'b1, plan.types[traffic_nested], 2'd2,
                                  3'd2, 3'd0));
      end
      foreach (addresses[k]) begin
        tags.push_back(u_ahb.post(addresses[k], 1'b0, 32'd0, 2'd2, 3'd2, 3'd0));
      end
      foreach (tags[k]) begin
        int waits;
        int idle;
        logic [15:0] address;
        address = (round == 1 && k == 0) ? ADDRESS_TYPE + 16'(4 * traffic_nested) : addresses[k - round];
        u_ahb.wait_done(tags[k], response, value);
        waits = u_ahb.wait_states(tags[k]);
        idle = u_ahb.idle_cycles(tags[k]);
        if (response != OKAY) begin
          fail($sformatf("pipelined access to %h: response %0d", address, response));
        end else if (round == 1 && k == 0) begin
          history.complete(history.latest_number());
        end else begin
          $display("read of %h: %0d wait states, %0d idle cycles before it", address, waits, idle);
          check_read_waits(address, waits, idle);
        end
      end
      tags.delete();
    end
  endtask

  // STATUS bits 1 and 2 against the port events of a command and a schema write
  task automatic status_lag(bit with_write);
    int tags [$];
    int write_tag;
    int response;
    logic [31:0] value;
    logic [31:0] unused;
    realtime accepted;
    realtime first_read;
    realtime cleared;
    realtime answered;
    realtime ended;
    int checked [3];
    if (with_write) begin
      $display("%0t: ahb: STATUS lag behind a schema write", $realtime);
    end else begin
      $display("%0t: ahb: STATUS lag around a command", $realtime);
    end
    checked = '{0, 0, 0};

    // Idle reads, then a command; out_ready holds it while a write waits
    for (int k = 0; k < 8; k++) begin
      tags.push_back(u_ahb.post(ADDRESS_STATUS, 1'b0, 32'd0, 2'd2, 3'd2, 3'd0));
    end
    fabric_cycles(4);
    u_output.ready_percent = with_write ? 0 : 100;
    send(traffic_object(traffic_flat), traffic_flat, "status lag");
    for (int k = 0; k < 40; k++) begin
      tags.push_back(u_ahb.post(ADDRESS_STATUS, 1'b0, 32'd0, 2'd2, 3'd2, 3'd0));
    end
    while (m_axi_arvalid !== 1'b1) begin
      @(posedge core_clk);
    end
    first_read = $realtime;
    while (u_command.pending() > 0) begin
      @(posedge core_clk);
    end
    accepted = u_command.last_accept_time;
    write_tag = 0;
    if (with_write) begin
      fabric_cycles(30);
      void'(open_version(ADDRESS_TYPE + 16'(4 * traffic_child), plan.types[traffic_child]));
      write_tag = u_ahb.post(ADDRESS_TYPE + 16'(4 * traffic_child), 1'b1, plan.types[traffic_child], 2'd2, 3'd2,
                             3'd0);
      for (int k = 0; k < 12; k++) begin
        tags.push_back(u_ahb.post(ADDRESS_STATUS, 1'b0, 32'd0, 2'd2, 3'd2, 3'd0));
      end
      core_cycles(200);
      u_output.ready_percent = 100;
    end
    drain(5000);
    ended = u_output.last_end_time;
    cleared = ended + core_period;
    answered = 0;
    if (with_write) begin
      u_ahb.wait_done(write_tag, response, unused);
      answered = u_ahb.response_time(write_tag);
      void'(u_ahb.address_end_time(write_tag));
      if (response != OKAY) begin
        fail($sformatf("schema write behind a command: response %0d", response));
      end
      history.complete(history.latest_number());
    end

    // Each read against the earliest and latest change of each bit
    foreach (tags[k]) begin
      realtime sampled;
      u_ahb.wait_done(tags[k], response, value);
      sampled = u_ahb.address_end_time(tags[k]);
      if (response != OKAY) begin
        fail($sformatf("STATUS read: response %0d", response));
        continue;
      end
      if (sampled - (accepted + core_period) < fabric_period - 0.01) begin
        checked[0]++;
        if (value[2] !== 1'b0) begin
          fail($sformatf("STATUS reads %h at %0t, before the command accepted at %0t can show", value, sampled,
                         accepted));
        end
      end
      if (sampled - first_read > 2.0 * fabric_period + 0.01 && cleared - sampled > -fabric_period + 0.01) begin
        checked[1]++;
        if (value[2] !== 1'b1) begin
          fail($sformatf("STATUS reads %h at %0t, with the command active from %0t to %0t", value, sampled,
                         first_read, cleared));
        end
      end
      if (sampled - cleared > 2.0 * fabric_period + 0.01) begin
        checked[2]++;
        if (value[2] !== 1'b0) begin
          fail($sformatf("STATUS reads %h at %0t, after bit 2 cleared at %0t", value, sampled, cleared));
        end
      end
      if (with_write && answered > 0 && sampled - answered > 2.0 * fabric_period + 0.01 && value[1] !== 1'b0) begin
        fail($sformatf("STATUS reads %h at %0t, after the write's response at %0t", value, sampled, answered));
      end
    end
    $display("%0t: STATUS reads checked: %0d before the command, %0d while active, %0d after", $realtime,
             checked[0], checked[1], checked[2]);
    if (checked[0] == 0 || checked[1] == 0 || checked[2] == 0) begin
      fail("the STATUS reads missed a window of the command");
    end
  endtask

  // Random graphs against the model
  task automatic test_random();
    int latency;
    int types;
    watchdog_cycles = 200000;
    plan_restart(0);
    types = 10;
    for (int t = 0; t < types; t++) begin
      random_type(100 + t, 100 + t + 1, 100 + types - 1, 14);
    end
    load_plan();
    latency = rng.range(4, 40);
    u_memory.interleave = rng.chance(50);
    begin
      int ready;
      int address_ready;
      ready = rng.chance(50) ? 100 : rng.range(30, 90);
      address_ready = rng.chance(50) ? 100 : rng.range(30, 90);
      set_traffic(ready, address_ready, latency);
    end
    u_command.valid_percent = rng.chance(50) ? 100 : 50;
    $display("%0t: random: latency %0d, interleave %0d, out_ready %0d%%, arready %0d%%", $realtime, latency,
             u_memory.interleave, u_output.ready_percent, u_memory.arready_percent);

    for (int m = 0; m < 90; m++) begin
      int pick;
      longint unsigned root;
      pick = 100 + rng.below(types);
      object_budget = 20;
      graph_lines.delete();
      root = random_object(pick, 0, 4);
      case (rng.below(20))
        0: send_raw(make_command(root, 8'(pick), 32'(m)) | (128'd1 << (104 + rng.below(24))), "bad command");
        1: send_raw(make_command(root | 64'(1 << rng.below(5)), 8'(pick), 32'(m)), "bad pointer");
        2: send(root, 100 + types + rng.below(20), "unloaded type");
        3, 4: begin
          longint unsigned line;
          bit [1:0] response;
          bit [1:0] passes;
          line = graph_lines[rng.below(graph_lines.size())];
          response = rng.chance(50) ? 2'b10 : 2'b11;
          passes = 2'(rng.range(1, 3));
          memory.inject(line << 5, response, passes);
          send(root, pick, "injected error");
        end
        default: send(root, pick, "random");
      endcase
      if (rng.chance(10)) begin
        drain(40000);
      end
    end
    drain(60000);
  endtask

  // Corner cases
  task automatic test_corner_cases();
    int bank_type;
    int empty_type;
    int wide_type;
    int text_type;
    int extreme_type;
    int holder_type;
    int flat_message_type;
    int beyond_type;
    int outer_type;
    int reverse_type;
    int flag_type;
    int wide_holder_type;
    int large_type;
    int large_holder_type;
    int first;
    longint unsigned object;
    longint unsigned child;
    message_figures figure;
    real mean_size;
    real bound;
    real rate;
    watchdog_cycles = 250000;
    bank_type = 70;
    empty_type = 71;
    wide_type = 72;
    text_type = 73;
    extreme_type = 74;
    holder_type = 75;
    flat_message_type = 76;
    beyond_type = 77;
    outer_type = 78;
    reverse_type = 79;
    flag_type = 69;
    wide_holder_type = 68;
    large_type = 66;
    large_holder_type = 67;
    plan_restart(0);

    // Fields and presence bits in one read-data bank, in an order that jumps between lines
    add_type(bank_type, 2, 0);
    void'(add_field(bank_type, 1, KIND_BOOL, 2, 0, 0));
    void'(add_field(bank_type, 2, KIND_INT32, 32, 9, 0));
    void'(add_field(bank_type, 3, KIND_BOOL, 3, 1, 0));
    void'(add_field(bank_type, 4, KIND_UINT32, 36, 10, 0));
    void'(add_field(bank_type, 5, KIND_BOOL, 4, 2, 0));
    void'(add_field(bank_type, 6, KIND_SINT32, 8, 6, 0));
    void'(add_field(bank_type, 7, KIND_BOOL, 5, 3, 0));
    void'(add_field(bank_type, 8, KIND_STRING, 16, 8, 0));
    void'(add_field(bank_type, 9, KIND_BOOL, 6, 4, 0));
    void'(add_field(bank_type, 10, KIND_UINT64, 40, 11, 0));
    void'(add_field(bank_type, 11, KIND_BOOL, 7, 5, 0));
    void'(add_field(bank_type, 12, KIND_FIXED32, 48, 12, 0));
    void'(add_field(bank_type, 13, KIND_ENUM, 12, 7, 0));
    add_type(empty_type, 1, 0);

    // Wide fields
    add_type(wide_type, 5, 0);
    for (int k = 0; k < 40; k++) begin
      void'(add_field(wide_type, k + 1, KIND_INT32, 4 * k, NO_PRESENCE, 0));
    end

    // Strings
    add_type(text_type, 2, 0);
    for (int k = 0; k < 4; k++) begin
      void'(add_field(text_type, k + 1, KIND_STRING, 16 * k, NO_PRESENCE, 0));
    end

    // Extreme values and tags
    add_type(extreme_type, 3, 0);
    void'(add_field(extreme_type, 1, KIND_INT64, 0, NO_PRESENCE, 0));
    void'(add_field(extreme_type, 15, KIND_UINT64, 8, NO_PRESENCE, 0));
    void'(add_field(extreme_type, 16, KIND_SINT64, 16, NO_PRESENCE, 0));
    void'(add_field(extreme_type, 2047, KIND_SINT32, 24, NO_PRESENCE, 0));
    void'(add_field(extreme_type, 2048, KIND_INT32, 28, NO_PRESENCE, 0));
    void'(add_field(extreme_type, (1 << 29) - 1, KIND_BOOL, 32, NO_PRESENCE, 0));
    void'(add_field(extreme_type, (1 << 21) - 1, KIND_FIXED64, 40, NO_PRESENCE, 0));
    void'(add_field(extreme_type, 1 << 21, KIND_FIXED32, 48, NO_PRESENCE, 0));
    void'(add_field(extreme_type, 3, KIND_SINT64, 56, NO_PRESENCE, 0));
    void'(add_field(extreme_type, 3, KIND_UINT32, 64, NO_PRESENCE, 0));
    void'(add_field(extreme_type, 4, KIND_BOOL, 95, NO_PRESENCE, 0));

    // Holder of empty and null submessages
    add_type(holder_type, 1, 1);
    void'(add_field(holder_type, 1, KIND_MESSAGE, 0, NO_PRESENCE, empty_type));
    void'(add_field(holder_type, 2, KIND_MESSAGE, 8, NO_PRESENCE, empty_type));
    void'(add_field(holder_type, 3, KIND_MESSAGE, 16, NO_PRESENCE, bank_type));
    void'(add_field(holder_type, 4, KIND_MESSAGE, 24, NO_PRESENCE, flat_message_type));

    // A message field in a type that says it has none
    add_type(flat_message_type, 1, 0);
    void'(add_field(flat_message_type, 1, KIND_UINT32, 0, NO_PRESENCE, 0));
    void'(add_field(flat_message_type, 2, KIND_MESSAGE, 8, NO_PRESENCE, empty_type));

    // A field past its type's lines
    add_type(beyond_type, 1, 0);
    void'(add_field(beyond_type, 1, KIND_UINT32, 0, NO_PRESENCE, 0));
    void'(add_field(beyond_type, 2, KIND_UINT32, 40, NO_PRESENCE, 0));

    // Outer type with one child of each kind
    add_type(outer_type, 1, 1);
    void'(add_field(outer_type, 1, KIND_UINT32, 0, NO_PRESENCE, 0));
    void'(add_field(outer_type, 2, KIND_MESSAGE, 8, NO_PRESENCE, beyond_type));
    void'(add_field(outer_type, 3, KIND_MESSAGE, 16, NO_PRESENCE, holder_type));
    // MESSAGE fields whose pointers lie in lines that are already buffered
    add_type(reverse_type, 3, 1);
    void'(add_field(reverse_type, 1, KIND_MESSAGE, 72, NO_PRESENCE, empty_type));
    void'(add_field(reverse_type, 2, KIND_UINT32, 64, NO_PRESENCE, 0));
    void'(add_field(reverse_type, 3, KIND_MESSAGE, 40, NO_PRESENCE, reverse_type));
    void'(add_field(reverse_type, 4, KIND_MESSAGE, 8, 0, empty_type));
    void'(add_field(reverse_type, 5, KIND_MESSAGE, 16, NO_PRESENCE, bank_type));

    // One BOOL a byte, rotated within each word so that every lane meets every byte position
    add_type(flag_type, 1, 0);
    for (int k = 0; k < 32; k++) begin
      void'(add_field(flag_type, k + 1, KIND_BOOL, 8 * (k / 8) + (k % 8 + k / 8) % 8, NO_PRESENCE, 0));
    end

    // A submessage with more descriptors than its parent
    add_type(wide_holder_type, 1, 1);
    void'(add_field(wide_holder_type, 1, KIND_MESSAGE, 0, NO_PRESENCE, wide_type));
    void'(add_field(wide_holder_type, 2, KIND_UINT32, 8, NO_PRESENCE, 0));

    // Strings, then scalars, in a child that can pass 64 KB
    add_type(large_type, 3, 0);
    void'(add_field(large_type, 1, KIND_STRING, 16, 0, 0));
    void'(add_field(large_type, 2, KIND_STRING, 32, 1, 0));
    void'(add_field(large_type, 3, KIND_STRING, 48, 2, 0));
    void'(add_field(large_type, 4, KIND_UINT32, 4, 3, 0));
    void'(add_field(large_type, 5, KIND_INT64, 8, 4, 0));
    void'(add_field(large_type, 6, KIND_FIXED64, 64, 5, 0));
    add_type(large_holder_type, 1, 1);
    void'(add_field(large_holder_type, 1, KIND_MESSAGE, 0, NO_PRESENCE, large_type));
    void'(add_field(large_holder_type, 2, KIND_UINT32, 8, NO_PRESENCE, 0));
    plan_limit_types(80);
    load_plan();
    set_traffic(100, 100, 32);

    // Descending pointer offsets take the slower chase
    first = int'(plan.types[reverse_type][9:0]);
    child = 0;
    for (int level = 0; level < 4; level++) begin
      longint unsigned bank_child;
      object = new_object(reverse_type);
      set_field(object, first, new_object(empty_type));
      set_field(object, first + 1, 64'(level));
      set_field(object, first + 2, child);
      if (level % 2 == 0) begin
        set_field(object, first + 3, new_object(empty_type));
      end
      bank_child = new_object(bank_type);
      set_field(bank_child, int'(plan.types[bank_type][9:0]), 64'd1);
      set_field(object, first + 4, (level == 1) ? 64'd0 : bank_child);
      child = object;
    end
    send(child, reverse_type, "descending pointers");
    drain(20000);

    // Bank conflicts
    $display("%0t: corner cases: bank conflicts", $realtime);
    first = int'(plan.types[bank_type][9:0]);
    for (int m = 0; m < 6; m++) begin
      object = new_object(bank_type);
      for (int k = 0; k < 13; k++) begin
        int kind;
        kind = int'(plan.descriptors[first + k][35:32]);
        if (kind == KIND_STRING) begin
          set_string(object, first + k, new_string(m * 13, m * 5), m * 13);
        end else if (m == 5 || rng.chance(80)) begin
          set_field(object, first + k, random_value(kind));
        end
      end
      send(object, bank_type, "bank conflict");
    end
    drain(10000);

    // BOOL bytes with a single bit set, each bit once at every byte position of every lane
    $display("%0t: corner cases: single-bit BOOL bytes", $realtime);
    first = int'(plan.types[flag_type][9:0]);
    for (int m = 0; m < 8; m++) begin
      object = new_object(flag_type);
      for (int k = 0; k < 32; k++) begin
        set_field(object, first + k, 64'(8'd1 << ((m + k) % 8)));
      end
      send(object, flag_type, "single-bit flags");
    end
    drain(10000);

    // Zero-byte messages
    $display("%0t: corner cases: zero-byte messages", $realtime);
    send(new_object(empty_type), empty_type, "empty type");
    send(new_object(bank_type), bank_type, "nothing present");
    object = new_object(holder_type);
    first = int'(plan.types[holder_type][9:0]);
    set_field(object, first, 64'd0);
    set_field(object, first + 1, 64'd0);
    set_field(object, first + 2, 64'd0);
    set_field(object, first + 3, 64'd0);
    send(object, holder_type, "null children");
    send(new_object(empty_type), empty_type, "empty type");
    drain(10000);

    // Empty and present children
    object = new_object(holder_type);
    set_field(object, first, new_object(empty_type));
    set_field(object, first + 1, new_object(empty_type));
    child = new_object(bank_type);
    set_field(child, int'(plan.types[bank_type][9:0]), 64'd1);
    set_field(object, first + 2, child);
    set_field(object, first + 3, 64'd0);
    send(object, holder_type, "empty children");
    drain(10000);

    // Zero-length and unaligned strings
    $display("%0t: corner cases: strings", $realtime);
    first = int'(plan.types[text_type][9:0]);
    begin
      int lengths [12];
      lengths = '{0, 1, 31, 32, 33, 95, 97, 127, 128, 129, 200, 255};
      foreach (lengths[k]) begin
        object = new_object(text_type);
        for (int f = 0; f < 4; f++) begin
          int length;
          length = (f == 3) ? 0 : lengths[(k + f) % 12];
          set_string(object, first + f, (f == 3) ? 64'd0 : new_string(length, (k * 7 + f * 13) % 32), length);
        end
        send(object, text_type, "strings");
      end
    end
    drain(20000);

    // Messages of whole beats: one string and three empty ones, 32 to 4,096 bytes
    $display("%0t: corner cases: messages of whole beats", $realtime);
    begin
      int lengths [7];
      lengths = '{24, 56, 88, 120, 151, 247, 4087};
      foreach (lengths[k]) begin
        object = new_object(text_type);
        set_string(object, first, new_string(lengths[k], k * 5), lengths[k]);
        for (int f = 1; f < 4; f++) begin
          set_string(object, first + f, 64'd0, 0);
        end
        send(object, text_type, "whole beats");
      end
    end
    drain(20000);
    figure = board.figures.exists("whole beats") ? board.figures["whole beats"] : null;
    if (figure == null || figure.messages != 7) begin
      fail("the messages of whole beats were not all checked");
    end else if (figure.bytes % 32 != 0 || figure.beats * 32 != figure.bytes) begin
      fail($sformatf("messages of whole beats: %0d bytes in %0d beats", figure.bytes, figure.beats));
    end

    // Extreme values and tags
    first = int'(plan.types[extreme_type][9:0]);
    for (int m = 0; m < 4; m++) begin
      object = new_object(extreme_type);
      set_field(object, first, (m % 2) ? 64'h8000_0000_0000_0000 : 64'hFFFF_FFFF_FFFF_FFFF);
      set_field(object, first + 1, (m % 2) ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h0000_0000_0000_0080);
      set_field(object, first + 2, (m % 2) ? 64'h8000_0000_0000_0000 : 64'h7FFF_FFFF_FFFF_FFFF);
      set_field(object, first + 3, (m % 2) ? 64'h8000_0000 : 64'h7FFF_FFFF);
      set_field(object, first + 4, (m % 2) ? 64'h8000_0000 : 64'hFFFF_FFFF);
      set_field(object, first + 5, (m % 2) ? 64'h80 : 64'h00);
      set_field(object, first + 6, rng.next64());
      set_field(object, first + 7, rng.next64());
      set_field(object, first + 8, 64'(-m));
      set_field(object, first + 9, 64'(m * 1000));
      set_field(object, first + 10, 64'(m));
      send(object, extreme_type, "extremes");
    end
    drain(10000);

    // Wide fields fill every output beat
    $display("%0t: corner cases: wide fields", $realtime);
    first = int'(plan.types[wide_type][9:0]);
    for (int m = 0; m < 8; m++) begin
      object = new_object(wide_type);
      for (int k = 0; k < 40; k++) begin
        set_field(object, first + k, -64'(rng.range(1, 1000000)));
      end
      send(object, wide_type, "wide");
    end
    drain(20000);
    figure = board.figures.exists("wide") ? board.figures["wide"] : null;
    if (figure == null || figure.messages != 8) begin
      fail("the wide-field messages were not all checked");
    end else begin
      mean_size = real'(figure.bytes) / real'(figure.scalar_fields);
      bound = 32.0 / (real'(lanes) * mean_size);
      rate = field_rate("wide", 0);
      $display("wide fields: %0.2f bytes each, rate %0.4f a lane, bound %0.4f", mean_size, rate, bound);
      $display("FIGURE wide_field_rate_per_lane %0.4f", rate);
      if (figure.cycles > figure.beats + figure.messages) begin
        fail($sformatf("wide fields took %0d body cycles for %0d beats", figure.cycles, figure.beats));
      end
    end

    // Wide fields in a submessage
    for (int m = 0; m < 2; m++) begin
      first = int'(plan.types[wide_type][9:0]);
      child = new_object(wide_type);
      for (int k = 0; k < 40; k++) begin
        set_field(child, first + k, 64'(rng.range(0, 3000)));
      end
      first = int'(plan.types[wide_holder_type][9:0]);
      object = new_object(wide_holder_type);
      set_field(object, first, child);
      set_field(object, first + 1, 64'(m));
      send(object, wide_holder_type, "wide child");
    end
    drain(10000);

    // 256 submessages
    send(limit_fan(0), limit_wide, "256 submessages");
    drain(100000);

    // Submessages past 64 KB, whose running size carries from bit 15 into bit 16
    // A length of -1 leaves the string absent. The three scalars add 26 bytes, so the last variants end
    // at 65,537, 65,536, 65,552 and 65,535 bytes, crossing on the last field, exactly, on the middle
    // scalar, and not at all.
    $display("%0t: corner cases: submessages past 64 KB", $realtime);
    begin
      int lengths [6][3];
      bit scalars [6];
      longint unsigned expected_bytes;
      string sizes;
      lengths = '{'{40000, 40000, -1}, '{40000, 40001, 39999}, '{30000, 30000, 5500}, '{30000, 30000, 5499},
                  '{30000, 30000, 5515}, '{30000, 30000, 5498}};
      scalars = '{0, 1, 1, 1, 1, 1};
      expected_bytes = 0;
      sizes = "";
      for (int variant = 0; variant < 6; variant++) begin
        longint unsigned size;
        first = int'(plan.types[large_type][9:0]);
        child = new_object(large_type);
        size = 0;
        for (int f = 0; f < 3; f++) begin
          if (lengths[variant][f] >= 0) begin
            longint unsigned length;
            length = longint'(lengths[variant][f]);
            set_string(child, first + f, new_string(length, (variant * 11 + f * 7) % 32), length);
            size += 1 + ref_model::varint_length(length) + length;
          end
        end
        if (scalars[variant]) begin
          set_field(child, first + 3, 64'hFFFF_FFFF);
          set_field(child, first + 4, 64'hFFFF_FFFF_FFFF_FFFF);
          set_field(child, first + 5, rng.next64());
          size += 26;
        end
        first = int'(plan.types[large_holder_type][9:0]);
        object = new_object(large_holder_type);
        set_field(object, first, child);
        set_field(object, first + 1, 64'(variant));
        send(object, large_holder_type, "large child");

        // Root: tag and 3-byte length of the child, then field 2
        expected_bytes += 4 + size + 2;
        sizes = {sizes, (variant == 0) ? "" : ", ", $sformatf("%0d", size)};
      end
      drain(40000);
      $display("large children: %s bytes", sizes);
      figure = board.figures.exists("large child") ? board.figures["large child"] : null;
      if (figure == null || figure.messages != 6) begin
        fail("the messages with large children were not all checked");
      end else if (figure.bytes != expected_bytes) begin
        fail($sformatf("messages with large children: %0d bytes, expected %0d", figure.bytes, expected_bytes));
      end
    end

    // Schema errors at run time
    $display("%0t: corner cases: schema errors", $realtime);
    object = new_object(flat_message_type);
    set_field(object, int'(plan.types[flat_message_type][9:0]), 64'd5);
    set_field(object, int'(plan.types[flat_message_type][9:0]) + 1, new_object(empty_type));
    send(object, flat_message_type, "message in a flat type");
    object = new_object(beyond_type);
    set_field(object, int'(plan.types[beyond_type][9:0]), 64'd6);
    set_field(object, int'(plan.types[beyond_type][9:0]) + 1, 64'd7);
    send(object, beyond_type, "field past the lines");
    first = int'(plan.types[outer_type][9:0]);
    for (int variant = 0; variant < 5; variant++) begin
      longint unsigned holder;
      object = new_object(outer_type);
      set_field(object, first, 64'd42);
      set_field(object, first + 1, 64'd0);
      set_field(object, first + 2, 64'd0);
      holder = new_object(holder_type);
      set_field(holder, int'(plan.types[holder_type][9:0]), 64'd0);
      set_field(holder, int'(plan.types[holder_type][9:0]) + 1, 64'd0);
      set_field(holder, int'(plan.types[holder_type][9:0]) + 3, 64'd0);
      case (variant)
        0: begin
          child = new_object(beyond_type);
          set_field(child, int'(plan.types[beyond_type][9:0]), 64'd1);
          set_field(child, int'(plan.types[beyond_type][9:0]) + 1, 64'd2);
          set_field(object, first + 1, child);
        end
        1: begin
          child = new_object(flat_message_type);
          set_field(child, int'(plan.types[flat_message_type][9:0]), 64'd1);
          set_field(child, int'(plan.types[flat_message_type][9:0]) + 1, new_object(empty_type));
          set_field(holder, int'(plan.types[holder_type][9:0]) + 3, child);
          set_field(object, first + 2, holder);
        end
        2: begin
          set_field(holder, int'(plan.types[holder_type][9:0]), new_object(empty_type) + 8);
          set_field(object, first + 2, holder);
        end
        3: begin
          set_field(holder, int'(plan.types[holder_type][9:0]) + 1, new_object(empty_type) | 64'h0001_0000_0000_0000);
          set_field(object, first + 2, holder);
        end
        default: begin
          set_field(object, first + 2, holder);
        end
      endcase
      send(object, outer_type, $sformatf("schema error %0d", variant));
    end
    drain(20000);

    // Commands with reserved bits, and types never loaded
    send_raw(make_command(new_object(empty_type), 8'(empty_type), 32'h11) | (128'd1 << 127), "reserved bit 127");
    send_raw(make_command(new_object(empty_type) | 64'h0001_0000_0000_0000, 8'(empty_type), 32'h12), "pointer bit 48");
    send_raw(make_command(new_object(empty_type) | 64'h10, 8'(empty_type), 32'h13), "pointer bit 4");
    send(new_object(empty_type), 250, "never loaded");
    drain(10000);

    // String pointers and object addresses at the top of the 48-bit space
    $display("%0t: corner cases: address range", $realtime);
    first = int'(plan.types[text_type][9:0]);
    for (int variant = 0; variant < 4; variant++) begin
      object = new_object(text_type);
      set_string(object, first, new_string(10, 1), 10);
      case (variant)
        0: set_string(object, first + 1, 64'h0001_0000_0000_0000 | new_string(5, 0), 5);
        1: set_string(object, first + 1, 64'h0000_FFFF_FFFF_FFF0, 32);
        2: set_string(object, first + 1, 64'h0003_0000_0000_0000, 0);
        default: begin
          memory.define_range(64'h0000_FFFF_FFFF_FFE0, 32);
          set_string(object, first + 1, 64'h0000_FFFF_FFFF_FFE0, 32);
        end
      endcase
      set_string(object, first + 2, new_string(3, 2), 3);
      set_string(object, first + 3, 64'd0, 0);
      send(object, text_type, $sformatf("string address %0d", variant));
    end
    first = int'(plan.types[holder_type][9:0]);
    for (int variant = 0; variant < 3; variant++) begin
      longint unsigned address;
      object = new_object(holder_type);
      address = (variant == 2) ? 64'h0000_FFFF_FFFF_FFC0 : 64'h0000_FFFF_FFFF_FFE0;
      memory.define_range(address, 64);
      set_field(object, first, 64'd0);
      set_field(object, first + 1, 64'd0);
      set_field(object, first + 3, 64'd0);
      if (variant == 0) begin
        set_field(object, first + 2, address);
      end else begin
        set_field(object, first, address);
      end
      send(object, holder_type, $sformatf("object address %0d", variant));
    end
    drain(10000);

    // A pointer back to an ancestor ends at the nesting limit
    first = int'(plan.types[limit_link][9:0]);
    object = new_object(limit_link);
    set_field(object, first, 64'd1);
    set_field(object, first + 1, object);
    send(object, limit_link, "cycle");
    drain(20000);

    // A malformed command reads no memory
    begin
      longint reads;
      reads = u_memory.reads_accepted[0] + u_memory.reads_accepted[1];
      send_raw(make_command(new_object(bank_type), 8'(bank_type), 32'h21) | (128'd1 << 104), "reserved bit 104");
      drain(5000);
      if (u_memory.reads_accepted[0] + u_memory.reads_accepted[1] != reads) begin
        fail("a command with a reserved bit set read memory");
      end
    end

    // A cleared child type
    register_write_quiet(ADDRESS_TYPE_CLEAR, 32'(empty_type));
    object = new_object(holder_type);
    set_field(object, int'(plan.types[holder_type][9:0]), new_object(empty_type));
    set_field(object, int'(plan.types[holder_type][9:0]) + 1, 64'd0);
    set_field(object, int'(plan.types[holder_type][9:0]) + 3, 64'd0);
    send(object, holder_type, "cleared child type");
    drain(10000);
    string_release_cases(90);
  endtask

  // Long strings that make the emit pass release its visits' lines with nothing, or only a chased
  // MESSAGE field, after the string
  task automatic string_release_cases(int first_type);
    int child_type;
    int chased_type;
    int walked_type;
    int leaf_type;
    int holder_type;
    int child_first;
    int chased_first;
    int walked_first;
    int leaf_first;
    int holder_first;
    child_type = first_type;
    chased_type = first_type + 1;
    walked_type = first_type + 2;
    leaf_type = first_type + 3;
    holder_type = first_type + 4;
    $display("%0t: corner cases: long strings with no field after them", $realtime);

    // A 16-line child
    add_type(child_type, 16, 0);
    child_first = plan_next;
    for (int k = 0; k < 4; k++) begin
      void'(add_field(child_type, k + 1, KIND_UINT32, 8 + 160 * k, NO_PRESENCE, 0));
    end

    // The string followed only by the chased child
    add_type(chased_type, 16, 1);
    chased_first = plan_next;
    void'(add_field(chased_type, 1, KIND_UINT32, 0, NO_PRESENCE, 0));
    void'(add_field(chased_type, 2, KIND_STRING, 16, NO_PRESENCE, 0));
    void'(add_field(chased_type, 3, KIND_MESSAGE, 8, NO_PRESENCE, child_type));

    // The string as the root's last field, after the child
    add_type(walked_type, 16, 1);
    walked_first = plan_next;
    void'(add_field(walked_type, 1, KIND_UINT32, 0, NO_PRESENCE, 0));
    void'(add_field(walked_type, 2, KIND_MESSAGE, 8, NO_PRESENCE, child_type));
    void'(add_field(walked_type, 3, KIND_STRING, 16, NO_PRESENCE, 0));

    // The string as a chased child's last field, with root fields after the child
    add_type(leaf_type, 16, 0);
    leaf_first = plan_next;
    void'(add_field(leaf_type, 1, KIND_UINT32, 0, NO_PRESENCE, 0));
    void'(add_field(leaf_type, 2, KIND_STRING, 16, NO_PRESENCE, 0));
    add_type(holder_type, 16, 1);
    holder_first = plan_next;
    void'(add_field(holder_type, 1, KIND_UINT32, 0, NO_PRESENCE, 0));
    void'(add_field(holder_type, 2, KIND_MESSAGE, 8, NO_PRESENCE, leaf_type));
    void'(add_field(holder_type, 3, KIND_UINT32, 480, NO_PRESENCE, 0));
    load_plan();

    for (int m = 0; m < 2; m++) begin
      longint unsigned root;
      longint unsigned child;
      longint unsigned length;
      length = 2048 + 37 * m;

      child = new_object(child_type);
      for (int k = 0; k < 4; k++) begin
        set_field(child, child_first + k, 64'(1000 * m + k + 1));
      end
      root = new_object(chased_type);
      set_field(root, chased_first, 64'(m + 1));
      set_string(root, chased_first + 1, new_string(length, 3 * m), length);
      set_field(root, chased_first + 2, child);
      send(root, chased_type, "string before a chased child");

      child = new_object(child_type);
      for (int k = 0; k < 4; k++) begin
        set_field(child, child_first + k, 64'(2000 * m + k + 1));
      end
      root = new_object(walked_type);
      set_field(root, walked_first, 64'(m + 5));
      set_field(root, walked_first + 1, child);
      set_string(root, walked_first + 2, new_string(length, 5 + m), length);
      send(root, walked_type, "string last in the root");

      child = new_object(leaf_type);
      set_field(child, leaf_first, 64'(m + 9));
      set_string(child, leaf_first + 1, new_string(length, 11 * m), length);
      root = new_object(holder_type);
      set_field(root, holder_first, 64'(m + 13));
      set_field(root, holder_first + 1, child);
      set_field(root, holder_first + 2, 64'(300 + m));
      send(root, holder_type, "string last in a child");
    end
    drain(30000);
    check_messages("string before a chased child", 2);
    check_messages("string last in the root", 2);
    check_messages("string last in a child", 2);
    read_back_cases(first_type + 5, child_type);
    released_candidate_cases(first_type + 8);
  endtask

  // Empty children reached right after a descent, and bad pointers that the scout reads back from the
  // read buffer behind four null MESSAGE fields
  task automatic read_back_cases(int first_type, int child_type);
    int empty_type;
    int sizes_type;
    int window_type;
    int sizes_first;
    int window_first;
    empty_type = first_type;
    sizes_type = first_type + 1;
    window_type = first_type + 2;
    $display("%0t: corner cases: empty children and pointers read back", $realtime);
    add_type(empty_type, 1, 0);
    add_type(sizes_type, 2, 1);
    sizes_first = plan_next;
    for (int k = 0; k < 48; k++) begin
      void'(add_field(sizes_type, k + 1, KIND_BOOL, 16 + k, NO_PRESENCE, 0));
    end
    void'(add_field(sizes_type, 49, KIND_MESSAGE, 0, NO_PRESENCE, empty_type));
    void'(add_field(sizes_type, 50, KIND_MESSAGE, 8, NO_PRESENCE, empty_type));
    add_type(window_type, 2, 1);
    window_first = plan_next;
    for (int k = 0; k < 5; k++) begin
      void'(add_field(window_type, k + 1, KIND_MESSAGE, 8 * k, NO_PRESENCE, child_type));
    end
    void'(add_field(window_type, 6, KIND_UINT32, 48, NO_PRESENCE, 0));
    load_plan();

    // Two empty children after 48 one-byte fields
    for (int m = 0; m < 2; m++) begin
      longint unsigned object;
      object = new_object(sizes_type);
      for (int k = 0; k < 48; k++) begin
        set_field(object, sizes_first + k, 64'(k + m));
      end
      set_field(object, sizes_first + 48, new_object(empty_type));
      set_field(object, sizes_first + 49, new_object(empty_type));
      send(object, sizes_type, "empty children after fields");
    end
    drain(10000);
    check_messages("empty children after fields", 2);

    // A good pointer, then a misaligned one, one above 48 bits and one whose child runs past the top
    for (int variant = 0; variant < 4; variant++) begin
      longint unsigned object;
      longint unsigned pointer;
      object = new_object(window_type);
      for (int k = 0; k < 4; k++) begin
        set_field(object, window_first + k, 64'd0);
      end
      pointer = new_object(child_type);
      case (variant)
        1: pointer = pointer + 8;
        2: pointer = pointer | 64'h0001_0000_0000_0000;
        3: pointer = 64'h0000_FFFF_FFFF_FF00;
        default: ;
      endcase
      set_field(object, window_first + 4, pointer);
      set_field(object, window_first + 5, 64'(variant));
      send(object, window_type, $sformatf("pointer read back %0d", variant));
      drain(10000);
      check_messages($sformatf("pointer read back %0d", variant), 1);
    end
  endtask

  // A chased child whose MESSAGE field lies in its last line, behind enough scalar fields that the scout
  // places it only after the child's lines have arrived and been freed for the root's long string. The
  // candidate must stay open until the child is read again, because the freed lines may hold string data.
  task automatic released_candidate_cases(int first_type);
    int leaf_type;
    int child_type;
    int root_type;
    int leaf_first;
    int child_first;
    int root_first;
    int scalars;
    leaf_type = first_type;
    child_type = first_type + 1;
    root_type = first_type + 2;
    scalars = 120;
    $display("%0t: corner cases: a child's candidate scanned while its lines are released for a string", $realtime);

    // A one-line leaf
    add_type(leaf_type, 1, 0);
    leaf_first = add_field(leaf_type, 1, KIND_UINT32, 0, NO_PRESENCE, 0);
    void'(add_field(leaf_type, 2, KIND_SINT32, 4, NO_PRESENCE, 0));

    // An 8-line child with its MESSAGE field after the scalars and its pointer in line 7
    plan_next = (plan_next + 3) / 4 * 4;
    add_type(child_type, 8, 1);
    child_first = plan_next;
    for (int k = 0; k < scalars; k++) begin
      void'(add_field(child_type, k + 1, KIND_BOOL, 16 + k, NO_PRESENCE, 0));
    end
    void'(add_field(child_type, scalars + 1, KIND_MESSAGE, 232, NO_PRESENCE, leaf_type));
    void'(add_field(child_type, scalars + 2, KIND_UINT32, 8, NO_PRESENCE, 0));

    // A 16-line root with the string, the child and fields in its later lines
    add_type(root_type, 16, 1);
    root_first = plan_next;
    void'(add_field(root_type, 1, KIND_UINT32, 0, NO_PRESENCE, 0));
    void'(add_field(root_type, 2, KIND_STRING, 16, NO_PRESENCE, 0));
    void'(add_field(root_type, 3, KIND_MESSAGE, 8, NO_PRESENCE, child_type));
    for (int k = 1; k < 16; k++) begin
      void'(add_field(root_type, 3 + k, KIND_UINT32, 32 * k, NO_PRESENCE, 0));
    end
    load_plan();

    for (int m = 0; m < 3; m++) begin
      longint unsigned root;
      longint unsigned child;
      longint unsigned leaf;
      longint unsigned length;
      length = 4096 - 1000 * m;
      leaf = new_object(leaf_type);
      set_field(leaf, leaf_first, 64'(4000 + m));
      set_field(leaf, leaf_first + 1, -64'(m + 1));
      child = new_object(child_type);
      for (int k = 0; k < scalars; k++) begin
        set_field(child, child_first + k, 64'((k + m) % 3));
      end
      set_field(child, child_first + scalars, leaf);
      set_field(child, child_first + scalars + 1, 64'(3000 + m));
      root = new_object(root_type);
      set_field(root, root_first, 64'(m + 20));
      set_string(root, root_first + 1, new_string(length, 7 * m), length);
      set_field(root, root_first + 2, child);
      for (int k = 1; k < 16; k++) begin
        set_field(root, root_first + 2 + k, 64'(100 * m + k));
      end
      send(root, root_type, "candidate beside a released child");
    end
    drain(30000);
    check_messages("candidate beside a released child", 3);
    release_read_back_cases(first_type + 3);
  endtask

  // A root whose MESSAGE field lies behind 144 or 152 BOOL fields and the string, with its pointer in line 15.
  // The scout places the candidate after line 15 has arrived, so its word is read back from the read buffer,
  // and with these counts the read-back enters the read port in the cycle in which the emit pass releases the
  // root's lines for the string. The string's reads take that line again soon after, so the read-back must
  // have its data before the line is freed.
  task automatic release_read_back_cases(int first_type);
    int leaf_type;
    int child_type;
    int leaf_first;
    int child_first;
    int scalars;
    int pointer_line;
    int pointer_offset;
    int root_pointer_offset;
    int befores [$];
    int root_types [$];
    int root_firsts [$];
    leaf_type = first_type;
    child_type = first_type + 1;
    scalars = 64;
    pointer_line = 7;
    root_pointer_offset = 488;
    befores = '{144, 152};
    pointer_offset = 32 * pointer_line + 8;
    $display("%0t: corner cases: a pointer read back as its visit's lines are released for a string", $realtime);

    // A one-line leaf
    add_type(leaf_type, 1, 0);
    leaf_first = add_field(leaf_type, 1, KIND_UINT32, 0, NO_PRESENCE, 0);
    void'(add_field(leaf_type, 2, KIND_SINT32, 4, NO_PRESENCE, 0));

    // An 8-line child with its pointer after the scalars
    add_type(child_type, 8, 1);
    child_first = plan_next;
    for (int k = 0; k < scalars; k++) begin
      void'(add_field(child_type, k + 1, KIND_BOOL, 16 + k + (16 + k >= pointer_offset ? 8 : 0), NO_PRESENCE, 0));
    end
    void'(add_field(child_type, scalars + 1, KIND_MESSAGE, pointer_offset, NO_PRESENCE, leaf_type));
    void'(add_field(child_type, scalars + 2, KIND_UINT32, 8, NO_PRESENCE, 0));

    // 16-line roots with scalars ahead of the string, then the child and a last field
    foreach (befores[r]) begin
      int root_type;
      root_type = first_type + 2 + r;
      add_type(root_type, 16, 1);
      root_types.push_back(root_type);
      root_firsts.push_back(plan_next);
      void'(add_field(root_type, 1, KIND_UINT32, 0, NO_PRESENCE, 0));
      for (int k = 0; k < befores[r]; k++) begin
        void'(add_field(root_type, k + 2, KIND_BOOL, 32 + k, NO_PRESENCE, 0));
      end
      void'(add_field(root_type, befores[r] + 2, KIND_STRING, 16, NO_PRESENCE, 0));
      void'(add_field(root_type, befores[r] + 3, KIND_MESSAGE, root_pointer_offset, NO_PRESENCE, child_type));
      void'(add_field(root_type, befores[r] + 4, KIND_UINT32, 504, NO_PRESENCE, 0));
    end
    load_plan();

    // Shift each root and child by whole lines, which moves the read-back against the release by a few cycles
    foreach (befores[r]) begin
      for (int shift = 0; shift < 8; shift++) begin
        longint unsigned root;
        longint unsigned child;
        longint unsigned leaf;
        longint unsigned length;
        int first;
        first = root_firsts[r];
        length = 3000 + 97 * shift;
        leaf = new_object(leaf_type);
        set_field(leaf, leaf_first, 64'(5000 + shift));
        set_field(leaf, leaf_first + 1, -64'(shift + 1));
        void'(allocate(32 * (shift / 4), 32));
        child = new_object(child_type);
        for (int k = 0; k < scalars; k++) begin
          set_field(child, child_first + k, 64'((k + shift) % 2));
        end
        set_field(child, child_first + scalars, leaf);
        set_field(child, child_first + scalars + 1, 64'(6000 + shift));
        void'(allocate(32 * (shift % 4), 32));
        root = new_object(root_types[r]);
        set_field(root, first, 64'(shift + 30));
        for (int k = 0; k < befores[r]; k++) begin
          set_field(root, first + 1 + k, 64'((k + shift + r) % 2));
        end
        set_string(root, first + befores[r] + 1, new_string(length, 5 * shift), length);
        set_field(root, first + befores[r] + 2, child);
        set_field(root, first + befores[r] + 3, 64'(700 + shift));
        send(root, root_types[r], "pointer read back at a release");
        drain(30000);
      end
    end
    check_messages("pointer read back at a release", 8 * befores.size());
  endtask

  // Fail when fewer messages of a label passed their check than were sent
  function automatic void check_messages(string label, int count);
    if (!board.figures.exists(label) || board.figures[label].messages != count) begin
      fail($sformatf("%s: %0d of %0d messages passed their check", label,
                     board.figures.exists(label) ? board.figures[label].messages : 0, count));
    end
  endfunction
