module dse_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // assertion is synchronized as well as release, so that every port
  // register drops its ready or valid on a clock edge, never between edges
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= rst_in_n;
    sync_stage2 <= sync_stage1;
  end

  assign rst_out_n = sync_stage2;

endmodule
