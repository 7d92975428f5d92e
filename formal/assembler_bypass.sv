// No store read meets a queued or incoming write of its address

module assembler_bypass_check (
  input       clk,
  input       scan_en,
  input       core_rst_n,
  input [7:0] \u_assembler.delay_valid ,
  input       \u_assembler.hit0 ,
  input       \u_assembler.hit1 ,
  input       \u_assembler.hit_incoming
);

  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  // start from a core reset in functional mode
  always @* begin
    assume (!scan_en);
    if (!started) begin
      assume (!core_rst_n);
    end
  end

  wire read_valid = \u_assembler.delay_valid [7];

  always @* begin
    if (started && read_valid) begin
      assert (!\u_assembler.hit0 );
      assert (!\u_assembler.hit1 );
      assert (!\u_assembler.hit_incoming );
    end
  end

endmodule
