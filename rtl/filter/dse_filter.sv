module dse_filter
  import dse_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [FILTER_CHAINS-1:0]    scan_in,
  output logic [FILTER_CHAINS-1:0]    scan_out,

  input  logic [5:0]                  cfg_row_len,
  input  logic [3:0]                  cfg_key_sel,

  input  logic [NUM_LANES-1:0]        dec_valid,
  output logic [NUM_LANES-1:0]        dec_ready,
  input  logic [64*NUM_LANES-1:0]     dec_data,
  input  logic [NUM_LANES-1:0]        dec_end,
  input  logic [NUM_LANES-1:0]        dec_nodata,
  input  logic [DESC_W*NUM_LANES-1:0] dec_desc,

  output logic [NUM_LANES-1:0]        slot_valid,
  output logic [64*NUM_LANES-1:0]     slot_data,
  output logic                        sts_valid,
  output logic [31:0]                 sts_data,
  input  logic                        slot_ready,

  input  logic                        reg_valid,
  input  logic                        reg_write,
  input  logic [11:0]                 reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic [31:0]                 reg_rdata,

  output logic [2:0]                  key_op,
  output logic                        key_signed,
  output logic [63:0]                 key_const,
  output logic                        key_droppable
);

  // body to be written

endmodule
