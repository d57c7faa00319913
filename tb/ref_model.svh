// Reference model of the walker and encoder
class ref_model;
  host_memory memory;
  schema_image schema;

  // Walk state
  int submessages;
  bit [1:0] length_error;
  bit [1:0] emit_status;
  bit padding_error;
  bit fault;
  int scalar_fields;
  int head_fields;
  int string_fields;
  longint string_bytes;
  longint string_firsts [$];
  longint string_lasts [$];
  int message_fields;
  int last_block;
  longint last_block_first;

  localparam longint unsigned SIZE_LIMIT = 64'hFFFF_FFFF;
  localparam longint unsigned ADDRESS_LIMIT = 64'hFFFF_FFFF_FFFF;
  localparam longint unsigned STRING_CAP = 64'd1048576;
  localparam int MAX_DEPTH = 64;
  localparam int MAX_SUBMESSAGES = 256;

  function new(host_memory memory);
    this.memory = memory;
  endfunction

  // Note the first byte of each descriptor block of the root that encodes a field. A block is an aligned
  // group of four descriptors, one from each schema bank.
  function void note_block(int index, int depth, longint first_byte);
    if (depth == 0 && index / 4 != last_block) begin
      last_block = index / 4;
      last_block_first = first_byte;
    end
  endfunction

  // Varint helpers
  static function int varint_length(bit [63:0] value);
    int length;
    length = 1;
    while (value > 64'h7F) begin
      value = value >> 7;
      length++;
    end
    return length;
  endfunction

  static function void put_varint(ref byte unsigned out [$], input bit [63:0] value);
    while (value > 64'h7F) begin
      out.push_back(8'h80 | value[6:0]);
      value = value >> 7;
    end
    out.push_back({1'b0, value[6:0]});
  endfunction

  static function bit [63:0] tag_value(bit [63:0] descriptor);
    return {32'd0, descriptor[28:0], schema_rules::wire_type(descriptor[35:32])};
  endfunction

  // Varint payload of a scalar of varint wire type
  static function bit [63:0] scalar_varint(bit [3:0] kind, bit [63:0] raw);
    bit [31:0] word;
    bit [31:0] zigzag32;
    bit [63:0] zigzag64;
    word = raw[31:0];
    case (kind)
      4'd0, 4'd7: return {{32{word[31]}}, word};
      4'd2: return {32'd0, word};
      4'd4: begin
        zigzag32 = (word << 1) ^ {32{word[31]}};
        return {32'd0, zigzag32};
      end
      4'd5: begin
        zigzag64 = (raw << 1) ^ {64{raw[63]}};
        return zigzag64;
      end
      4'd6: return (raw[7:0] != 0) ? 64'd1 : 64'd0;
      default: return raw;
    endcase
  endfunction

  // Encoded size of a scalar field value, without its tag
  static function int scalar_size(bit [3:0] kind, bit [63:0] raw);
    case (kind)
      4'd8: return 4;
      4'd9: return 8;
      default: return varint_length(scalar_varint(kind, raw));
    endcase
  endfunction

  function bit line_error(longint unsigned line, bit pass);
    return memory.response(line, pass) != 2'b00;
  endfunction

  function bit presence_set(longint unsigned address, int presence);
    byte unsigned flags;
    if (presence == 255) begin
      return 1;
    end
    flags = memory.read_byte(address + longint'(presence / 8));
    return flags[presence % 8];
  endfunction

  // Record the first error of the length pass
  function void note_length(bit [1:0] status);
    if (length_error == 0) begin
      length_error = status;
    end
  endfunction

  // A string's data must lie below 2^48 when it has any
  static function bit string_pointer_bad(bit [63:0] pointer, longint unsigned length);
    if (length == 0) begin
      return 0;
    end
    return pointer[63:48] != 0 || pointer + length - 1 > ADDRESS_LIMIT;
  endfunction

  // A child pointer must be aligned and its object must lie below 2^48
  function bit child_pointer_bad(bit [63:0] pointer, bit [7:0] child_type);
    longint unsigned lines;
    lines = schema.types[child_type][25:21];
    return pointer[63:48] != 0 || pointer[4:0] != 0 || pointer + 32 * lines - 1 > ADDRESS_LIMIT;
  endfunction

  // Length pass: size of an object, never reading string data
  function automatic longint unsigned measure(longint unsigned address, bit [7:0] type_index, int depth);
    bit [31:0] entry;
    int first;
    int count;
    int lines;
    bit at_root;
    longint unsigned total;
    entry = schema.types[type_index];
    first = int'(entry[9:0]);
    count = int'(entry[20:10]);
    lines = int'(entry[25:21]);
    at_root = (depth == 0);
    total = 0;

    // Every line of every visited object is read
    for (int line = 0; line < lines; line++) begin
      if (line_error((address >> 5) + line, 1'b0)) begin
        note_length(2'd1);
        return 0;
      end
    end

    for (int i = first; i < first + count; i++) begin
      bit [63:0] descriptor;
      bit [3:0] kind;
      int offset;
      int size;
      int tag_length;
      bit [63:0] raw;
      descriptor = schema.descriptors[i % 1024];
      kind = descriptor[35:32];
      offset = int'(descriptor[47:36]);
      size = schema_rules::object_bytes(kind);
      tag_length = varint_length(tag_value(descriptor));

      // Descriptor checks, the root's included
      if (size == 0 || offset + size > lines * 32) begin
        note_length(2'd2);
        return 0;
      end
      if (kind == 4'd11 && !entry[26]) begin
        note_length(2'd2);
        return 0;
      end

      // The root's other fields are not examined
      if (at_root && kind != 4'd11) begin
        continue;
      end
      if (!presence_set(address, int'(descriptor[55:48]))) begin
        continue;
      end
      raw = memory.read_value(address + offset, (size > 8) ? 8 : size);

      if (kind == 4'd10) begin
        longint unsigned length;
        length = memory.read_value(address + offset + 8, 4);
        if (string_pointer_bad(raw, length)) begin
          note_length(2'd2);
          return 0;
        end
        total += tag_length + varint_length(length) + length;
      end else if (kind == 4'd11) begin
        bit [7:0] child_type;
        longint unsigned child_size;
        if (raw == 0) begin
          continue;
        end
        child_type = descriptor[63:56];
        if (!schema.valid[child_type] || child_pointer_bad(raw, child_type)) begin
          note_length(2'd2);
          return 0;
        end
        if (depth + 1 > MAX_DEPTH) begin
          note_length(2'd3);
          return 0;
        end
        submessages++;
        if (submessages > MAX_SUBMESSAGES) begin
          note_length(2'd3);
          return 0;
        end
        child_size = measure(raw, child_type, depth + 1);
        if (length_error != 0) begin
          return 0;
        end
        if (child_size > SIZE_LIMIT) begin
          note_length(2'd3);
          return 0;
        end
        total += tag_length + varint_length(child_size) + child_size;
      end else begin
        total += tag_length + scalar_size(kind, raw);
      end
    end
    return total;
  endfunction

  // Size as the length cache holds it, with no checks
  function automatic longint unsigned plain_size(longint unsigned address, bit [7:0] type_index, int depth);
    bit [31:0] entry;
    longint unsigned total;
    entry = schema.types[type_index];
    total = 0;
    if (depth > MAX_DEPTH + 1) begin
      return 0;
    end
    for (int i = int'(entry[9:0]); i < int'(entry[9:0]) + int'(entry[20:10]); i++) begin
      bit [63:0] descriptor;
      bit [3:0] kind;
      int offset;
      int size;
      bit [63:0] raw;
      int tag_length;
      descriptor = schema.descriptors[i % 1024];
      kind = descriptor[35:32];
      offset = int'(descriptor[47:36]);
      size = schema_rules::object_bytes(kind);
      tag_length = varint_length(tag_value(descriptor));
      if (size == 0 || !presence_set(address, int'(descriptor[55:48]))) begin
        continue;
      end
      raw = memory.read_value(address + offset, (size > 8) ? 8 : size);
      if (kind == 4'd10) begin
        longint unsigned length;
        length = memory.read_value(address + offset + 8, 4);
        total += tag_length + varint_length(length) + length;
      end else if (kind == 4'd11) begin
        longint unsigned child_size;
        if (raw == 0) begin
          continue;
        end
        child_size = plain_size(raw, descriptor[63:56], depth + 1);
        total += tag_length + varint_length(child_size) + child_size;
      end else begin
        total += tag_length + scalar_size(kind, raw);
      end
    end
    return total;
  endfunction

  // Emit pass: bytes of an object up to the first error
  function automatic bit emit(longint unsigned address, bit [7:0] type_index, int depth, ref byte unsigned out [$]);
    bit [31:0] entry;
    int first;
    int count;
    int lines;
    bit [15:0] touched;
    entry = schema.types[type_index];
    first = int'(entry[9:0]);
    count = int'(entry[20:10]);
    lines = int'(entry[25:21]);
    touched = 0;

    for (int i = first; i < first + count; i++) begin
      bit [63:0] descriptor;
      bit [3:0] kind;
      int offset;
      int presence;
      int size;
      bit [63:0] raw;
      descriptor = schema.descriptors[i % 1024];
      kind = descriptor[35:32];
      offset = int'(descriptor[47:36]);
      presence = int'(descriptor[55:48]);
      size = schema_rules::object_bytes(kind);

      // Schema checks
      if (size == 0 || offset + size > lines * 32) begin
        emit_status = 2'd2;
        return 1;
      end
      if (kind == 4'd11 && !entry[26]) begin
        emit_status = 2'd2;
        return 1;
      end

      // Presence and value line
      touched[offset / 32] = 1;
      if (presence != 255) begin
        touched[0] = 1;
        if (line_error(address >> 5, 1'b1)) begin
          emit_status = 2'd1;
          return 1;
        end
      end
      if (!presence_set(address, presence)) begin
        continue;
      end
      if (line_error((address + offset) >> 5, 1'b1)) begin
        emit_status = 2'd1;
        return 1;
      end
      raw = memory.read_value(address + offset, (size > 8) ? 8 : size);

      if (kind == 4'd10) begin
        longint unsigned pointer;
        longint unsigned length;
        pointer = raw;
        length = memory.read_value(address + offset + 8, 4);
        if (string_pointer_bad(raw, length)) begin
          emit_status = 2'd2;
          return 1;
        end
        if (length > STRING_CAP) begin
          fault = 1;
          emit_status = 2'd0;
          return 1;
        end
        note_block(i % 1024, depth, out.size());
        put_varint(out, tag_value(descriptor));
        put_varint(out, length);
        string_fields++;
        if (length > 0) begin
          string_firsts.push_back(out.size());
          string_lasts.push_back(out.size() + length - 1);
        end
        for (longint unsigned k = 0; k < length; k++) begin
          if (line_error((pointer + k) >> 5, 1'b1)) begin
            emit_status = 2'd1;
            return 1;
          end
          out.push_back(memory.read_byte(pointer + k));
        end
        string_bytes += length;
      end else if (kind == 4'd11) begin
        bit [7:0] child_type;
        longint unsigned child_size;
        if (raw == 0) begin
          continue;
        end
        child_type = descriptor[63:56];
        if (!schema.valid[child_type] || child_pointer_bad(raw, child_type)) begin
          emit_status = 2'd2;
          return 1;
        end
        submessages++;
        if (depth + 1 > MAX_DEPTH || submessages > MAX_SUBMESSAGES) begin
          emit_status = 2'd3;
          return 1;
        end
        child_size = plain_size(raw, child_type, depth + 1);
        if (child_size > SIZE_LIMIT) begin
          emit_status = 2'd3;
          return 1;
        end
        note_block(i % 1024, depth, out.size());
        put_varint(out, tag_value(descriptor));
        put_varint(out, child_size);
        message_fields++;
        if (emit(raw, child_type, depth + 1, out)) begin
          return 1;
        end
      end else begin
        note_block(i % 1024, depth, out.size());
        put_varint(out, tag_value(descriptor));
        if (kind == 4'd8 || kind == 4'd9) begin
          for (int k = 0; k < size; k++) begin
            out.push_back(raw[8*k +: 8]);
          end
        end else begin
          put_varint(out, scalar_varint(kind, raw));
        end
        scalar_fields++;
        if (out.size() <= 32) begin
          head_fields++;
        end
      end
    end

    // An error on a line that no field needed still sets the status
    for (int line = 0; line < lines; line++) begin
      if (!touched[line] && line_error((address >> 5) + line, 1'b1)) begin
        padding_error = 1;
      end
    end
    return 0;
  endfunction

  // Expected outcomes of one command
  function ref_result encode(schema_image schema, bit [127:0] command);
    ref_result result;
    expectation outcome;
    bit [63:0] pointer;
    bit [7:0] type_index;
    bit nested;
    bit stopped;
    byte unsigned bytes [$];
    this.schema = schema;
    result = new();
    pointer = command[63:0];
    type_index = command[71:64];

    // Command format and root type
    if (pointer[63:48] != 0 || pointer[4:0] != 0 || command[127:104] != 0 || !schema.valid[type_index]) begin
      void'(result.add(2'd2, 1));
      return result;
    end
    if (pointer + 32 * longint'(schema.types[type_index][25:21]) - 1 > ADDRESS_LIMIT) begin
      void'(result.add(2'd2, 1));
      return result;
    end
    nested = schema.types[type_index][26];

    // Length pass
    submessages = 0;
    length_error = 0;
    if (nested) begin
      void'(measure(pointer, type_index, 0));
      if (length_error != 0) begin
        void'(result.add(length_error, 1));
        return result;
      end
    end

    // Emit pass
    submessages = 0;
    emit_status = 0;
    padding_error = 0;
    fault = 0;
    scalar_fields = 0;
    head_fields = 0;
    string_fields = 0;
    string_bytes = 0;
    string_firsts.delete();
    string_lasts.delete();
    message_fields = 0;
    last_block = -1;
    last_block_first = -1;
    stopped = emit(pointer, type_index, 0, bytes);
    if (stopped) begin
      outcome = result.add(emit_status, 0);
    end else if (padding_error) begin
      outcome = result.add(2'd1, 0);
    end else begin
      outcome = result.add(2'd0, 1);
    end
    outcome.data = bytes;
    result.scalar_fields = scalar_fields;
    result.head_fields = head_fields;
    result.string_fields = string_fields;
    result.string_bytes = string_bytes;
    result.string_firsts = string_firsts;
    result.string_lasts = string_lasts;
    result.message_fields = message_fields;
    result.last_block_first = last_block_first;
    result.fault = fault;
    return result;
  endfunction

endclass
