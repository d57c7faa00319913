// Schema loader
module schema_loader
  import laburnum_pkg::*;
(
  // Fabric domain
  input  logic fabric_clk,
  input  logic fabric_rst,
  input  logic core_rst_fabric,
  input  logic ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  // Core domain
  input  logic core_clk,
  input  logic core_rst,
  input  logic fabric_rst_core,
  input  logic test_enable,
  input  logic schema_write_waiting,
  input  logic commands_active,
  output logic request_valid,
  output schema_request_t request,
  input  logic response_valid,
  input  logic [63:0] response_data
);

  typedef enum logic [2:0] {
    STATE_IDLE = 3'd0,
    STATE_STAGE = 3'd1,
    STATE_CHECK = 3'd2,
    STATE_LAUNCH = 3'd3,
    STATE_WAIT = 3'd4,
    STATE_ERROR = 3'd5
  } state_e;

  localparam logic [31:0] ID_VALUE = 32'h4C53_0100;
  localparam logic [31:0] CONFIG_VALUE = {16'(DESCRIPTORS), 8'(MAX_DEPTH), 4'd0, 4'(LANES)};

  // Fabric side state
  state_e state;
  logic [31:0] staging;
  logic [15:0] access_address;
  logic access_write;
  logic fabric_clear;
  logic fabric_request;
  schema_request_t fabric_held;
  logic fabric_upper;
  logic acknowledge_synced;
  logic waiting_synced;
  logic active_synced;

  // Core side state
  logic core_clear;
  logic request_synced;
  logic acknowledge;
  logic [31:0] core_held;
  logic core_upper;

  // Address phase decode
  logic take;
  logic size_ok;
  logic aligned;
  logic in_descriptors;
  logic in_types;
  logic is_id;
  logic is_config;
  logic is_status;
  logic is_clear;
  logic is_schema;
  logic refuse_address;
  logic [31:0] local_data;

  // Data checks
  logic [28:0] descriptor_number;
  logic [2:0] descriptor_wire;
  logic [3:0] descriptor_kind;
  logic [11:0] descriptor_offset;
  logic [4:0] entry_reserved;
  logic [4:0] entry_lines;
  logic [10:0] entry_count;
  logic [9:0] entry_first;
  logic [2:0] expected_wire;
  logic [4:0] object_bytes;
  logic descriptor_ok;
  logic entry_ok;
  logic data_ok;

  logic core_held_clk;

  // Decode the address phase
  assign take = ahb_hsel && ahb_hready && (ahb_htrans == 2'b10 || ahb_htrans == 2'b11) && ahb_hreadyout;
  assign size_ok = ahb_hsize == 3'd2;
  assign aligned = ahb_haddr[1:0] == 2'b00;
  assign in_descriptors = ahb_haddr[15:13] == 3'b000;
  assign in_types = ahb_haddr[15:10] == 6'b0010_00;
  assign is_id = ahb_haddr == 16'h3000;
  assign is_config = ahb_haddr == 16'h3004;
  assign is_status = ahb_haddr == 16'h3008;
  assign is_clear = ahb_haddr == 16'h300C;
  assign is_schema = in_descriptors || in_types || is_clear;

  always_comb begin
    refuse_address = !size_ok || !aligned;
    if (!(is_schema || is_id || is_config || is_status)) begin
      refuse_address = 1'b1;
    end
    if (ahb_hwrite && (is_id || is_config || is_status)) begin
      refuse_address = 1'b1;
    end
    if (!ahb_hwrite && is_clear) begin
      refuse_address = 1'b1;
    end
    if (is_schema && core_rst_fabric) begin
      refuse_address = 1'b1;
    end
  end

  always_comb begin
    if (is_id) begin
      local_data = ID_VALUE;
    end else if (is_config) begin
      local_data = CONFIG_VALUE;
    end else begin
      local_data = {29'd0, active_synced, waiting_synced, core_rst_fabric};
    end
  end

  // Check a descriptor or type entry before it crosses
  assign descriptor_number = staging[28:0];
  assign descriptor_wire = staging[31:29];
  assign descriptor_kind = ahb_hwdata[3:0];
  assign descriptor_offset = ahb_hwdata[15:4];
  assign entry_reserved = ahb_hwdata[31:27];
  assign entry_lines = ahb_hwdata[25:21];
  assign entry_count = ahb_hwdata[20:10];
  assign entry_first = ahb_hwdata[9:0];

  always_comb begin
    case (descriptor_kind)
      KIND_BOOL: object_bytes = 5'd1;
      KIND_INT32, KIND_UINT32, KIND_SINT32, KIND_ENUM, KIND_FIXED32: object_bytes = 5'd4;
      KIND_STRING: object_bytes = 5'd16;
      default: object_bytes = 5'd8;
    endcase
    case (descriptor_kind)
      KIND_FIXED32: expected_wire = 3'd5;
      KIND_FIXED64: expected_wire = 3'd1;
      KIND_STRING, KIND_MESSAGE: expected_wire = 3'd2;
      default: expected_wire = 3'd0;
    endcase
  end

  always_comb begin
    descriptor_ok = descriptor_number != 29'd0;
    if (descriptor_kind > KIND_MESSAGE) begin
      descriptor_ok = 1'b0;
    end
    if (descriptor_wire != expected_wire) begin
      descriptor_ok = 1'b0;
    end
    if ((descriptor_offset & 12'(object_bytes - 5'd1)) != 12'd0) begin
      descriptor_ok = 1'b0;
    end
    if (13'(descriptor_offset) + 13'(object_bytes) > 13'd512) begin
      descriptor_ok = 1'b0;
    end
    entry_ok = entry_reserved == 5'd0;
    if (entry_lines == 5'd0 || entry_lines > 5'(MAX_OBJECT_LINES)) begin
      entry_ok = 1'b0;
    end
    if (11'(entry_first) + entry_count > 11'd1024) begin
      entry_ok = 1'b0;
    end
    if (entry_count > 11'd1024) begin
      entry_ok = 1'b0;
    end
  end

  always_comb begin
    if (access_address[13:12] == 2'b11) begin
      data_ok = 1'b1;
    end else if (access_address[13]) begin
      data_ok = entry_ok;
    end else begin
      data_ok = descriptor_ok;
    end
  end

  // Run the AHB-Lite data phase
  assign fabric_clear = fabric_rst || core_rst_fabric;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      state <= STATE_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      fabric_request <= 1'b0;
    end else begin
      case (state)
        STATE_STAGE, STATE_IDLE: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          state <= STATE_IDLE;
          if (take) begin
            if (refuse_address) begin
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
              state <= STATE_ERROR;
            end else if (ahb_hwrite && in_descriptors && !ahb_haddr[2]) begin
              state <= STATE_STAGE;
            end else if (ahb_hwrite && is_schema) begin
              ahb_hreadyout <= 1'b0;
              state <= STATE_CHECK;
            end else if (is_schema) begin
              ahb_hreadyout <= 1'b0;
              state <= STATE_LAUNCH;
            end
          end
        end
        STATE_CHECK: begin
          if (core_rst_fabric || !data_ok) begin
            ahb_hresp <= 1'b1;
            state <= STATE_ERROR;
          end else begin
            state <= STATE_LAUNCH;
          end
        end
        STATE_LAUNCH: begin
          if (core_rst_fabric) begin
            ahb_hresp <= 1'b1;
            state <= STATE_ERROR;
          end else if (!acknowledge_synced) begin
            fabric_request <= 1'b1;
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (core_rst_fabric) begin
            fabric_request <= 1'b0;
            ahb_hresp <= 1'b1;
            state <= STATE_ERROR;
          end else if (acknowledge_synced) begin
            fabric_request <= 1'b0;
            ahb_hreadyout <= 1'b1;
            state <= STATE_IDLE;
          end
        end
        default: begin
          ahb_hreadyout <= 1'b1;
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Keep the address of the data phase
  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      access_address <= '0;
      access_write <= 1'b0;
    end else if (take) begin
      access_address <= ahb_haddr;
      access_write <= ahb_hwrite;
    end
  end

  // Stage the low descriptor word
  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      staging <= '0;
    end else if (state == STATE_STAGE) begin
      staging <= ahb_hwdata;
    end
  end

  // Hold the request while it crosses
  always_ff @(posedge fabric_clk) begin
    if (state == STATE_CHECK) begin
      fabric_held.data <= access_address[13] ? {32'd0, ahb_hwdata} : {ahb_hwdata, staging};
      fabric_held.index <= access_address[13] ? 10'(access_address[9:2]) : access_address[12:3];
      if (access_address == 16'h300C) begin
        fabric_held.op <= SCHEMA_CLEAR_TYPE;
        fabric_held.index <= 10'(ahb_hwdata[7:0]);
      end else if (access_address[13]) begin
        fabric_held.op <= SCHEMA_WRITE_TYPE;
      end else begin
        fabric_held.op <= SCHEMA_WRITE_DESCRIPTOR;
      end
    end else if ((state == STATE_IDLE || state == STATE_STAGE) && take) begin
      fabric_held.data <= '0;
      fabric_held.index <= ahb_haddr[13] ? 10'(ahb_haddr[9:2]) : ahb_haddr[12:3];
      fabric_held.op <= ahb_haddr[13] ? SCHEMA_READ_TYPE : SCHEMA_READ_DESCRIPTOR;
      fabric_upper <= ahb_haddr[2] && !ahb_haddr[13];
    end
  end

  // Return read data
  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      ahb_hrdata <= '0;
    end else if (state == STATE_WAIT && acknowledge_synced && !core_rst_fabric && !access_write) begin
      ahb_hrdata <= core_held;
    end else if (take && !refuse_address && !ahb_hwrite && !is_schema) begin
      ahb_hrdata <= local_data;
    end else if (take || state == STATE_WAIT || state == STATE_CHECK || state == STATE_LAUNCH) begin
      ahb_hrdata <= '0;
    end
  end

  // Synchronize the core side into the fabric clock
  sync_bit u_acknowledge_sync (
    .clk(fabric_clk),
    .rst(fabric_clear),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  sync_bit u_waiting_sync (
    .clk(fabric_clk),
    .rst(fabric_rst),
    .d(schema_write_waiting),
    .q(waiting_synced)
  );

  sync_bit u_active_sync (
    .clk(fabric_clk),
    .rst(fabric_rst),
    .d(commands_active),
    .q(active_synced)
  );

  // Take the request into the core clock
  assign core_clear = core_rst || fabric_rst_core;

  sync_bit u_request_sync (
    .clk(core_clk),
    .rst(core_clear),
    .d(fabric_request),
    .q(request_synced)
  );

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      request_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (request_synced && !acknowledge && !request_valid) begin
        request_valid <= 1'b1;
      end else if (response_valid) begin
        request_valid <= 1'b0;
      end
      if (response_valid && request_valid) begin
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

  clock_gate u_request_gate (
    .clk(core_clk),
    .enable(request_synced && !acknowledge && !request_valid),
    .reset(core_clear),
    .test_enable(test_enable),
    .gated_clk(core_held_clk)
  );

  always_ff @(posedge core_held_clk) begin
    request <= fabric_held;
    core_upper <= fabric_upper;
  end

  // Hold the response until the fabric side lowers its request
  always_ff @(posedge core_clk) begin
    if (response_valid && request_valid) begin
      core_held <= core_upper ? response_data[63:32] : response_data[31:0];
    end
  end

endmodule
