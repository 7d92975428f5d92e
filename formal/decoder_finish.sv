// The decoder finishes only while a decode is active

module decoder_finish_check (
  input clk,
  input scan_en,
  input core_rst_n,
  input \u_decoder.finish ,
  input \u_decoder.active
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

  always @* begin
    if (started && core_rst_n) begin
      assert (!\u_decoder.finish || \u_decoder.active );
    end
  end

endmodule
