module dse_filter_term (
  input  logic         clk,
  input  logic [255:0] row,
  input  logic [10:0]  cfg,
  input  logic [63:0]  constant,
  output logic         result
);

  logic [4:0]  offset;
  logic [1:0]  width;
  logic        signed_compare;
  logic [2:0]  op;

  assign offset = cfg[4:0];
  assign width = cfg[6:5];
  assign signed_compare = cfg[7];
  assign op = cfg[10:8];

  // word select, registered ahead of the byte select and extension
  logic [63:0] word;
  logic [63:0] word_q;

  assign word = row[64*offset[4:3] +: 64];

  always_ff @(posedge clk) begin
    word_q <= word;
  end

  // field select and extension
  logic [7:0]  field_byte;
  logic [15:0] field_half;
  logic [31:0] field_quad;
  logic [63:0] field;
  logic [63:0] field_q;

  assign field_byte = word_q[8*offset[2:0] +: 8];
  assign field_half = word_q[16*offset[2:1] +: 16];
  assign field_quad = word_q[32*offset[2] +: 32];

  always_comb begin
    case (width)
      2'd0: field = {{56{signed_compare & field_byte[7]}}, field_byte};
      2'd1: field = {{48{signed_compare & field_half[15]}}, field_half};
      2'd2: field = {{32{signed_compare & field_quad[31]}}, field_quad};
      default: field = word_q;
    endcase
  end

  always_ff @(posedge clk) begin
    field_q <= field;
  end

  // compare, signed by inverting both sign bits
  logic [63:0] left;
  logic [63:0] right;
  logic        equal;
  logic        less;
  logic        outcome;

  assign left = {field_q[63] ^ signed_compare, field_q[62:0]};
  assign right = {constant[63] ^ signed_compare, constant[62:0]};
  assign equal = (left == right);
  assign less = (left < right);

  always_comb begin
    case (op)
      3'd0: outcome = equal;
      3'd1: outcome = !equal;
      3'd2: outcome = less;
      3'd3: outcome = less | equal;
      3'd4: outcome = !(less | equal);
      3'd5: outcome = !less;
      default: outcome = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    result <= outcome;
  end

endmodule
