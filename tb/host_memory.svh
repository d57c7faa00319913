// Sparse host memory image
typedef struct {
  bit [1:0] response;
  bit [1:0] pass_mask;
  bit own_data;
  bit [255:0] data;
} line_error_t;

class host_memory;
  bit [255:0] lines [longint unsigned];
  line_error_t errors [longint unsigned];

  // Fill unwritten bytes with a pattern of the address, so a wrong offset shows
  function bit [255:0] filler(longint unsigned line);
    bit [255:0] value;
    bit [63:0] mix;
    mix = line * 64'h9E37_79B9_7F4A_7C15 + 64'h0123_4567_89AB_CDEF;
    for (int k = 0; k < 4; k++) begin
      mix = mix ^ (mix >> 29);
      mix = mix * 64'hBF58_476D_1CE4_E5B9;
      value[64*k +: 64] = mix;
    end
    return value;
  endfunction

  function void clear();
    lines.delete();
    errors.delete();
  endfunction

  function bit defined(longint unsigned line);
    return lines.exists(line);
  endfunction

  function bit [255:0] read_line(longint unsigned line);
    if (lines.exists(line)) begin
      return lines[line];
    end
    return filler(line);
  endfunction

  function void touch_line(longint unsigned line);
    if (!lines.exists(line)) begin
      lines[line] = filler(line);
    end
  endfunction

  function void write_byte(longint unsigned address, byte unsigned value);
    longint unsigned line;
    bit [255:0] data;
    line = address >> 5;
    touch_line(line);
    data = lines[line];
    data[8*address[4:0] +: 8] = value;
    lines[line] = data;
  endfunction

  function byte unsigned read_byte(longint unsigned address);
    bit [255:0] data;
    data = read_line(address >> 5);
    return data[8*address[4:0] +: 8];
  endfunction

  // Store little-endian
  function void write_value(longint unsigned address, bit [63:0] value, int size);
    for (int k = 0; k < size; k++) begin
      write_byte(address + k, value[8*k +: 8]);
    end
  endfunction

  function bit [63:0] read_value(longint unsigned address, int size);
    bit [63:0] value;
    value = 0;
    for (int k = 0; k < size; k++) begin
      value[8*k +: 8] = read_byte(address + k);
    end
    return value;
  endfunction

  // Mark whole lines as part of the image
  function void define_range(longint unsigned address, longint unsigned size);
    if (size == 0) begin
      return;
    end
    for (longint unsigned line = address >> 5; line <= (address + size - 1) >> 5; line++) begin
      touch_line(line);
    end
  endfunction

  // Inject an error response on one line for the passes in pass_mask
  function void inject(longint unsigned address, bit [1:0] response, bit [1:0] pass_mask);
    line_error_t entry;
    entry.response = response;
    entry.pass_mask = pass_mask;
    entry.own_data = 0;
    entry.data = {32{8'hEE}};
    errors[address >> 5] = entry;
  endfunction

  // Inject an error whose beat carries the given data
  function void inject_with_data(longint unsigned address, bit [1:0] response, bit [1:0] pass_mask,
                                 bit [255:0] data);
    line_error_t entry;
    entry.response = response;
    entry.pass_mask = pass_mask;
    entry.own_data = 1;
    entry.data = data;
    errors[address >> 5] = entry;
  endfunction

  function void clear_errors();
    errors.delete();
  endfunction

  // Response of a read by one pass (0 length, 1 emit)
  function bit [1:0] response(longint unsigned line, bit pass);
    if (errors.exists(line) && errors[line].pass_mask[pass]) begin
      return errors[line].response;
    end
    return 2'b00;
  endfunction

  function bit [255:0] beat_data(longint unsigned line, bit pass);
    if (response(line, pass) != 2'b00) begin
      return errors[line].data;
    end
    return read_line(line);
  endfunction

endclass
