module dse_filter_eval
  import dse_pkg::*;
#(
  parameter int ROW_QUEUE_DEPTH = 8
)
(
  input  logic                                                clk,
  input  logic                                                rst_n,

  input  logic [NUM_TERMS-1:0][10:0]                          term_cfg,
  input  logic [NUM_TERMS-1:0][63:0]                          term_const,
  input  logic [TABLE_ENTRIES-1:0]                            table_bits,

  input  logic [NUM_LANES-1:0]                                head_valid,
  input  logic [NUM_LANES-1:0][255:0]                         head_data,
  input  logic [NUM_LANES-1:0][$clog2(ROW_QUEUE_DEPTH)-1:0]   head_tag,
  output logic [NUM_LANES-1:0]                                head_take,

  output logic [NUM_LANES-1:0]                                decide_valid,
  output logic [$clog2(ROW_QUEUE_DEPTH)-1:0]                  decide_tag,
  output logic                                                decide_pass
);

  localparam int TAG_W = $clog2(ROW_QUEUE_DEPTH);
  localparam int LANE_W = $clog2(NUM_LANES);

  // each lane owns every fourth cycle of the shared terms, which is enough
  // because a lane completes a row head at most once in four cycles
  logic [LANE_W-1:0] turn;
  logic              take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end
    else begin
      turn <= turn + LANE_W'(1);
    end
  end

  assign take = head_valid[turn];

  always_comb begin
    head_take = '0;
    head_take[turn] = take;
  end

  // lane select, kept as one-hot rings of the turn in one copy per 32 row
  // bits, so that no select line drives more than 32 mux bits
  localparam int SELECT_COPIES = 8;

  logic [SELECT_COPIES-1:0][NUM_LANES-1:0] select;
  logic [255:0]                            row_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < SELECT_COPIES; c++) begin
        select[c] <= NUM_LANES'(1);
      end
    end
    else begin
      for (int c = 0; c < SELECT_COPIES; c++) begin
        select[c] <= {select[c][NUM_LANES-2:0], select[c][NUM_LANES-1]};
      end
    end
  end

  always_comb begin
    row_head = '0;
    for (int c = 0; c < SELECT_COPIES; c++) begin
      for (int n = 0; n < NUM_LANES; n++) begin
        row_head[32*c +: 32] = row_head[32*c +: 32] | (head_data[n][32*c +: 32] & {32{select[c][n]}});
      end
    end
  end

  // word stage, field stage, then compare stage
  logic                 word_valid;
  logic [LANE_W-1:0]    word_lane;
  logic [TAG_W-1:0]     word_tag;
  logic                 field_valid;
  logic [LANE_W-1:0]    field_lane;
  logic [TAG_W-1:0]     field_tag;
  logic                 term_valid;
  logic [LANE_W-1:0]    term_lane;
  logic [TAG_W-1:0]     term_tag;
  logic [NUM_TERMS-1:0] term_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      field_valid <= 1'b0;
      term_valid <= 1'b0;
    end
    else begin
      word_valid <= take;
      field_valid <= word_valid;
      term_valid <= field_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_lane <= turn;
    word_tag <= head_tag[turn];
    field_lane <= word_lane;
    field_tag <= word_tag;
    term_lane <= field_lane;
    term_tag <= field_tag;
  end

  for (genvar t = 0; t < NUM_TERMS; t++) begin : g_term
    dse_filter_term u_term (
      .clk(clk),
      .row(row_head),
      .cfg(term_cfg[t]),
      .constant(term_const[t]),
      .result(term_bits[t])
    );
  end

  // table lookup, written into the lane's row queue
  assign decide_pass = table_bits[term_bits];
  assign decide_tag = term_tag;

  always_comb begin
    decide_valid = '0;
    decide_valid[term_lane] = term_valid;
  end

endmodule
