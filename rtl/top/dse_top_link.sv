module dse_top_link
  import dse_pkg::*;
#(
  parameter int ENTRIES = 4,
  parameter int BEAT_W = $clog2(ENTRIES + 1)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              data_write,
  input  logic [255:0]      data,
  input  logic              data_first,
  input  logic              data_last,
  input  logic [5:0]        data_bytes,
  input  logic [13:0]       data_dec_len,

  input  logic              end_write,
  input  logic [DESC_W-1:0] end_desc,

  output logic [BEAT_W-1:0] data_free,
  output logic [2:0]        end_held,

  output logic              lnk_valid,
  input  logic              lnk_ready,
  output logic [127:0]      lnk_data,
  output logic              lnk_first,
  output logic              lnk_last,
  output logic [4:0]        lnk_bytes,
  output logic [13:0]       lnk_dec_len,
  output logic              lnk_end,
  output logic [DESC_W-1:0] lnk_desc
);

  // data buffer of ENTRIES beats (a power of two), pointers wrapping
  localparam int SLOT_W = $clog2(ENTRIES);
  localparam int COUNT_W = SLOT_W + 1;

  logic [255:0]       entry_data [ENTRIES];
  logic               entry_first [ENTRIES];
  logic               entry_last [ENTRIES];
  logic [5:0]         entry_bytes [ENTRIES];
  logic [13:0]        entry_dec_len [ENTRIES];
  logic [SLOT_W-1:0]  write_slot;
  logic [SLOT_W-1:0]  read_slot;
  logic [BEAT_W-1:0]  held;
  logic               half;

  // end words wait in their own queue, each tagged with the count of data entries
  // written before it, so that it leaves after them and ahead of later ones
  logic [DESC_W-1:0] end_queue [4];
  logic [COUNT_W-1:0] end_tag [4];
  logic [1:0]        end_write_slot;
  logic [1:0]        end_read_slot;
  logic [2:0]        end_count;
  logic [COUNT_W-1:0] written;
  logic [COUNT_W-1:0] sent;

  logic       end_go;
  logic       data_go;
  logic [5:0] head_bytes;
  logic       two_words;
  logic       word_final;
  logic       pop;
  logic       end_pop;

  assign data_go = ~end_go & (held != 2'd0);
  assign head_bytes = entry_bytes[read_slot];
  assign two_words = head_bytes > 6'd16;
  assign word_final = half | ~two_words;
  assign pop = lnk_ready & data_go & word_final;
  assign end_pop = lnk_ready & end_go;

  assign data_free = BEAT_W'(ENTRIES) - held;
  assign end_held = end_count;

  // each entry has its own clock gate, written only when it takes a beat or an end word
  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_entry
    logic         entry_clk;
    logic [255:0] data_q;
    logic         first_q;
    logic         last_q;
    logic [5:0]   bytes_q;
    logic [13:0]  dec_len_q;

    dse_clock_gate u_gate (
      .clk(clk),
      .enable(data_write & (write_slot == SLOT_W'(slot))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= data;
      first_q <= data_first;
      last_q <= data_last;
      bytes_q <= data_bytes;
      dec_len_q <= data_dec_len;
    end

    assign entry_data[slot] = data_q;
    assign entry_first[slot] = first_q;
    assign entry_last[slot] = last_q;
    assign entry_bytes[slot] = bytes_q;
    assign entry_dec_len[slot] = dec_len_q;
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_end
    logic              end_clk;
    logic [DESC_W-1:0] desc_q;
    logic [COUNT_W-1:0] tag_q;

    dse_clock_gate u_gate (
      .clk(clk),
      .enable(end_write & (end_write_slot == 2'(slot))),
      .test_enable(scan_en),
      .gated_clk(end_clk)
    );

    always_ff @(posedge end_clk) begin
      desc_q <= end_desc;
      tag_q <= written;
    end

    assign end_queue[slot] = desc_q;
    assign end_tag[slot] = tag_q;
  end

  // queue state after this cycle
  logic [2:0] end_count_next;
  logic [1:0] end_read_next;
  logic [COUNT_W-1:0] sent_next;
  logic [COUNT_W-1:0] head_tag_next;

  assign end_count_next = end_count + 3'(end_write) - 3'(end_pop);
  assign end_read_next = end_read_slot + 2'(end_pop);
  assign sent_next = sent + COUNT_W'(pop);
  assign head_tag_next = (end_write & (end_write_slot == end_read_next)) ? written : end_tag[end_read_next];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      held <= '0;
      half <= 1'b0;
      written <= '0;
      sent <= '0;
      end_write_slot <= 2'd0;
      end_read_slot <= 2'd0;
      end_count <= 3'd0;
    end else begin
      if (data_write) begin
        write_slot <= write_slot + SLOT_W'(1);
        written <= written + COUNT_W'(1);
      end
      read_slot <= read_slot + SLOT_W'(pop);
      sent <= sent_next;
      held <= held + BEAT_W'(data_write) - BEAT_W'(pop);
      if (lnk_ready & data_go) begin
        half <= ~word_final;
      end
      if (end_write) begin
        end_write_slot <= end_write_slot + 2'd1;
      end
      end_read_slot <= end_read_next;
      end_count <= end_count_next;
    end
  end

  // an end word leaves once every data entry written before it has left
  logic end_go_next;

  assign end_go_next = (end_count_next != 3'd0) & (head_tag_next == sent_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_go <= 1'b0;
    end else begin
      end_go <= end_go_next;
    end
  end

  // the link word is selected by its own one-hot registers, apart from the control
  // state, to keep the wide select fan-out off the pop and in_ready paths. Each slice of
  // the word has its own copy of them: one copy spent 78 ps buffering its 128 loads on the
  // way to lanes 1 and 3 (the top's setup report). Synthesis keeps the copies apart
  // (SYNTH_KEEP_REGISTERS).
  localparam int SELECT_COPIES = 8;
  localparam int SLICE = 128 / SELECT_COPIES;

  logic [ENTRIES-1:0]   select_slot;
  logic                 select_half;
  logic [2*ENTRIES-1:0] select_next;
  logic [SLOT_W-1:0]    read_slot_next;

  assign read_slot_next = read_slot + SLOT_W'(pop);
  assign select_half = (lnk_ready & data_go) ? ~word_final : half;

  always_comb begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      select_slot[slot] = ~end_go_next & (read_slot_next == SLOT_W'(slot));
      select_next[2 * slot] = select_slot[slot] & ~select_half;
      select_next[2 * slot + 1] = select_slot[slot] & select_half;
    end
  end

  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_select
    logic [2*ENTRIES-1:0] word_select;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_select <= '0;
      end else begin
        word_select <= select_next;
      end
    end

    always_comb begin
      lnk_data[copy*SLICE +: SLICE] = '0;
      for (int slot = 0; slot < ENTRIES; slot++) begin
        lnk_data[copy*SLICE +: SLICE] = lnk_data[copy*SLICE +: SLICE]
                                      | ({SLICE{word_select[2 * slot]}} & entry_data[slot][copy*SLICE +: SLICE])
                                      | ({SLICE{word_select[2 * slot + 1]}} & entry_data[slot][128 + copy*SLICE +: SLICE]);
      end
    end
  end

  assign lnk_valid = end_go | data_go;
  assign lnk_first = ~end_go & ~half & entry_first[read_slot];
  assign lnk_last = ~end_go & word_final & entry_last[read_slot];
  assign lnk_bytes = end_go ? 5'd0 : (word_final ? 5'(head_bytes - (half ? 6'd16 : 6'd0)) : 5'd16);
  assign lnk_dec_len = end_go ? 14'd0 : entry_dec_len[read_slot];
  assign lnk_end = end_go;
  assign lnk_desc = end_go ? end_queue[end_read_slot] : '0;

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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) data_write |-> ((held != BEAT_W'(ENTRIES)) | pop));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) end_write |-> ((end_count != 3'd4) | end_pop));

endmodule
