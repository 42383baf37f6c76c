module dse_top_context
  import dse_pkg::*;
#(
  parameter int FREE_W = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              enable,

  input  logic              early_valid,
  input  logic              early_last,
  input  logic              beat_valid,
  input  logic              beat_last,
  input  logic              hdr_ok,
  input  logic [3:0]        hdr_count_m1,
  input  logic [SEQ_W-1:0]  hdr_seq,
  input  logic [14:0]       hdr_beats_m1,
  input  logic              hdr_len_bad,
  input  logic              blk_empty,
  input  logic [9:0]        blk_beats,
  input  logic              blk_single,
  input  logic [4:0]        blk_tail,
  input  logic [13:0]       blk_dec_len,
  input  logic [13:0]       blk_dec_acc,
  input  logic              blk_bad,
  input  logic              blk_drop,

  input  logic [FREE_W-1:0] data_free,
  input  logic [2:0]        end_free,
  output logic              ready,

  output logic              data_write,
  output logic              data_first,
  output logic              data_last,
  output logic [5:0]        data_bytes,
  output logic [13:0]       data_dec_len,

  output logic              end_write,
  output logic [SEQ_W-1:0]  end_seq,
  output logic [DROP_W-1:0] end_drops,
  output logic              end_bad,
  output logic [17:0]       end_dec_sum,
  output logic [13:0]       end_dec_add,
  output logic [9:0]        end_beats_add,
  output logic [14:0]       end_received,
  output logic [14:0]       end_expected,
  output logic [14:0]       end_header,

  output logic              page_start,
  output logic              block_dropped
);

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_INDEX = 2'd1;
  localparam logic [1:0] PHASE_DATA = 2'd2;
  localparam logic [1:0] PHASE_DISCARD = 2'd3;

  logic [1:0]        phase;
  logic [3:0]        count_m1;
  logic [3:0]        index_seen;
  logic [4:0]        stored;
  logic [4:0]        read_index;
  logic [15:0]       read_select;
  logic              block_valid;
  logic [9:0]        block_left;
  logic              block_first;
  logic [4:0]        block_tail;
  logic [13:0]       block_dec_len;
  logic              block_drop;
  logic [SEQ_W-1:0]  seq;
  logic [DROP_W-1:0] drops;
  logic              bad;
  logic [14:0]       received;
  logic [14:0]       expected_m1;
  logic [14:0]       header_m1;
  logic [17:0]       dec_sum;

  // kept and dropped blocks in index order, empty blocks left out
  logic [30:0]       block_table [MAX_BLOCKS];

  logic take_header;
  logic take_index;
  logic take_data;

  assign take_header = beat_valid & (phase == PHASE_IDLE);
  assign take_index = beat_valid & (phase == PHASE_INDEX);
  assign take_data = beat_valid & (phase == PHASE_DATA);

  // index beat
  logic [14:0]       expected_next;
  logic [17:0]       dec_sum_next;
  logic              bad_next;
  logic [DROP_W-1:0] drops_next;
  logic              index_final;
  logic              index_final_next;
  logic [4:0]        stored_next;
  logic [30:0]       index_entry;

  assign expected_next = expected_m1 + 15'(blk_beats);
  assign dec_sum_next = dec_sum + 18'(blk_dec_acc);
  assign bad_next = bad | blk_bad | blk_empty;
  assign drops_next = drops + DROP_W'(blk_drop);
  assign index_final_next = (index_seen + 4'd1) == count_m1;
  assign stored_next = stored + {4'd0, ~blk_empty};
  assign index_entry = {blk_single, blk_drop, blk_dec_len, blk_tail, blk_beats};

  // data beat
  logic block_end;

  assign data_write = take_data & block_valid & ~block_drop;
  assign data_first = block_first;
  assign data_last = block_end | beat_last;
  assign data_bytes = (block_end & (|block_tail)) ? {1'b0, block_tail} : 6'd32;
  assign data_dec_len = block_dec_len;

  // next block
  logic [30:0] read_entry;
  logic [30:0] load_entry;
  logic        enter_data;
  logic        advance;
  logic        next_exists;

  // one-hot read select, so that the table read is a single and-or level
  always_comb begin
    read_entry = '0;
    for (int entry = 0; entry < MAX_BLOCKS; entry++) begin
      read_entry = read_entry | (block_table[entry] & {31{read_select[entry]}});
    end
  end

  assign load_entry = (stored == 5'd0) ? index_entry : read_entry;
  assign enter_data = take_index & index_final & ~beat_last;
  assign advance = take_data & block_valid & block_end;
  assign next_exists = read_index < stored;

  // page end, where an index beat's own lengths are added in the next stage
  assign end_write = beat_valid & beat_last & (phase != PHASE_DISCARD) & ((phase != PHASE_IDLE) | hdr_ok);

  always_comb begin
    end_seq = seq;
    end_drops = drops;
    end_bad = bad;
    end_dec_sum = dec_sum;
    end_dec_add = '0;
    end_beats_add = '0;
    end_received = received;
    end_expected = expected_m1;
    end_header = header_m1;
    if (phase == PHASE_IDLE) begin
      end_seq = hdr_seq;
      end_drops = '0;
      end_bad = hdr_len_bad;
      end_dec_sum = 18'd0;
      end_received = 15'd0;
      end_expected = 15'(hdr_count_m1) + 15'd1;
      end_header = hdr_beats_m1;
    end else if (phase == PHASE_INDEX) begin
      end_drops = drops_next;
      end_bad = bad_next;
      end_dec_add = blk_dec_acc;
      end_beats_add = blk_beats;
    end
  end

  logic page_open;

  assign page_open = (phase == PHASE_INDEX) | (phase == PHASE_DATA);
  assign page_start = take_header & hdr_ok;
  assign block_dropped = take_index & blk_drop;

  // phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
    end else if (beat_valid) begin
      if (beat_last) begin
        phase <= PHASE_IDLE;
      end else if (phase == PHASE_IDLE) begin
        phase <= hdr_ok ? PHASE_INDEX : PHASE_DISCARD;
      end else if (enter_data) begin
        phase <= PHASE_DATA;
      end
    end
  end

  // page bookkeeping, clocked only by this lane's header and index beats, with the
  // registered phase telling the two apart so that the beat decode stays off the selects
  logic page_clk;

  dse_clock_gate u_page_gate (
    .clk(clk),
    .enable(page_start | take_index),
    .test_enable(scan_en),
    .gated_clk(page_clk)
  );

  always_ff @(posedge page_clk) begin
    if (phase == PHASE_IDLE) begin
      count_m1 <= hdr_count_m1;
      index_seen <= 4'd0;
      index_final <= hdr_count_m1 == 4'd0;
      stored <= 5'd0;
      seq <= hdr_seq;
      drops <= '0;
      bad <= hdr_len_bad;
      expected_m1 <= 15'(hdr_count_m1) + 15'd1;
      header_m1 <= hdr_beats_m1;
      dec_sum <= 18'd0;
    end else begin
      index_seen <= index_seen + 4'd1;
      index_final <= index_final_next;
      stored <= stored_next;
      drops <= drops_next;
      bad <= bad_next;
      expected_m1 <= expected_next;
      dec_sum <= dec_sum_next;
    end
  end

  logic count_clk;

  dse_clock_gate u_count_gate (
    .clk(clk),
    .enable(beat_valid),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (phase == PHASE_IDLE) begin
      received <= 15'd1;
    end else if (received != 15'h7FFF) begin
      received <= received + 15'd1;
    end
  end

  // block table entries, each behind its own clock gate
  for (genvar entry = 0; entry < MAX_BLOCKS; entry++) begin : g_entry
    logic        entry_clk;
    logic [30:0] entry_q;

    dse_clock_gate u_gate (
      .clk(clk),
      .enable(take_index & ~blk_empty & (stored[3:0] == 4'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= index_entry;
    end

    assign block_table[entry] = entry_q;
  end

  // read_index is the table entry after the current block, 0 while the index arrives
  logic read_clk;

  dse_clock_gate u_read_gate (
    .clk(clk),
    .enable(page_start | enter_data | advance),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (phase == PHASE_IDLE) begin
      read_index <= 5'd0;
      read_select <= 16'd1;
    end else begin
      read_index <= read_index + 5'd1;
      read_select <= {read_select[14:0], 1'b0};
    end
  end

  // current block, its fixed fields behind their own clock gate
  logic block_clk;

  dse_clock_gate u_block_gate (
    .clk(clk),
    .enable(enter_data | advance),
    .test_enable(scan_en),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_valid <= (phase == PHASE_INDEX) ? (stored_next != 5'd0) : next_exists;
    block_tail <= load_entry[14:10];
    block_dec_len <= load_entry[28:15];
    block_drop <= load_entry[29];
  end

  always_ff @(posedge clk) begin
    if (enter_data | advance) begin
      block_first <= 1'b1;
      block_left <= load_entry[9:0];
      block_end <= load_entry[30];
    end else if (take_data) begin
      block_first <= 1'b0;
      block_left <= block_left - 10'd1;
      block_end <= block_left == 10'd2;
    end
  end

  // every beat not yet seen here may need a buffer entry or an end slot, except the beats
  // that are sure to be header, index or discarded beats. A page can end at any beat, and
  // the two beats after its last are the next page's header and its first index beat (or
  // discarded beats, or another header), so a count that rests on the current page going
  // on stops three beats after the first beat that may be its last: the current beat when
  // it is here and not the last, else the next one.
  logic [1:0]        in_flight;
  logic [2:0]        end_need;
  logic [4:0]        index_left;
  logic [9:0]        page_left;
  logic [2:0]        page_cap;
  logic [2:0]        sure_free;
  logic              data_ok;
  logic              end_ok;

  assign in_flight = 2'(early_valid) + 2'(beat_valid) + 2'(ready);
  assign end_need = 3'(early_valid & early_last) + 3'(beat_valid & beat_last) + 3'(ready) + 3'd1;
  assign index_left = {1'b0, count_m1} - {1'b0, index_seen} + 5'd1;
  assign page_left = (phase == PHASE_INDEX) ? {5'd0, index_left} : block_left;
  assign page_cap = (beat_valid & ~beat_last) ? 3'd4 : 3'd3;

  always_comb begin
    case (phase)
      PHASE_IDLE: sure_free = 3'd2;
      PHASE_DISCARD: sure_free = 3'd3;
      default: begin
        if ((phase == PHASE_DATA) & ~(block_valid & block_drop)) begin
          sure_free = 3'd0;
        end else if (page_left >= 10'(page_cap)) begin
          sure_free = page_cap;
        end else begin
          sure_free = page_left[2:0];
        end
      end
    endcase
  end

  assign data_ok = 5'(in_flight) + 5'd1 <= 5'(sure_free) + 5'(data_free);
  assign end_ok = end_need <= end_free;

  // while disabled only an open page goes on, one beat at a time so that none lands in IDLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= data_ok & end_ok & (enable | ((phase != PHASE_IDLE) & (in_flight == 2'd0)));
    end
  end

  // one end word for every opened page
  // assertions hold only once reset has acted on two edges: gate-level runs start from any
  // state, and a value that $past reads at the first edge is still that state
  logic reset_early = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_early <= 1'b1;
      reset_seen <= reset_early;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) end_write |-> ((phase == PHASE_INDEX) | (phase == PHASE_DATA) | page_start));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (beat_valid & beat_last & page_open) |-> end_write);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) page_start |-> (phase == PHASE_IDLE));

endmodule
