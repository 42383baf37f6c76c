module dse_lane
  import dse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out,

  input  logic [5:0]             cfg_row_len,

  input  logic                   lnk_valid,
  output logic                   lnk_ready,
  input  logic [127:0]           lnk_data,
  input  logic                   lnk_first,
  input  logic                   lnk_last,
  input  logic [4:0]             lnk_bytes,
  input  logic [13:0]            lnk_dec_len,
  input  logic                   lnk_end,
  input  logic [DESC_W-1:0]      lnk_desc,

  output logic                   dec_valid,
  input  logic                   dec_ready,
  output logic [63:0]            dec_data,
  output logic                   dec_end,
  output logic                   dec_nodata,
  output logic [DESC_W-1:0]      dec_desc
);

  // body to be written

endmodule
