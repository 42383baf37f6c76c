`timescale 1ns/1ps

module dse_reset_xcheck_tb;
  import dse_pkg::*;

  // both resets low from power-up for their minimum length, released in that order
  localparam int CORE_RESET_EDGES = 4;
  localparam int CTRL_RESET_EDGES = 4;
  localparam int EDGES = 80;
  localparam int OUTPUTS = 10;

  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;

  logic [3:0] in_ready;
  logic [255:0] out_data;
  logic [3:0] out_slot_valid;
  logic [31:0] out_status;
  logic out_status_valid;
  logic out_valid;
  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic irq;
  logic [SCAN_CHAINS-1:0] scan_out;

  dse_top dut (
    .clk(clk),
    .ctrl_clk(ctrl_clk),
    .rst_n(rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .in_data('0),
    .in_valid(1'b0),
    .in_lane(2'd0),
    .in_last(1'b0),
    .in_ready(in_ready),
    .out_data(out_data),
    .out_slot_valid(out_slot_valid),
    .out_status(out_status),
    .out_status_valid(out_status_valid),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .s_axi_awaddr('0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata('0),
    .s_axi_wstrb('0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_araddr('0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .irq(irq),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // control outputs, grouped by the rule that applies in reset
  localparam int STREAM = 0;
  localparam int AXI_READY = 1;
  localparam int AXI_VALID = 2;
  localparam int INTERRUPT = 3;

  int kind [OUTPUTS] = '{STREAM, STREAM, STREAM, STREAM, AXI_READY, AXI_READY, AXI_VALID, AXI_READY, AXI_VALID, INTERRUPT};

  function automatic string name(int index);
    case (index)
      0: return "in_ready";
      1: return "out_valid";
      2: return "out_slot_valid";
      3: return "out_status_valid";
      4: return "s_axi_awready";
      5: return "s_axi_wready";
      6: return "s_axi_bvalid";
      7: return "s_axi_arready";
      8: return "s_axi_rvalid";
      default: return "irq";
    endcase
  endfunction

  logic [3:0] values [OUTPUTS];
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int not_low [OUTPUTS];
  int first_not_low [OUTPUTS];
  logic [3:0] not_low_value [OUTPUTS];
  int checked [OUTPUTS];

  // edges numbered on clk; ctrl_clk rises with every odd one
  int core_low_from;
  int core_release;
  int ctrl_low_from;
  int ctrl_release;
  int core_seen_first;
  int core_seen_last;

  function automatic bit ctrl_edge(int count);
    return count % 2 == 1;
  endfunction

  function automatic int ctrl_after(int count, int steps);
    int edge_count = count;
    int seen = 0;
    while (seen < steps) begin
      edge_count++;
      if (ctrl_edge(edge_count))
        seen++;
    end
    return edge_count;
  endfunction

  function automatic int ctrl_at_or_after(int count);
    return ctrl_edge(count) ? count : count + 1;
  endfunction

  // whether the specification defines the port as 0 when sampled at this edge
  function automatic bit defined_low(int index, int count);
    bit core_window;
    bit ctrl_window;
    bit irq_window;
    core_window = count >= core_low_from + 2;
    ctrl_window = count >= ctrl_after(ctrl_low_from, 2) && count <= ctrl_after(ctrl_release, 2);
    irq_window = count >= ctrl_after(core_low_from + 2, 1);
    case (kind[index])
      STREAM: return core_window;
      AXI_READY: return ctrl_window || (count > core_seen_first && count <= ctrl_after(core_seen_last, 1));
      AXI_VALID: return ctrl_window;
      default: return ctrl_window || irq_window;
    endcase
  endfunction

  task automatic sample(int count);
    values[0] = in_ready;
    values[1] = {3'b000, out_valid};
    values[2] = out_slot_valid;
    values[3] = {3'b000, out_status_valid};
    values[4] = {3'b000, s_axi_awready};
    values[5] = {3'b000, s_axi_wready};
    values[6] = {3'b000, s_axi_bvalid};
    values[7] = {3'b000, s_axi_arready};
    values[8] = {3'b000, s_axi_rvalid};
    values[9] = {3'b000, irq};
    for (int index = 0; index < OUTPUTS; index++) begin
      if (kind[index] != STREAM && !ctrl_edge(count))
        continue;
      if (defined_low(index, count)) begin
        checked[index]++;
        if (values[index] !== 4'b0000) begin
          not_low[index]++;
          if (first_not_low[index] < 0) begin
            first_not_low[index] = count;
            not_low_value[index] = values[index];
          end
        end
      end
      if (count > ctrl_after(ctrl_release, 2) && count > core_release + 1) begin
        checked[index]++;
        if ($isunknown(values[index])) begin
          unknown[index]++;
          if (first_unknown[index] < 0)
            first_unknown[index] = count;
        end
      end
    end
  endtask

  initial begin
    int failures;
    core_low_from = 1;
    core_release = core_low_from + CORE_RESET_EDGES;
    ctrl_low_from = 1;
    ctrl_release = ctrl_after(ctrl_low_from, CTRL_RESET_EDGES);
    core_seen_first = ctrl_at_or_after(core_low_from + 2);
    core_seen_last = ctrl_edge(core_release + 1) ? core_release + 1 : core_release;
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      first_unknown[index] = -1;
      not_low[index] = 0;
      first_not_low[index] = -1;
      checked[index] = 0;
    end

    // sample just before each edge, release the resets half a cycle after one
    for (int count = 1; count <= EDGES; count++) begin
      #0.421;
      sample(count);
      #0.050;
      clk = 1'b1;
      ctrl_clk = ctrl_edge(count);
      #0.236;
      if (count == core_release - 1)
        rst_n = 1'b1;
      if (count == ctrl_release - 1)
        ctrl_rst_n = 1'b1;
      #0.236;
      clk = 1'b0;
    end

    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] > 0 || not_low[index] > 0 || checked[index] == 0) begin
        failures++;
        $display("%-18s FAIL  unknown at %0d samples (first edge %0d), not 0 in reset at %0d samples (first edge %0d, %b)",
                 name(index), unknown[index], first_unknown[index], not_low[index], first_not_low[index],
                 not_low_value[index]);
      end else begin
        $display("%-18s ok    %0d samples", name(index), checked[index]);
      end
    end
    $display("core reset sampled low at edges %0d..%0d, control reset at ctrl_clk edges on clk %0d..%0d",
             core_low_from, core_release - 1, ctrl_low_from, ctrl_release - 2);
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
