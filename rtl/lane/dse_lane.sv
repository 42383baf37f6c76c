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

  localparam int LINK_W = 150;
  localparam int CMD_W = 128 + 5 + 1 + 16 + 14 + 1 + 14 + 1 + 1 + DESC_W + 1;
  localparam int OUT_DEPTH = 12;

  // chains are stitched by the flow
  assign scan_out = '0;

  // row length, registered at the port
  logic [5:0] row_len;

  always_ff @(posedge clk) begin
    row_len <= cfg_row_len;
  end

  // link buffer, with the descriptor of an end word in its data field
  logic              link_full;
  logic              link_almost_full;
  logic              link_nearly_full;
  logic              link_accept;
  logic              link_push;
  logic [LINK_W-1:0] link_in;
  logic              link_valid;
  logic [LINK_W-1:0] link_word;
  logic              link_pop;

  // block framing at the input: a first or end word while a block is open cuts that block, and a
  // word outside a block that is not a first word is dropped; both mark the page through the bad
  // bit of its end word
  logic              block_open;
  logic              link_bad;
  logic              link_cut;
  logic              link_stray;
  logic [DESC_W-1:0] end_desc;

  assign link_accept = lnk_valid && lnk_ready;
  assign link_cut = block_open && (lnk_first || lnk_end);
  assign link_stray = !block_open && !lnk_first && !lnk_end;
  assign link_push = link_accept && !link_stray;
  assign end_desc = lnk_desc | (DESC_W'(link_bad || link_cut) << DESC_BAD_BIT);
  assign link_in = {link_cut, lnk_end, lnk_last, lnk_bytes, lnk_dec_len, lnk_end ? 128'(end_desc) : lnk_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_open <= 1'b0;
      link_bad <= 1'b0;
    end else if (link_accept) begin
      block_open <= (lnk_first || block_open) && !lnk_last && !lnk_end;
      link_bad <= !lnk_end && (link_bad || link_cut || link_stray);
    end
  end

  // the link word is registered before the FIFO: the entry clock gates are clocked well ahead of
  // the port registers, and an enable decoded from the lnk_ ports missed setup at them
  logic              stage_push;
  logic [LINK_W-1:0] stage_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_push <= 1'b0;
    end else begin
      stage_push <= link_push;
    end
  end

  always_ff @(posedge clk) begin
    stage_word <= link_in;
  end

  // ready leaves a register, and counts the staged word and the one taken now but ignores the pop
  // of the same cycle, to keep the parser off the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnk_ready <= 1'b0;
    end else begin
      lnk_ready <= !link_full && !(link_almost_full && (stage_push || link_push))
                   && !(link_nearly_full && stage_push && link_push);
    end
  end

  dse_lane_fifo #(
    .WIDTH(LINK_W),
    .DEPTH(32),
    .SELECT_COPIES(6)
  ) u_link_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(stage_push),
    .push_data(stage_word),
    .full(link_full),
    .almost_full(link_almost_full),
    .nearly_full(link_nearly_full),
    .pop(link_pop),
    .head_valid(link_valid),
    .head_data(link_word)
  );

  // sequence parser
  logic              parse_valid;
  logic              parse_full;
  logic [127:0]      parse_lits;
  logic [4:0]        parse_lit_count;
  logic              parse_match;
  logic [15:0]       parse_offset;
  logic [13:0]       parse_match_len;
  logic              parse_block_first;
  logic [13:0]       parse_dec_len;
  logic              parse_block_last;
  logic              parse_page_end;
  logic [DESC_W-1:0] parse_desc;
  logic              parse_bad;

  dse_lane_parser u_parser (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .link_valid(link_valid),
    .link_word(link_word),
    .link_pop(link_pop),
    .cmd_valid(parse_valid),
    .cmd_full(parse_full),
    .cmd_lits(parse_lits),
    .cmd_lit_count(parse_lit_count),
    .cmd_match(parse_match),
    .cmd_offset(parse_offset),
    .cmd_match_len(parse_match_len),
    .cmd_block_first(parse_block_first),
    .cmd_dec_len(parse_dec_len),
    .cmd_block_last(parse_block_last),
    .cmd_page_end(parse_page_end),
    .cmd_desc(parse_desc),
    .cmd_bad(parse_bad)
  );

  // command queue
  logic [CMD_W-1:0]  cmd_in;
  logic [CMD_W-1:0]  cmd_word;
  logic              cmd_valid;
  logic              cmd_pop;
  logic [127:0]      cmd_lits;
  logic [4:0]        cmd_lit_count;
  logic              cmd_match;
  logic [15:0]       cmd_offset;
  logic [13:0]       cmd_match_len;
  logic              cmd_block_first;
  logic [13:0]       cmd_dec_len;
  logic              cmd_block_last;
  logic              cmd_page_end;
  logic [DESC_W-1:0] cmd_desc;
  logic              cmd_bad;

  assign cmd_in = {parse_bad, parse_desc, parse_page_end, parse_block_last, parse_dec_len,
                   parse_block_first, parse_match_len, parse_offset, parse_match,
                   parse_lit_count, parse_lits};
  assign {cmd_bad, cmd_desc, cmd_page_end, cmd_block_last, cmd_dec_len,
          cmd_block_first, cmd_match_len, cmd_offset, cmd_match,
          cmd_lit_count, cmd_lits} = cmd_word;

  dse_lane_fifo #(
    .WIDTH(CMD_W),
    .DEPTH(4)
  ) u_cmd_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(parse_valid && !parse_full),
    .push_data(cmd_in),
    .full(parse_full),
    .almost_full(),
    .nearly_full(),
    .pop(cmd_pop),
    .head_valid(cmd_valid),
    .head_data(cmd_word)
  );

  // copy plan
  logic              word_taken;
  logic              step_valid;
  logic [13:0]       step_dest;
  logic [4:0]        step_count;
  logic [4:0]        step_decoded;
  logic [4:0]        step_lit_count;
  logic [127:0]      step_lits;
  logic              step_near;
  logic              step_far;
  logic [15:0]       step_offset;
  logic [13:0]       step_far_back;
  logic              step_page_first;
  logic              step_block_first;
  logic              step_block_done;
  logic              step_block_last;
  logic              step_page_end;
  logic [DESC_W-1:0] step_desc;
  logic              step_bad;

  dse_lane_plan #(
    .OUT_SLOTS(OUT_DEPTH)
  ) u_plan (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_pop(cmd_pop),
    .cmd_lits(cmd_lits),
    .cmd_lit_count(cmd_lit_count),
    .cmd_match(cmd_match),
    .cmd_offset(cmd_offset),
    .cmd_match_len(cmd_match_len),
    .cmd_block_first(cmd_block_first),
    .cmd_dec_len(cmd_dec_len),
    .cmd_block_last(cmd_block_last),
    .cmd_page_end(cmd_page_end),
    .cmd_desc(cmd_desc),
    .cmd_bad(cmd_bad),
    .word_taken(word_taken),
    .step_valid(step_valid),
    .step_dest(step_dest),
    .step_count(step_count),
    .step_decoded(step_decoded),
    .step_lit_count(step_lit_count),
    .step_lits(step_lits),
    .step_near(step_near),
    .step_far(step_far),
    .step_offset(step_offset),
    .step_far_back(step_far_back),
    .step_page_first(step_page_first),
    .step_block_first(step_block_first),
    .step_block_done(step_block_done),
    .step_block_last(step_block_last),
    .step_page_end(step_page_end),
    .step_desc(step_desc),
    .step_bad(step_bad)
  );

  // copy address stage
  logic [7:0]        read_enable;
  logic [6:0]        read_row [8];
  logic              addr_valid;
  logic [5:0]        addr_base;
  logic [1:0]        addr_shift;
  logic [4:0]        addr_decoded;
  logic [4:0]        addr_lit_count;
  logic              addr_far;
  logic [2:0]        addr_rotate;
  logic [127:0]      addr_lits;
  logic [5:0]        addr_near_index [16];
  logic [15:0]       addr_near_use;
  logic [7:0]        addr_bank_sel [4];
  logic [4:0]        addr_hold_sel [4];
  logic [10:0]       addr_word;
  logic              addr_block_first;
  logic              addr_block_done;
  logic              addr_block_last;
  logic              addr_page_end;
  logic [DESC_W-1:0] addr_desc;
  logic              addr_bad;

  dse_lane_copy_address u_copy_address (
    .clk(clk),
    .rst_n(rst_n),
    .step_valid(step_valid),
    .step_dest(step_dest),
    .step_count(step_count),
    .step_decoded(step_decoded),
    .step_lit_count(step_lit_count),
    .step_lits(step_lits),
    .step_near(step_near),
    .step_far(step_far),
    .step_offset(step_offset),
    .step_far_back(step_far_back),
    .step_page_first(step_page_first),
    .step_block_first(step_block_first),
    .step_block_done(step_block_done),
    .step_block_last(step_block_last),
    .step_page_end(step_page_end),
    .step_desc(step_desc),
    .step_bad(step_bad),
    .read_enable(read_enable),
    .read_row(read_row),
    .addr_valid(addr_valid),
    .addr_base(addr_base),
    .addr_shift(addr_shift),
    .addr_decoded(addr_decoded),
    .addr_lit_count(addr_lit_count),
    .addr_far(addr_far),
    .addr_rotate(addr_rotate),
    .addr_lits(addr_lits),
    .addr_near_index(addr_near_index),
    .addr_near_use(addr_near_use),
    .addr_bank_sel(addr_bank_sel),
    .addr_hold_sel(addr_hold_sel),
    .addr_word(addr_word),
    .addr_block_first(addr_block_first),
    .addr_block_done(addr_block_done),
    .addr_block_last(addr_block_last),
    .addr_page_end(addr_page_end),
    .addr_desc(addr_desc),
    .addr_bad(addr_bad)
  );

  // window, eight banks of 128 words
  logic [63:0] read_data [8];
  logic [7:0]  write_enable;
  logic [6:0]  write_row [8];
  logic [63:0] write_data [8];

  for (genvar b = 0; b < 8; b++) begin : g_bank
    dse_sram_128x64 u_window (
      .clk(clk),
      .scan_en(scan_en),
      .wr_en(write_enable[b]),
      .wr_addr(write_row[b]),
      .wr_data(write_data[b]),
      .rd_en(read_enable[b]),
      .rd_addr(read_row[b]),
      .rd_data(read_data[b])
    );
  end

  // byte select
  logic [63:0]       done_word [2];
  logic              done_valid;
  logic [1:0]        done_count;
  logic [10:0]       done_first_word;
  logic              done_block_first;
  logic              done_block_done;
  logic              done_block_last;
  logic              done_page_end;
  logic [DESC_W-1:0] done_desc;
  logic              done_bad;

  dse_lane_copy_select u_copy_select (
    .clk(clk),
    .rst_n(rst_n),
    .addr_valid(addr_valid),
    .addr_base(addr_base),
    .addr_shift(addr_shift),
    .addr_decoded(addr_decoded),
    .addr_lit_count(addr_lit_count),
    .addr_far(addr_far),
    .addr_rotate(addr_rotate),
    .addr_lits(addr_lits),
    .addr_near_index(addr_near_index),
    .addr_near_use(addr_near_use),
    .addr_bank_sel(addr_bank_sel),
    .addr_hold_sel(addr_hold_sel),
    .addr_word(addr_word),
    .addr_block_first(addr_block_first),
    .addr_block_done(addr_block_done),
    .addr_block_last(addr_block_last),
    .addr_page_end(addr_page_end),
    .addr_desc(addr_desc),
    .addr_bad(addr_bad),
    .read_data(read_data),
    .done_word(done_word),
    .done_valid(done_valid),
    .done_count(done_count),
    .done_first_word(done_first_word),
    .done_block_first(done_block_first),
    .done_block_done(done_block_done),
    .done_block_last(done_block_last),
    .done_page_end(done_page_end),
    .done_desc(done_desc),
    .done_bad(done_bad)
  );

  // output words
  dse_lane_output #(
    .DEPTH(OUT_DEPTH)
  ) u_output (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_row_len(row_len),
    .done_word(done_word),
    .done_valid(done_valid),
    .done_count(done_count),
    .done_first_word(done_first_word),
    .done_block_first(done_block_first),
    .done_block_done(done_block_done),
    .done_block_last(done_block_last),
    .done_page_end(done_page_end),
    .done_desc(done_desc),
    .done_bad(done_bad),
    .write_enable(write_enable),
    .write_row(write_row),
    .write_data(write_data),
    .word_taken(word_taken),
    .out_valid(dec_valid),
    .out_ready(dec_ready),
    .out_data(dec_data),
    .out_end(dec_end),
    .out_nodata(dec_nodata),
    .out_desc(dec_desc)
  );

endmodule
