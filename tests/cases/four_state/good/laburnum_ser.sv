// Four-state case whose control outputs all reset
module laburnum_ser (
  input  logic core_clk,
  input  logic fabric_clk,
  input  logic core_rst_n,
  input  logic fabric_rst_n,
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [127:0] cmd_data,
  output logic m_axi_arid,
  output logic [47:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  output logic [3:0] m_axi_arcache,
  output logic [2:0] m_axi_arprot,
  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  input  logic m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast,
  input  logic m_axi_rvalid,
  output logic m_axi_rready,
  output logic out_valid,
  input  logic out_ready,
  output logic [255:0] out_data,
  output logic [31:0] out_keep,
  output logic out_last,
  output logic [31:0] out_id,
  output logic [1:0] out_status,
  input  logic ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  input  logic ahb_hmastlock,
  input  logic ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic [127:0] command;

  // Core side
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cmd_ready <= 1'b0;
      m_axi_arvalid <= 1'b0;
      m_axi_rready <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      cmd_ready <= 1'b1;
      m_axi_arvalid <= cmd_valid & cmd_ready;
      m_axi_rready <= 1'b1;
      out_valid <= m_axi_rvalid & m_axi_rready;
      out_last <= m_axi_rvalid & m_axi_rready & m_axi_rlast;
    end
  end

  always_ff @(posedge core_clk) begin
    command <= cmd_data;
    out_data <= m_axi_rdata;
  end

  // Fabric side
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= ahb_hsel & ahb_htrans[1] & (ahb_hsize != 3'd2);
    end
  end

  assign ahb_hrdata = ahb_hwdata;
  assign m_axi_arid = 1'b1;
  assign m_axi_araddr = command[47:0];
  assign m_axi_arlen = 8'd0;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'd1;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot = 3'b000;
  assign out_keep = '1;
  assign out_id = command[103:72];
  assign out_status = 2'd0;
  assign scan_out = '0;

endmodule
