module dse_lane_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [DEPTH-1:0]   write_hot;
  logic [DEPTH-1:0]   read_hot;
  logic [WIDTH-1:0]   entry_masked [DEPTH];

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

    assign entry_masked[i] = {WIDTH{read_hot[i]}} & entry;
  end

  // one-hot pointers with a lap bit each, so that a late pop only turns the read pointer
  logic write_lap;
  logic read_lap;
  logic same_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_hot <= DEPTH'(1);
      read_hot <= DEPTH'(1);
      write_lap <= 1'b0;
      read_lap <= 1'b0;
    end else begin
      if (push) begin
        write_hot <= {write_hot[DEPTH-2:0], write_hot[DEPTH-1]};
        write_lap <= write_lap ^ write_hot[DEPTH-1];
      end
      if (pop) begin
        read_hot <= {read_hot[DEPTH-2:0], read_hot[DEPTH-1]};
        read_lap <= read_lap ^ read_hot[DEPTH-1];
      end
    end
  end

  assign same_slot = (write_hot == read_hot);
  assign full = same_slot && (write_lap != read_lap);
  assign head_valid = !(same_slot && (write_lap == read_lap));

  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | entry_masked[i];
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) !(push) || (!full))
    else $error("fifo overflow");
  assert property (@(posedge clk) disable iff (!rst_n) !(pop) || (head_valid))
    else $error("fifo underflow");
  assert property (@(posedge clk) disable iff (!rst_n) $onehot(write_hot) && $onehot(read_hot))
    else $error("fifo pointer not one-hot");

endmodule
