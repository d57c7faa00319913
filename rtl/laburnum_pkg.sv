// Laburnum-SER shared types
package laburnum_pkg;

  // Sizing
  localparam int LANES = 4;
  localparam int DESCRIPTORS = 1024;
  localparam int TYPES = 256;
  localparam int BUFFER_LINES = 64;
  localparam int OUTPUT_BEATS = 128;
  localparam int MAX_DEPTH = 64;
  localparam int MAX_SUBMESSAGES = 256;
  localparam int MAX_OBJECT_LINES = 16;
  localparam int EMIT_LINE_QUOTA = 48;
  localparam int LENGTH_LINE_QUOTA = 16;
  localparam int MAX_OUTSTANDING = 16;
  localparam int OUTPUT_MESSAGES = 4;

  // Output status codes
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_MEMORY = 2'd1;
  localparam logic [1:0] STATUS_SCHEMA = 2'd2;
  localparam logic [1:0] STATUS_LIMIT = 2'd3;

  // AXI read IDs
  localparam logic ID_LENGTH = 1'b0;
  localparam logic ID_EMIT = 1'b1;

  // Value kinds
  typedef enum logic [3:0] {
    KIND_INT32 = 4'd0,
    KIND_INT64 = 4'd1,
    KIND_UINT32 = 4'd2,
    KIND_UINT64 = 4'd3,
    KIND_SINT32 = 4'd4,
    KIND_SINT64 = 4'd5,
    KIND_BOOL = 4'd6,
    KIND_ENUM = 4'd7,
    KIND_FIXED32 = 4'd8,
    KIND_FIXED64 = 4'd9,
    KIND_STRING = 4'd10,
    KIND_MESSAGE = 4'd11
  } kind_e;

  // Field descriptor, as stored in a schema bank
  typedef struct packed {
    logic [7:0] child_type;
    logic [7:0] presence;
    logic [11:0] offset;
    logic [3:0] kind;
    logic [2:0] wire_type;
    logic [28:0] number;
  } descriptor_t;

  // Type table entry
  typedef struct packed {
    logic [4:0] reserved;
    logic has_messages;
    logic [4:0] lines;
    logic [10:0] count;
    logic [9:0] first;
  } type_entry_t;

  // One field for one encode lane
  typedef struct packed {
    logic valid;
    logic [28:0] number;
    logic [2:0] wire_type;
    logic [3:0] kind;
    logic [5:0] line;
    logic [4:0] byte_offset;
    logic [31:0] length;
  } field_slot_t;

  // Slot kinds of the emit stream
  typedef enum logic [2:0] {
    SLOT_START = 3'd0,
    SLOT_FIELDS = 3'd1,
    SLOT_STRING = 3'd2,
    SLOT_RELEASE = 3'd3,
    SLOT_END = 3'd4
  } slot_kind_e;

  // Emit stream from the walker to the field extractor; next ends the open message with status OK and opens this one
  typedef struct packed {
    slot_kind_e kind;
    logic next;
    field_slot_t [LANES-1:0] fields;
    logic [5:0] string_line;
    logic [4:0] string_first;
    logic [5:0] string_count;
    logic string_release;
    logic [BUFFER_LINES-1:0] release_mask;
    logic [31:0] request_id;
    logic [1:0] status;
  } emit_slot_t;

  // Encoded bytes of one lane
  typedef struct packed {
    logic [3:0] count;
    logic [14:0][7:0] bytes;
  } lane_bytes_t;

  // One lane's value from the field extractor to its encode lane
  typedef struct packed {
    logic valid;
    logic raw;
    logic [3:0] kind;
    logic [2:0] wire_type;
    logic [28:0] number;
    logic [3:0] raw_count;
    logic [63:0] value;
  } lane_value_t;

  // Item kinds between the field extractor and the byte packer
  typedef enum logic [1:0] {
    ITEM_DATA = 2'd0,
    ITEM_START = 2'd1,
    ITEM_END = 2'd2,
    ITEM_NEXT = 2'd3
  } item_kind_e;

  // Per-item control beside the lanes (request ID of a start or next item, status of an end)
  typedef struct packed {
    item_kind_e kind;
    logic [31:0] literal;
  } item_control_t;

  // Beat from the byte packer to the output stream
  typedef struct packed {
    logic [255:0] data;
    logic [5:0] count;
    logic first;
    logic last;
    logic [31:0] id;
    logic [1:0] status;
  } output_beat_t;

  // Schema accesses crossing from the AHB side into the schema store
  typedef enum logic [2:0] {
    SCHEMA_READ_DESCRIPTOR = 3'd0,
    SCHEMA_READ_TYPE = 3'd1,
    SCHEMA_WRITE_DESCRIPTOR = 3'd2,
    SCHEMA_WRITE_TYPE = 3'd3,
    SCHEMA_CLEAR_TYPE = 3'd4
  } schema_op_e;

  typedef struct packed {
    schema_op_e op;
    logic [9:0] index;
    logic [63:0] data;
  } schema_request_t;

  // Command as the walker carries it between its passes
  typedef struct packed {
    logic [31:0] request_id;
    logic [42:0] line;
    logic [7:0] type_index;
    type_entry_t entry;
    logic cache_select;
    logic [1:0] status;
  } walker_command_t;

  // Tag of an AXI read, kept by the read buffer until its beats return
  typedef struct packed {
    logic string_data;
    logic visit;
    logic [3:0] object_line;
  } read_tag_t;

  // Beat in the R capture register, as the walker passes see it
  typedef struct packed {
    logic valid;
    logic id;
    logic error;
    logic last;
    logic [5:0] line;
    read_tag_t tag;
  } read_beat_t;

  // Nesting stack frame: the parent, and the MESSAGE field that was entered
  typedef struct packed {
    logic [2:0] spare;
    logic [7:0] type_index;
    logic [9:0] field;
    logic [42:0] line;
  } stack_frame_t;

endpackage
