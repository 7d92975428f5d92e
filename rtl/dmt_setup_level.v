// Edge length threshold count

module dmt_setup_level (
  input  [31:0]    length2,
  input  [31:0]    target,
  output reg [2:0] level
);

  // classify both operands
  wire [7:0]  length_exp = length2[30:23];
  wire [22:0] length_frac = length2[22:0];
  wire        length_nan = (&length_exp) & (|length_frac);
  wire        length_zero = length_exp == 8'd0;

  wire        target_sign = target[31];
  wire [7:0]  target_exp = target[30:23];
  wire [22:0] target_frac = target[22:0];
  wire        target_nan = (&target_exp) & (|target_frac);
  wire        target_inf = (&target_exp) & ~(|target_frac);
  wire        target_zero = target_exp == 8'd0;

  // The squared length is never negative and T times 4^k only raises the
  // exponent by 2k, so for a positive normal T the count of k in 0..4 with
  // length2 > T 4^k follows from the exponent difference: every k with 2k
  // below it counts, and k at exactly half of it counts when the length's
  // fraction is the larger. An overflow of T 4^k to infinity needs no case of
  // its own, since the exponent difference then stays below 2k.
  wire        frac_above = length_frac > target_frac;
  wire [9:0]  excess = {2'b00, length_exp} - {2'b00, target_exp};
  wire [3:0]  half_up = excess[3:0] + 4'd1;
  wire        tie = frac_above & ~excess[9] & ~excess[0] & (excess <= 10'd8);
  reg  [2:0]  below_level;

  always @(*) begin
    if (excess[9] || excess == 10'd0) begin
      below_level = 3'd0;
    end else if (excess >= 10'd9) begin
      below_level = 3'd5;
    end else begin
      below_level = half_up[3:1];
    end
  end

  wire [2:0] normal_level = below_level + {2'b00, tie};

  // A flushed T of either sign is exceeded by every nonzero length, and a
  // negative T, whose overflow is a negative infinity, by every length.
  always @(*) begin
    if (length_nan || target_nan) begin
      level = 3'd0;
    end else if (target_zero) begin
      level = length_zero ? 3'd0 : 3'd5;
    end else if (target_sign) begin
      level = 3'd5;
    end else if (target_inf) begin
      level = 3'd0;
    end else begin
      level = normal_level;
    end
  end

endmodule
