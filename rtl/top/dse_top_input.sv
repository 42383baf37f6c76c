module dse_top_input
  import dse_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [255:0]      in_data,
  input  logic              in_valid,
  input  logic [1:0]        in_lane,
  input  logic              in_last,
  input  logic [3:0]        in_ready,

  input  logic [2:0]        key_op,
  input  logic              key_signed,
  input  logic [63:0]       key_const,
  input  logic              key_droppable,
  input  logic              key_drop_enable,

  output logic [3:0]        early_valid,
  output logic              early_last,

  output logic [3:0]        beat_valid,
  output logic              beat_last,
  output logic [255:0]      beat_data,
  output logic              hdr_ok,
  output logic [3:0]        hdr_count_m1,
  output logic [SEQ_W-1:0]  hdr_seq,
  output logic [14:0]       hdr_beats_m1,
  output logic              hdr_len_bad,
  output logic              blk_empty,
  output logic [9:0]        blk_beats,
  output logic              blk_single,
  output logic [4:0]        blk_tail,
  output logic [13:0]       blk_dec_len,
  output logic [13:0]       blk_dec_acc,
  output logic              blk_bad,
  output logic              blk_drop
);

  // port registers
  logic [255:0] port_data;
  logic         port_valid;
  logic [1:0]   port_lane;
  logic         port_last;
  logic [3:0]   port_ready;

  always_ff @(posedge clk) begin
    port_data <= in_data;
    port_valid <= in_valid;
    port_lane <= in_lane;
    port_last <= in_last;
  end

  // in_ready as the router saw it, so that acceptance is decided after the port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= '0;
    end else begin
      port_ready <= in_ready;
    end
  end

  logic accepted;

  assign accepted = port_valid & port_ready[port_lane];

  always_comb begin
    early_valid = '0;
    early_valid[port_lane] = accepted;
  end

  assign early_last = port_last;

  // header fields
  logic [31:0] magic;
  logic [7:0]  count;
  logic [31:0] page_len;
  logic        count_ok;

  assign magic = port_data[31:0];
  assign count = port_data[55:48];
  assign page_len = port_data[95:64];
  assign count_ok = (count != 8'd0) & (count <= 8'(MAX_BLOCKS));

  // index fields
  logic [31:0] clen;
  logic [31:0] dlen;
  logic [10:0] clen_beats;
  logic        clen_huge;
  logic        dlen_big;

  assign clen = port_data[31:0];
  assign dlen = port_data[63:32];
  assign clen_beats = {1'b0, clen[14:5]} + 11'(|clen[4:0]);
  assign clen_huge = (|clen[31:15]) | clen_beats[10];
  assign dlen_big = (|dlen[31:14]) | (dlen[13] & (|dlen[12:0]));

  // key range against the key term, both compares in the term's signedness
  logic [63:0] sign_flip;
  logic [63:0] key_min;
  logic [63:0] key_max;
  logic [63:0] key_value;

  assign sign_flip = {key_signed, 63'd0};
  assign key_min = port_data[127:64] ^ sign_flip;
  assign key_max = port_data[191:128] ^ sign_flip;
  assign key_value = key_const ^ sign_flip;

  logic blk_len_bad;
  logic min_lt_const;
  logic min_gt_const;
  logic max_lt_const;
  logic max_gt_const;
  logic min_gt_max;

  // decode stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= early_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_last <= port_last;
    beat_data <= port_data;
    hdr_ok <= (magic == PAGE_MAGIC) & count_ok;
    hdr_count_m1 <= count[3:0] - 4'd1;
    hdr_seq <= port_data[32+SEQ_W-1:32];
    hdr_beats_m1 <= page_len[19:5] - 15'd1;
    hdr_len_bad <= (|page_len[4:0]) | (page_len[31:5] == 27'd0) | (|page_len[31:20]);
    blk_empty <= clen == 32'd0;
    blk_beats <= clen_huge ? 10'd1023 : clen_beats[9:0];
    blk_single <= (clen != 32'd0) & (clen <= 32'd32);
    blk_tail <= clen[4:0];
    blk_dec_len <= dlen_big ? 14'd8192 : dlen[13:0];
    blk_dec_acc <= dlen_big ? 14'd8193 : dlen[13:0];
    blk_len_bad <= clen_huge | dlen_big | (dlen == 32'd0);
    min_lt_const <= key_min < key_value;
    min_gt_const <= key_min > key_value;
    max_lt_const <= key_max < key_value;
    max_gt_const <= key_max > key_value;
    min_gt_max <= key_min > key_max;
  end

  // drop when the key term is false for every key in the block's range
  logic term_false;

  always_comb begin
    case (key_op)
      OP_EQ: term_false = min_gt_const | max_lt_const;
      OP_NE: term_false = ~(min_lt_const | min_gt_const | max_lt_const | max_gt_const);
      OP_LT: term_false = ~min_lt_const;
      OP_LE: term_false = min_gt_const;
      OP_GT: term_false = ~max_gt_const;
      OP_GE: term_false = max_lt_const;
      default: term_false = 1'b1;
    endcase
  end

  // a block whose minimum exceeds its maximum is kept and marks the page
  assign blk_drop = key_drop_enable & key_droppable & ~min_gt_max & ~blk_empty & term_false;
  assign blk_bad = blk_len_bad | min_gt_max;

endmodule
