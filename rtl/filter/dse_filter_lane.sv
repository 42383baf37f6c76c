module dse_filter_lane
  import dse_pkg::*;
#(
  parameter int ROW_QUEUE_DEPTH = 8
)
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic [4:0]                         row_last_index,

  input  logic                               dec_valid,
  output logic                               dec_ready,
  input  logic [63:0]                        dec_data,
  input  logic                               dec_end,
  input  logic                               dec_nodata,
  input  logic [DESC_W-1:0]                  dec_desc,

  output logic                               head_valid,
  output logic [255:0]                       head_data,
  output logic [$clog2(ROW_QUEUE_DEPTH)-1:0] head_tag,
  input  logic                               head_take,

  input  logic                               decide_valid,
  input  logic [$clog2(ROW_QUEUE_DEPTH)-1:0] decide_tag,
  input  logic                               decide_pass,

  input  logic                               slot_ready,
  output logic                               slot_valid,
  output logic [63:0]                        slot_data,

  output logic                               status_valid,
  output logic [DESC_W-1:0]                  status_desc,
  output logic [8:0]                         status_rows,
  input  logic                               status_take
);

  localparam int TAG_W = $clog2(ROW_QUEUE_DEPTH);
  localparam int STATUS_DEPTH = 2;
  localparam int STATUS_W = $clog2(STATUS_DEPTH);

  // input acceptance and row framing
  logic                ready_q;
  logic                accept;
  logic                accept_data;
  logic                accept_open;
  logic                accept_end;
  logic [4:0]          frame_count;
  logic                frame_last;
  logic [7:0]          accept_word_ptr;
  logic [TAG_W:0]      accept_tag_ptr;
  logic [STATUS_W:0]   accept_status_ptr;
  logic [TAG_W-1:0]    accept_tag;

  assign accept = dec_valid & ready_q;
  assign accept_data = accept & !dec_nodata;
  assign accept_open = accept & (frame_count == 5'd0);
  assign accept_end = accept & dec_end;
  assign frame_last = (frame_count == row_last_index);
  assign accept_tag = accept_tag_ptr[TAG_W-1:0] - TAG_W'(frame_count != 5'd0);
  assign dec_ready = ready_q & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= '0;
      accept_word_ptr <= '0;
      accept_tag_ptr <= '0;
      accept_status_ptr <= '0;
    end
    else begin
      if (accept) begin
        if (dec_nodata || dec_end || frame_last) begin
          frame_count <= '0;
        end
        else begin
          frame_count <= frame_count + 5'd1;
        end
      end
      accept_word_ptr <= accept_word_ptr + 8'(accept_data);
      accept_tag_ptr <= accept_tag_ptr + (TAG_W+1)'(accept_open);
      accept_status_ptr <= accept_status_ptr + (STATUS_W+1)'(accept_end);
    end
  end

  // input register
  logic                in_valid;
  logic [63:0]         in_data;
  logic                in_end;
  logic                in_nodata;
  logic [DESC_W-1:0]   in_desc;
  logic [4:0]          in_index;
  logic                in_frame_last;
  logic [TAG_W-1:0]    in_tag;
  logic [6:0]          in_address;
  logic [STATUS_W-1:0] in_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end
    else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= dec_data;
    in_end <= dec_end;
    in_nodata <= dec_nodata;
    in_desc <= dec_desc;
    in_index <= frame_count;
    in_frame_last <= frame_last;
    in_tag <= accept_tag;
    in_address <= accept_word_ptr[6:0];
    in_status <= accept_status_ptr[STATUS_W-1:0];
  end

  logic                in_word;
  logic                in_close;
  logic [5:0]          close_length;

  assign in_word = in_valid & !in_nodata;
  assign in_close = in_valid & (in_end | in_frame_last);
  assign close_length = in_nodata ? {1'b0, in_index} : {1'b0, in_index} + 6'd1;

  // row head capture, on gated clocks because each word loads once a row
  logic [2:0][63:0]    capture;
  logic [2:0]          capture_clk;
  logic                head_load;
  logic                head_clk;

  assign head_load = in_word & (in_index == 5'd3);

  for (genvar i = 0; i < 3; i++) begin : g_capture
    logic [63:0] word_q;

    dse_clock_gate u_gate (
      .clk(clk),
      .enable(in_word && in_index == 5'(i)),
      .test_enable(scan_en),
      .gated_clk(capture_clk[i])
    );

    always_ff @(posedge capture_clk[i]) begin
      word_q <= in_data;
    end

    assign capture[i] = word_q;
  end

  dse_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= {in_data, capture};
    head_tag <= in_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end
    else if (head_load) begin
      head_valid <= 1'b1;
    end
    else if (head_take) begin
      head_valid <= 1'b0;
    end
  end

  // row queue
  logic [ROW_QUEUE_DEPTH-1:0]      entry_closed;
  logic [ROW_QUEUE_DEPTH-1:0]      entry_decided;
  logic [ROW_QUEUE_DEPTH-1:0]      entry_pass;
  logic [ROW_QUEUE_DEPTH-1:0]      entry_complete;
  logic [ROW_QUEUE_DEPTH-1:0]      entry_evaluated;
  logic [ROW_QUEUE_DEPTH-1:0]      entry_end;
  logic [ROW_QUEUE_DEPTH-1:0][5:0] entry_length;

  logic [TAG_W:0]      row_ptr;
  logic [TAG_W-1:0]    row_index;
  logic                row_ready;
  logic                row_pass;
  logic                row_pop;

  assign row_index = row_ptr[TAG_W-1:0];
  assign row_ready = entry_closed[row_index] & (entry_decided[row_index] | !entry_evaluated[row_index]);
  assign row_pass = entry_complete[row_index] & entry_pass[row_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_closed <= '0;
      entry_decided <= '0;
    end
    else begin
      for (int i = 0; i < ROW_QUEUE_DEPTH; i++) begin
        if (in_close && in_tag == TAG_W'(i)) begin
          entry_closed[i] <= 1'b1;
        end
        else if (row_pop && row_index == TAG_W'(i)) begin
          entry_closed[i] <= 1'b0;
        end
        if (decide_valid && decide_tag == TAG_W'(i)) begin
          entry_decided[i] <= 1'b1;
        end
        else if (row_pop && row_index == TAG_W'(i)) begin
          entry_decided[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ROW_QUEUE_DEPTH; i++) begin
      if (in_close && in_tag == TAG_W'(i)) begin
        entry_length[i] <= close_length;
        entry_complete[i] <= !in_nodata & in_frame_last;
        entry_evaluated[i] <= (close_length >= 6'd4);
        entry_end[i] <= in_end;
      end
      if (decide_valid && decide_tag == TAG_W'(i)) begin
        entry_pass[i] <= decide_pass;
      end
    end
  end

  // row buffer
  logic [7:0]          read_ptr;
  logic                read_issue;
  logic                read_skip;
  logic [4:0]          read_index;
  logic                read_last;
  logic [63:0]         read_data;

  dse_sram_128x64 u_buffer (
    .clk(clk),
    .scan_en(scan_en),
    .wr_en(in_word),
    .wr_addr(in_address),
    .wr_data(in_data),
    .rd_en(read_issue),
    .rd_addr(read_ptr[6:0]),
    .rd_data(read_data)
  );

  // read pipeline
  // the macro output holds its word until the slot register takes it, so a
  // read may issue in any cycle in which that word moves on
  logic                macro_valid;
  logic                slot_free;
  logic                macro_move;
  logic                macro_valid_next;
  logic                slot_valid_next;
  logic                slot_leave;
  logic                slot_valid_q;

  assign slot_leave = slot_valid_q & slot_ready;
  assign slot_free = !slot_valid_q | slot_ready;
  assign macro_move = macro_valid & slot_free;
  assign read_issue = row_ready & row_pass & (!macro_valid | slot_free);
  assign read_skip = row_ready & !row_pass;
  assign read_last = (read_index == row_last_index);
  assign row_pop = read_skip | (read_issue & read_last);
  assign macro_valid_next = read_issue | (macro_valid & !macro_move);
  assign slot_valid_next = macro_move | (slot_valid_q & !slot_ready);
  assign slot_valid = slot_valid_q & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_ptr <= '0;
      read_ptr <= '0;
      read_index <= '0;
      macro_valid <= 1'b0;
      slot_valid_q <= 1'b0;
    end
    else begin
      if (row_pop) begin
        row_ptr <= row_ptr + (TAG_W+1)'(1);
      end
      if (read_skip) begin
        read_ptr <= read_ptr + {2'b00, entry_length[row_index]};
      end
      else if (read_issue) begin
        read_ptr <= read_ptr + 8'd1;
      end
      if (read_issue) begin
        read_index <= read_last ? 5'd0 : read_index + 5'd1;
      end
      macro_valid <= macro_valid_next;
      slot_valid_q <= slot_valid_next;
    end
  end

  logic                slot_clk;

  dse_clock_gate u_slot_gate (
    .clk(clk),
    .enable(macro_move),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_data <= read_data;
  end

  // page status queue
  // the descriptor is written when the page end arrives, and the row count
  // when the page's last row leaves the row queue
  logic [STATUS_DEPTH-1:0]              status_filled;
  logic [STATUS_DEPTH-1:0][1:0]         status_wait;
  logic [STATUS_DEPTH-1:0][8:0]         status_count;
  logic [STATUS_DEPTH-1:0][DESC_W-1:0]  status_word;
  logic [STATUS_W:0]                    status_fill_ptr;
  logic [STATUS_W:0]                    status_take_ptr;
  logic [8:0]                           rows_passed;
  logic                                 status_fill;
  logic [1:0]                           fill_wait;
  logic [STATUS_W-1:0]                  fill_slot;
  logic [STATUS_W-1:0]                  take_slot;

  assign status_fill = row_pop & entry_end[row_index];
  assign fill_wait = 2'(macro_valid_next) + 2'(slot_valid_next);
  assign fill_slot = status_fill_ptr[STATUS_W-1:0];
  assign take_slot = status_take_ptr[STATUS_W-1:0];

  for (genvar i = 0; i < STATUS_DEPTH; i++) begin : g_status
    logic              status_clk;
    logic [DESC_W-1:0] desc_q;

    dse_clock_gate u_gate (
      .clk(clk),
      .enable(in_valid && in_end && in_status == STATUS_W'(i)),
      .test_enable(scan_en),
      .gated_clk(status_clk)
    );

    always_ff @(posedge status_clk) begin
      desc_q <= in_desc;
    end

    assign status_word[i] = desc_q;
  end

  always_ff @(posedge clk) begin
    if (status_fill) begin
      status_count[fill_slot] <= rows_passed + 9'(read_issue);
    end
  end

  // a status waits until every word already in the read pipeline has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_filled <= '0;
      status_wait <= '0;
      status_fill_ptr <= '0;
      status_take_ptr <= '0;
      rows_passed <= '0;
    end
    else begin
      for (int i = 0; i < STATUS_DEPTH; i++) begin
        if (status_fill && fill_slot == STATUS_W'(i)) begin
          status_filled[i] <= 1'b1;
          status_wait[i] <= fill_wait;
        end
        else begin
          if (status_take && take_slot == STATUS_W'(i)) begin
            status_filled[i] <= 1'b0;
          end
          if (slot_leave && status_wait[i] != 2'd0) begin
            status_wait[i] <= status_wait[i] - 2'd1;
          end
        end
      end
      if (status_fill) begin
        status_fill_ptr <= status_fill_ptr + (STATUS_W+1)'(1);
        rows_passed <= '0;
      end
      else if (read_issue && read_last) begin
        rows_passed <= rows_passed + 9'd1;
      end
      if (status_take) begin
        status_take_ptr <= status_take_ptr + (STATUS_W+1)'(1);
      end
    end
  end

  assign status_valid = status_filled[take_slot] & (status_wait[take_slot] == 2'd0);
  assign status_desc = status_word[take_slot];
  assign status_rows = status_count[take_slot];

  // room for one more word, row and page end
  logic [7:0]          words_next;
  logic [TAG_W:0]      rows_next;
  logic [STATUS_W:0]   statuses_next;

  assign words_next = accept_word_ptr + 8'(accept_data) - read_ptr;
  assign rows_next = accept_tag_ptr + (TAG_W+1)'(accept_open) - row_ptr;
  assign statuses_next = accept_status_ptr + (STATUS_W+1)'(accept_end) - status_take_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end
    else begin
      ready_q <= !words_next[7] & !rows_next[TAG_W] & !statuses_next[STATUS_W];
    end
  end

  // decision within nine cycles of a row head
  // a reset inside the window discards the row, so the check is skipped then
  logic                       head_accept;
  logic [ROW_QUEUE_DEPTH-1:0] head_hit;
  logic [ROW_QUEUE_DEPTH-1:0] decide_hit;

  assign head_accept = accept_data & (frame_count == 5'd3);

  for (genvar i = 0; i < ROW_QUEUE_DEPTH; i++) begin : g_latency
    assign head_hit[i] = head_accept & (accept_tag == TAG_W'(i));
    assign decide_hit[i] = decide_valid & (decide_tag == TAG_W'(i));

    assert property (@(posedge clk) disable iff (!rst_n)
      !($past(head_hit[i], 9) && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
        && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7) && $past(rst_n, 8))
      || decide_hit[i] || $past(decide_hit[i], 1) || $past(decide_hit[i], 2) || $past(decide_hit[i], 3)
      || $past(decide_hit[i], 4) || $past(decide_hit[i], 5) || $past(decide_hit[i], 6)
      || $past(decide_hit[i], 7) || $past(decide_hit[i], 8));
  end

  // the shared terms take each lane's row head before the next one arrives
  assert property (@(posedge clk) disable iff (!rst_n)
    !head_load || !head_valid || head_take);

  assert property (@(posedge clk) disable iff (!rst_n)
    !(dec_valid && dec_nodata) || dec_end);

endmodule
