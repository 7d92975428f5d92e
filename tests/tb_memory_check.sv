// Height-store enable check

module tb_height_bank_check (
  input clk,
  input ce_in
);
  import tb_pkg::*;

  always @(posedge clk) begin
    if (memories_idle && ce_in)
      fail($sformatf("%m: height-store bank enabled while the block is idle"));
  end

endmodule

// Watch every height-store bank at its macro pins, which the RTL and the
// netlists share
bind fakeram7_128x64 tb_height_bank_check u_enable_check (
  .clk   (clk),
  .ce_in (ce_in)
);
