// Fused multiply-add

module dmt_fma #(
  parameter EXP_W = 8,
  parameter FRAC_W = 23,
  parameter A_FRAC_W = 23
) (
  input                     clk,
  input  [EXP_W+A_FRAC_W:0] a,
  input  [EXP_W+FRAC_W:0]   b,
  input  [EXP_W+FRAC_W:0]   c,
  output [EXP_W+FRAC_W:0]   y
);

  function integer ceil_log2;
    input integer value;
    integer n;
    begin
      ceil_log2 = 0;
      for (n = 1; n < value; n = n * 2)
        ceil_log2 = ceil_log2 + 1;
    end
  endfunction

  function integer tree_rows;
    input integer rows;
    input integer level;
    integer l;
    begin
      tree_rows = rows;
      for (l = 0; l < level; l = l + 1)
        tree_rows = 2 * (tree_rows / 3) + tree_rows % 3;
    end
  endfunction

  function integer tree_levels;
    input integer rows;
    integer l;
    begin
      tree_levels = 0;
      for (l = 0; l < 16; l = l + 1)
        if (tree_rows(rows, l) > 2)
          tree_levels = l + 1;
    end
  endfunction

  // size the significands and the addition frame
  localparam P = FRAC_W + 1;
  localparam PA = A_FRAC_W + 1;
  localparam PW = P + PA;
  localparam DIGITS = PA / 2 + 1;
  localparam T = PW + 2;
  localparam LEVELS = tree_levels(DIGITS);
  localparam GAP = 2;
  localparam W = PW + GAP + P + 1;
  localparam SH_W = ceil_log2(W + 1);
  localparam LZ_W = ceil_log2(W + 1);
  localparam LZ_N = 1 << LZ_W;
  localparam XW = EXP_W + 2;
  localparam BIAS = (1 << (EXP_W - 1)) - 1;
  localparam EXP_MAX = (1 << EXP_W) - 1;
  localparam [XW-1:0] SHIFT_BASE = P + 1 + GAP - BIAS;
  localparam [XW-1:0] TOP_BASE = W - PW - BIAS;
  localparam [XW-1:0] SHIFT_MAX = W;

  genvar i;
  genvar l;
  genvar g;

  // split the operands
  wire               a_sign = a[EXP_W+A_FRAC_W];
  wire [EXP_W-1:0]   a_exp = a[EXP_W+A_FRAC_W-1:A_FRAC_W];
  wire [A_FRAC_W-1:0] a_frac = a[A_FRAC_W-1:0];
  wire               b_sign = b[EXP_W+FRAC_W];
  wire [EXP_W-1:0]   b_exp = b[EXP_W+FRAC_W-1:FRAC_W];
  wire [FRAC_W-1:0]  b_frac = b[FRAC_W-1:0];
  wire               c_sign = c[EXP_W+FRAC_W];
  wire [EXP_W-1:0]   c_exp = c[EXP_W+FRAC_W-1:FRAC_W];
  wire [FRAC_W-1:0]  c_frac = c[FRAC_W-1:0];

  // classify the operands, subnormals as zeros
  wire a_zero = a_exp == {EXP_W{1'b0}};
  wire b_zero = b_exp == {EXP_W{1'b0}};
  wire c_zero = c_exp == {EXP_W{1'b0}};
  wire a_max = &a_exp;
  wire b_max = &b_exp;
  wire c_max = &c_exp;
  wire a_inf = a_max & ~|a_frac;
  wire b_inf = b_max & ~|b_frac;
  wire c_inf = c_max & ~|c_frac;
  wire a_nan = a_max & |a_frac;
  wire b_nan = b_max & |b_frac;
  wire c_nan = c_max & |c_frac;

  wire p_sign = a_sign ^ b_sign;
  wire p_zero = a_zero | b_zero;
  wire p_inf = a_inf | b_inf;
  wire invalid = a_nan | b_nan | c_nan | (a_inf & b_zero) | (b_inf & a_zero) | (p_inf & c_inf & (p_sign ^ c_sign));
  wire infinite = p_inf | c_inf;
  wire inf_sign = p_inf ? p_sign : c_sign;
  wire both_zero = p_zero & c_zero;
  wire zero_sign = p_sign & c_sign;
  wire subtract = p_sign ^ c_sign;

  // Form Booth radix-4 partial products of a times b. A zero a or b keeps
  // its hidden bit here, because the frame below is then anchored at c.
  wire [2*DIGITS:0] a_booth = {{(2 * DIGITS - PA){1'b0}}, 1'b1, a_frac, 1'b0};
  wire [P-1:0] b_sig = {1'b1, b_frac};
  wire [DIGITS-1:0] digit_neg;
  wire [T*DIGITS-1:0] pp_rows;

  generate
    for (i = 0; i < DIGITS; i = i + 1) begin : booth
      wire [2:0] code = a_booth[2*i+2:2*i];
      wire one = code[1] ^ code[0];
      wire two = (code[2] & ~code[1] & ~code[0]) | (~code[2] & code[1] & code[0]);
      wire [P:0] magnitude = ({(P + 1){one}} & {1'b0, b_sig}) | ({(P + 1){two}} & {b_sig, 1'b0});
      wire [P:0] bits = magnitude ^ {(P + 1){code[2]}};
      wire [T+P+4:0] placed;

      assign digit_neg[i] = code[2];

      // fold the sign extension into constant ones
      if (i == 0) begin : first
        assign placed = {{(T + 1){1'b0}}, ~code[2], code[2], code[2], bits};
      end else begin : other
        assign placed = ({{(T + 2){1'b0}}, 1'b1, ~code[2], bits} << (2 * i)) | ({{(T + P + 4){1'b0}}, digit_neg[i-1]} << (2 * i - 2));
      end

      assign pp_rows[i*T +: T] = placed[T-1:0];
    end
  endgenerate

  // compress the rows with 3:2 counters
  wire [T*DIGITS*(LEVELS+1)-1:0] tree;

  assign tree[T*DIGITS-1:0] = pp_rows;

  generate
    for (l = 0; l < LEVELS; l = l + 1) begin : level
      localparam integer ROWS = tree_rows(DIGITS, l);
      localparam integer GROUPS = ROWS / 3;
      localparam integer NEXT = tree_rows(DIGITS, l + 1);
      for (g = 0; g < GROUPS; g = g + 1) begin : counter
        wire [T-1:0] in0 = tree[(l*DIGITS+3*g)*T +: T];
        wire [T-1:0] in1 = tree[(l*DIGITS+3*g+1)*T +: T];
        wire [T-1:0] in2 = tree[(l*DIGITS+3*g+2)*T +: T];
        wire [T-1:0] majority = (in0 & in1) | (in0 & in2) | (in1 & in2);
        assign tree[((l+1)*DIGITS+2*g)*T +: T] = in0 ^ in1 ^ in2;
        assign tree[((l+1)*DIGITS+2*g+1)*T +: T] = {majority[T-2:0], 1'b0};
      end
      for (g = 3 * GROUPS; g < ROWS; g = g + 1) begin : pass
        assign tree[((l+1)*DIGITS+g-GROUPS)*T +: T] = tree[(l*DIGITS+g)*T +: T];
      end
      for (g = NEXT; g < DIGITS; g = g + 1) begin : unused
        assign tree[((l+1)*DIGITS+g)*T +: T] = {T{1'b0}};
      end
    end
  endgenerate

  wire [T-1:0] tree_sum = tree[LEVELS*DIGITS*T +: T];
  wire [T-1:0] tree_carry = tree[(LEVELS*DIGITS+1)*T +: T];

  // Align the addend. When c lies more than GAP places above the product, or
  // the product is zero, the frame is anchored at c instead. Any product then
  // lies below a quarter of the last place of c and rounds away, so it is
  // left in the sum rather than cleared.
  wire [XW-1:0] shift_raw = {2'b00, a_exp} + {2'b00, b_exp} - {2'b00, c_exp} + SHIFT_BASE;
  wire shift_neg = shift_raw[XW-1];
  wire shift_over = ~shift_neg & (shift_raw > SHIFT_MAX);
  wire anchor_c = p_zero | (shift_neg & ~c_zero);
  wire [SH_W-1:0] shift = shift_raw[SH_W-1:0];
  wire [P-1:0] c_sig = {~c_zero, c_frac & {FRAC_W{~c_zero}}};
  wire [P-1:0] c_flip = c_sig ^ {P{subtract}};

  // shift the complemented addend, low shift bits first since they settle first
  wire [(P+W)*(SH_W+1)-1:0] shifter;

  assign shifter[P+W-1:0] = {c_flip, {W{subtract}}};

  generate
    for (i = 0; i < SH_W; i = i + 1) begin : align
      wire [P+W-1:0] unmoved = shifter[i*(P+W) +: P+W];
      wire [P+W-1:0] moved = {{(1 << i){subtract}}, unmoved[P+W-1:(1 << i)]};
      assign shifter[(i+1)*(P+W) +: P+W] = shift[i] ? moved : unmoved;
    end
  endgenerate

  // fold the bits of c below the frame into its lowest bit
  wire [P-1:0] low_mask;

  generate
    for (i = 0; i < P; i = i + 1) begin : low_bit
      localparam [XW-1:0] LOW_SHIFT = i + W - P;
      assign low_mask[i] = shift_raw >= LOW_SHIFT;
    end
  endgenerate

  wire c_low = |(c_sig & low_mask);
  wire [W-1:0] c_shifted = {shifter[SH_W*(P+W)+P+1 +: W-1], subtract ^ c_low};
  wire [W-1:0] c_top = {c_flip, {(W - P){subtract}}};
  wire [W-1:0] c_below = {{(W - 1){subtract}}, subtract ^ ~c_zero};
  wire [W-1:0] c_aligned = anchor_c ? c_top : shift_over ? c_below : c_shifted;

  // take the exponent of the frame's top bit
  wire [XW-1:0] top_product = {2'b00, a_exp} + {2'b00, b_exp} + TOP_BASE;
  wire [XW-1:0] top_addend = {2'b00, c_exp};
  wire [XW-1:0] top_exp = anchor_c ? top_addend : top_product;

  // register stage 1
  reg [W-1:0]  s1_addend;
  reg          s1_subtract;
  reg          s1_p_sign;
  reg          s1_c_sign;
  reg [XW-1:0] s1_exp;
  reg          s1_both_zero;
  reg          s1_zero_sign;
  reg          s1_invalid;
  reg          s1_infinite;
  reg          s1_inf_sign;

  always @(posedge clk) begin
    s1_addend <= c_aligned;
    s1_subtract <= subtract;
    s1_p_sign <= p_sign;
    s1_c_sign <= c_sign;
    s1_exp <= top_exp;
    s1_both_zero <= both_zero;
    s1_zero_sign <= zero_sign;
    s1_invalid <= invalid;
    s1_infinite <= infinite;
    s1_inf_sign <= inf_sign;
  end

  // line up the product and the addend
  wire [W:0] add_a;
  wire [W:0] add_b;
  wire [W:0] addend = {s1_subtract, s1_addend};

  generate
    if (DIGITS > 6) begin : carry_save
      reg [T-1:0] s1_sum;
      reg [T-1:0] s1_carry;

      always @(posedge clk) begin
        s1_sum <= tree_sum;
        s1_carry <= tree_carry;
      end

      // The tree works modulo 2^T and the product is below 2^(T-1), so a set
      // top bit in either row marks a wrap. The ones above the row take it back.
      wire wrap = s1_sum[T-1] | s1_carry[T-1];
      wire [W:0] sum_row = {{(W - T){wrap}}, s1_sum, 1'b0};
      wire [W:0] carry_row = {{(W - T){1'b0}}, s1_carry, 1'b0};
      wire [W:0] majority = (sum_row & carry_row) | (sum_row & addend) | (carry_row & addend);

      assign add_a = sum_row ^ carry_row ^ addend;
      assign add_b = {majority[W-1:0], 1'b0};
    end else begin : full_product
      // finish the product of a short tree in stage 1
      wire [T-1:0] tree_total = tree_sum + tree_carry;
      reg [PW-1:0] s1_product;

      always @(posedge clk) begin
        s1_product <= tree_total[PW-1:0];
      end

      assign add_a = {{(W - PW){1'b0}}, s1_product, 1'b0};
      assign add_b = addend;
    end
  endgenerate

  // add, with an end-around carry for subtraction
  wire [W:0] total = add_a + add_b;
  wire [W:0] total_inc = add_a + add_b + 1'b1;
  wire negative = s1_subtract & total[W];
  wire [W-1:0] magnitude = negative ? ~total[W-1:0] : s1_subtract ? total_inc[W-1:0] : total[W-1:0];
  wire sign = negative ? s1_c_sign : s1_p_sign;

  // count leading zeros as a tree of pairs
  wire [LZ_N-1:0] lz_in = {magnitude, {(LZ_N - W){1'b1}}};
  wire [LZ_N*(LZ_W+1)-1:0] lz_zero;
  wire [LZ_N*LZ_W*(LZ_W+1)-1:0] lz_count;

  generate
    for (i = 0; i < LZ_N; i = i + 1) begin : lz_leaf
      assign lz_zero[i] = ~lz_in[i];
      assign lz_count[i*LZ_W +: LZ_W] = {LZ_W{1'b0}};
    end
    for (l = 1; l <= LZ_W; l = l + 1) begin : lz_level
      for (g = 0; g < (LZ_N >> l); g = g + 1) begin : node
        wire high_zero = lz_zero[(l-1)*LZ_N + 2*g + 1];
        wire low_zero = lz_zero[(l-1)*LZ_N + 2*g];
        wire [LZ_W-1:0] high_count = lz_count[((l-1)*LZ_N + 2*g + 1)*LZ_W +: LZ_W];
        wire [LZ_W-1:0] low_count = lz_count[((l-1)*LZ_N + 2*g)*LZ_W +: LZ_W];
        wire [LZ_W-1:0] chosen = high_zero ? low_count : high_count;
        wire [LZ_W-1:0] merged = chosen | ({{(LZ_W - 1){1'b0}}, high_zero} << (l - 1));
        assign lz_zero[l*LZ_N + g] = high_zero & low_zero;
        assign lz_count[(l*LZ_N + g)*LZ_W +: LZ_W] = merged;
      end
      for (g = (LZ_N >> l); g < LZ_N; g = g + 1) begin : unused
        assign lz_zero[l*LZ_N + g] = 1'b0;
        assign lz_count[(l*LZ_N + g)*LZ_W +: LZ_W] = {LZ_W{1'b0}};
      end
    end
  endgenerate

  wire [LZ_W-1:0] lead_zeros = lz_count[LZ_W*LZ_N*LZ_W +: LZ_W];

  // register stage 2
  reg [W-1:0]    s2_magnitude;
  reg [LZ_W-1:0] s2_lead_zeros;
  reg            s2_sign;
  reg [XW-1:0]   s2_exp;
  reg            s2_both_zero;
  reg            s2_zero_sign;
  reg            s2_invalid;
  reg            s2_infinite;
  reg            s2_inf_sign;

  always @(posedge clk) begin
    s2_magnitude <= magnitude;
    s2_lead_zeros <= lead_zeros;
    s2_sign <= sign;
    s2_exp <= s1_exp;
    s2_both_zero <= s1_both_zero;
    s2_zero_sign <= s1_zero_sign;
    s2_invalid <= s1_invalid;
    s2_infinite <= s1_infinite;
    s2_inf_sign <= s1_inf_sign;
  end

  // form the special results
  wire special = s2_invalid | s2_infinite | s2_both_zero;
  wire [EXP_W+FRAC_W:0] special_value =
    s2_invalid ? {1'b0, {EXP_W{1'b1}}, 1'b1, {(FRAC_W - 1){1'b0}}} :
    s2_infinite ? {s2_inf_sign, {EXP_W{1'b1}}, {FRAC_W{1'b0}}} :
    {s2_zero_sign, {(EXP_W + FRAC_W){1'b0}}};

  // normalize
  wire [W-1:0] normal = s2_magnitude << s2_lead_zeros;
  wire [P-1:0] kept = normal[W-1:W-P];
  wire round_bit = normal[W-P-1];
  wire [W-1:0] sticky_mask = ({W{1'b1}} >> (P + 1)) >> s2_lead_zeros;
  wire sticky = |(s2_magnitude & sticky_mask);
  wire exact_zero = ~|s2_magnitude;

  // form the exponent with and without a rounding carry
  wire [XW-1:0] shift_back = {{(XW - LZ_W){1'b0}}, s2_lead_zeros};
  wire [XW-1:0] exp_base = s2_exp - shift_back;
  wire [XW-1:0] exp_next = s2_exp - shift_back + 1'b1;
  wire over_base = ~exp_base[XW-1] & (exp_base >= EXP_MAX);
  wire over_next = ~exp_next[XW-1] & (exp_next >= EXP_MAX);
  wire under_base = exp_base[XW-1] | (exp_base == {XW{1'b0}});
  wire under_next = exp_next[XW-1] | (exp_next == {XW{1'b0}});

  // round to nearest even
  wire [P-1:0] kept_inc = kept + 1'b1;
  wire round_up = round_bit & (sticky | kept[0]);
  wire carry = round_up & (&kept);
  wire [FRAC_W-1:0] frac = round_up ? kept_inc[FRAC_W-1:0] : kept[FRAC_W-1:0];
  wire [EXP_W-1:0] exp_field = carry ? exp_next[EXP_W-1:0] : exp_base[EXP_W-1:0];
  wire overflow = carry ? over_next : over_base;
  wire underflow = carry ? under_next : under_base;

  // select the result
  wire [EXP_W+FRAC_W:0] result =
    special ? special_value :
    exact_zero ? {(EXP_W + FRAC_W + 1){1'b0}} :
    overflow ? {s2_sign, {EXP_W{1'b1}}, {FRAC_W{1'b0}}} :
    underflow ? {s2_sign, {(EXP_W + FRAC_W){1'b0}}} :
    {s2_sign, exp_field, frac};

  // register the result
  reg [EXP_W+FRAC_W:0] s3_result;

  always @(posedge clk) begin
    s3_result <= result;
  end

  assign y = s3_result;

endmodule
