// Reset synchronizer

module dmt_reset_sync (
  input  clk,
  input  arst_n,
  input  scan_en,
  input  scan_in,
  output rst_n
);

  // Each cell stores the complement of D on QN. The first stage is preset
  // (QN high) and the second cleared (QN low) while arst_n is low, so QN of
  // the first feeds D of the second with no logic between the stages.
  wire first_d;
  wire first_qn;
  wire second_qn;

  // select scan data ahead of the first stage
  assign first_d = scan_en ? scan_in : 1'b1;

  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (first_d),
    .RESETN (arst_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (arst_n),
    .QN     (second_qn)
  );

  assign rst_n = second_qn;

endmodule
