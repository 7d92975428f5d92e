// Kit cells and macros as black boxes

(* blackbox *)
module ICGx2_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
endmodule

(* blackbox *)
module DFFASRHQNx1_ASAP7_75t_L (
  input  CLK,
  input  D,
  input  RESETN,
  input  SETN,
  output QN
);
endmodule

(* blackbox *)
module fakeram7_128x64 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [6:0]  addr_in,
  input  [63:0] wd_in,
  input  [63:0] w_mask_in,
  output [63:0] rd_out
);
endmodule

(* blackbox *)
module fakeram_256x128 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [127:0] wd_in,
  input  [127:0] w_mask_in,
  output [127:0] rd_out
);
endmodule
