module dse_filter_regs
  import dse_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [3:0]                    cfg_key_sel,

  input  logic                          reg_valid,
  input  logic                          reg_write,
  input  logic [11:0]                   reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic [31:0]                   reg_rdata,

  output logic [NUM_TERMS-1:0][10:0]    term_cfg,
  output logic [NUM_TERMS-1:0][63:0]    term_const,
  output logic [TABLE_ENTRIES-1:0]      table_bits,

  output logic [2:0]                    key_op,
  output logic                          key_signed,
  output logic [63:0]                   key_const,
  output logic                          key_droppable
);

  // address decode
  logic       term_space;
  logic       table_space;
  logic [3:0] term_index;
  logic [1:0] term_field;
  logic [5:0] table_index;

  assign term_space = (reg_addr[11:8] == REG_TERM_BASE[11:8]);
  assign table_space = (reg_addr[11:8] == REG_TABLE_BASE[11:8]);
  assign term_index = reg_addr[7:4];
  assign term_field = reg_addr[3:2];
  assign table_index = reg_addr[7:2];

  // term and table words, each on a clock gate opened by its write or by reset
  logic                         write;
  logic [TABLE_WORDS-1:0][31:0] table_q;

  assign write = reg_valid & reg_write;

  for (genvar n = 0; n < NUM_TERMS; n++) begin : g_term
    logic [2:0]  field_clk;
    logic [10:0] cfg_q;
    logic [31:0] low_q;
    logic [31:0] high_q;

    for (genvar f = 0; f < 3; f++) begin : g_field
      dse_clock_gate u_gate (
        .clk(clk),
        .enable(!rst_n || (write && term_space && term_index == 4'(n) && term_field == 2'(f))),
        .test_enable(scan_en),
        .gated_clk(field_clk[f])
      );
    end

    always_ff @(posedge field_clk[0]) begin
      cfg_q <= rst_n ? reg_wdata[10:0] : '0;
    end

    always_ff @(posedge field_clk[1]) begin
      low_q <= rst_n ? reg_wdata : '0;
    end

    always_ff @(posedge field_clk[2]) begin
      high_q <= rst_n ? reg_wdata : '0;
    end

    assign term_cfg[n] = cfg_q;
    assign term_const[n] = {high_q, low_q};
  end

  for (genvar i = 0; i < TABLE_WORDS; i++) begin : g_table
    logic        table_clk;
    logic [31:0] word_q;

    dse_clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || (write && table_space && table_index == 6'(i))),
      .test_enable(scan_en),
      .gated_clk(table_clk)
    );

    always_ff @(posedge table_clk) begin
      word_q <= rst_n ? reg_wdata : '1;
    end

    assign table_q[i] = word_q;
  end

  assign table_bits = table_q;

  // read data
  // index-addressed selects keep reg_addr a few mux levels from reg_rdata
  logic [31:0] term_words [64];
  logic [31:0] table_words [64];
  logic [31:0] read_value;

  for (genvar n = 0; n < 16; n++) begin : g_term_word
    if (n < NUM_TERMS) begin : g_used
      assign term_words[4*n] = 32'(term_cfg[n]);
      assign term_words[4*n+1] = term_const[n][31:0];
      assign term_words[4*n+2] = term_const[n][63:32];
    end
    else begin : g_unused
      assign term_words[4*n] = '0;
      assign term_words[4*n+1] = '0;
      assign term_words[4*n+2] = '0;
    end
    assign term_words[4*n+3] = '0;
  end

  for (genvar i = 0; i < 64; i++) begin : g_table_word
    if (i < TABLE_WORDS) begin : g_used
      assign table_words[i] = table_q[i];
    end
    else begin : g_unused
      assign table_words[i] = '0;
    end
  end

  always_comb begin
    read_value = '0;
    if (term_space) begin
      read_value = term_words[{term_index, term_field}];
    end
    else if (table_space) begin
      read_value = table_words[table_index];
    end
  end

  logic read_clk;

  dse_clock_gate u_read_gate (
    .clk(clk),
    .enable(!rst_n || reg_valid),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    reg_rdata <= rst_n ? read_value : '0;
  end

  // key term export
  logic [NUM_TERMS-1:0] term_droppable;
  logic [10:0]          key_cfg;
  logic [63:0]          key_value;
  logic                 key_empty;

  for (genvar k = 0; k < NUM_TERMS; k++) begin : g_droppable
    logic [TABLE_ENTRIES-1:0] key_false;

    for (genvar e = 0; e < TABLE_ENTRIES; e++) begin : g_entry
      assign key_false[e] = ((e >> k) % 2 == 0);
    end

    assign term_droppable[k] = !(|(table_bits & key_false));
  end

  logic [10:0] key_cfgs [16];
  logic [63:0] key_values [16];
  logic        key_empties [16];

  for (genvar k = 0; k < 16; k++) begin : g_key
    if (k < NUM_TERMS) begin : g_used
      assign key_cfgs[k] = term_cfg[k];
      assign key_values[k] = term_const[k];
      assign key_empties[k] = term_droppable[k];
    end
    else begin : g_unused
      assign key_cfgs[k] = '0;
      assign key_values[k] = '0;
      assign key_empties[k] = 1'b0;
    end
  end

  assign key_cfg = key_cfgs[cfg_key_sel];
  assign key_value = key_values[cfg_key_sel];
  assign key_empty = key_empties[cfg_key_sel];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_op <= '0;
      key_signed <= 1'b0;
      key_const <= '0;
      key_droppable <= 1'b0;
    end
    else begin
      key_op <= key_cfg[10:8];
      key_signed <= key_cfg[7];
      key_const <= key_value;
      key_droppable <= key_empty;
    end
  end

endmodule
