// Kit cell models for simulation

module ICGx2_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // Latch the enable while the clock is low. The hold branch is written out
  // because Verilator rejects a latch inferred from an incomplete branch.
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end else begin
      enable_latch = enable_latch;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module DFFASRHQNx1_ASAP7_75t_L (
  input  CLK,
  input  D,
  input  RESETN,
  input  SETN,
  output QN
);

  reg state;

  // SETN low clears QN and RESETN low sets it, ahead of the clock
  always @(posedge CLK or negedge SETN or negedge RESETN) begin
    if (!SETN) begin
      state <= 1'b0;
    end else if (!RESETN) begin
      state <= 1'b1;
    end else begin
      state <= ~D;
    end
  end

  assign QN = state;

endmodule
