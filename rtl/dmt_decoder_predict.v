// Height prediction

module dmt_decoder_predict (
  input  [10:0] parent_a,
  input  [10:0] parent_b,
  input  [17:0] correction,
  input         clamp,
  output [10:0] height
);

  // The correction comes shifted by the level's shift. Add a + b + 2c in
  // one sum and halve it afterwards. Since 2c is even, this equals
  // ((a + b) >> 1) + c.
  wire [19:0] total = {9'd0, parent_a} + {9'd0, parent_b} + {correction[17], correction, 1'b0};

  // wrap or clamp to 0..2047
  wire negative = total[19];
  wire overflow = ~total[19] & (|total[18:12]);
  wire [10:0] wrapped = total[11:1];
  wire [10:0] clamped = negative ? 11'd0 : (overflow ? 11'h7ff : wrapped);

  assign height = clamp ? clamped : wrapped;

endmodule
