// Lane constant bank

module dmt_setup_bank (
  input           clk,
  input           scan_en,
  input           copy,
  input           write,
  input  [4:0]    word,
  input  [383:0]  position,
  input  [191:0]  direction,
  input  [31:0]   scale,
  input  [31:0]   bias,
  input  [2:0]    flip,
  input  [2:0]    level,
  input  [31:0]   diff32,
  input  [15:0]   diff16,
  output [1605:0] constants
);

  // The bank holds its bits inverted because the library's flip-flops have
  // only an inverted output. Held this way they drive the lane, and take the
  // working set's inverted outputs, without an inverter per bit.

  // copy the input fields in one cycle
  wire clk_copy;

  dmt_clock_gate u_gate_copy (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (clk_copy)
  );

  reg  [383:0] bank_position_n;
  reg  [191:0] bank_direction_n;
  reg  [31:0]  bank_scale_n;
  reg  [31:0]  bank_bias_n;
  reg  [2:0]   bank_flip_n;
  reg  [2:0]   bank_level_n;

  always @(posedge clk_copy) begin
    bank_position_n <= ~position;
    bank_direction_n <= ~direction;
    bank_scale_n <= ~scale;
    bank_bias_n <= ~bias;
    bank_flip_n <= ~flip;
    bank_level_n <= ~level;
  end

  // Word n holds component n mod 4 of E1, E2, G0, G1 and G2 in turn, with
  // the FP16 component of F1, F2, H0, H1 and H2 that arrives beside it.
  // Each word has its own gate, so the FMA output is the only data source.
  wire [639:0] bank_diff32_n;
  wire [319:0] bank_diff16_n;

  genvar n;
  generate
    for (n = 0; n < 20; n = n + 1) begin : g_word
      wire        clk_word;
      reg  [31:0] value32_n;
      reg  [15:0] value16_n;

      dmt_clock_gate u_gate_word (
        .clk         (clk),
        .enable      (write & (word == n)),
        .test_enable (scan_en),
        .gated_clk   (clk_word)
      );

      always @(posedge clk_word) begin
        value32_n <= ~diff32;
        value16_n <= ~diff16;
      end

      assign bank_diff32_n[32*n +: 32] = value32_n;
      assign bank_diff16_n[16*n +: 16] = value16_n;
    end
  endgenerate

  // assemble the layout
  assign constants = ~{
    bank_level_n,
    bank_flip_n,
    bank_bias_n,
    bank_scale_n,
    bank_diff16_n[319:128],
    bank_diff32_n[639:256],
    bank_diff16_n[127:0],
    bank_diff32_n[255:0],
    bank_direction_n,
    bank_position_n
  };

endmodule
