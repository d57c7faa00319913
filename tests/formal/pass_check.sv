// Known outputs of a walker pass

// Tell whether a vector holds no unknown bit
`define KNOWN(signal) ((^(signal)) !== 1'bx)

module pass_check
  import laburnum_pkg::*;
#(
  parameter bit EMIT = 1'b0
) (
  input logic clk,
  input logic rst,
  input logic test_enable,
  input logic start_ready,
  input logic idle,
  input logic done_valid,
  input logic [1:0] done_status,
  input logic [3:0] bank_valid,
  input logic [3:0][7:0] bank_address,
  input logic type_valid,
  input logic [7:0] type_address,
  input logic request_valid,
  input logic [42:0] request_line,
  input logic [1:0] request_length,
  input read_tag_t request_tag,
  input logic read_valid,
  input logic [5:0] read_line,
  input logic [3:0] read_banks,
  input logic cache_valid,
  input logic cache_write,
  input logic [7:0] cache_index,
  input logic [31:0] cache_size,
  input logic slot_valid,
  input emit_slot_t slot,
  input logic release_valid,
  input logic [BUFFER_LINES-1:0] release_mask,

  // Command as the pass sees it
  input walker_command_t start_command,

  // Walk
  input logic [3:0] phase,
  input logic [1:0] status,
  input logic [31:0] request_id,
  input logic walk_visit,
  input logic restore_issued,
  input logic [8:0] preorder,
  input logic [2:0] mode,
  input logic size_request,
  input logic [7:0] size_index,
  input logic size_visit,

  // Beats
  input logic [4:0] outstanding,
  input logic [BUFFER_LINES-1:0] held,
  input logic [BUFFER_LINES-1:0] held_arrived,
  input logic [BUFFER_LINES-1:0] held_left,

  // Visits
  input type_entry_t [1:0] visit_entry,
  input logic [1:0][7:0] visit_type,
  input logic [1:0][42:0] visit_line,
  input logic [1:0][9:0] visit_start,
  input logic [1:0][10:0] visit_remaining,
  input logic [1:0][4:0] visit_expected,
  input logic [1:0][6:0] visit_depth,
  input logic [1:0][7:0] visit_number,
  input logic [1:0][4:0] visit_arrived,
  input logic [1:0][BUFFER_LINES-1:0] visit_mask,
  input logic [1:0][255:0] visit_presence,
  input logic [1:0][15:0][5:0] visit_map,
  input logic [1:0][9:0] decided_limit,
  input logic [1:0] decided_all,
  input logic [1:0] chosen,
  input logic [1:0] size_valid,
  input logic [1:0][31:0] chosen_size,
  input logic resident,
  input logic resident_other,

  // Early root
  input logic [7:0] root_type,
  input logic parked,
  input logic parked_error,
  input logic open_pending,
  input logic [BUFFER_LINES-1:0] open_release,
  input logic saw_string,
  input logic root_string_free,

  // Scout
  input logic [2:0] scout_state,
  input logic scout_visit,
  input logic [9:0] scan_index,
  input logic [10:0] scan_remaining,
  input logic scout_limit,
  input logic [3:0] scan_bank_message,
  input logic [3:0][5:0] scan_bank_word,
  input logic [3:0][7:0] scan_bank_presence,
  input logic [3:0][7:0] scan_bank_child,
  input logic [3:0] scan_bank_valid,
  input logic [3:0] scan_bank_more,
  input logic [2:0] scan_bank_count,

  // Candidates
  input logic [3:0] candidate_count,
  input logic [7:0][1:0] candidate_state,
  input logic [7:0] candidate_held,
  input logic [7:0] candidate_typed,
  input logic [7:0][9:0] candidate_index,
  input logic [7:0][3:0] candidate_line,
  input logic [7:0][1:0] candidate_word,
  input logic [7:0][7:0] candidate_presence,
  input logic [7:0][7:0] candidate_child,
  input type_entry_t [7:0] candidate_entry,
  input logic [7:0] candidate_known,
  input logic [7:0] candidate_flat,
  input logic [7:0][63:0] candidate_value,
  input logic [7:0] candidate_top,
  input logic [3:0] type_slot,
  input logic type_pending,
  input logic [2:0] type_pending_slot,
  input logic slow_issued,
  input logic slow_pending,
  input logic [2:0] slow_candidate,
  input logic slow_chosen,
  input logic [2:0] slow_choice,
  input logic chase_apply,

  // Requests
  input logic [42:0] sequence_line,
  input logic [4:0] sequence_remaining,
  input logic [3:0] sequence_object_line,
  input logic sequence_visit,
  input logic sequence_skip,

  // Stack
  input logic push_valid,
  input logic [5:0] push_address,
  input stack_frame_t push_frame,
  input stack_frame_t frame,
  input logic [7:0] parent_number,
  input type_entry_t parent_entry,

  // Fetch and queue
  input logic [7:0] fetch_word,
  input logic [1:0] fetch_first,
  input logic [10:0] fetch_remaining,
  input logic fetch_pending,
  input logic fetch_visit,
  input logic [7:0] fetch_pending_word,
  input logic [3:0] fetch_pending_mask,
  input logic fetch_pending_visit,
  input logic [2:0][268:0] queue,
  input logic [1:0] queue_count,

  // Held block
  input logic b2_valid,
  input logic [1:0] b2_position,
  input logic [3:0][64:0] b2_field,
  input logic [3:0] b2_less,
  input logic [3:0] b2_equal,
  input logic walk_decided_all,
  input logic walk_chosen,
  input logic walk_size_valid,
  input logic [9:0] walk_limit,
  input logic [31:0] walk_size,
  input logic walk_nested,

  // Read port
  input logic port_busy,
  input logic port_needs_data,
  input logic [1:0] port_owner,
  input logic [2:0] port_candidate,
  input logic [3:0] port_kind,
  input logic [4:2] port_byte,
  input logic [2:0] port_tag_size,
  input logic port_level,

  // Sizes
  input logic partial_pending,
  input logic partial_parity,
  input logic [7:0] partial_index,
  input logic [31:0] closed_size,

  // Strings
  input logic [63:0] string_pointer,
  input logic [31:0] string_length,
  input logic string_bad,
  input logic [27:0] string_lines,
  input logic [31:0] string_left,
  input logic [4:0] string_first,
  input logic string_first_line,
  input logic [63:0][5:0] string_fifo,
  input logic [5:0] string_head,
  input logic [5:0] string_tail,
  input logic [6:0] string_fill,
  input logic [42:0] string_read_line,
  input logic [27:0] string_read_lines,
  input logic [5:0] visit_lines,
  input logic [5:0] string_spare,
  input logic string_crowded,
  input logic [9:0] refetch_index,
  input logic [10:0] refetch_count,
  input logic string_release_due,
  input logic string_released,
  input logic [1:0] reread_due
);

  localparam logic [3:0] PHASE_IDLE = 4'd0;
  localparam logic [3:0] PHASE_DONE = 4'd15;
  localparam logic [2:0] MODE_FIELDS = 3'd0;

  // Field of the held block, as the pass lays it out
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

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Start from a reset, scan off
  always_comb begin
    assume (!test_enable);
    if (!started) begin
      assume (rst);
    end
  end

  // Keep the unknown command out of every output in every cycle
  always_comb begin
    if (started) begin
      state_known: assert (`KNOWN({start_ready, idle, done_valid, done_status}));
      bank_known: assert (`KNOWN({bank_valid, bank_address}));
      type_known: assert (`KNOWN({type_valid, type_address}));
      request_known: assert (`KNOWN({request_valid, request_line, request_length, request_tag}));
      read_known: assert (`KNOWN({read_valid, read_line, read_banks}));
      cache_known: assert (`KNOWN({cache_valid, cache_write, cache_index, cache_size}));
      slot_known: assert (`KNOWN({slot_valid, slot}));
      release_known: assert (`KNOWN({release_valid, release_mask}));
    end
  end

`ifndef PROPERTIES_ONLY
  // Supporting invariants
  // Every clock gate opens during reset, so a reset of several cycles loads the unknown command into the root's
  // visit, and from there into the held block's error flags and the stacked frame. These and the root's type are
  // known only in the states named below; every other register is always known.
  field_t [3:0] held_field;
  logic root_loaded;

  assign held_field = b2_field;

  // Mark the phases in which the root's visit holds a command
  // The length pass opens it on a start with status OK, the emit pass parks it in visit 1 on every start.
  // Before the first clock every register holds a known power-up value.
  assign root_loaded = !started || (EMIT ? phase != PHASE_IDLE : phase != PHASE_IDLE && phase != PHASE_DONE);

  always_comb begin
    // Command
    command_known: assert (!started || phase == PHASE_IDLE || `KNOWN(start_command));

    // Walk
    idle_fields: assert (!started || phase != PHASE_IDLE || mode == MODE_FIELDS);
    walk_known: assert (`KNOWN({phase, status, request_id, walk_visit, restore_issued, preorder, mode}));
    size_request_known: assert (`KNOWN({size_request, size_index, size_visit}));
    beats_known: assert (`KNOWN({outstanding, held, held_arrived, held_left}));

    // Visits
    visit_place_known: assert (`KNOWN({visit_depth, visit_number, visit_arrived, visit_mask, visit_presence, visit_map}));
    decision_known: assert (`KNOWN({decided_limit, decided_all, chosen, size_valid}));
    resident_known: assert (!EMIT && !root_loaded || `KNOWN({resident, resident_other}));

    // Early root
    root_type_known: assert (started && phase == PHASE_IDLE || `KNOWN(root_type));
    early_root_known: assert (`KNOWN({parked, parked_error, open_pending, open_release, saw_string, root_string_free}));

    // Scout
    scout_known: assert (`KNOWN({scout_state, scout_visit, scan_index, scan_remaining, scout_limit}));
    scan_known: assert (`KNOWN({scan_bank_message, scan_bank_word, scan_bank_presence, scan_bank_child, scan_bank_valid,
                                scan_bank_more, scan_bank_count}));

    // Candidates
    candidate_state_known: assert (`KNOWN({candidate_count, candidate_state, candidate_held, candidate_typed}));
    candidate_field_known: assert (`KNOWN({candidate_index, candidate_line, candidate_word, candidate_presence, candidate_child}));
    candidate_type_known: assert (`KNOWN({candidate_entry, candidate_known, candidate_flat}));
    candidate_value_known: assert (`KNOWN({candidate_value, candidate_top}));
    type_read_known: assert (`KNOWN({type_slot, type_pending, type_pending_slot}));
    readback_known: assert (`KNOWN({slow_issued, slow_pending, slow_candidate, slow_chosen, slow_choice, chase_apply}));

    // Requests
    request_register_known: assert (`KNOWN({request_valid, request_line, request_length, request_tag}));
    sequence_known: assert (`KNOWN({sequence_line, sequence_remaining, sequence_object_line, sequence_visit, sequence_skip}));

    // Stack
    chase_loaded: assert (!chase_apply || root_loaded);
    push_known: assert (`KNOWN({push_valid, push_address}));
    push_frame_known: assert (started && !push_valid || `KNOWN(push_frame));
    frame_known: assert (`KNOWN({frame, parent_number, parent_entry}));

    // Fetch and queue
    fetch_known: assert (`KNOWN({fetch_word, fetch_first, fetch_remaining, fetch_pending, fetch_visit}));
    fetch_pending_known: assert (`KNOWN({fetch_pending_word, fetch_pending_mask, fetch_pending_visit}));
    queue_known: assert (`KNOWN({queue, queue_count}));

    // Held block
    held_known: assert (`KNOWN({b2_valid, b2_position, b2_less, b2_equal}));
    walk_copy_known: assert (`KNOWN({walk_decided_all, walk_chosen, walk_size_valid, walk_limit, walk_nested}));

    // Read port
    port_known: assert (`KNOWN({read_line, read_banks, port_busy, port_needs_data, port_owner, port_candidate, port_kind,
                                port_byte, port_tag_size, port_level}));

    // Registered outputs
    slot_register_known: assert (`KNOWN({slot_valid, slot, release_valid, release_mask}));

    // Sizes
    partial_known: assert (`KNOWN({partial_pending, partial_parity, partial_index, closed_size}));

    // Strings
    string_known: assert (`KNOWN({string_pointer, string_length, string_bad, string_lines, string_left, string_first,
                                  string_first_line}));
    string_queue_known: assert (`KNOWN({string_fifo, string_head, string_tail, string_fill}));
    string_read_known: assert (`KNOWN({string_read_line, string_read_lines}));
    string_release_known: assert (`KNOWN({visit_lines, string_spare, string_crowded, refetch_index, refetch_count,
                                          string_release_due, string_released, reread_due}));
  end

  // Each visit, the root's only once it is loaded
  for (genvar v = 0; v < 2; v++) begin : g_visit_known
    always_comb begin
      command_fields_known: assert (1'(v) == EMIT && !root_loaded || `KNOWN({visit_entry[v], visit_type[v], visit_line[v]}));
      range_known: assert (v == 0 && !EMIT && !root_loaded || `KNOWN({visit_start[v], visit_remaining[v], visit_expected[v]}));
    end
  end

  // Each held field, its error flag only while the block is valid
  for (genvar p = 0; p < 4; p++) begin : g_field_known
    always_comb begin
      field_known: assert (`KNOWN({held_field[p].valid, held_field[p].index, held_field[p].number,
                                    held_field[p].wire_type, held_field[p].kind, held_field[p].line,
                                    held_field[p].byte_offset, held_field[p].present, held_field[p].message,
                                    held_field[p].text, held_field[p].tag_size}));
      error_known: assert (started && !b2_valid || `KNOWN(held_field[p].error));
    end
  end

  // Sizer stages and the stacked numbers of the length pass
  if (!EMIT) begin : g_sizer_known
    always_comb begin
      stages_known: assert (`KNOWN({g_sizes.s1_valid, g_sizes.s1_level, g_sizes.s1_read, g_sizes.s1_kind, g_sizes.s1_byte,
                                    g_sizes.s1_tag_size, g_sizes.s2_valid, g_sizes.s2_level, g_sizes.s2_kind,
                                    g_sizes.s2_upper, g_sizes.s2_tag_size, g_sizes.s2_word, g_sizes.s2_length,
                                    g_sizes.s3_valid, g_sizes.s3_level, g_sizes.s3_value, g_sizes.s3_varint,
                                    g_sizes.s3_constant, g_sizes.s3_tag_size, g_sizes.s3_long, g_sizes.s3_bad,
                                    g_sizes.s4_valid, g_sizes.s4_level, g_sizes.s4_small, g_sizes.s4_long,
                                    g_sizes.s5_valid, g_sizes.s5_level, g_sizes.s5_size, g_sizes.s6_valid,
                                    g_sizes.s6_level, g_sizes.s6_carry, g_sizes.s6_upper}));
      sums_known: assert (`KNOWN(g_sizes.sums));
      numbers_known: assert (`KNOWN(g_numbers.numbers));
    end
  end

  // Sizes, spare slot and string flags of the emit pass
  // The length pass never writes the child sizes, so its netlist leaves them undefined.
  if (EMIT) begin : g_emitter_known
    always_comb begin
      size_known: assert (`KNOWN({chosen_size, walk_size}));
      spare_known: assert (`KNOWN({g_slot.spare_valid, g_slot.spare}));
      string_free_known: assert (`KNOWN(g_string_free.string_free));
    end
  end
`endif

endmodule

// Known ports of the stack
module stack_check (
  input logic clk,
  input logic read_enable,
  input logic [5:0] read_address,
  input logic write_enable,
  input logic [5:0] write_address,
  input logic [63:0] write_data
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Keep the contents and the read words the same for every value of the unknown command
  always_comb begin
    if (started) begin
      stack_enable_known: assert (`KNOWN({read_enable, write_enable}));
      stack_read_known: assert (!read_enable || `KNOWN(read_address));
      stack_write_known: assert (!write_enable || `KNOWN({write_address, write_data}));
    end
  end

endmodule

bind walker_pass pass_check #(
  .EMIT(EMIT)
) u_pass_check (
  .*,
  .phase(4'(phase)),
  .mode(3'(mode)),
  .scout_state(3'(scout_state)),
  .queue(queue),
  .b2_field(b2_field)
);
bind sram_tp_64x64 stack_check u_stack_check (.*);
