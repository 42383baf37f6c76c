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

  // resets
  logic port_rst_n;
  logic core_rst_delay_n;
  logic core_rst_n;
  logic [NUM_LANES-1:0] lane_rst_n;
  logic filter_rst_n;
  logic ctrl_sync_n;

  dse_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .rst_out_n(port_rst_n)
  );

  dse_reset_sync u_ctrl_reset_sync (
    .clk(ctrl_clk),
    .rst_in_n(ctrl_rst_n),
    .rst_out_n(ctrl_sync_n)
  );

  // the core follows the port gating by two cycles, so that the control side
  // has closed awready and arready before any core register is reset
  always_ff @(posedge clk) begin
    core_rst_delay_n <= port_rst_n;
    core_rst_n <= core_rst_delay_n;
  end

  // each partition takes its reset from a copy of core_rst_n of its own, which placement puts
  // beside the partition's pin: from a single register across the die the reset missed the
  // lane's input budget by 64 ps. Synthesis keeps the copies apart (SYNTH_KEEP_REGISTERS).
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane_reset
    always_ff @(posedge clk) begin
      lane_rst_n[lane] <= core_rst_delay_n;
    end
  end

  // the filter registers its reset once more inside, so its copy is taken one stage
  // earlier: a copy of core_rst_delay_n, and the filter's registers still see reset on
  // the same cycle as core_rst_n
  always_ff @(posedge clk) begin
    filter_rst_n <= port_rst_n;
  end

  // engine registers
  logic       enable;
  logic [5:0] row_words;
  logic [3:0] key_sel;
  logic       key_drop_enable;

  // filter key export
  logic [2:0]  key_op;
  logic        key_signed;
  logic [63:0] key_const;
  logic        key_droppable;

  // input and decode stages
  logic [3:0]        ready;
  logic [3:0]        early_valid;
  logic              early_last;
  logic [3:0]        beat_valid;
  logic              beat_last;
  logic [255:0]      beat_data;
  logic              hdr_ok;
  logic [3:0]        hdr_count_m1;
  logic [SEQ_W-1:0]  hdr_seq;
  logic [14:0]       hdr_beats_m1;
  logic              hdr_len_bad;
  logic              blk_empty;
  logic [9:0]        blk_beats;
  logic              blk_single;
  logic [4:0]        blk_tail;
  logic [13:0]       blk_dec_len;
  logic [13:0]       blk_dec_acc;
  logic              blk_bad;
  logic              blk_drop;

  assign in_ready = ready & {4{port_rst_n}};

  dse_top_input u_input (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_lane(in_lane),
    .in_last(in_last),
    .in_ready(in_ready),
    .key_op(key_op),
    .key_signed(key_signed),
    .key_const(key_const),
    .key_droppable(key_droppable),
    .key_drop_enable(key_drop_enable),
    .early_valid(early_valid),
    .early_last(early_last),
    .beat_valid(beat_valid),
    .beat_last(beat_last),
    .beat_data(beat_data),
    .hdr_ok(hdr_ok),
    .hdr_count_m1(hdr_count_m1),
    .hdr_seq(hdr_seq),
    .hdr_beats_m1(hdr_beats_m1),
    .hdr_len_bad(hdr_len_bad),
    .blk_empty(blk_empty),
    .blk_beats(blk_beats),
    .blk_single(blk_single),
    .blk_tail(blk_tail),
    .blk_dec_len(blk_dec_len),
    .blk_dec_acc(blk_dec_acc),
    .blk_bad(blk_bad),
    .blk_drop(blk_drop)
  );

  // header contexts and link buffers, one per lane
  logic [3:0]        data_write;
  logic [3:0]        data_first;
  logic [3:0]        data_last;
  logic [5:0]        data_bytes [4];
  logic [13:0]       data_dec_len [4];
  logic [3:0]        end_write;
  logic [SEQ_W-1:0]  end_seq [4];
  logic [DROP_W-1:0] end_drops [4];
  logic [3:0]        end_bad;
  logic [17:0]       end_dec_sum [4];
  logic [13:0]       end_dec_add [4];
  logic [9:0]        end_beats_add [4];
  logic [14:0]       end_received [4];
  logic [14:0]       end_expected [4];
  logic [14:0]       end_header [4];
  logic [3:0]        page_start;
  logic [3:0]        block_dropped;
  // each lane's data buffer at the top, in beats: with the lane's link FIFO it covers a
  // 16-block page's header and index and the latency to the lane's output
  localparam int LINK_BEATS = 4;
  localparam int FREE_W = $clog2(LINK_BEATS + 1);

  logic [FREE_W-1:0] data_free [4];
  logic [2:0]        end_held [4];
  logic [2:0]        end_free [4];

  // page end stage with the length and size checks of the descriptor
  logic [3:0]        close_valid;
  logic [SEQ_W-1:0]  close_seq;
  logic [DROP_W-1:0] close_drops;
  logic              close_bad;
  logic [17:0]       close_dec_sum;
  logic [13:0]       close_dec_add;
  logic [9:0]        close_beats_add;
  logic [14:0]       close_received;
  logic [14:0]       close_expected;
  logic [14:0]       close_header;
  logic [DESC_W-1:0] close_desc;

  // link to the lanes
  logic [3:0]        lnk_valid;
  logic [3:0]        lnk_ready;
  logic [127:0]      lnk_data [4];
  logic [3:0]        lnk_first;
  logic [3:0]        lnk_last;
  logic [4:0]        lnk_bytes [4];
  logic [13:0]       lnk_dec_len [4];
  logic [3:0]        lnk_end;
  logic [DESC_W-1:0] lnk_desc [4];

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    assign end_free[lane] = 3'd4 - end_held[lane] - 3'(close_valid[lane]);

    dse_top_context #(
      .FREE_W(FREE_W)
    ) u_context (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .enable(enable),
      .early_valid(early_valid[lane]),
      .early_last(early_last),
      .beat_valid(beat_valid[lane]),
      .beat_last(beat_last),
      .hdr_ok(hdr_ok),
      .hdr_count_m1(hdr_count_m1),
      .hdr_seq(hdr_seq),
      .hdr_beats_m1(hdr_beats_m1),
      .hdr_len_bad(hdr_len_bad),
      .blk_empty(blk_empty),
      .blk_beats(blk_beats),
      .blk_single(blk_single),
      .blk_tail(blk_tail),
      .blk_dec_len(blk_dec_len),
      .blk_dec_acc(blk_dec_acc),
      .blk_bad(blk_bad),
      .blk_drop(blk_drop),
      .data_free(data_free[lane]),
      .end_free(end_free[lane]),
      .ready(ready[lane]),
      .data_write(data_write[lane]),
      .data_first(data_first[lane]),
      .data_last(data_last[lane]),
      .data_bytes(data_bytes[lane]),
      .data_dec_len(data_dec_len[lane]),
      .end_write(end_write[lane]),
      .end_seq(end_seq[lane]),
      .end_drops(end_drops[lane]),
      .end_bad(end_bad[lane]),
      .end_dec_sum(end_dec_sum[lane]),
      .end_dec_add(end_dec_add[lane]),
      .end_beats_add(end_beats_add[lane]),
      .end_received(end_received[lane]),
      .end_expected(end_expected[lane]),
      .end_header(end_header[lane]),
      .page_start(page_start[lane]),
      .block_dropped(block_dropped[lane])
    );

    dse_top_link #(
      .ENTRIES(LINK_BEATS),
      .BEAT_W(FREE_W)
    ) u_link (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .data_write(data_write[lane]),
      .data(beat_data),
      .data_first(data_first[lane]),
      .data_last(data_last[lane]),
      .data_bytes(data_bytes[lane]),
      .data_dec_len(data_dec_len[lane]),
      .end_write(close_valid[lane]),
      .end_desc(close_desc),
      .data_free(data_free[lane]),
      .end_held(end_held[lane]),
      .lnk_valid(lnk_valid[lane]),
      .lnk_ready(lnk_ready[lane]),
      .lnk_data(lnk_data[lane]),
      .lnk_first(lnk_first[lane]),
      .lnk_last(lnk_last[lane]),
      .lnk_bytes(lnk_bytes[lane]),
      .lnk_dec_len(lnk_dec_len[lane]),
      .lnk_end(lnk_end[lane]),
      .lnk_desc(lnk_desc[lane])
    );
  end

  // at most one context closes a page in a cycle, the one of the decoded beat
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      close_valid <= '0;
    end else begin
      close_valid <= end_write;
    end
  end

  logic close_clk;

  dse_clock_gate u_close_gate (
    .clk(clk),
    .enable(|end_write),
    .test_enable(scan_en),
    .gated_clk(close_clk)
  );

  always_ff @(posedge close_clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (beat_valid[lane]) begin
        close_seq <= end_seq[lane];
        close_drops <= end_drops[lane];
        close_bad <= end_bad[lane];
        close_dec_sum <= end_dec_sum[lane];
        close_dec_add <= end_dec_add[lane];
        close_beats_add <= end_beats_add[lane];
        close_received <= end_received[lane];
        close_expected <= end_expected[lane];
        close_header <= end_header[lane];
      end
    end
  end

  logic [17:0] close_dec_total;
  logic [14:0] close_expected_total;

  assign close_desc[DESC_SEQ_LSB +: SEQ_W] = close_seq;
  assign close_desc[DESC_DROP_LSB +: DROP_W] = close_drops;
  assign close_dec_total = close_dec_sum + 18'(close_dec_add);
  assign close_expected_total = close_expected + 15'(close_beats_add);
  assign close_desc[DESC_BAD_BIT] = close_bad | (close_dec_total > 18'(PAGE_BYTES)) | (close_received != close_expected_total) | (close_received != close_header);

  // assertions hold only once reset has acted on two edges: gate-level runs start from any
  // state, and a value that $past reads at the first edge is still that state
  logic reset_early = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reset_early <= 1'b1;
      reset_seen <= reset_early;
    end
  end

  assert property (@(posedge clk) disable iff (!core_rst_n || !reset_seen) $onehot0(beat_valid));

  // lanes
  logic [3:0]          dec_valid;
  logic [3:0]          dec_ready;
  logic [255:0]        dec_data;
  logic [3:0]          dec_end;
  logic [3:0]          dec_nodata;
  logic [DESC_W*4-1:0] dec_desc;

  dse_lane u_lane0 (
    .clk(clk),
    .rst_n(lane_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out(scan_out[0*LANE_CHAINS +: LANE_CHAINS]),
    .cfg_row_len(row_words),
    .lnk_valid(lnk_valid[0]),
    .lnk_ready(lnk_ready[0]),
    .lnk_data(lnk_data[0]),
    .lnk_first(lnk_first[0]),
    .lnk_last(lnk_last[0]),
    .lnk_bytes(lnk_bytes[0]),
    .lnk_dec_len(lnk_dec_len[0]),
    .lnk_end(lnk_end[0]),
    .lnk_desc(lnk_desc[0]),
    .dec_valid(dec_valid[0]),
    .dec_ready(dec_ready[0]),
    .dec_data(dec_data[0*64 +: 64]),
    .dec_end(dec_end[0]),
    .dec_nodata(dec_nodata[0]),
    .dec_desc(dec_desc[0*DESC_W +: DESC_W])
  );

  dse_lane u_lane1 (
    .clk(clk),
    .rst_n(lane_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[1*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out(scan_out[1*LANE_CHAINS +: LANE_CHAINS]),
    .cfg_row_len(row_words),
    .lnk_valid(lnk_valid[1]),
    .lnk_ready(lnk_ready[1]),
    .lnk_data(lnk_data[1]),
    .lnk_first(lnk_first[1]),
    .lnk_last(lnk_last[1]),
    .lnk_bytes(lnk_bytes[1]),
    .lnk_dec_len(lnk_dec_len[1]),
    .lnk_end(lnk_end[1]),
    .lnk_desc(lnk_desc[1]),
    .dec_valid(dec_valid[1]),
    .dec_ready(dec_ready[1]),
    .dec_data(dec_data[1*64 +: 64]),
    .dec_end(dec_end[1]),
    .dec_nodata(dec_nodata[1]),
    .dec_desc(dec_desc[1*DESC_W +: DESC_W])
  );

  dse_lane u_lane2 (
    .clk(clk),
    .rst_n(lane_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[2*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out(scan_out[2*LANE_CHAINS +: LANE_CHAINS]),
    .cfg_row_len(row_words),
    .lnk_valid(lnk_valid[2]),
    .lnk_ready(lnk_ready[2]),
    .lnk_data(lnk_data[2]),
    .lnk_first(lnk_first[2]),
    .lnk_last(lnk_last[2]),
    .lnk_bytes(lnk_bytes[2]),
    .lnk_dec_len(lnk_dec_len[2]),
    .lnk_end(lnk_end[2]),
    .lnk_desc(lnk_desc[2]),
    .dec_valid(dec_valid[2]),
    .dec_ready(dec_ready[2]),
    .dec_data(dec_data[2*64 +: 64]),
    .dec_end(dec_end[2]),
    .dec_nodata(dec_nodata[2]),
    .dec_desc(dec_desc[2*DESC_W +: DESC_W])
  );

  dse_lane u_lane3 (
    .clk(clk),
    .rst_n(lane_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[3*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out(scan_out[3*LANE_CHAINS +: LANE_CHAINS]),
    .cfg_row_len(row_words),
    .lnk_valid(lnk_valid[3]),
    .lnk_ready(lnk_ready[3]),
    .lnk_data(lnk_data[3]),
    .lnk_first(lnk_first[3]),
    .lnk_last(lnk_last[3]),
    .lnk_bytes(lnk_bytes[3]),
    .lnk_dec_len(lnk_dec_len[3]),
    .lnk_end(lnk_end[3]),
    .lnk_desc(lnk_desc[3]),
    .dec_valid(dec_valid[3]),
    .dec_ready(dec_ready[3]),
    .dec_data(dec_data[3*64 +: 64]),
    .dec_end(dec_end[3]),
    .dec_nodata(dec_nodata[3]),
    .dec_desc(dec_desc[3*DESC_W +: DESC_W])
  );

  // filter
  logic [3:0]   slot_valid;
  logic [255:0] slot_data;
  logic         sts_valid;
  logic [31:0]  sts_data;
  logic         slot_ready;
  logic         reg_valid;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;

  localparam int FILTER_SCAN_LSB = NUM_LANES * LANE_CHAINS;
  localparam int TOP_SCAN_LSB = FILTER_SCAN_LSB + FILTER_CHAINS;

  dse_filter u_filter (
    .clk(clk),
    .rst_n(filter_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[FILTER_SCAN_LSB +: FILTER_CHAINS]),
    .scan_out(scan_out[FILTER_SCAN_LSB +: FILTER_CHAINS]),
    .cfg_row_len(row_words),
    .cfg_key_sel(key_sel),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .dec_end(dec_end),
    .dec_nodata(dec_nodata),
    .dec_desc(dec_desc),
    .slot_valid(slot_valid),
    .slot_data(slot_data),
    .sts_valid(sts_valid),
    .sts_data(sts_data),
    .slot_ready(slot_ready),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .key_op(key_op),
    .key_signed(key_signed),
    .key_const(key_const),
    .key_droppable(key_droppable)
  );

  // the flow stitches the top's own chains
  assign scan_out[TOP_SCAN_LSB +: TOP_CHAINS + CTRL_CHAINS] = '0;

  // output stage
  logic        status_sent;
  logic [31:0] status_word;

  dse_top_output u_output (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .port_enable(port_rst_n),
    .slot_valid(slot_valid),
    .slot_data(slot_data),
    .sts_valid(sts_valid),
    .sts_data(sts_data),
    .slot_ready(slot_ready),
    .out_data(out_data),
    .out_slot_valid(out_slot_valid),
    .out_status(out_status),
    .out_status_valid(out_status_valid),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .status_sent(status_sent),
    .status_word(status_word)
  );

  // control
  logic        req_toggle;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        req_write;
  logic        req_strobes;
  logic [1:0]  rsp_resp;
  logic [31:0] rsp_rdata;
  logic        irq_pending;
  logic        engine_busy;

  assign engine_busy = (|early_valid) | (|beat_valid);

  dse_top_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .req_toggle(req_toggle),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_write(req_write),
    .req_strobes(req_strobes),
    .rsp_resp(rsp_resp),
    .rsp_rdata(rsp_rdata),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .engine_busy(engine_busy),
    .page_start(|page_start),
    .block_dropped(|block_dropped),
    .status_sent(status_sent),
    .status_word(status_word),
    .enable(enable),
    .row_words(row_words),
    .key_sel(key_sel),
    .key_drop_enable(key_drop_enable),
    .irq_pending(irq_pending)
  );

  dse_top_axi u_axi (
    .ctrl_clk(ctrl_clk),
    .ctrl_rst_n(ctrl_sync_n),
    .core_rst_n(port_rst_n),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .irq_pending(irq_pending),
    .req_toggle(req_toggle),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_write(req_write),
    .req_strobes(req_strobes),
    .rsp_resp(rsp_resp),
    .rsp_rdata(rsp_rdata)
  );

endmodule
