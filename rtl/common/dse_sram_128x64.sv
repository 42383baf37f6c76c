module dse_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic write_clk;
  logic read_clk;

  // each port clocks only on an access: the macro charges every edge
  dse_clock_gate u_write_gate (
    .clk(clk),
    .enable(wr_en),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  dse_clock_gate u_read_gate (
    .clk(clk),
    .enable(rd_en),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  fakeregfile_128x64 u_mem (
    .wclk(write_clk),
    .wen_in(wr_en),
    .waddr_in(wr_addr),
    .wdata_in(wr_data),
    .wmask_in({64{1'b1}}),
    .rclk(read_clk),
    .ren_in(rd_en),
    .raddr_in(rd_addr),
    .rdata_out(rd_data)
  );

endmodule
