// Setup has handed the levels to the decoder when the differences end

module setup_levels_check (
  input clk,
  input scan_en,
  input core_rst_n,
  input \u_setup.diff_done ,
  input \u_setup.lvl_done ,
  input \u_setup.lvl_load ,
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

  // take the decoder's finish as proved by decoder_finish_check
  always @* begin
    if (started && core_rst_n) begin
      assume (!\u_decoder.finish || \u_decoder.active );
    end
  end

  always @* begin
    if (started && core_rst_n) begin
      assert (!\u_setup.diff_done || \u_setup.lvl_done || \u_setup.lvl_load );
    end
  end

  // show that the differences end under these assumptions
  always @* begin
    if (started && core_rst_n) begin
      cover (\u_setup.diff_done );
    end
  end

endmodule
