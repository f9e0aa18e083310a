// Stand-in for the block with remap_valid unknown after reset.
module jarnsaxa_dma #(
  parameter int BATCH_SLOTS = 4
) (
  input logic clk_core,
  input logic rst_core_n,
  input logic clk_ring,
  input logic rst_ring_n,
  input logic desc_valid,
  output logic desc_ready,
  input logic [127:0] desc_data,
  output logic remap_valid,
  input logic remap_ready,
  output logic [95:0] remap_data,
  output logic inval_req_valid,
  input logic inval_req_ready,
  output logic [47:0] inval_req_data,
  input logic inval_ack_valid,
  output logic inval_ack_ready,
  input logic [7:0] inval_ack_data,
  output logic m_axi_arvalid,
  input logic m_axi_arready,
  output logic [3:0] m_axi_arid,
  output logic [51:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  output logic m_axi_arlock,
  output logic [3:0] m_axi_arcache,
  output logic [2:0] m_axi_arprot,
  output logic [3:0] m_axi_arqos,
  input logic m_axi_rvalid,
  output logic m_axi_rready,
  input logic [3:0] m_axi_rid,
  input logic [511:0] m_axi_rdata,
  input logic [1:0] m_axi_rresp,
  input logic m_axi_rlast,
  output logic m_axi_awvalid,
  input logic m_axi_awready,
  output logic [3:0] m_axi_awid,
  output logic [51:0] m_axi_awaddr,
  output logic [7:0] m_axi_awlen,
  output logic [2:0] m_axi_awsize,
  output logic [1:0] m_axi_awburst,
  output logic m_axi_awlock,
  output logic [3:0] m_axi_awcache,
  output logic [2:0] m_axi_awprot,
  output logic [3:0] m_axi_awqos,
  output logic m_axi_wvalid,
  input logic m_axi_wready,
  output logic [511:0] m_axi_wdata,
  output logic [63:0] m_axi_wstrb,
  output logic m_axi_wlast,
  input logic m_axi_bvalid,
  output logic m_axi_bready,
  input logic [3:0] m_axi_bid,
  input logic [1:0] m_axi_bresp,
  input logic ring_in_valid,
  output logic ring_in_ready,
  input logic [63:0] ring_in_data,
  output logic ring_out_valid,
  input logic ring_out_ready,
  output logic [63:0] ring_out_data,
  input logic [5:0] ring_node_id,
  input logic scan_en,
  input logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  assign desc_ready = '0;
  assign remap_valid = rst_core_n ? 1'bx : 1'b0;
  assign remap_data = '0;
  assign inval_req_valid = '0;
  assign inval_req_data = '0;
  assign inval_ack_ready = '0;
  assign m_axi_arvalid = '0;
  assign m_axi_arid = '0;
  assign m_axi_araddr = '0;
  assign m_axi_arlen = '0;
  assign m_axi_arsize = '0;
  assign m_axi_arburst = '0;
  assign m_axi_arlock = '0;
  assign m_axi_arcache = '0;
  assign m_axi_arprot = '0;
  assign m_axi_arqos = '0;
  assign m_axi_rready = '0;
  assign m_axi_awvalid = '0;
  assign m_axi_awid = '0;
  assign m_axi_awaddr = '0;
  assign m_axi_awlen = '0;
  assign m_axi_awsize = '0;
  assign m_axi_awburst = '0;
  assign m_axi_awlock = '0;
  assign m_axi_awcache = '0;
  assign m_axi_awprot = '0;
  assign m_axi_awqos = '0;
  assign m_axi_wvalid = '0;
  assign m_axi_wdata = '0;
  assign m_axi_wstrb = '0;
  assign m_axi_wlast = '0;
  assign m_axi_bready = '0;
  assign ring_in_ready = '0;
  assign ring_out_valid = '0;
  assign ring_out_data = '0;
  assign scan_out = '0;

endmodule
