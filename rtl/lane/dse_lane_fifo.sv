module dse_lane_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int SELECT_COPIES = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  output logic             almost_full,
  output logic             nearly_full,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [DEPTH-1:0]   write_hot;
  logic [DEPTH-1:0]   read_hot;
  logic [PTR_W-1:0]   read_index;
  logic [PTR_W-1:0]   read_step;
  logic               read_wrap;
  logic [WIDTH-1:0]   entries [DEPTH];

  // each entry clocks only when written, which saves a hold mux per bit
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    dse_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_hot[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign entries[i] = entry;
  end

  // one-hot write pointer for the entry clock gates, and a binary read pointer, so that a late pop
  // only loads a few flops
  logic write_lap;
  logic read_lap;
  logic same_slot;
  logic next_slot;
  logic next_lap;
  logic second_slot;
  logic second_lap;

  assign read_wrap = (read_index == PTR_W'(DEPTH - 1));
  assign read_step = read_wrap ? '0 : read_index + 1'b1;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      read_hot[i] = (read_index == PTR_W'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_hot <= DEPTH'(1);
      write_lap <= 1'b0;
      read_index <= '0;
      read_lap <= 1'b0;
    end else begin
      if (push) begin
        write_hot <= {write_hot[DEPTH-2:0], write_hot[DEPTH-1]};
        write_lap <= write_lap ^ write_hot[DEPTH-1];
      end
      if (pop) begin
        read_index <= read_step;
        read_lap <= read_lap ^ read_wrap;
      end
    end
  end

  // a slot match is an and-or of the one-hot pointers
  assign same_slot = |(write_hot & read_hot);
  assign next_slot = |({write_hot[DEPTH-2:0], write_hot[DEPTH-1]} & read_hot);
  assign next_lap = write_lap ^ write_hot[DEPTH-1];
  assign second_slot = |({write_hot[DEPTH-3:0], write_hot[DEPTH-1:DEPTH-2]} & read_hot);
  assign second_lap = write_lap ^ (write_hot[DEPTH-1] | write_hot[DEPTH-2]);
  assign full = same_slot && (write_lap != read_lap);
  assign almost_full = next_slot && (next_lap != read_lap);
  assign nearly_full = second_slot && (second_lap != read_lap);
  assign head_valid = !(same_slot && (write_lap == read_lap));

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

  // head word
  if (SELECT_COPIES == 0) begin : g_decoded
    always_comb begin
      head_data = '0;
      for (int i = 0; i < DEPTH; i++) begin
        head_data = head_data | ({WIDTH{read_hot[i]}} & entries[i]);
      end
    end
  end else begin : g_copied
    // a deep FIFO reads its head through one-hot copies of the read pointer, one for each
    // slice of the word and clocked only on a pop: decoded from the binary pointer, each
    // select line drove the whole word width and cost the lane 254 ps at global route. A late
    // pop still loads only the copies' clock gates.
    localparam int SLICE = WIDTH / SELECT_COPIES;

    for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_select
      logic             select_clk;
      logic [DEPTH-1:0] read_select;
      logic [SLICE-1:0] head_slice;

      dse_clock_gate u_select_gate (
        .clk(clk),
        .enable(pop || !rst_n),
        .test_enable(scan_en),
        .gated_clk(select_clk)
      );

      always_ff @(posedge select_clk) begin
        if (!rst_n) begin
          read_select <= DEPTH'(1);
        end else begin
          read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        end
      end

      always_comb begin
        head_slice = '0;
        for (int i = 0; i < DEPTH; i++) begin
          head_slice = head_slice | ({SLICE{read_select[i]}} & entries[i][copy*SLICE +: SLICE]);
        end
      end

      assign head_data[copy*SLICE +: SLICE] = head_slice;

      assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) read_select == read_hot)
        else $error("fifo read select copy apart from the read pointer");
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push) || (!full))
    else $error("fifo overflow");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pop) || (head_valid))
    else $error("fifo underflow");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot(write_hot))
    else $error("fifo write pointer not one-hot");

endmodule
