// Descriptor and type entry rules
class schema_rules;

  // Bytes a kind takes in the object
  static function int object_bytes(bit [3:0] kind);
    case (kind)
      4'd6: return 1;
      4'd0, 4'd2, 4'd4, 4'd7, 4'd8: return 4;
      4'd1, 4'd3, 4'd5, 4'd9, 4'd11: return 8;
      4'd10: return 16;
      default: return 0;
    endcase
  endfunction

  static function bit [2:0] wire_type(bit [3:0] kind);
    case (kind)
      4'd8: return 3'd5;
      4'd9: return 3'd1;
      4'd10, 4'd11: return 3'd2;
      default: return 3'd0;
    endcase
  endfunction

  static function bit [63:0] descriptor(bit [28:0] number, bit [3:0] kind, int offset, int presence,
                                        int child);
    bit [63:0] value;
    value[28:0] = number;
    value[31:29] = wire_type(kind);
    value[35:32] = kind;
    value[47:36] = offset[11:0];
    value[55:48] = presence[7:0];
    value[63:56] = child[7:0];
    return value;
  endfunction

  static function bit [31:0] type_entry(int first, int count, int lines, bit has_messages);
    bit [31:0] value;
    value = 0;
    value[9:0] = first[9:0];
    value[20:10] = count[10:0];
    value[25:21] = lines[4:0];
    value[26] = has_messages;
    return value;
  endfunction

  // Loader refusal of a descriptor
  static function bit descriptor_refused(bit [63:0] value);
    int size;
    int offset;
    if (value[28:0] == 0) begin
      return 1;
    end
    if (value[35:32] > 4'd11) begin
      return 1;
    end
    if (value[31:29] != wire_type(value[35:32])) begin
      return 1;
    end
    size = object_bytes(value[35:32]);
    offset = int'(value[47:36]);
    if (offset % size != 0) begin
      return 1;
    end
    if (offset + size > 512) begin
      return 1;
    end
    return 0;
  endfunction

  // Loader refusal of a type entry
  static function bit type_refused(bit [31:0] value);
    if (value[25:21] == 0 || value[25:21] > 5'd16) begin
      return 1;
    end
    if (int'(value[9:0]) + int'(value[20:10]) > 1024) begin
      return 1;
    end
    if (value[31:27] != 0) begin
      return 1;
    end
    return 0;
  endfunction

endclass
