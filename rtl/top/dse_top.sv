module dse_top
  import dse_pkg::*;
(
  input  logic                   clk,
  input  logic                   ctrl_clk,
  input  logic                   rst_n,
  input  logic                   ctrl_rst_n,

  input  logic [255:0]           in_data,
  input  logic                   in_valid,
  input  logic [1:0]             in_lane,
  input  logic                   in_last,
  output logic [3:0]             in_ready,

  output logic [255:0]           out_data,
  output logic [3:0]             out_slot_valid,
  output logic [31:0]            out_status,
  output logic                   out_status_valid,
  output logic                   out_valid,
  input  logic                   out_ready,

  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [11:0]            s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic                   irq,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // body to be written

endmodule
