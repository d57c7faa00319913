// Field extractor
module field_extractor
  import laburnum_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  // Emit stream
  input  logic slot_valid,
  input  emit_slot_t slot,
  output logic slot_ready,

  // Read-data banks
  output logic [3:0] buffer_read_valid,
  output logic [3:0][5:0] buffer_read_line,
  input  logic [3:0][63:0] buffer_read_data,
  output logic release_valid,
  output logic [BUFFER_LINES-1:0] release_mask,

  // Items to the lanes and the byte packer
  output logic head_valid,
  output item_control_t head_control,
  output lane_value_t [LANES-1:0] head_lanes,
  input  logic head_pop
);

  localparam int ENTRIES = 4;

  // Slot being issued
  logic slot_held;
  emit_slot_t held;
  logic [LANES-1:0] pending;
  logic [LANES-1:0] issue_mask;
  logic issue_final;

  // Read issue stage
  logic issue_valid;
  logic issue_last;
  logic issue_string;
  logic [1:0] issue_entry;
  logic [LANES-1:0] issue_write;
  logic [LANES-1:0] issue_literal;
  logic [LANES-1:0][4:0] issue_offset;
  logic [LANES-1:0][3:0] issue_kind;
  logic [LANES-1:0][31:0] issue_length;
  logic [4:0] issue_first;
  logic issue_release;
  logic [BUFFER_LINES-1:0] issue_release_mask;

  // Data stage
  logic data_valid;
  logic data_last;
  logic data_string;
  logic [1:0] data_entry;
  logic [LANES-1:0] data_write;
  logic [LANES-1:0] data_literal;
  logic [LANES-1:0][4:0] data_offset;
  logic [LANES-1:0][3:0] data_kind;
  logic [LANES-1:0][31:0] data_length;
  logic [4:0] data_first;

  // Item queue
  item_control_t [ENTRIES-1:0] queue_control;
  lane_value_t [ENTRIES-1:0][LANES-1:0] queue_lanes;
  logic [2:0] reserve_pointer;
  logic [2:0] commit_pointer;
  logic [2:0] head_pointer;
  logic [2:0] free_entries;
  logic space;

  // Slot decode
  logic incoming_fields;
  logic [LANES-1:0] incoming_reads;
  logic [LANES-1:0] incoming_schedule;
  logic [LANES-1:0] next_pending;
  logic [LANES-1:0] next_schedule;
  logic held_fields;
  logic held_string;
  logic held_release;
  logic needs_entry;
  logic issue;
  logic leave;
  logic load;
  logic [LANES-1:0] literal_lanes;
  logic [3:0] string_banks;
  logic [6:0] string_end;
  logic [3:0] read_valid_next;
  logic [3:0][5:0] read_line_next;
  lane_value_t [LANES-1:0] held_info;
  item_control_t held_control;
  logic [LANES-1:0][63:0] extracted;
  logic [255:0] line_data;
  logic [255:0] string_data;

  logic slot_clk;
  logic issue_clk;
  logic data_clk;
  logic read_clk;
  logic [ENTRIES-1:0] control_clk;
  logic [ENTRIES-1:0][LANES-1:0] value_clk;

  // Pick the lanes served in one cycle
  function automatic logic [LANES-1:0] schedule(input logic [LANES-1:0] wanted, input field_slot_t [LANES-1:0] fields);
    logic decided;
    schedule = wanted;
    for (int lane = 1; lane < LANES; lane++) begin
      decided = 1'b0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        if (!decided && wanted[earlier] && fields[earlier].byte_offset[4:3] == fields[lane].byte_offset[4:3]) begin
          decided = 1'b1;
          schedule[lane] = wanted[lane] && fields[earlier].line == fields[lane].line;
        end
      end
    end
  endfunction

  // Decode the incoming slot
  always_comb begin
    incoming_fields = slot.kind == SLOT_FIELDS;
    for (int lane = 0; lane < LANES; lane++) begin
      incoming_reads[lane] = incoming_fields && slot.fields[lane].valid && slot.fields[lane].kind < KIND_STRING;
    end
  end

  assign incoming_schedule = schedule(incoming_reads, slot.fields);
  assign next_pending = pending & ~issue_mask;
  assign next_schedule = schedule(next_pending, held.fields);

  // Issue when the item queue has room
  assign held_fields = held.kind == SLOT_FIELDS;
  assign held_string = held.kind == SLOT_STRING;
  assign held_release = held.kind == SLOT_RELEASE;
  assign needs_entry = !held_release;
  assign issue = slot_held && (space || !needs_entry);
  assign leave = issue && issue_final;
  assign slot_ready = !slot_held || leave;
  assign load = slot_valid && slot_ready;

  clock_gate u_slot_gate (
    .clk(clk),
    .enable(load),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_held <= 1'b0;
    end else if (slot_ready) begin
      slot_held <= slot_valid;
    end
  end

  always_ff @(posedge slot_clk) begin
    held <= slot;
  end

  // Advance the schedule of a conflicting slot
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      issue_mask <= '0;
      issue_final <= 1'b1;
    end else if (load) begin
      pending <= incoming_reads;
      issue_mask <= incoming_schedule;
      issue_final <= (incoming_reads & ~incoming_schedule) == '0;
    end else if (issue && !issue_final) begin
      pending <= next_pending;
      issue_mask <= next_schedule;
      issue_final <= (next_pending & ~next_schedule) == '0;
    end
  end

  // Find the banks of a string chunk
  assign string_end = 7'(held.string_first) + 7'(held.string_count);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      string_banks[bank] = 7'(held.string_first) < 7'(8 * bank + 8) && string_end > 7'(8 * bank);
    end
  end

  // Form the bank requests
  always_comb begin
    read_valid_next = '0;
    read_line_next = '0;
    if (held_string) begin
      read_valid_next = string_banks;
      for (int bank = 0; bank < 4; bank++) begin
        read_line_next[bank] = held.string_line;
      end
    end else if (held_fields) begin
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (issue_mask[lane]) begin
          read_valid_next[held.fields[lane].byte_offset[4:3]] = 1'b1;
          read_line_next[held.fields[lane].byte_offset[4:3]] = held.fields[lane].line;
        end
      end
    end
  end

  // Lanes that carry a length instead of a read
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      literal_lanes[lane] = held_fields && held.fields[lane].valid && held.fields[lane].kind >= KIND_STRING;
    end
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(issue || buffer_read_valid != '0),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      buffer_read_valid <= '0;
    end else if (issue) begin
      buffer_read_valid <= read_valid_next;
    end else begin
      buffer_read_valid <= '0;
    end
  end

  always_ff @(posedge read_clk) begin
    buffer_read_line <= read_line_next;
  end

  // Register the issued item
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_last <= issue_final && needs_entry;
    issue_string <= held_string;
    issue_entry <= reserve_pointer[1:0];
    issue_write <= held_string ? '1 : issue_mask | (issue_final ? literal_lanes : '0);
    issue_literal <= literal_lanes;
    issue_first <= held.string_first;
    issue_release <= held_release || (held_string && held.string_release) || (held.next && issue_final);
    for (int lane = 0; lane < LANES; lane++) begin
      issue_offset[lane] <= held.fields[lane].byte_offset;
      issue_kind[lane] <= held.fields[lane].kind;
      issue_length[lane] <= held.fields[lane].length;
    end
    for (int line = 0; line < BUFFER_LINES; line++) begin
      issue_release_mask[line] <= held_release || held.next ? held.release_mask[line] : 6'(line) == held.string_line;
    end
  end

  // Register the data stage
  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= issue_valid;
    end
  end

  clock_gate u_data_gate (
    .clk(clk),
    .enable(issue_valid),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_last <= issue_last;
    data_string <= issue_string;
    data_entry <= issue_entry;
    data_write <= issue_write;
    data_literal <= issue_literal;
    data_offset <= issue_offset;
    data_kind <= issue_kind;
    data_length <= issue_length;
    data_first <= issue_first;
  end

  // Free lines after their reads
  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= issue_valid && issue_release;
    end
  end

  always_ff @(posedge data_clk) begin
    release_mask <= issue_release ? issue_release_mask : '0;
  end

  // Align string bytes to byte 0
  assign line_data = buffer_read_data;
  assign string_data = line_data >> {data_first, 3'b000};

  // Select and extend each value
  always_comb begin
    logic [63:0] word;
    logic [31:0] half;
    logic [7:0] single;
    for (int lane = 0; lane < LANES; lane++) begin
      word = buffer_read_data[data_offset[lane][4:3]];
      half = data_offset[lane][2] ? word[63:32] : word[31:0];
      single = word[8*data_offset[lane][2:0] +: 8];
      case (data_kind[lane])
        KIND_INT32, KIND_ENUM: extracted[lane] = {{32{half[31]}}, half};
        KIND_UINT32, KIND_SINT32, KIND_FIXED32: extracted[lane] = {32'd0, half};
        KIND_BOOL: extracted[lane] = {63'd0, single != 8'd0};
        default: extracted[lane] = word;
      endcase
      if (data_string) begin
        extracted[lane] = string_data[64*lane +: 64];
      end else if (data_literal[lane]) begin
        extracted[lane] = {32'd0, data_length[lane]};
      end
    end
  end

  // Build the queue entry of the held slot
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      held_info[lane].valid = held_fields ? held.fields[lane].valid : held_string && held.string_count > 6'(8 * lane);
      held_info[lane].raw = held_string;
      held_info[lane].kind = held.fields[lane].kind;
      held_info[lane].wire_type = held.fields[lane].wire_type;
      held_info[lane].number = held.fields[lane].number;
      if (held.string_count >= 6'(8 * lane + 8)) begin
        held_info[lane].raw_count = 4'd8;
      end else if (held.string_count > 6'(8 * lane)) begin
        held_info[lane].raw_count = 4'(held.string_count - 6'(8 * lane));
      end else begin
        held_info[lane].raw_count = 4'd0;
      end
      held_info[lane].value = '0;
    end
    case (held.kind)
      SLOT_START: held_control.kind = ITEM_START;
      SLOT_END: held_control.kind = ITEM_END;
      default: held_control.kind = ITEM_DATA;
    endcase
    if (held.next) begin
      held_control.kind = ITEM_NEXT;
    end
    held_control.literal = held.kind == SLOT_START || held.next ? held.request_id : {30'd0, held.status};
  end

  // Write item queue entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    item_control_t stored_control;
    lane_value_t [LANES-1:0] stored_info;
    logic control_write;

    assign control_write = leave && needs_entry && reserve_pointer[1:0] == 2'(entry);

    clock_gate u_control_gate (
      .clk(clk),
      .enable(control_write),
      .reset(rst),
      .test_enable(test_enable),
      .gated_clk(control_clk[entry])
    );

    always_ff @(posedge control_clk[entry]) begin
      stored_control <= held_control;
      stored_info <= held_info;
    end

    assign queue_control[entry] = stored_control;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [63:0] stored_value;

      clock_gate u_value_gate (
        .clk(clk),
        .enable(data_valid && data_write[lane] && data_entry == 2'(entry)),
        .reset(rst),
        .test_enable(test_enable),
        .gated_clk(value_clk[entry][lane])
      );

      always_ff @(posedge value_clk[entry][lane]) begin
        stored_value <= extracted[lane];
      end

      assign queue_lanes[entry][lane] = {stored_info[lane][$bits(lane_value_t)-1:64], stored_value};
    end
  end

  // Move the queue pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_pointer <= '0;
      commit_pointer <= '0;
      head_pointer <= '0;
      free_entries <= 3'(ENTRIES);
      space <= 1'b1;
    end else begin
      free_entries <= free_entries - 3'(leave && needs_entry) + 3'(head_pop && head_valid);
      space <= free_entries - 3'(leave && needs_entry) + 3'(head_pop && head_valid) != 3'd0;
      if (leave && needs_entry) begin
        reserve_pointer <= reserve_pointer + 3'd1;
      end
      if (data_valid && data_last) begin
        commit_pointer <= commit_pointer + 3'd1;
      end
      if (head_pop && head_valid) begin
        head_pointer <= head_pointer + 3'd1;
      end
    end
  end

  // Present the oldest committed item
  assign head_valid = commit_pointer != head_pointer;
  assign head_control = queue_control[head_pointer[1:0]];
  assign head_lanes = queue_lanes[head_pointer[1:0]];

endmodule
