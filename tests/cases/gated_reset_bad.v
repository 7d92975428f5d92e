// Register with a synchronous reset behind a gate that the reset does not open

module bad_gate (clk, rst_n, enable, d, q);
  input clk;
  input rst_n;
  input enable;
  input d;
  output q;
  wire stage;
  wire reset_n;
  wire gated_clk;
  wire next;
  wire q_n;

  DFFASRHQNx1_ASAP7_75t_L u_first (.CLK(clk), .D(1'b0), .RESETN(1'b1), .SETN(rst_n), .QN(stage));
  DFFASRHQNx1_ASAP7_75t_L u_second (.CLK(clk), .D(stage), .RESETN(rst_n), .SETN(1'b1), .QN(reset_n));
  ICGx2_ASAP7_75t_L u_gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
  AND2x2_ASAP7_75t_L u_and (.A(d), .B(reset_n), .Y(next));
  DFFHQNx1_ASAP7_75t_L u_state (.CLK(gated_clk), .D(next), .QN(q_n));
  INVx1_ASAP7_75t_L u_out (.A(q_n), .Y(q));
endmodule
