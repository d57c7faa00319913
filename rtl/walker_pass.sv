// Walker pass
module walker_pass
  import laburnum_pkg::*;
#(
  parameter bit EMIT = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  // Command; its cache select is used by the walker, not here
  input  logic start_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  walker_command_t start_command,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic start_ready,
  // Only the emit pass keeps the flags that a schema write clears
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic schema_changing,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic idle,
  output logic done_valid,
  output logic [1:0] done_status,

  // Schema banks and type table
  output logic [3:0] bank_valid,
  output logic [3:0][7:0] bank_address,
  input  logic [3:0] bank_grant,
  input  logic [3:0][63:0] bank_data,
  output logic type_valid,
  output logic [7:0] type_address,
  input  logic type_grant,
  input  logic [31:0] type_data,
  input  logic type_known,

  // Read requests and captured beats
  output logic request_valid,
  output logic [42:0] request_line,
  output logic [1:0] request_length,
  output read_tag_t request_tag,
  input  logic request_accept,
  input  read_beat_t beat,
  input  logic [255:0] beat_data,

  // Read-data banks
  output logic read_valid,
  output logic [5:0] read_line,
  output logic [3:0] read_banks,
  input  logic read_grant,
  input  logic [255:0] read_data,

  // Length cache
  output logic cache_valid,
  output logic cache_write,
  output logic [7:0] cache_index,
  output logic [31:0] cache_size,
  input  logic cache_ready,
  input  logic cache_result_valid,
  input  logic [31:0] cache_result,

  // Emit stream, tied off in the length pass
  output logic slot_valid,
  output emit_slot_t slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic slot_ready,
  /* verilator lint_on UNUSEDSIGNAL */

  // Direct line release
  output logic release_valid,
  output logic [BUFFER_LINES-1:0] release_mask
);

  localparam logic ID = EMIT;
  localparam int QUEUE_DEPTH = 3;
  localparam int STRING_DEPTH = 64;
  localparam int CANDIDATES = 8;

  // A string line is held for 41 cycles plus its place in the burst, so a line a cycle needs eleven four-line bursts.
  localparam int STRING_FLIGHT_LINES = 44;

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_OPEN,
    PHASE_RUN,
    PHASE_DESCEND,
    PHASE_CLOSE,
    PHASE_SAVE,
    PHASE_POP,
    PHASE_FRAME,
    PHASE_RESTORE,
    PHASE_PARENT,
    PHASE_PARENT_WAIT,
    PHASE_REOPEN,
    PHASE_END,
    PHASE_DRAIN,
    PHASE_FREE,
    PHASE_DONE
  } phase_e;

  typedef enum logic [2:0] {
    SCOUT_IDLE,
    SCOUT_SCAN,
    SCOUT_SCAN_WAIT,
    SCOUT_SCAN_TAKE,
    SCOUT_READY,
    SCOUT_NONE
  } scout_e;

  typedef enum logic [2:0] {
    MODE_FIELDS,
    MODE_HEADER,
    MODE_HEADER_READ,
    MODE_HEADER_WAIT,
    MODE_CHECK,
    MODE_STRING_FIELD,
    MODE_STRING_DATA,
    MODE_REFETCH
  } mode_e;

  localparam logic [1:0] OWNER_SCOUT = 2'd0;
  localparam logic [1:0] OWNER_HEADER = 2'd1;
  localparam logic [1:0] OWNER_SIZER = 2'd2;

  localparam logic [1:0] CANDIDATE_OPEN = 2'd0;
  localparam logic [1:0] CANDIDATE_ABSENT = 2'd1;
  localparam logic [1:0] CANDIDATE_PRESENT = 2'd2;
  localparam logic [1:0] CANDIDATE_BAD = 2'd3;

  // Aligned block of four descriptors, one from each bank
  typedef struct packed {
    logic visit;
    logic [7:0] word;
    logic [3:0] mask;
    logic [3:0][63:0] banks;
  } block_t;

  // Descriptor after presence and placement are applied
  typedef struct packed {
    logic valid;
    logic [9:0] index;
    logic [28:0] number;
    logic [2:0] wire_type;
    logic [3:0] kind;
    logic [5:0] line;
    logic [4:0] byte_offset;
    logic present;
    logic message;
    logic text;
    logic error;
    logic [2:0] tag_size;
  } field_t;

  // Tag size of a field number
  function automatic logic [2:0] tag_bytes(input logic [28:4] number);
    if (number[28:25] != 4'd0) begin
      tag_bytes = 3'd5;
    end else if (number[24:18] != 7'd0) begin
      tag_bytes = 3'd4;
    end else if (number[17:11] != 7'd0) begin
      tag_bytes = 3'd3;
    end else if (number[10:4] != 7'd0) begin
      tag_bytes = 3'd2;
    end else begin
      tag_bytes = 3'd1;
    end
  endfunction

  // Varint size of a 64-bit value
  function automatic logic [3:0] varint_bytes(input logic [63:0] value);
    varint_bytes = 4'd1;
    for (int group = 1; group < 10; group++) begin
      if ((value >> (7 * group)) != 64'd0) begin
        varint_bytes = 4'(group + 1);
      end
    end
  endfunction

  // Command state
  phase_e phase;
  logic [1:0] status;
  logic [31:0] request_id;
  logic walking;
  logic [8:0] preorder;
  logic size_request;
  logic [7:0] size_index;
  logic size_visit;

  // Visits, indexed by the visit bit of each read's tag
  type_entry_t [1:0] visit_entry;
  logic [1:0][7:0] visit_type;
  logic [1:0][42:0] visit_line;
  logic [1:0][6:0] visit_depth;
  logic [1:0][7:0] visit_number;
  logic [1:0][9:0] visit_start;
  logic [1:0][10:0] visit_remaining;
  logic [1:0][4:0] visit_expected;
  logic [1:0][4:0] visit_arrived;
  logic [1:0][15:0][5:0] visit_map;
  logic [1:0][BUFFER_LINES-1:0] visit_mask;
  logic [1:0][255:0] visit_presence;
  logic [1:0][9:0] decided_limit;
  logic [1:0] decided_all;
  logic [1:0] chosen;
  logic [1:0] size_valid;
  logic [1:0][31:0] chosen_size;
  logic walk_visit;
  logic walk_decided_all;
  logic walk_chosen;
  logic walk_size_valid;
  logic [9:0] walk_limit;
  logic [31:0] walk_size;
  logic walk_nested;
  logic scout_visit;
  logic resident;
  logic resident_other;
  logic walk_lines;
  logic other_lines;

  // Next root, opened early in the emit pass's second visit
  logic park;
  logic parked;
  logic parked_error;
  logic parked_beat_error;
  logic parked_fault;
  logic walk_blocks_done;
  logic move_ready;
  logic move;
  logic move_commit;
  logic open_pending;
  logic [BUFFER_LINES-1:0] open_release;
  logic root_string_free;
  logic saw_string;
  logic block_string;
  /* verilator lint_off UNUSEDSIGNAL */
  logic root_clean;
  logic [7:0] root_type;
  /* verilator lint_on UNUSEDSIGNAL */
  logic b2_leaving;
  logic release_clk;

  // Visit creation
  logic create;
  logic create_visit;
  type_entry_t create_entry;
  logic [7:0] create_type;
  logic [42:0] create_line;
  logic [6:0] create_depth;
  logic [7:0] create_number;
  logic [9:0] create_start;
  logic [10:0] create_remaining;
  logic create_read;
  logic create_decided;
  logic create_root;
  logic create_parent;

  // Beats of this pass
  logic own_beat;
  logic object_beat;
  logic [BUFFER_LINES-1:0] beat_onehot;
  logic [4:0] outstanding;
  logic [BUFFER_LINES-1:0] held;
  logic [BUFFER_LINES-1:0] held_clear;
  logic [BUFFER_LINES-1:0] held_arrived;
  logic [BUFFER_LINES-1:0] held_left;

  // Read requests
  logic request_free;
  logic chase;
  logic chase_apply;
  logic sequence_issue;
  logic string_issue;
  logic [42:0] sequence_line;
  logic [4:0] sequence_remaining;
  logic [3:0] sequence_object_line;
  logic sequence_visit;
  logic sequence_skip;
  logic [2:0] sequence_beats;
  logic [42:0] string_read_line;
  logic [27:0] string_read_lines;
  logic [2:0] string_read_beats;

  // Scout
  scout_e scout_state;
  logic scout_active;
  logic [9:0] scan_index;
  logic [10:0] scan_remaining;
  logic [3:0] candidate_count;
  logic [CANDIDATES-1:0][9:0] candidate_index;
  logic [CANDIDATES-1:0][3:0] candidate_line;
  logic [CANDIDATES-1:0][1:0] candidate_word;
  logic [CANDIDATES-1:0][7:0] candidate_presence;
  logic [CANDIDATES-1:0][7:0] candidate_child;
  type_entry_t [CANDIDATES-1:0] candidate_entry;
  logic [CANDIDATES-1:0] candidate_known;
  logic [CANDIDATES-1:0] candidate_flat;
  logic [CANDIDATES-1:0] candidate_typed;
  logic [CANDIDATES-1:0][63:0] candidate_value;
  logic [CANDIDATES-1:0] candidate_held;
  logic [CANDIDATES-1:0] candidate_top;
  logic [CANDIDATES-1:0][1:0] candidate_state;
  logic [CANDIDATES-1:0] candidate_valid;
  type_entry_t read_type;
  logic [3:0] type_slot;
  logic type_request;
  logic type_skip;
  logic type_pending;
  logic [2:0] type_pending_slot;
  logic slow_issued;
  logic slow_pending;
  logic [2:0] slow_candidate;
  logic scout_limit;
  logic scout_bank_request;
  logic scout_banks_granted;
  logic [3:0] scan_bank_message;
  logic [3:0][5:0] scan_bank_word;
  logic [3:0][7:0] scan_bank_presence;
  logic [3:0][7:0] scan_bank_child;
  logic [3:0][5:0] scan_word;
  logic [3:0][7:0] scan_presence;
  logic [3:0][7:0] scan_child;
  logic scan_clk;
  logic [3:0] scan_valid;
  logic [3:0] scan_bank_valid;
  logic [3:0] scan_bank_more;
  logic [2:0] scan_bank_count;
  logic [3:0] scan_message;
  logic [3:0] scan_outside;
  logic [3:0][3:0] scan_slot;
  logic [3:0] scan_total;
  logic [1:0] scan_last;
  logic scan_full;
  logic [9:0] scan_index_next;
  logic [2:0] scan_count;
  logic [10:0] scan_remaining_next;
  logic scan_error;
  logic snoop;
  logic first_arrived;
  logic [255:0] scout_line;
  logic [63:0] readback_word;
  logic [CANDIDATES-1:0] line_hit;
  logic [CANDIDATES-1:0] readback_hit;
  logic [CANDIDATES-1:0] value_load;
  logic [CANDIDATES-1:0][63:0] value_next;
  logic [CANDIDATES-1:0] line_present;
  logic [CANDIDATES-1:0][1:0] state_next;
  logic slow_found;
  logic slow_chosen;
  logic [2:0] slow_choice;
  logic slow_request;
  logic port_busy;
  logic port_needs_data;
  logic [1:0] port_owner;
  logic [2:0] port_candidate;
  logic port_done;
  logic port_free;
  logic port_load;
  logic port_load_needs_data;
  logic [1:0] port_load_owner;
  logic [5:0] port_load_line;
  logic [3:0] port_load_banks;
  logic [2:0] slow_target;
  logic [2:0] selected;
  logic selected_found;
  logic [9:0] selected_index;
  logic [CANDIDATES-1:0] first_open;
  logic [CANDIDATES-1:0] first_usable;
  logic [CANDIDATES-1:0] first_bad;
  logic [CANDIDATES-1:0] overflow;
  logic [CANDIDATES-1:0][2:0] candidate_beats;
  logic [42:0] chase_pointer;
  logic [2:0] chase_beats;
  logic exhausted;
  logic selection_error;
  logic [1:0] selection_status;
  logic chase_ready;

  // Emitter fetch and descriptor queue
  mode_e mode;
  logic [7:0] fetch_word;
  logic [1:0] fetch_first;
  logic [10:0] fetch_remaining;
  logic [3:0] fetch_mask;
  logic [2:0] fetch_count;
  logic fetch_request;
  logic fetch_granted;
  logic fetch_pending;
  logic fetch_visit;
  logic fetch_pending_visit;
  logic fetch_next;
  logic [7:0] fetch_pending_word;
  logic [3:0] fetch_pending_mask;
  block_t [QUEUE_DEPTH-1:0] queue;
  logic [1:0] queue_count;
  logic queue_push;
  logic flush;

  // Descriptor stages
  block_t head;
  field_t [3:0] first_field;
  logic b1_advance;
  logic b2_valid;
  logic [1:0] b2_position;
  field_t [3:0] b2_field;
  logic [3:0] b2_less;
  logic [3:0] b2_equal;
  logic b2_done;
  logic [3:0] live;
  logic [3:0] absent_message;
  logic [3:0] chosen_message;
  logic [3:0] waiting_message;
  logic [3:0] present_string;
  logic [3:0] present_scalar;
  logic [3:0] stop;
  logic [1:0] stop_position;
  logic stop_found;
  logic [3:0] lanes;
  logic emitter_error;
  logic descend;
  logic [1:0] string_position;
  logic visit_finished;
  logic root_finished;
  logic descend_switch;
  logic [1:0] b2_action_position;

  // Emit strings, slots and length sizing belong to one pass each
  /* verilator lint_off UNUSEDSIGNAL */
  logic string_beat;
  logic [63:0] string_pointer;
  logic [31:0] string_length;
  logic string_bad;
  logic [27:0] string_lines;
  logic [31:0] string_left;
  logic [4:0] string_first;
  logic string_first_line;
  logic [5:0] string_space;
  logic [5:0] string_count;
  logic string_done;
  logic [STRING_DEPTH-1:0][5:0] string_fifo;
  logic [5:0] string_head;
  logic [5:0] string_tail;
  logic [6:0] string_fill;
  logic string_pop;
  logic string_push;
  logic string_take;
  logic [5:0] string_line;

  // Visits released around a long string
  logic [5:0] visit_lines;
  logic [5:0] string_spare;
  logic string_crowded;
  logic string_release_due;
  logic string_released;
  logic release_send;
  logic [1:0] release_visits;
  logic [BUFFER_LINES-1:0] release_lines;
  logic [1:0] reread_due;
  logic reread_visit;
  logic reread_load;
  logic drop_beat;
  logic [9:0] refetch_index;
  logic [10:0] refetch_count;

  logic slot_send;
  emit_slot_t slot_next;
  logic [3:0] sizable;
  logic [3:0] act;
  logic [1:0] act_position;
  logic act_found;
  logic size_take;
  logic [3:0] port_kind;
  logic [4:2] port_byte;
  logic [2:0] port_tag_size;
  logic inject;
  /* verilator lint_on UNUSEDSIGNAL */
  logic slot_free;
  logic size_read;
  logic sizer_idle;
  logic [31:0] total;
  logic sizer_schema_error;
  logic sizer_limit_error;
  logic [31:0] closed_size;
  logic walk_parity;
  /* verilator lint_off UNUSEDSIGNAL */
  logic port_level;
  logic partial_parity;
  /* verilator lint_on UNUSEDSIGNAL */
  logic partial_pending;
  logic [7:0] partial_index;
  logic partial_drained;
  logic partial_issue;
  logic [31:0] partial_sum;
  logic release_now;
  logic [BUFFER_LINES-1:0] release_next;
  logic [7:0] parent_number;
  logic restore_issued;

  // Stack
  logic push_valid;
  logic [5:0] push_address;
  stack_frame_t push_frame;
  /* verilator lint_off UNUSEDSIGNAL */
  stack_frame_t frame;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] stack_read_data;
  logic [5:0] parent_depth;
  logic [7:0] parent_number_read;
  type_entry_t parent_entry;
  logic [10:0] parent_start;
  logic [10:0] parent_end;

  // Errors
  logic memory_error;
  logic schema_error;
  logic limit_error;
  logic error;
  logic [1:0] error_status;

  logic visit_clk;
  logic [1:0] presence_clk;
  logic [1:0] map_clk;
  logic candidate_clk;
  logic entry_clk;
  logic [CANDIDATES-1:0] value_clk;
  logic [QUEUE_DEPTH-1:0] queue_clk;
  logic b2_clk;
  logic push_clk;
  logic frame_clk;

  assign walking = phase != PHASE_IDLE && phase != PHASE_END && phase != PHASE_DRAIN && phase != PHASE_FREE && phase != PHASE_DONE;
  assign idle = phase == PHASE_IDLE;
  assign start_ready = phase == PHASE_IDLE || move_commit;
  assign done_valid = phase == PHASE_DONE;
  assign done_status = status;
  assign parent_depth = 6'(visit_depth[walk_visit] - 7'd1);

  // Track beats of this pass
  assign own_beat = beat.valid && beat.id == ID;
  assign object_beat = own_beat && !beat.tag.string_data;
  assign string_beat = own_beat && beat.tag.string_data;

  always_comb begin
    beat_onehot = '0;
    beat_onehot[beat.line] = 1'b1;
  end

  // Update the held lines a cycle late; they are only read after the reads have drained.
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 5'd0;
      held <= '0;
      held_arrived <= '0;
      held_left <= '0;
    end else begin
      outstanding <= outstanding + 5'(request_valid && request_accept) - 5'(own_beat && beat.last);
      held_arrived <= own_beat ? beat_onehot : '0;
      held_left <= held_clear;
      held <= (held | held_arrived) & ~held_left;
    end
  end

  // Choose the visit to open
  assign create_root = phase == PHASE_IDLE && start_valid && start_command.status == STATUS_OK && !EMIT
                    || phase == PHASE_OPEN && slot_free && status == STATUS_OK;
  assign create_parent = phase == PHASE_REOPEN;
  assign create = create_root || create_parent || chase_apply || park;
  assign parent_start = 11'(frame.field) + 11'd1;
  assign parent_end = 11'(parent_entry.first) + parent_entry.count;

  always_comb begin
    if (chase_apply) begin
      create_visit = !scout_visit;
      create_entry = candidate_entry[selected];
      create_type = candidate_child[selected];
      create_line = candidate_value[selected][47:5];
      create_depth = visit_depth[scout_visit] + 7'd1;
      create_number = preorder[7:0];
      create_start = candidate_entry[selected].first;
      create_remaining = candidate_entry[selected].count;
      create_read = 1'b1;
      create_decided = candidate_flat[selected];
    end else if (create_parent) begin
      create_visit = !walk_visit;
      create_entry = parent_entry;
      create_type = frame.type_index;
      create_line = frame.line;
      create_depth = visit_depth[walk_visit] - 7'd1;
      create_number = parent_number;
      create_start = parent_start[9:0];
      create_remaining = parent_end - parent_start;
      create_read = parent_end != parent_start;
      create_decided = !parent_entry.has_messages || parent_end == parent_start;
    end else if (park) begin
      create_visit = !walk_visit;
      create_entry = start_command.entry;
      create_type = start_command.type_index;
      create_line = start_command.line;
      create_depth = 7'd0;
      create_number = 8'd0;
      create_start = start_command.entry.first;
      create_remaining = start_command.entry.count;
      create_read = 1'b1;
      create_decided = 1'b1;
    end else begin
      create_visit = 1'b0;
      create_entry = EMIT ? visit_entry[1] : start_command.entry;
      create_type = EMIT ? visit_type[1] : start_command.type_index;
      create_line = EMIT ? visit_line[1] : start_command.line;
      create_depth = 7'd0;
      create_number = 8'd0;
      create_start = create_entry.first;
      create_remaining = create_entry.count;
      create_read = 1'b1;
      create_decided = !create_entry.has_messages || create_entry.count == 11'd0;
    end
  end

  // Open visits and record their beats
  clock_gate u_visit_gate (
    .clk(clk),
    .enable(create || EMIT && phase == PHASE_IDLE),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(visit_clk)
  );

  // The emit pass parks its root in visit 1 until SLOT_START is sent.
  always_ff @(posedge visit_clk) begin
    if (EMIT && phase == PHASE_IDLE) begin
      visit_entry[1] <= start_command.entry;
      visit_type[1] <= start_command.type_index;
      visit_line[1] <= start_command.line;
    end else begin
      visit_entry[create_visit] <= create_entry;
      visit_type[create_visit] <= create_type;
      visit_line[create_visit] <= create_line;
      visit_depth[create_visit] <= create_depth;
      visit_number[create_visit] <= create_number;
      visit_start[create_visit] <= create_start;
      visit_remaining[create_visit] <= create_remaining;
      visit_expected[create_visit] <= create_read ? create_entry.lines : 5'd0;
    end
  end

  for (genvar v = 0; v < 2; v++) begin : g_visit
    logic created;
    logic arriving;
    logic [255:0] presence_word;
    logic [15:0][5:0] map_word;

    assign created = create && create_visit == 1'(v);
    assign arriving = object_beat && beat.tag.visit == 1'(v);

    always_ff @(posedge clk) begin
      if (rst) begin
        visit_arrived[v] <= 5'd0;
        visit_mask[v] <= '0;
        decided_limit[v] <= 10'd0;
        decided_all[v] <= 1'b1;
        chosen[v] <= 1'b0;
        size_valid[v] <= 1'b0;
      end else if (created) begin
        visit_arrived[v] <= 5'd0;
        visit_mask[v] <= '0;
        decided_limit[v] <= create_start;
        decided_all[v] <= create_decided;
        chosen[v] <= 1'b0;
        size_valid[v] <= 1'b0;
      end else begin
        if (arriving) begin
          visit_arrived[v] <= visit_arrived[v] + 5'd1;
        end
        if (move && walk_visit == 1'(v)) begin
          visit_mask[v] <= '0;
        end else if (arriving && !drop_beat) begin
          visit_mask[v] <= visit_mask[v] | beat_onehot;
        end
        if (release_visits[v]) begin
          visit_mask[v] <= '0;
        end
        if (reread_load && reread_visit == 1'(v)) begin
          visit_arrived[v] <= 5'd0;
        end
        if (scout_active && scout_visit == 1'(v)) begin
          decided_limit[v] <= selected_found ? selected_index : scan_index;
          decided_all[v] <= exhausted && scout_state == SCOUT_READY && scan_remaining == 11'd0;
        end
        if (scout_state == SCOUT_SCAN_TAKE && scout_visit == 1'(v) && scan_total == 4'd0 && scan_remaining_next == 11'd0) begin
          decided_all[v] <= 1'b1;
        end
        if (chase_apply && scout_visit == 1'(v)) begin
          chosen[v] <= 1'b1;
        end
        if (EMIT && cache_result_valid && size_visit == 1'(v)) begin
          size_valid[v] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (EMIT && cache_result_valid && size_visit == 1'(v)) begin
        chosen_size[v] <= cache_result;
      end
    end

    // Keep the first line for its presence bits
    clock_gate u_presence_gate (
      .clk(clk),
      .enable(arriving && beat.tag.object_line == 4'd0),
      .reset(rst),
      .test_enable(test_enable),
      .gated_clk(presence_clk[v])
    );

    always_ff @(posedge presence_clk[v]) begin
      presence_word <= beat_data;
    end

    assign visit_presence[v] = presence_word;

    // Map object lines to buffer lines
    clock_gate u_map_gate (
      .clk(clk),
      .enable(arriving),
      .reset(rst),
      .test_enable(test_enable),
      .gated_clk(map_clk[v])
    );

    always_ff @(posedge map_clk[v]) begin
      map_word[beat.tag.object_line] <= beat.line;
    end

    assign visit_map[v] = map_word;
  end

  // Register residency; it reads 0 for the cycle after the walk moves to another visit, whose lines it has not counted yet.
  // A move to an early root takes that root's residency along, so its second block is not held back.
  assign walk_lines = visit_arrived[walk_visit] == visit_expected[walk_visit];
  assign other_lines = visit_arrived[!walk_visit] == visit_expected[!walk_visit];

  always_ff @(posedge clk) begin
    if (rst) begin
      resident <= 1'b0;
      resident_other <= 1'b0;
    end else begin
      resident <= (move ? other_lines : walk_lines) && !create_root && !create_parent && !descend_switch;
      resident_other <= other_lines && !create;
    end
  end

  // Open the next root early, when it is flat and no string of this root can start
  assign park = EMIT && phase == PHASE_RUN && start_valid && start_command.status == STATUS_OK && !start_command.entry.has_messages
             && !parked && root_string_free && visit_depth[walk_visit] == 7'd0 && decided_all[walk_visit] && !chosen[walk_visit]
             && sequence_remaining == 5'd0 && !sequence_skip && string_read_lines == 28'd0 && !chase_apply;

  // Keep an error beat of the early root for that root
  assign parked_beat_error = parked && object_beat && beat.error && beat.tag.visit != walk_visit;
  assign parked_fault = parked_error || parked_beat_error;

  always_ff @(posedge clk) begin
    if (rst || !walking || move_commit) begin
      parked <= 1'b0;
    end else if (park) begin
      parked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || park) begin
      parked_error <= 1'b0;
    end else if (parked_beat_error) begin
      parked_error <= 1'b1;
    end
  end

  // Move to the early root as the walk's last block of this root leaves B2
  assign walk_blocks_done = (fetch_visit != walk_visit || fetch_remaining == 11'd0) && !(fetch_pending && fetch_pending_visit == walk_visit)
                         && (queue_count == 2'd0 || head.visit != walk_visit);
  assign move_ready = EMIT && parked && !open_pending && phase == PHASE_RUN && mode == MODE_FIELDS && visit_depth[walk_visit] == 7'd0
                   && resident && walk_blocks_done;
  assign move = move_ready && (!b2_valid || b2_leaving);
  assign move_commit = move && !error;

  // Open the new message with its first slot, which also frees the old root's lines
  always_ff @(posedge clk) begin
    if (rst) begin
      open_pending <= 1'b0;
    end else if (move_commit) begin
      open_pending <= 1'b1;
    end else if (slot_send && slot_free) begin
      open_pending <= 1'b0;
    end
  end

  // Capture on every move, also one that an error cancels, to keep the error out of the gate's enable
  clock_gate u_release_gate (
    .clk(clk),
    .enable(move),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(release_clk)
  );

  always_ff @(posedge release_clk) begin
    open_release <= visit_mask[walk_visit];
  end

  // Note the root's STRING descriptors as its blocks are decoded
  always_comb begin
    block_string = 1'b0;
    for (int p = 0; p < 4; p++) begin
      block_string = block_string || first_field[p].valid && first_field[p].text;
    end
    block_string = block_string && b1_advance && visit_depth[head.visit] == 7'd0;
  end

  always_ff @(posedge clk) begin
    if (rst || phase == PHASE_IDLE) begin
      saw_string <= 1'b0;
    end else if (move) begin
      saw_string <= block_string;
    end else if (block_string) begin
      saw_string <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_IDLE) begin
      root_type <= start_command.type_index;
    end else if (move) begin
      root_type <= start_command.type_index;
    end
  end

  assign root_clean = (move || root_finished && slot_free) && !saw_string;

  // Flag each type whose root was walked to its end without a STRING descriptor; a waiting schema write clears them all
  if (EMIT) begin : g_string_free
    logic [TYPES-1:0] string_free;
    logic free_clk;

    clock_gate u_free_gate (
      .clk(clk),
      .enable(schema_changing || root_clean),
      .reset(rst),
      .test_enable(test_enable),
      .gated_clk(free_clk)
    );

    always_ff @(posedge free_clk) begin
      if (rst || schema_changing) begin
        string_free <= '0;
      end else begin
        string_free[root_type] <= 1'b1;
      end
    end

    // Read the flag a cycle after the root changes, so a stale flag is never used
    always_ff @(posedge clk) begin
      if (rst || phase == PHASE_IDLE || move || schema_changing) begin
        root_string_free <= 1'b0;
      end else begin
        root_string_free <= string_free[root_type];
      end
    end
  end else begin : g_no_string_free
    assign root_string_free = 1'b0;
  end

  // Scan the visit's descriptors for MESSAGE fields
  assign scout_active = scout_state == SCOUT_SCAN || scout_state == SCOUT_SCAN_WAIT || scout_state == SCOUT_SCAN_TAKE
                     || scout_state == SCOUT_READY;
  assign scout_bank_request = scout_state == SCOUT_SCAN;

  // Scan aligned blocks, so that position p of a block is bank p
  always_comb begin
    scan_count = 3'd0;
    for (int p = 0; p < 4; p++) begin
      scan_valid[p] = 2'(p) >= scan_index[1:0] && 11'(2'(p) - scan_index[1:0]) < scan_remaining;
      scan_count = scan_count + 3'(scan_valid[p]);
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      scan_word[p] = scan_bank_word[p];
      scan_presence[p] = scan_bank_presence[p];
      scan_child[p] = scan_bank_child[p];
      scan_message[p] = scan_bank_valid[p] && scan_bank_message[p];
      scan_outside[p] = scan_bank_valid[p] && {1'b0, scan_word[p][5:2]} >= visit_entry[scout_visit].lines;
    end
    scan_total = candidate_count;
    scan_last = 2'd0;
    for (int p = 0; p < 4; p++) begin
      scan_slot[p] = scan_total;
      if (scan_message[p] && scan_total < 4'(CANDIDATES)) begin
        scan_last = 2'(p);
      end
      scan_total = scan_total + 4'(scan_message[p]);
    end
    scan_full = scan_total > 4'(CANDIDATES) || scan_total == 4'(CANDIDATES) && scan_bank_more[scan_last];
    if (scan_full) begin
      scan_index_next = {scan_index[9:2], scan_last} + 10'd1;
      scan_remaining_next = scan_remaining - 11'(scan_last - scan_index[1:0]) - 11'd1;
    end else begin
      scan_index_next = {scan_index[9:2] + 8'd1, 2'd0};
      scan_remaining_next = scan_remaining - 11'(scan_bank_count);
    end
    scan_error = scout_state == SCOUT_SCAN_TAKE && scan_outside != 4'd0;
  end

  // Register the scanned block at the bank outputs, with its valid positions and whether descriptors remain after each
  clock_gate u_scan_gate (
    .clk(clk),
    .enable(scout_state == SCOUT_SCAN_WAIT),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      scan_bank_message[bank] <= bank_data[bank][35:32] == KIND_MESSAGE;
      scan_bank_word[bank] <= bank_data[bank][44:39];
      scan_bank_presence[bank] <= bank_data[bank][55:48];
      scan_bank_child[bank] <= bank_data[bank][63:56];
      scan_bank_valid[bank] <= scan_valid[bank];
      scan_bank_more[bank] <= scan_remaining > 11'(2'(bank) - scan_index[1:0]) + 11'd1;
    end
    scan_bank_count <= scan_count;
  end

  // Take pointer words: from the captured beat, the held first line, or a read-back
  // The word is only copied here; it is resolved a cycle later, so that the capture register feeds no compare.
  // The held first line shares the beat's word selects, so it is replayed only in a cycle without a beat of the visit.
  assign snoop = object_beat && !beat.error && beat.tag.visit == scout_visit && scout_active;
  assign first_arrived = visit_arrived[scout_visit] != 5'd0;
  assign scout_line = snoop ? beat_data : visit_presence[scout_visit];
  assign readback_word = read_data[64 * candidate_word[slow_candidate] +: 64];

  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      logic waiting;
      candidate_valid[c] = 4'(c) < candidate_count;
      waiting = candidate_valid[c] && candidate_state[c] == CANDIDATE_OPEN && !candidate_held[c];
      if (snoop) begin
        line_hit[c] = waiting && candidate_line[c] == beat.tag.object_line;
      end else begin
        line_hit[c] = scout_active && waiting && candidate_line[c] == 4'd0 && first_arrived;
      end
      readback_hit[c] = slow_pending && slow_candidate == 3'(c) && waiting;
      value_load[c] = line_hit[c] || readback_hit[c];
      value_next[c] = line_hit[c] ? scout_line[64 * candidate_word[c] +: 64] : readback_word;
    end
  end

  for (genvar c = 0; c < CANDIDATES; c++) begin : g_value
    clock_gate u_value_gate (
      .clk(clk),
      .enable(value_load[c]),
      .reset(rst),
      .test_enable(test_enable),
      .gated_clk(value_clk[c])
    );

    logic [63:0] stored;

    always_ff @(posedge value_clk[c]) begin
      stored <= value_next[c];
    end

    assign candidate_value[c] = stored;
  end

  // Read back a pointer whose later line arrived before its candidate was scanned
  // The candidate to read is chosen a cycle ahead, off the path to the read port, and checked again when it is read.
  always_comb begin
    slow_target = 3'd0;
    slow_found = 1'b0;
    for (int c = CANDIDATES - 1; c >= 0; c--) begin
      if (candidate_valid[c] && candidate_state[c] == CANDIDATE_OPEN && !candidate_held[c] && candidate_line[c] != 4'd0
          && visit_arrived[scout_visit] > {1'b0, candidate_line[c]}) begin
        slow_target = 3'(c);
        slow_found = 1'b1;
      end
    end
    slow_request = scout_active && slow_chosen && candidate_valid[slow_choice] && candidate_state[slow_choice] == CANDIDATE_OPEN
                && !candidate_held[slow_choice] && !slow_issued && !slow_pending && !reread_due[scout_visit];
  end

  // Drop the choice when a visit is read again, since it was made from the count of the old lines
  always_ff @(posedge clk) begin
    if (rst || create || reread_load) begin
      slow_chosen <= 1'b0;
    end else begin
      slow_chosen <= slow_found;
    end
  end

  always_ff @(posedge clk) begin
    slow_choice <= slow_target;
  end

  // Resolve each held word; the presence bit decides a candidate as soon as the first line is in
  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      line_present[c] = candidate_presence[c] == 8'd255 || visit_presence[scout_visit][candidate_presence[c]];
      state_next[c] = candidate_state[c];
      if (candidate_valid[c] && candidate_state[c] == CANDIDATE_OPEN) begin
        if (first_arrived && !line_present[c]) begin
          state_next[c] = CANDIDATE_ABSENT;
        end else if (candidate_held[c]) begin
          if (candidate_value[c] == 64'd0) begin
            state_next[c] = CANDIDATE_ABSENT;
          end else if (candidate_value[c][63:48] != 16'd0 || candidate_value[c][4:0] != 5'd0) begin
            state_next[c] = CANDIDATE_BAD;
          end else begin
            state_next[c] = CANDIDATE_PRESENT;
          end
        end
      end
    end
  end

  // Pick the first candidate that is not absent
  always_comb begin
    logic earlier_absent;
    earlier_absent = 1'b1;
    for (int c = 0; c < CANDIDATES; c++) begin
      first_open[c] = candidate_valid[c] && candidate_state[c] != CANDIDATE_ABSENT && earlier_absent;
      earlier_absent = earlier_absent && candidate_state[c] == CANDIDATE_ABSENT;
      overflow[c] = candidate_top[c] && 6'(candidate_value[c][8:5]) + 6'(candidate_entry[c].lines) > 6'd16;
      first_usable[c] = candidate_state[c] == CANDIDATE_PRESENT && candidate_typed[c] && candidate_known[c] && !overflow[c];
      first_bad[c] = candidate_state[c] == CANDIDATE_BAD
                  || candidate_state[c] == CANDIDATE_PRESENT && candidate_typed[c] && (!candidate_known[c] || overflow[c]);
      candidate_beats[c] = candidate_value[c][6:5] == 2'd0 || candidate_entry[c].lines < 5'(3'd4 - {1'b0, candidate_value[c][6:5]})
                         ? (candidate_entry[c].lines > 5'd4 ? 3'd4 : 3'(candidate_entry[c].lines))
                         : 3'd4 - {1'b0, candidate_value[c][6:5]};
    end
    selected_found = first_open != '0;

    // Select the index by the one-hot pick rather than its encoding, which is on a long path
    selected_index = 10'd0;
    for (int c = 0; c < CANDIDATES; c++) begin
      selected_index = selected_index | (first_open[c] ? candidate_index[c] : 10'd0);
    end
    selected = 3'd0;
    for (int c = CANDIDATES - 1; c >= 0; c--) begin
      if (first_open[c]) begin
        selected = 3'(c);
      end
    end
    exhausted = !selected_found;
    selection_error = scout_active && (first_open & first_bad) != '0
                   || scout_active && (first_open & first_usable) != '0 && scout_limit;
    selection_status = (first_open & first_bad) != '0 ? STATUS_SCHEMA : STATUS_LIMIT;
    chase_pointer = 43'd0;
    chase_beats = 3'd0;
    for (int c = 0; c < CANDIDATES; c++) begin
      chase_pointer = chase_pointer | (first_open[c] ? candidate_value[c][47:5] : 43'd0);
      chase_beats = chase_beats | (first_open[c] ? candidate_beats[c] : 3'd0);
    end
  end

  // A string read takes the request register first; the child's read is only needed once the string is done.
  assign chase_ready = phase == PHASE_RUN && scout_active && (first_open & first_usable) != '0 && !scout_limit
                    && walk_visit == scout_visit && !request_valid && sequence_remaining == 5'd0 && !chase_apply
                    && reread_due == 2'b00;
  assign chase = chase_ready && !string_issue;

  // Apply the chase to the walk a cycle after its read is requested; the selection holds, since only open candidates change.
  always_ff @(posedge clk) begin
    if (rst) begin
      chase_apply <= 1'b0;
    end else begin
      chase_apply <= chase;
    end
  end

  assign read_type = type_entry_t'(type_data);

  // Read child type entries one a cycle in window order, passing over absent candidates
  assign type_request = walking && scout_active && type_slot < candidate_count && phase != PHASE_PARENT;
  assign type_skip = candidate_state[type_slot[2:0]] == CANDIDATE_ABSENT;

  // Step the scout
  always_ff @(posedge clk) begin
    if (rst) begin
      scout_state <= SCOUT_IDLE;
      scout_visit <= 1'b0;
      scan_index <= 10'd0;
      scan_remaining <= 11'd0;
      candidate_count <= 4'd0;
      candidate_state <= '0;
      candidate_held <= '0;
      candidate_typed <= '0;
      type_slot <= 4'd0;
      type_pending <= 1'b0;
      slow_issued <= 1'b0;
      slow_pending <= 1'b0;
      slow_candidate <= 3'd0;
    end else if (create) begin
      scout_visit <= create_visit;
      scout_state <= create_decided ? SCOUT_NONE : SCOUT_SCAN;
      scan_index <= create_start;
      scan_remaining <= create_remaining;
      candidate_count <= 4'd0;
      candidate_held <= '0;
      candidate_typed <= '0;
      type_slot <= 4'd0;
      type_pending <= 1'b0;
      slow_issued <= 1'b0;
      slow_pending <= 1'b0;
    end else if (!walking || phase == PHASE_CLOSE) begin
      scout_state <= SCOUT_IDLE;
      type_pending <= 1'b0;
      slow_issued <= 1'b0;
      slow_pending <= 1'b0;
    end else begin
      candidate_state <= state_next;
      candidate_held <= candidate_held | value_load;
      type_pending <= type_request && !type_skip && type_grant;
      type_pending_slot <= type_slot[2:0];
      if (type_request && (type_skip || type_grant)) begin
        type_slot <= type_slot + 4'd1;
      end
      if (type_pending) begin
        candidate_typed[type_pending_slot] <= 1'b1;
      end
      if (slow_request && port_free) begin
        slow_issued <= 1'b1;
      end else if (port_done && port_owner == OWNER_SCOUT) begin
        slow_issued <= 1'b0;
      end
      slow_pending <= port_done && port_owner == OWNER_SCOUT && slow_issued;
      if (port_done && port_owner == OWNER_SCOUT) begin
        slow_candidate <= port_candidate;
      end
      case (scout_state)
        SCOUT_SCAN: begin
          if (scout_banks_granted) begin
            scout_state <= SCOUT_SCAN_WAIT;
          end
        end
        SCOUT_SCAN_WAIT: begin
          scout_state <= SCOUT_SCAN_TAKE;
        end
        SCOUT_SCAN_TAKE: begin
          candidate_count <= scan_total > 4'(CANDIDATES) ? 4'(CANDIDATES) : scan_total;
          scan_index <= scan_index_next;
          scan_remaining <= scan_remaining_next;
          for (int p = 0; p < 4; p++) begin
            if (scan_message[p] && scan_slot[p] < 4'(CANDIDATES)) begin
              candidate_state[scan_slot[p][2:0]] <= CANDIDATE_OPEN;
              candidate_held[scan_slot[p][2:0]] <= 1'b0;
              candidate_typed[scan_slot[p][2:0]] <= 1'b0;
            end
          end
          if (scan_total != 4'd0 && (scan_full || scan_remaining_next == 11'd0)) begin
            scout_state <= SCOUT_READY;
          end else if (scan_remaining_next == 11'd0) begin
            scout_state <= SCOUT_NONE;
          end else begin
            scout_state <= SCOUT_SCAN;
          end
        end
        SCOUT_READY: begin
          if (exhausted) begin
            candidate_count <= 4'd0;
            candidate_held <= '0;
            candidate_typed <= '0;
            type_slot <= 4'd0;
            type_pending <= 1'b0;
            slow_issued <= 1'b0;
            slow_pending <= 1'b0;
            scout_state <= scan_remaining == 11'd0 ? SCOUT_NONE : SCOUT_SCAN;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Record candidates as they are scanned
  clock_gate u_candidate_gate (
    .clk(clk),
    .enable(scout_state == SCOUT_SCAN_TAKE),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (scan_message[p] && scan_slot[p] < 4'(CANDIDATES)) begin
        candidate_index[scan_slot[p][2:0]] <= {scan_index[9:2], 2'(p)};
        candidate_line[scan_slot[p][2:0]] <= scan_word[p][5:2];
        candidate_word[scan_slot[p][2:0]] <= scan_word[p][1:0];
        candidate_presence[scan_slot[p][2:0]] <= scan_presence[p];
        candidate_child[scan_slot[p][2:0]] <= scan_child[p];
      end
    end
  end

  // Record the child type entries as they are read
  clock_gate u_entry_gate (
    .clk(clk),
    .enable(type_pending),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    candidate_entry[type_pending_slot] <= read_type;
    candidate_known[type_pending_slot] <= type_known;
    candidate_flat[type_pending_slot] <= !read_type.has_messages || read_type.count == 11'd0;
  end

  // Note bits 47:9 of each pointer a cycle ahead of the pick
  always_ff @(posedge clk) begin
    for (int c = 0; c < CANDIDATES; c++) begin
      candidate_top[c] <= candidate_value[c][47:9] == '1;
    end
  end

  // Issue the object's remaining bursts
  assign sequence_beats = sequence_line[1:0] == 2'd0 || sequence_remaining < 5'(3'd4 - {1'b0, sequence_line[1:0]})
                        ? (sequence_remaining > 5'd4 ? 3'd4 : 3'(sequence_remaining))
                        : 3'd4 - {1'b0, sequence_line[1:0]};
  assign request_free = !request_valid || request_accept;
  assign sequence_issue = walking && sequence_remaining != 5'd0 && !sequence_skip && request_free;
  assign string_read_beats = string_read_line[1:0] == 2'd0 || string_read_lines < 28'(3'd4 - {1'b0, string_read_line[1:0]})
                           ? (string_read_lines > 28'd4 ? 3'd4 : 3'(string_read_lines))
                           : 3'd4 - {1'b0, string_read_line[1:0]};
  // The sequencer takes the chase's first burst from the request register in the cycle after chase_apply, so nothing else may load it before then.
  assign string_issue = EMIT && walking && string_read_lines != 28'd0 && request_free && !chase_apply && sequence_remaining == 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_remaining <= 5'd0;
      sequence_skip <= 1'b0;
    end else if (chase_apply) begin
      sequence_remaining <= candidate_entry[selected].lines;
      sequence_object_line <= 4'd0;
      sequence_visit <= !scout_visit;
      sequence_skip <= 1'b1;
    end else if (create) begin
      sequence_line <= create_line;
      sequence_remaining <= create_read ? create_entry.lines : 5'd0;
      sequence_object_line <= 4'd0;
      sequence_visit <= create_visit;
      sequence_skip <= 1'b0;
    end else if (reread_load) begin
      sequence_line <= visit_line[reread_visit];
      sequence_remaining <= visit_expected[reread_visit];
      sequence_object_line <= 4'd0;
      sequence_visit <= reread_visit;
      sequence_skip <= 1'b0;
    end else if (!walking) begin
      sequence_remaining <= 5'd0;
      sequence_skip <= 1'b0;
    end else if (sequence_skip) begin
      sequence_line <= request_line + 43'(request_length) + 43'd1;
      sequence_remaining <= sequence_remaining - 5'(request_length) - 5'd1;
      sequence_object_line <= 4'(request_length) + 4'd1;
      sequence_skip <= 1'b0;
    end else if (sequence_issue) begin
      sequence_line <= sequence_line + 43'(sequence_beats);
      sequence_remaining <= sequence_remaining - 5'(sequence_beats);
      sequence_object_line <= sequence_object_line + 4'(sequence_beats);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else if (chase || sequence_issue || string_issue) begin
      request_valid <= 1'b1;
    end else if (request_accept || phase == PHASE_DRAIN) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (chase) begin
      request_line <= chase_pointer;
      request_length <= 2'(chase_beats - 3'd1);
      request_tag <= '{string_data: 1'b0, visit: !scout_visit, object_line: 4'd0};
    end else if (sequence_issue) begin
      request_line <= sequence_line;
      request_length <= 2'(sequence_beats - 3'd1);
      request_tag <= '{string_data: 1'b0, visit: sequence_visit, object_line: sequence_object_line};
    end else if (string_issue) begin
      request_line <= string_read_line;
      request_length <= 2'(string_read_beats - 3'd1);
      request_tag <= '{string_data: 1'b1, visit: 1'b0, object_line: 4'd0};
    end
  end

  // Push the parent's frame on a chase
  always_ff @(posedge clk) begin
    if (rst) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= chase_apply;
    end
  end

  clock_gate u_push_gate (
    .clk(clk),
    .enable(chase_apply),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(push_clk)
  );

  always_ff @(posedge push_clk) begin
    push_address <= visit_depth[scout_visit][5:0];
    push_frame <= '{spare: 3'd0, type_index: visit_type[scout_visit], field: candidate_index[selected], line: visit_line[scout_visit]};
  end

  sram_tp_64x64 u_stack (
    .clk(clk),
    .read_enable(phase == PHASE_POP),
    .read_address(parent_depth),
    .read_data(stack_read_data),
    .write_enable(push_valid),
    .write_address(push_address),
    .write_data(push_frame)
  );

  // Compare depth and count with the limits ahead of the chase; a chase is always several cycles after the last one.
  always_ff @(posedge clk) begin
    scout_limit <= visit_depth[scout_visit] == 7'(MAX_DEPTH) || preorder == 9'(MAX_SUBMESSAGES);
  end

  // Ask for the child's size once the chase is applied
  always_ff @(posedge clk) begin
    if (rst) begin
      size_request <= 1'b0;
    end else begin
      size_request <= EMIT && chase_apply;
    end
  end

  always_ff @(posedge clk) begin
    if (chase_apply) begin
      size_index <= preorder[7:0];
      size_visit <= scout_visit;
    end
  end

  // Count submessages in pre-order
  always_ff @(posedge clk) begin
    if (rst) begin
      preorder <= 9'd0;
    end else if (phase == PHASE_IDLE || move) begin
      preorder <= 9'd0;
    end else if (chase_apply) begin
      preorder <= preorder + 9'd1;
    end
  end

  // Fetch aligned blocks of four descriptors for the emitter
  always_comb begin
    fetch_count = 3'd0;
    for (int p = 0; p < 4; p++) begin
      fetch_mask[p] = 2'(p) >= fetch_first && 11'(2'(p) - fetch_first) < fetch_remaining;
      fetch_count = fetch_count + 3'(fetch_mask[p]);
    end
  end

  assign fetch_request = phase == PHASE_RUN && fetch_remaining != 11'd0 && 3'(queue_count) + 3'(fetch_pending) < 3'(QUEUE_DEPTH)
                      && !scout_bank_request && !flush;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (scout_bank_request) begin
        bank_valid[bank] = scan_valid[bank];
        bank_address[bank] = scan_index[9:2];
      end else begin
        bank_valid[bank] = fetch_request && fetch_mask[bank];
        bank_address[bank] = fetch_word;
      end
    end
  end

  assign scout_banks_granted = scout_bank_request && (bank_valid & ~bank_grant) == 4'd0;
  assign fetch_granted = fetch_request && (bank_valid & ~bank_grant) == 4'd0;

  // Go on to the early root's descriptors from the cycle after this root's last block is granted
  assign fetch_next = EMIT && parked && fetch_visit == walk_visit && phase == PHASE_RUN
                   && (fetch_remaining == 11'd0 || fetch_granted && fetch_remaining == 11'(fetch_count));

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_remaining <= 11'd0;
      fetch_pending <= 1'b0;
    end else if (create_root || create_parent) begin
      fetch_word <= create_start[9:2];
      fetch_first <= create_start[1:0];
      fetch_remaining <= create_remaining;
      fetch_pending <= 1'b0;
      fetch_visit <= create_visit;
    end else if (phase == PHASE_DESCEND && descend_switch) begin
      fetch_word <= visit_start[!walk_visit][9:2];
      fetch_first <= visit_start[!walk_visit][1:0];
      fetch_remaining <= visit_remaining[!walk_visit];
      fetch_pending <= 1'b0;
      fetch_visit <= !walk_visit;
    end else if (mode == MODE_REFETCH) begin
      fetch_word <= refetch_index[9:2];
      fetch_first <= refetch_index[1:0];
      fetch_remaining <= refetch_count;
      fetch_pending <= 1'b0;
      fetch_visit <= walk_visit;
    end else if (flush || !walking) begin
      fetch_remaining <= 11'd0;
      fetch_pending <= 1'b0;
    end else begin
      fetch_pending <= fetch_granted;
      if (fetch_granted) begin
        fetch_word <= fetch_word + 8'd1;
        fetch_first <= 2'd0;
        fetch_remaining <= fetch_remaining - 11'(fetch_count);
        fetch_pending_word <= fetch_word;
        fetch_pending_mask <= fetch_mask;
        fetch_pending_visit <= fetch_visit;
      end
      if (fetch_next) begin
        fetch_word <= visit_start[!walk_visit][9:2];
        fetch_first <= visit_start[!walk_visit][1:0];
        fetch_remaining <= visit_remaining[!walk_visit];
        fetch_visit <= !walk_visit;
      end
    end
  end

  // Queue fetched blocks with the head always in entry 0
  assign queue_push = fetch_pending && !flush;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic shift;
    logic write;
    block_t stored;

    assign shift = b1_advance && entry + 1 < int'(queue_count);
    assign write = queue_push && (b1_advance ? entry + 1 == int'(queue_count) : entry == int'(queue_count));

    clock_gate u_queue_gate (
      .clk(clk),
      .enable(shift || write),
      .reset(rst),
      .test_enable(test_enable),
      .gated_clk(queue_clk[entry])
    );

    if (entry + 1 < QUEUE_DEPTH) begin : g_shift
      always_ff @(posedge queue_clk[entry]) begin
        stored <= write ? '{visit: fetch_pending_visit, word: fetch_pending_word, mask: fetch_pending_mask, banks: bank_data} : queue[entry + 1];
      end
    end else begin : g_last
      always_ff @(posedge queue_clk[entry]) begin
        stored <= '{visit: fetch_pending_visit, word: fetch_pending_word, mask: fetch_pending_mask, banks: bank_data};
      end
    end

    assign queue[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst || flush || !walking) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(b1_advance);
    end
  end

  // Apply presence and placement to the head block; the child type is the scout's
  assign head = queue[0];

  /* verilator lint_off UNUSEDSIGNAL */
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      descriptor_t descriptor;
      descriptor = descriptor_t'(head.banks[p]);
      first_field[p].valid = head.mask[p];
      first_field[p].index = {head.word, 2'(p)};
      first_field[p].number = descriptor.number;
      first_field[p].wire_type = descriptor.wire_type;
      first_field[p].kind = descriptor.kind;
      first_field[p].line = visit_map[head.visit][descriptor.offset[8:5]];
      first_field[p].byte_offset = descriptor.offset[4:0];
      first_field[p].present = descriptor.presence == 8'd255 || visit_presence[head.visit][descriptor.presence];
      first_field[p].message = descriptor.kind == KIND_MESSAGE;
      first_field[p].text = descriptor.kind == KIND_STRING;
      first_field[p].error = {1'b0, descriptor.offset[8:5]} >= visit_entry[head.visit].lines
                          || descriptor.kind == KIND_MESSAGE && !visit_entry[head.visit].has_messages;
      first_field[p].tag_size = tag_bytes(descriptor.number[28:4]);
    end
  end
  /* verilator lint_on UNUSEDSIGNAL */

  // A block of the early root enters B2 only as the walk moves to it
  assign b1_advance = phase == PHASE_RUN && queue_count != 2'd0 && !flush
                   && (head.visit == walk_visit ? resident && (!b2_valid || b2_done) : resident_other && move && !parked_fault);

  clock_gate u_b2_gate (
    .clk(clk),
    .enable(b1_advance),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(b2_clk)
  );

  always_ff @(posedge b2_clk) begin
    b2_field <= first_field;
  end

  // Copy the walked visit's decisions into registers; they only grow within a visit, and a
  // new visit's first block reaches B2 two cycles after the switch, when the copies are fresh.
  always_ff @(posedge clk) begin
    walk_decided_all <= decided_all[walk_visit];
    walk_chosen <= chosen[walk_visit];
    walk_size_valid <= size_valid[walk_visit];
    walk_limit <= decided_limit[walk_visit];
    walk_size <= chosen_size[walk_visit];
    walk_nested <= visit_depth[walk_visit] != 7'd0;
  end

  // Compare indices with the scout's decisions a cycle late
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      b2_less[p] <= b1_advance ? first_field[p].index < walk_limit : b2_field[p].index < walk_limit;
      b2_equal[p] <= b1_advance ? first_field[p].index == walk_limit : b2_field[p].index == walk_limit;
    end
  end

  // Classify the held block
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      live[p] = b2_valid && b2_field[p].valid && 2'(p) >= b2_position;
      absent_message[p] = b2_field[p].message && (!b2_field[p].present || walk_decided_all || b2_less[p]);
      chosen_message[p] = b2_field[p].message && b2_field[p].present && !walk_decided_all && walk_chosen && b2_equal[p];
      waiting_message[p] = b2_field[p].message && !absent_message[p] && !chosen_message[p];
      present_string[p] = b2_field[p].text && b2_field[p].present;
      present_scalar[p] = !b2_field[p].message && !b2_field[p].text && b2_field[p].present;
      stop[p] = live[p] && (b2_field[p].error || waiting_message[p] || chosen_message[p] || EMIT && present_string[p]);
      sizable[p] = live[p] && (present_scalar[p] || present_string[p]) && walk_nested;
      act[p] = stop[p] || !EMIT && sizable[p];
    end
    stop_found = stop != 4'd0;
    stop_position = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (stop[p]) begin
        stop_position = 2'(p);
      end
    end
    act_found = act != 4'd0;
    act_position = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (act[p]) begin
        act_position = 2'(p);
      end
    end
    for (int p = 0; p < 4; p++) begin
      lanes[p] = live[p] && present_scalar[p] && (!stop_found || 2'(p) < stop_position)
              || live[p] && chosen_message[p] && stop_found && 2'(p) == stop_position && walk_size_valid;
    end
  end

  // Act on the held block
  if (EMIT) begin : g_emitter
    logic group;
    logic acts;
    logic [3:0] after_string;

    assign group = lanes != 4'd0;
    assign acts = phase == PHASE_RUN && mode == MODE_FIELDS && b2_valid && (!group || slot_free);
    assign emitter_error = acts && stop_found && b2_field[stop_position].error;
    assign descend = acts && stop_found && chosen_message[stop_position] && walk_size_valid && !b2_field[stop_position].error;
    assign b2_leaving = acts && !stop_found;
    assign size_take = 1'b0;
    assign size_read = 1'b0;
    assign inject = 1'b0;

    always_comb begin
      for (int p = 0; p < 4; p++) begin
        after_string[p] = b2_field[p].valid && 2'(p) > string_position;
      end
    end

    always_comb begin
      b2_done = 1'b0;
      b2_action_position = b2_position;
      if (acts && !stop_found) begin
        b2_done = 1'b1;
      end else if (acts && !emitter_error && !descend) begin
        b2_action_position = stop_position;
      end
      if (phase == PHASE_RUN && mode == MODE_STRING_FIELD && slot_free && !string_bad && string_length == 32'd0
          || phase == PHASE_RUN && mode == MODE_STRING_DATA && string_done) begin
        if (after_string == 4'd0) begin
          b2_done = 1'b1;
        end else begin
          b2_action_position = string_position + 2'd1;
        end
      end
    end
  end else begin : g_sizer
    logic needs_read;
    logic acts;

    assign acts = phase == PHASE_RUN && mode == MODE_FIELDS && b2_valid;
    assign needs_read = b2_field[act_position].kind <= KIND_SINT64 || b2_field[act_position].kind == KIND_ENUM
                     || b2_field[act_position].kind == KIND_STRING;
    assign emitter_error = acts && act_found && stop[act_position] && b2_field[act_position].error;
    assign size_read = needs_read;
    assign size_take = acts && act_found && !stop[act_position] && port_free && !slow_request;
    assign descend = acts && act_found && stop[act_position] && chosen_message[act_position] && !b2_field[act_position].error
                  && (!walk_nested || port_free && !slow_request);
    assign inject = descend && walk_nested;
    assign b2_leaving = 1'b0;

    always_comb begin
      b2_done = 1'b0;
      b2_action_position = b2_position;
      if (acts && !act_found) begin
        b2_done = 1'b1;
      end else if (size_take) begin
        if (act_position == 2'd3) begin
          b2_done = 1'b1;
        end else begin
          b2_action_position = act_position + 2'd1;
        end
      end else if (acts && act_found && !emitter_error && !descend) begin
        b2_action_position = act_position;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush || !walking) begin
      b2_valid <= 1'b0;
      b2_position <= 2'd0;
    end else if (b1_advance) begin
      b2_valid <= 1'b1;
      b2_position <= 2'd0;
    end else if (b2_done) begin
      b2_valid <= 1'b0;
      b2_position <= 2'd0;
    end else begin
      b2_position <= b2_action_position;
    end
  end

  // A visit ends when every descriptor has been taken and every line has arrived
  assign visit_finished = phase == PHASE_RUN && mode == MODE_FIELDS && fetch_remaining == 11'd0 && !fetch_pending
                       && queue_count == 2'd0 && !b2_valid && resident && (EMIT || sizer_idle);
  assign flush = descend || mode == MODE_REFETCH;

  // The emit pass ends the message as soon as the root is done and lets its lines go after SLOT_END, so the last beat leaves early.
  assign root_finished = EMIT && visit_finished && visit_depth[walk_visit] == 7'd0 && !parked && !open_pending;

  // Read the string header and stream its lines
  assign string_position = b2_position;

  always_ff @(posedge clk) begin
    if (rst || !walking) begin
      mode <= MODE_FIELDS;
    end else if (EMIT) begin
      case (mode)
        MODE_FIELDS: begin
          if (phase == PHASE_RUN && b2_valid && mode == MODE_FIELDS && (lanes == 4'd0 || slot_free) && stop_found
              && present_string[stop_position] && !b2_field[stop_position].error) begin
            mode <= MODE_HEADER;
          end
        end
        MODE_HEADER: begin
          if (port_free && !slow_request) begin
            mode <= MODE_HEADER_READ;
          end
        end
        MODE_HEADER_READ: begin
          if (port_done) begin
            mode <= MODE_HEADER_WAIT;
          end
        end
        MODE_HEADER_WAIT: begin
          mode <= MODE_CHECK;
        end
        MODE_CHECK: begin
          mode <= MODE_STRING_FIELD;
        end
        MODE_STRING_FIELD: begin
          if (slot_free && !string_bad) begin
            mode <= string_length == 32'd0 ? MODE_FIELDS : MODE_STRING_DATA;
          end
        end
        MODE_STRING_DATA: begin
          if (string_done) begin
            mode <= string_released ? MODE_REFETCH : MODE_FIELDS;
          end
        end
        default: begin
          if (!reread_due[walk_visit]) begin
            mode <= MODE_FIELDS;
          end
        end
      endcase
    end
  end

  if (EMIT) begin : g_string
    logic [1:0] word;
    logic [1:0] length_word;
    logic [32:0] string_end;

    assign word = b2_field[string_position].byte_offset[4:3];
    assign length_word = word + 2'd1;
    assign string_end = 33'(string_pointer[31:0]) + 33'(string_length);

    always_ff @(posedge clk) begin
      if (mode == MODE_HEADER_WAIT) begin
        string_pointer <= read_data[64 * word +: 64];
        string_length <= read_data[64 * length_word +: 32];
      end
      if (mode == MODE_CHECK) begin
        string_bad <= string_length != 32'd0 && (string_pointer[63:48] != 16'd0
                      || string_pointer[47:32] == 16'hFFFF && string_end[32] && string_end[31:0] != 32'd0);
        string_lines <= 28'((33'(string_length) + 33'(string_pointer[4:0]) + 33'd31) >> 5);
      end
    end

    assign string_space = string_first_line ? 6'd32 - 6'(string_first) : 6'd32;
    assign string_count = string_left[31:6] != 26'd0 || string_left[5:0] >= string_space ? string_space : string_left[5:0];
    assign string_pop = phase == PHASE_RUN && mode == MODE_STRING_DATA && string_fill != 7'd0 && slot_free && !string_release_due;
    assign string_take = string_pop;
    assign string_line = string_fifo[string_head];
    assign string_done = string_take && string_left == 32'(string_count);

    always_ff @(posedge clk) begin
      if (rst || !walking) begin
        string_read_lines <= 28'd0;
      end else if (mode == MODE_STRING_FIELD && slot_free && !string_bad && string_length != 32'd0) begin
        string_read_line <= string_pointer[47:5];
        string_read_lines <= string_lines;
        string_left <= string_length;
        string_first <= string_pointer[4:0];
        string_first_line <= 1'b1;
      end else begin
        if (string_issue) begin
          string_read_line <= string_read_line + 43'(string_read_beats);
          string_read_lines <= string_read_lines - 28'(string_read_beats);
        end
        if (string_take) begin
          string_left <= string_left - 32'(string_count);
          string_first_line <= 1'b0;
        end
      end
    end

    // Queue the lines of string data as they arrive
    assign string_push = string_beat && !beat.error;

    always_ff @(posedge clk) begin
      if (rst || phase == PHASE_IDLE) begin
        string_head <= 6'd0;
        string_tail <= 6'd0;
        string_fill <= 7'd0;
      end else begin
        string_head <= string_head + 6'(string_pop);
        string_tail <= string_tail + 6'(string_push);
        string_fill <= string_fill + 7'(string_push) - 7'(string_pop);
      end
    end

    always_ff @(posedge clk) begin
      if (string_push) begin
        string_fifo[string_tail] <= beat.line;
      end
    end
  end else begin : g_no_string
    assign string_pointer = 64'd0;
    assign string_length = 32'd0;
    assign string_bad = 1'b0;
    assign string_lines = 28'd0;
    assign string_left = 32'd0;
    assign string_first = 5'd0;
    assign string_first_line = 1'b0;
    assign string_space = 6'd0;
    assign string_count = 6'd0;
    assign string_pop = 1'b0;
    assign string_take = 1'b0;
    assign string_line = 6'd0;
    assign string_done = 1'b0;
    assign string_push = 1'b0;
    assign string_head = 6'd0;
    assign string_tail = 6'd0;
    assign string_fill = 7'd0;
    assign string_fifo = '0;
    assign string_read_line = 43'd0;
    assign string_read_lines = 28'd0;
  end

  // Release the visits' lines around a long string and read them again after its last read
  if (EMIT) begin : g_string_release
    always_ff @(posedge clk) begin
      if (mode == MODE_HEADER_WAIT) begin
        visit_lines <= 6'(visit_expected[walk_visit]) + (chosen[walk_visit] ? 6'(visit_expected[!walk_visit]) : 6'd0);
      end
      if (mode == MODE_CHECK) begin
        string_spare <= 6'(EMIT_LINE_QUOTA) - visit_lines;
        string_crowded <= visit_lines > 6'(EMIT_LINE_QUOTA - STRING_FLIGHT_LINES);
        refetch_index <= b2_field[string_position].index + 10'd1;
        refetch_count <= 11'(visit_entry[walk_visit].first) + visit_entry[walk_visit].count
                       - 11'(b2_field[string_position].index) - 11'd1;
      end
    end

    // Decide the release once the string's line count is known
    always_ff @(posedge clk) begin
      if (rst || !walking) begin
        string_release_due <= 1'b0;
        string_released <= 1'b0;
      end else if (mode == MODE_STRING_FIELD) begin
        string_release_due <= string_crowded && string_lines > 28'(string_spare);
        string_released <= 1'b0;
      end else if (release_send) begin
        string_release_due <= 1'b0;
        string_released <= 1'b1;
      end
    end

    assign release_send = phase == PHASE_RUN && mode == MODE_STRING_DATA && string_release_due && slot_free;

    always_comb begin
      release_visits = 2'b00;
      release_visits[walk_visit] = release_send;
      release_visits[!walk_visit] = release_send && chosen[walk_visit];
    end

    assign release_lines = (release_visits[0] ? visit_mask[0] : '0) | (release_visits[1] ? visit_mask[1] : '0);

    // Free a released visit's late lines directly; no slot refers to them.
    assign drop_beat = object_beat && (reread_due[beat.tag.visit] || release_visits[beat.tag.visit]);

    // Mark released visits to be read again; the walk's object only if descriptors follow the string
    always_ff @(posedge clk) begin
      if (rst || !walking) begin
        reread_due <= 2'b00;
      end else begin
        for (int v = 0; v < 2; v++) begin
          if (release_visits[v]) begin
            reread_due[v] <= 1'(v) != walk_visit || refetch_count != 11'd0;
          end else if (reread_load && reread_visit == 1'(v) || create && create_visit == 1'(v)) begin
            reread_due[v] <= 1'b0;
          end
        end
      end
    end

    // Read a visit again once the string's reads are requested and its earlier beats are in
    assign reread_visit = reread_due[walk_visit] ? walk_visit : !walk_visit;
    assign reread_load = phase == PHASE_RUN && reread_due != 2'b00 && visit_arrived[reread_visit] == visit_expected[reread_visit]
                      && string_read_lines == 28'd0 && sequence_remaining == 5'd0 && !sequence_skip && !chase_apply && !create;
  end else begin : g_no_string_release
    assign visit_lines = 6'd0;
    assign string_spare = 6'd0;
    assign string_crowded = 1'b0;
    assign string_release_due = 1'b0;
    assign string_released = 1'b0;
    assign release_send = 1'b0;
    assign release_visits = 2'b00;
    assign release_lines = '0;
    assign drop_beat = 1'b0;
    assign reread_due = 2'b00;
    assign reread_visit = 1'b0;
    assign reread_load = 1'b0;
    assign refetch_index = 10'd0;
    assign refetch_count = 11'd0;
  end

  // Hold one request for the pass's read port: scout first
  always_comb begin
    port_load = 1'b0;
    port_load_needs_data = 1'b1;
    port_load_owner = OWNER_SCOUT;
    port_load_line = visit_map[scout_visit][candidate_line[slow_choice]];
    port_load_banks = 4'd1 << candidate_word[slow_choice];
    if (slow_request) begin
      port_load = 1'b1;
    end else if (EMIT && phase == PHASE_RUN && mode == MODE_HEADER) begin
      port_load = 1'b1;
      port_load_owner = OWNER_HEADER;
      port_load_line = b2_field[string_position].line;
      port_load_banks = 4'd3 << b2_field[string_position].byte_offset[4:3];
    end else if (size_take || inject) begin
      port_load = 1'b1;
      port_load_needs_data = size_read;
      port_load_owner = OWNER_SIZER;
      port_load_line = b2_field[act_position].line;
      port_load_banks = (b2_field[act_position].kind == KIND_STRING ? 4'd3 : 4'd1) << b2_field[act_position].byte_offset[4:3];
    end
  end

  assign port_done = port_busy && (!port_needs_data || read_grant);
  assign port_free = !port_busy || port_done;
  assign read_valid = port_busy && port_needs_data;

  always_ff @(posedge clk) begin
    if (rst || !walking) begin
      port_busy <= 1'b0;
    end else if (port_free) begin
      port_busy <= port_load;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free && port_load) begin
      port_needs_data <= port_load_needs_data;
      port_owner <= port_load_owner;
      port_candidate <= slow_choice;
      read_line <= port_load_line;
      read_banks <= port_load_banks;
      port_kind <= b2_field[act_position].kind;
      port_byte <= b2_field[act_position].byte_offset[4:2];
      port_tag_size <= b2_field[act_position].tag_size;
      port_level <= walk_parity;
    end
  end

  assign walk_parity = visit_depth[walk_visit][0];

  // Size fields in six steps: read, extend, varint size, field size, add lower half, add upper half
  if (!EMIT) begin : g_sizes
    logic [1:0][31:0] sums;
    logic s1_valid;
    logic s1_level;
    logic s2_level;
    logic s3_level;
    logic s4_level;
    logic s5_level;
    logic s6_level;
    logic s1_read;
    logic [3:0] s1_kind;
    logic [4:2] s1_byte;
    logic [2:0] s1_tag_size;
    logic s2_valid;
    logic [3:0] s2_kind;
    logic s2_upper;
    logic [2:0] s2_tag_size;
    logic [63:0] s2_word;
    logic [31:0] s2_length;
    logic s3_valid;
    logic [63:0] s3_value;
    logic s3_varint;
    logic [3:0] s3_constant;
    logic [2:0] s3_tag_size;
    logic [31:0] s3_long;
    logic s3_bad;
    logic s4_valid;
    logic [4:0] s4_small;
    logic [31:0] s4_long;
    logic s5_valid;
    logic [32:0] s5_size;
    logic s6_valid;
    logic s6_carry;
    logic [16:0] s6_upper;
    logic [16:0] lower_sum;
    logic [17:0] upper_sum;
    logic [63:0] s1_word;
    logic [31:0] s1_length;
    logic [1:0] length_word;
    logic [31:0] half;
    logic [63:0] extended;
    logic [32:0] s2_end;
    logic [3:0] value_bytes;

    assign s1_word = read_data[64 * s1_byte[4:3] +: 64];
    assign length_word = s1_byte[4:3] + 2'd1;
    assign s1_length = read_data[64 * length_word +: 32];
    assign half = s2_upper ? s2_word[63:32] : s2_word[31:0];
    assign s2_end = 33'(s2_word[31:0]) + 33'(s2_length);
    assign value_bytes = s3_varint ? varint_bytes(s3_value) : s3_constant;
    assign lower_sum = 17'(sums[s5_level][15:0]) + 17'(s5_size[15:0]);
    assign upper_sum = 18'(sums[s6_level][31:16]) + 18'(s6_upper) + 18'(s6_carry);

    always_comb begin
      case (s2_kind)
        KIND_INT32, KIND_ENUM: extended = {{32{half[31]}}, half};
        KIND_UINT32: extended = {32'd0, half};
        KIND_SINT32: extended = {32'd0, half[30:0], 1'b0} ^ {32'd0, {32{half[31]}}};
        KIND_SINT64: extended = {s2_word[62:0], 1'b0} ^ {64{s2_word[63]}};
        KIND_STRING: extended = {32'd0, s2_length};
        default: extended = s2_word;
      endcase
    end

    always_ff @(posedge clk) begin
      if (rst || !walking) begin
        s1_valid <= 1'b0;
        s2_valid <= 1'b0;
        s3_valid <= 1'b0;
        s4_valid <= 1'b0;
        s5_valid <= 1'b0;
        s6_valid <= 1'b0;
      end else begin
        s1_valid <= port_done && port_owner == OWNER_SIZER;
        s2_valid <= s1_valid;
        s3_valid <= s2_valid;
        s4_valid <= s3_valid || phase == PHASE_RESTORE && cache_result_valid;
        s5_valid <= s4_valid;
        s6_valid <= s5_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (port_done) begin
        s1_level <= port_level;
        s1_read <= port_needs_data;
        s1_kind <= port_kind;
        s1_byte <= port_byte;
        s1_tag_size <= port_tag_size;
      end
      if (s1_valid) begin
        s2_level <= s1_level;
        s2_kind <= s1_kind;
        s2_upper <= s1_byte[2];
        s2_tag_size <= s1_tag_size;
        s2_word <= s1_read ? s1_word : 64'd0;
        s2_length <= s1_read ? s1_length : 32'd0;
      end
      if (s2_valid) begin
        s3_level <= s2_level;
        s3_value <= extended;
        s3_varint <= s2_kind <= KIND_SINT64 || s2_kind == KIND_ENUM || s2_kind == KIND_STRING;
        s3_constant <= s2_kind == KIND_MESSAGE ? 4'd0 : s2_kind == KIND_BOOL ? 4'd1 : s2_kind == KIND_FIXED32 ? 4'd4 : 4'd8;
        s3_tag_size <= s2_tag_size;
        s3_long <= s2_kind == KIND_STRING ? s2_length : 32'd0;
        s3_bad <= s2_kind == KIND_STRING && s2_length != 32'd0 && (s2_word[63:48] != 16'd0
                  || s2_word[47:32] == 16'hFFFF && s2_end[32] && s2_end[31:0] != 32'd0);
      end
      if (phase == PHASE_RESTORE) begin
        s4_level <= !walk_parity;
        s4_small <= 5'(varint_bytes({32'd0, closed_size}));
        s4_long <= closed_size;
      end else if (s3_valid) begin
        s4_level <= s3_level;
        s4_small <= 5'(s3_tag_size) + 5'(value_bytes);
        s4_long <= s3_long;
      end
      if (s4_valid) begin
        s5_level <= s4_level;
        s5_size <= 33'(s4_long) + 33'(s4_small);
      end
      if (s5_valid) begin
        s6_level <= s5_level;
        s6_carry <= lower_sum[16];
        s6_upper <= s5_size[32:16];
      end
    end

    // Sum each level into the register of its depth's parity, the lower half first and the upper half with its carry a cycle later
    // A descent clears the child's register while the parent's last fields may still be on their way into the other one.
    always_ff @(posedge clk) begin
      if (phase == PHASE_DESCEND && descend_switch) begin
        sums[!walk_parity] <= 32'd0;
      end else if (phase == PHASE_RESTORE && cache_result_valid) begin
        sums[!walk_parity] <= cache_result;
      end
      if (s5_valid) begin
        sums[s5_level][15:0] <= lower_sum[15:0];
      end
      if (s6_valid) begin
        sums[s6_level][31:16] <= upper_sum[15:0];
      end
    end

    assign total = sums[walk_parity];
    assign partial_sum = sums[partial_parity];

    // Write a parent's partial size once no field of its parity is left in the sizer
    assign partial_drained = !(port_busy && port_owner == OWNER_SIZER && port_level == partial_parity)
                          && !(s1_valid && s1_level == partial_parity) && !(s2_valid && s2_level == partial_parity)
                          && !(s3_valid && s3_level == partial_parity) && !(s4_valid && s4_level == partial_parity)
                          && !(s5_valid && s5_level == partial_parity) && !(s6_valid && s6_level == partial_parity);

    assign sizer_schema_error = s3_valid && s3_bad;
    assign sizer_limit_error = s6_valid && upper_sum[17:16] != 2'b00;
    assign sizer_idle = !s1_valid && !s2_valid && !s3_valid && !s4_valid && !s5_valid && !s6_valid
                        && !(port_busy && port_owner == OWNER_SIZER);
  end else begin : g_no_sizes
    assign sizer_schema_error = 1'b0;
    assign sizer_limit_error = 1'b0;
    assign sizer_idle = 1'b1;
    assign total = 32'd0;
    assign partial_sum = 32'd0;
    assign partial_drained = 1'b1;
  end

  // Hold the parent's partial size from the descent until it is written
  assign partial_issue = !EMIT && partial_pending && partial_drained && cache_ready;

  always_ff @(posedge clk) begin
    if (rst || !walking) begin
      partial_pending <= 1'b0;
    end else if (!EMIT && phase == PHASE_DESCEND && descend_switch && visit_depth[walk_visit] != 7'd0) begin
      partial_pending <= 1'b1;
    end else if (partial_issue) begin
      partial_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_DESCEND && descend_switch) begin
      partial_parity <= walk_parity;
      partial_index <= visit_number[walk_visit];
    end
  end

  // Switch the walk to the child once the parent is let go
  always_comb begin
    descend_switch = 1'b0;
    if (phase == PHASE_DESCEND) begin
      if (EMIT) begin
        descend_switch = slot_free;
      end else begin
        descend_switch = !(port_busy && port_needs_data) && !partial_pending;
      end
    end
  end

  // Errors of this pass
  assign memory_error = walking && own_beat && beat.error && !parked_beat_error;
  assign schema_error = walking && (scan_error || selection_error && selection_status == STATUS_SCHEMA || emitter_error
                                    || EMIT && phase == PHASE_RUN && mode == MODE_STRING_FIELD && string_bad
                                    || sizer_schema_error);
  assign limit_error = walking && (selection_error && selection_status == STATUS_LIMIT || sizer_limit_error);
  assign error = memory_error || schema_error || limit_error;
  assign error_status = memory_error ? STATUS_MEMORY : schema_error ? STATUS_SCHEMA : STATUS_LIMIT;

  // Step the walk
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      status <= STATUS_OK;
      walk_visit <= 1'b0;
      restore_issued <= 1'b0;
    end else if (error) begin
      status <= error_status;
      phase <= EMIT ? PHASE_END : PHASE_DRAIN;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start_valid) begin
            status <= start_command.status;
            request_id <= start_command.request_id;
            walk_visit <= 1'b0;
            if (EMIT) begin
              phase <= PHASE_OPEN;
            end else begin
              phase <= start_command.status == STATUS_OK ? PHASE_RUN : PHASE_DONE;
            end
          end
        end
        PHASE_OPEN: begin
          if (slot_free) begin
            phase <= status == STATUS_OK ? PHASE_RUN : PHASE_END;
          end
        end
        PHASE_RUN: begin
          if (descend) begin
            phase <= PHASE_DESCEND;
          end else if (move) begin
            walk_visit <= !walk_visit;
            request_id <= start_command.request_id;
            if (parked_fault) begin
              status <= STATUS_MEMORY;
              phase <= PHASE_END;
            end
          end else if (root_finished) begin
            if (slot_free) begin
              phase <= PHASE_DRAIN;
            end
          end else if (visit_finished && !(EMIT && visit_depth[walk_visit] == 7'd0)) begin
            phase <= PHASE_CLOSE;
          end
        end
        PHASE_DESCEND: begin
          if (descend_switch) begin
            walk_visit <= !walk_visit;
            phase <= PHASE_RUN;
          end
        end
        PHASE_CLOSE: begin
          if (EMIT ? slot_free || visit_mask[walk_visit] == '0 : sizer_idle) begin
            if (visit_depth[walk_visit] == 7'd0) begin
              phase <= EMIT ? PHASE_END : PHASE_DRAIN;
            end else begin
              phase <= EMIT ? PHASE_POP : PHASE_SAVE;
            end
          end
        end
        PHASE_SAVE: begin
          if (cache_ready && !partial_pending) begin
            phase <= PHASE_POP;
          end
        end
        PHASE_POP: begin
          phase <= PHASE_FRAME;
        end
        PHASE_FRAME: begin
          restore_issued <= 1'b0;
          phase <= !EMIT && parent_depth != 6'd0 ? PHASE_RESTORE : PHASE_PARENT;
        end
        PHASE_RESTORE: begin
          if (cache_ready && !partial_pending && !restore_issued) begin
            restore_issued <= 1'b1;
          end
          if (cache_result_valid) begin
            phase <= PHASE_PARENT;
          end
        end
        PHASE_PARENT: begin
          if (type_grant) begin
            phase <= PHASE_PARENT_WAIT;
          end
        end
        PHASE_PARENT_WAIT: begin
          phase <= PHASE_REOPEN;
        end
        PHASE_REOPEN: begin
          walk_visit <= !walk_visit;
          phase <= PHASE_RUN;
        end
        PHASE_END: begin
          if (slot_free && !open_pending) begin
            phase <= PHASE_DRAIN;
          end
        end
        PHASE_DRAIN: begin
          if (outstanding == 5'd0 && !request_valid) begin
            phase <= PHASE_FREE;
          end
        end
        PHASE_FREE: begin
          if (!EMIT || slot_free || held == '0) begin
            phase <= PHASE_DONE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // Hold the popped frame and the parent's entry
  clock_gate u_frame_gate (
    .clk(clk),
    .enable(phase == PHASE_FRAME || phase == PHASE_PARENT_WAIT),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (phase == PHASE_FRAME) begin
      frame <= stack_frame_t'(stack_read_data);
      parent_number <= parent_number_read;
    end else begin
      parent_entry <= type_entry_t'(type_data);
    end
  end

  // Keep pre-order numbers of open levels beside the stack
  if (!EMIT) begin : g_numbers
    logic [63:0][7:0] numbers;
    logic numbers_clk;

    clock_gate u_numbers_gate (
      .clk(clk),
      .enable(chase_apply),
      .reset(rst),
      .test_enable(test_enable),
      .gated_clk(numbers_clk)
    );

    always_ff @(posedge numbers_clk) begin
      numbers[visit_depth[scout_visit][5:0]] <= visit_number[scout_visit];
    end

    assign parent_number_read = numbers[parent_depth];
  end else begin : g_no_numbers
    assign parent_number_read = 8'd0;
  end

  // Close the submessage's size on return
  always_ff @(posedge clk) begin
    if (phase == PHASE_CLOSE) begin
      closed_size <= total;
    end
  end

  // Use the length cache
  always_comb begin
    cache_valid = 1'b0;
    cache_write = 1'b0;
    cache_index = visit_number[walk_visit];
    cache_size = total;
    if (EMIT) begin
      cache_valid = size_request;
      cache_index = size_index;
    end else if (partial_pending) begin
      cache_valid = partial_drained;
      cache_write = 1'b1;
      cache_index = partial_index;
      cache_size = partial_sum;
    end else if (phase == PHASE_SAVE) begin
      cache_valid = 1'b1;
      cache_write = 1'b1;
      cache_size = closed_size;
    end else if (phase == PHASE_RESTORE && !restore_issued) begin
      cache_valid = 1'b1;
      cache_index = parent_number;
    end
  end

  // Ask for the type entry of a candidate or of the parent
  always_comb begin
    if (phase == PHASE_PARENT) begin
      type_valid = 1'b1;
      type_address = frame.type_index;
    end else begin
      type_valid = type_request && !type_skip;
      type_address = candidate_child[type_slot[2:0]];
    end
  end

  // Form the emit slots

  always_comb begin
    slot_send = 1'b0;
    slot_next = '0;
    slot_next.request_id = request_id;
    slot_next.status = status;
    held_clear = '0;
    if (EMIT) begin
      case (phase)
        PHASE_OPEN: begin
          slot_send = 1'b1;
          slot_next.kind = SLOT_START;
        end
        PHASE_RUN: begin
          if (mode == MODE_FIELDS && b2_valid && lanes != 4'd0 && !emitter_error) begin
            slot_send = 1'b1;
            slot_next.kind = SLOT_FIELDS;
            for (int p = 0; p < 4; p++) begin
              slot_next.fields[p].valid = lanes[p];
              slot_next.fields[p].number = b2_field[p].number;
              slot_next.fields[p].wire_type = b2_field[p].wire_type;
              slot_next.fields[p].kind = b2_field[p].kind;
              slot_next.fields[p].line = b2_field[p].line;
              slot_next.fields[p].byte_offset = b2_field[p].byte_offset;
              slot_next.fields[p].length = walk_size;
            end
          end else if (mode == MODE_STRING_FIELD && !string_bad) begin
            slot_send = 1'b1;
            slot_next.kind = SLOT_FIELDS;
            slot_next.fields[string_position].valid = 1'b1;
            slot_next.fields[string_position].number = b2_field[string_position].number;
            slot_next.fields[string_position].wire_type = b2_field[string_position].wire_type;
            slot_next.fields[string_position].kind = b2_field[string_position].kind;
            slot_next.fields[string_position].line = b2_field[string_position].line;
            slot_next.fields[string_position].byte_offset = b2_field[string_position].byte_offset;
            slot_next.fields[string_position].length = string_length;
          end else if (root_finished) begin
            slot_send = 1'b1;
            slot_next.kind = SLOT_END;
          end else if (release_send) begin
            slot_send = 1'b1;
            slot_next.kind = SLOT_RELEASE;
            slot_next.release_mask = release_lines;
            held_clear = release_lines;
          end else if (string_take) begin
            slot_send = 1'b1;
            slot_next.kind = SLOT_STRING;
            slot_next.string_line = string_line;
            slot_next.string_first = string_first_line ? string_first : 5'd0;
            slot_next.string_count = string_count;
            slot_next.string_release = 1'b1;
            held_clear[string_line] = slot_free;
          end
        end
        PHASE_DESCEND, PHASE_CLOSE: begin
          slot_send = visit_mask[walk_visit] != '0;
          slot_next.kind = SLOT_RELEASE;
          slot_next.release_mask = visit_mask[walk_visit];
          held_clear = slot_free ? visit_mask[walk_visit] : '0;
        end
        PHASE_END: begin
          slot_send = !open_pending;
          slot_next.kind = SLOT_END;
        end
        PHASE_FREE: begin
          slot_send = held != '0;
          slot_next.kind = SLOT_RELEASE;
          slot_next.release_mask = held;
          held_clear = slot_free ? held : '0;
        end
        default: begin
        end
      endcase

      // Carry the opening of a new message on its first slot, or send it alone in a cycle with no other slot
      if (open_pending) begin
        if (!slot_send) begin
          slot_send = 1'b1;
          slot_next.kind = SLOT_START;
        end
        slot_next.next = 1'b1;
        slot_next.release_mask = open_release;
        held_clear = held_clear | (slot_free ? open_release : '0);
      end
      if (drop_beat) begin
        held_clear = held_clear | beat_onehot;
      end
    end else begin
      if (release_now) begin
        held_clear = release_next;
      end
    end
  end

  // A spare slot register keeps slot_ready out of the walk; it is free whenever the spare is empty
  if (EMIT) begin : g_slot
    logic spare_valid;
    emit_slot_t spare;
    logic push;
    logic pop;
    logic slot_clk;
    logic spare_clk;

    assign push = slot_send && slot_free;
    assign pop = slot_valid && slot_ready;

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_valid <= 1'b0;
        spare_valid <= 1'b0;
      end else if (pop || !slot_valid) begin
        slot_valid <= spare_valid || push;
        spare_valid <= 1'b0;
      end else begin
        spare_valid <= spare_valid || push;
      end
    end

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(pop || !slot_valid),
      .reset(rst),
      .test_enable(test_enable),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= spare_valid ? spare : slot_next;
    end

    // Open the spare whenever it is empty behind a held slot, not only on a push
    // The push comes late from the walk and the gate's enable must settle before the tree below it.
    // The spare is read only once spare_valid is set, so a capture without a push is never seen.
    clock_gate u_spare_gate (
      .clk(clk),
      .enable(slot_valid && !pop && !spare_valid),
      .reset(rst),
      .test_enable(test_enable),
      .gated_clk(spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare <= slot_next;
    end

    assign slot_free = !spare_valid;

    // Free dropped lines directly
    always_ff @(posedge clk) begin
      if (rst) begin
        release_valid <= 1'b0;
      end else begin
        release_valid <= drop_beat;
      end
    end

    always_ff @(posedge clk) begin
      if (drop_beat) begin
        release_mask <= beat_onehot;
      end
    end
  end else begin : g_release
    assign slot_valid = 1'b0;
    assign slot = '0;
    assign slot_free = 1'b1;

    always_ff @(posedge clk) begin
      if (rst) begin
        release_valid <= 1'b0;
      end else begin
        release_valid <= release_now;
      end
    end

    always_ff @(posedge clk) begin
      if (release_now) begin
        release_mask <= release_next;
      end
    end
  end

  // Let go of lines directly in the length pass
  always_comb begin
    release_now = 1'b0;
    release_next = visit_mask[walk_visit];
    if (!EMIT) begin
      if (phase == PHASE_DESCEND && descend_switch || phase == PHASE_CLOSE && sizer_idle) begin
        release_now = visit_mask[walk_visit] != '0;
      end else if (phase == PHASE_FREE) begin
        release_now = held != '0;
        release_next = held;
      end
    end
  end

endmodule
