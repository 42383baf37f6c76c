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

  // field stage, then compare stage
  logic              field_valid;
  logic [LANE_W-1:0] field_lane;
  logic [TAG_W-1:0]  field_tag;
  logic              term_valid;
  logic [LANE_W-1:0] term_lane;
  logic [TAG_W-1:0]  term_tag;
  logic [NUM_TERMS-1:0] term_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_valid <= 1'b0;
      term_valid <= 1'b0;
    end
    else begin
      field_valid <= take;
      term_valid <= field_valid;
    end
  end

  always_ff @(posedge clk) begin
    field_lane <= turn;
    field_tag <= head_tag[turn];
    term_lane <= field_lane;
    term_tag <= field_tag;
  end

  for (genvar t = 0; t < NUM_TERMS; t++) begin : g_term
    dse_filter_term u_term (
      .clk(clk),
      .row(head_data[turn]),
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
