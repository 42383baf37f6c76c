// two registers: q_out is constrained by the SDC that names it, late_out only in the full one
module tiny (input clk, input d, output q_out, output late_out);
  wire q0, q1;
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(d), .QN(q0));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(q0), .QN(q1));
  BUFx2_ASAP7_75t_R b0 (.A(q0), .Y(q_out));
  BUFx2_ASAP7_75t_R b1 (.A(q1), .Y(late_out));
endmodule
