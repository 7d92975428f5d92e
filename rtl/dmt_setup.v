// Tessellator setup unit

module dmt_setup (
  input           clk,
  input           rst_n,
  input           scan_en,

  input           bt_valid,
  output          bt_ready,
  input  [255:0]  bt_data,

  input           cfg_loaded,
  input  [31:0]   cfg_target,

  output          lvl_valid,
  input           lvl_ready,
  output [2:0]    lvl_interior,
  output [2:0]    lvl_micromap,

  output          tri_valid,
  input           tri_ready,
  output          tri_bank,
  output [2:0]    tri_level,
  output [8:0]    tri_edge_level,
  output [2:0]    tri_flip,
  output [4:0]    tri_tag,

  input           bank_release,
  input           bank_release_id,
  output [1605:0] const_bank0,
  output [1605:0] const_bank1,

  output          err_cap,
  output          err_vertex
);

  // working set states
  localparam ST_IDLE = 2'd0;
  localparam ST_LEVEL = 2'd1;
  localparam ST_WAIT = 2'd2;
  localparam ST_DIFF = 2'd3;

  // last step of each sequence
  localparam LEVEL_LAST = 6'd44;
  localparam DIFF_LAST = 6'd24;

  // operand sources
  localparam SRC_NONE = 3'd0;
  localparam SRC_WORD = 3'd1;
  localparam SRC_SEED = 3'd2;
  localparam SRC_TEMP_R = 3'd3;
  localparam SRC_TEMP_Q = 3'd4;
  localparam SRC_RESULT = 3'd5;
  localparam SRC_ONE = 3'd6;

  // result destinations
  localparam DEST_NONE = 3'd0;
  localparam DEST_TEMP_R = 3'd1;
  localparam DEST_TEMP_Q = 3'd2;
  localparam DEST_LEVEL = 3'd3;
  localparam DEST_BANK = 3'd4;

  localparam [31:0] FP32_ONE = 32'h3f80_0000;
  localparam [15:0] FP16_ONE = 16'h3c00;

  reg  [1:0]  state;
  reg  [5:0]  step;

  // beat buffer

  reg  [1:0]  beat;
  reg         buf_full;
  reg         bt_ready_q;

  wire        accept = bt_valid & bt_ready_q;
  wire        move = buf_full & (state == ST_IDLE);

  wire clk_beat0;
  wire clk_beat1;
  wire clk_beat2;

  dmt_clock_gate u_gate_beat0 (
    .clk         (clk),
    .enable      (accept & (beat == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (clk_beat0)
  );

  dmt_clock_gate u_gate_beat1 (
    .clk         (clk),
    .enable      (accept & (beat == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (clk_beat1)
  );

  dmt_clock_gate u_gate_beat2 (
    .clk         (clk),
    .enable      (accept & (beat == 2'd2)),
    .test_enable (scan_en),
    .gated_clk   (clk_beat2)
  );

  // capture each beat with its triangle fields
  reg  [191:0] buf_vertex0;
  reg  [191:0] buf_vertex1;
  reg  [191:0] buf_vertex2;
  reg  [31:0]  buf_scale;
  reg  [31:0]  buf_bias;
  reg  [2:0]   buf_micromap;
  reg  [4:0]   buf_tag;
  reg  [8:0]   buf_cap;
  reg  [31:0]  buf_target;

  always @(posedge clk_beat0) begin
    buf_vertex0 <= bt_data[191:0];
    buf_scale <= bt_data[223:192];
    buf_bias <= bt_data[255:224];
  end

  always @(posedge clk_beat1) begin
    buf_vertex1 <= bt_data[191:0];
    buf_micromap <= bt_data[194:192];
    buf_tag <= bt_data[199:195];
  end

  always @(posedge clk_beat2) begin
    buf_vertex2 <= bt_data[191:0];
    buf_cap <= bt_data[200:192];
    buf_target <= cfg_target;
  end

  // working set

  wire clk_move;

  dmt_clock_gate u_gate_move (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (clk_move)
  );

  reg  [383:0] ws_position;
  reg  [191:0] ws_direction;
  reg  [31:0]  ws_scale;
  reg  [31:0]  ws_bias;
  reg  [2:0]   ws_micromap;
  reg  [4:0]   ws_tag;
  reg  [8:0]   ws_cap;
  reg  [31:0]  ws_target;

  always @(posedge clk_move) begin
    ws_position <= {buf_vertex2[127:0], buf_vertex1[127:0], buf_vertex0[127:0]};
    ws_direction <= {buf_vertex2[191:128], buf_vertex1[191:128], buf_vertex0[191:128]};
    ws_scale <= buf_scale;
    ws_bias <= buf_bias;
    ws_micromap <= buf_micromap;
    ws_tag <= buf_tag;
    ws_cap <= buf_cap;
    ws_target <= buf_target;
  end

  // check each vertex
  wire [2:0] vertex_invalid;

  genvar g;
  generate
    for (g = 0; g < 3; g = g + 1) begin : g_vertex
      wire       w_sign = ws_position[128*g+127];
      wire [7:0] w_exp = ws_position[128*g+119 +: 8];
      wire [7:0] x_exp = ws_position[128*g+23 +: 8];
      wire [7:0] y_exp = ws_position[128*g+55 +: 8];
      wire [7:0] z_exp = ws_position[128*g+87 +: 8];
      wire       w_not_positive = w_sign | (w_exp == 8'd0);
      wire       special = (&x_exp) | (&y_exp) | (&z_exp) | (&w_exp);

      assign vertex_invalid[g] = w_not_positive | special;
    end
  endgenerate

  // sequence

  reg  [2:0] a_src;
  reg        a_negate;
  reg  [2:0] b_src;
  reg  [2:0] c_src;
  reg        c_negate;
  reg  [1:0] b_index;
  reg  [1:0] c_index;
  reg  [1:0] word_b_vertex;
  reg  [1:0] word_c_vertex;
  reg  [1:0] word_part;
  reg        compare;
  reg  [2:0] dest_kind;
  reg  [4:0] dest_index;

  reg  [2:0] ws_flip;

  wire [3:0] round = step[5:2];
  wire [1:0] slot = step[1:0];
  wire [1:0] slot_next = (slot == 2'd2) ? 2'd0 : slot + 2'd1;

  // find the canonical end points of the edge in a difference round
  reg  [1:0] edge_first;
  reg  [1:0] edge_second;

  always @(*) begin
    case (round)
      4'd2: begin
        edge_first = ws_flip[0] ? 2'd1 : 2'd0;
        edge_second = ws_flip[0] ? 2'd0 : 2'd1;
      end
      4'd3: begin
        edge_first = ws_flip[1] ? 2'd2 : 2'd1;
        edge_second = ws_flip[1] ? 2'd1 : 2'd2;
      end
      default: begin
        edge_first = ws_flip[2] ? 2'd0 : 2'd2;
        edge_second = ws_flip[2] ? 2'd2 : 2'd0;
      end
    endcase
  end

  // Each round of four steps serves vertices or edges 0, 1 and 2 and leaves
  // the fourth step empty, so every result returns in time for the next
  // round through the operand register and the three FMA stages. The squared
  // length is taken in triangle order because fma(1, P, -Q) is the exact
  // negation of fma(1, Q, -P) up to the sign of a zero or NaN, which squaring
  // removes. The canonical order is found meanwhile by comparing positions a
  // word at a time from w down to x.
  always @(*) begin
    a_src = SRC_NONE;
    a_negate = 1'b0;
    b_src = SRC_NONE;
    c_src = SRC_NONE;
    c_negate = 1'b0;
    b_index = slot;
    c_index = slot;
    word_b_vertex = slot;
    word_c_vertex = slot;
    word_part = 2'd3;
    compare = 1'b0;
    dest_kind = DEST_NONE;
    dest_index = {3'd0, slot};
    if (state == ST_LEVEL && round >= 4'd6 && round <= 4'd8) begin
      compare = 1'b1;
      word_c_vertex = round[1:0] + 2'd2;
      word_b_vertex = (round == 4'd8) ? 2'd0 : round[1:0] + 2'd3;
      word_part = ~slot;
    end
    if (state == ST_LEVEL && slot != 2'd3) begin
      case (round)
        // e = fma(-w, r0, 1)
        4'd0: begin
          a_src = SRC_WORD;
          a_negate = 1'b1;
          b_src = SRC_SEED;
          c_src = SRC_ONE;
        end
        // r1 = fma(r0, e, r0)
        4'd1: begin
          a_src = SRC_SEED;
          b_src = SRC_RESULT;
          c_src = SRC_SEED;
          dest_kind = DEST_TEMP_R;
        end
        // e = fma(-w, r1, 1)
        4'd2: begin
          a_src = SRC_WORD;
          a_negate = 1'b1;
          b_src = SRC_RESULT;
          c_src = SRC_ONE;
        end
        // r2 = fma(r1, e, r1)
        4'd3: begin
          a_src = SRC_TEMP_R;
          b_src = SRC_RESULT;
          c_src = SRC_TEMP_R;
          dest_kind = DEST_TEMP_R;
        end
        // X = fma(x, r2, +0)
        4'd4: begin
          a_src = SRC_WORD;
          word_part = 2'd0;
          b_src = SRC_RESULT;
          dest_kind = DEST_TEMP_R;
        end
        // Y = fma(y, r2, +0)
        4'd5: begin
          a_src = SRC_WORD;
          word_part = 2'd1;
          b_src = SRC_TEMP_R;
          dest_kind = DEST_TEMP_Q;
        end
        // dx = fma(1, X of the next vertex, -X)
        4'd6: begin
          a_src = SRC_ONE;
          b_src = SRC_TEMP_R;
          b_index = slot_next;
          c_src = SRC_TEMP_R;
          c_negate = 1'b1;
          dest_kind = DEST_TEMP_R;
        end
        // dy = fma(1, Y of the next vertex, -Y)
        4'd7: begin
          a_src = SRC_ONE;
          b_src = SRC_TEMP_Q;
          b_index = slot_next;
          c_src = SRC_TEMP_Q;
          c_negate = 1'b1;
        end
        // t = fma(dy, dy, +0)
        4'd8: begin
          a_src = SRC_RESULT;
          b_src = SRC_RESULT;
        end
        // d2 = fma(dx, dx, t)
        4'd9: begin
          a_src = SRC_TEMP_R;
          b_src = SRC_TEMP_R;
          c_src = SRC_RESULT;
          dest_kind = DEST_LEVEL;
        end
        default: begin
          a_src = SRC_NONE;
        end
      endcase
    end
    if (state == ST_DIFF && step < 6'd20) begin
      // Q - P = fma(1, Q, -P) for E1, E2, G0, G1 and G2 in layout order
      a_src = SRC_ONE;
      b_src = SRC_WORD;
      c_src = SRC_WORD;
      c_negate = 1'b1;
      word_part = slot;
      dest_kind = DEST_BANK;
      dest_index = step[4:0];
      case (round)
        4'd0: begin
          word_b_vertex = 2'd1;
          word_c_vertex = 2'd0;
        end
        4'd1: begin
          word_b_vertex = 2'd2;
          word_c_vertex = 2'd0;
        end
        default: begin
          word_b_vertex = edge_second;
          word_c_vertex = edge_first;
        end
      endcase
    end
  end

  // pick the position and direction words
  reg  [31:0] word_b;
  reg  [31:0] word_c;
  reg  [15:0] word16_b;
  reg  [15:0] word16_c;

  always @(*) begin
    case ({word_b_vertex, word_part})
      4'd0: word_b = ws_position[31:0];
      4'd1: word_b = ws_position[63:32];
      4'd2: word_b = ws_position[95:64];
      4'd3: word_b = ws_position[127:96];
      4'd4: word_b = ws_position[159:128];
      4'd5: word_b = ws_position[191:160];
      4'd6: word_b = ws_position[223:192];
      4'd7: word_b = ws_position[255:224];
      4'd8: word_b = ws_position[287:256];
      4'd9: word_b = ws_position[319:288];
      4'd10: word_b = ws_position[351:320];
      default: word_b = ws_position[383:352];
    endcase
    case ({word_c_vertex, word_part})
      4'd0: word_c = ws_position[31:0];
      4'd1: word_c = ws_position[63:32];
      4'd2: word_c = ws_position[95:64];
      4'd3: word_c = ws_position[127:96];
      4'd4: word_c = ws_position[159:128];
      4'd5: word_c = ws_position[191:160];
      4'd6: word_c = ws_position[223:192];
      4'd7: word_c = ws_position[255:224];
      4'd8: word_c = ws_position[287:256];
      4'd9: word_c = ws_position[319:288];
      4'd10: word_c = ws_position[351:320];
      default: word_c = ws_position[383:352];
    endcase
    case ({word_b_vertex, word_part})
      4'd0: word16_b = ws_direction[15:0];
      4'd1: word16_b = ws_direction[31:16];
      4'd2: word16_b = ws_direction[47:32];
      4'd3: word16_b = ws_direction[63:48];
      4'd4: word16_b = ws_direction[79:64];
      4'd5: word16_b = ws_direction[95:80];
      4'd6: word16_b = ws_direction[111:96];
      4'd7: word16_b = ws_direction[127:112];
      4'd8: word16_b = ws_direction[143:128];
      4'd9: word16_b = ws_direction[159:144];
      4'd10: word16_b = ws_direction[175:160];
      default: word16_b = ws_direction[191:176];
    endcase
    case ({word_c_vertex, word_part})
      4'd0: word16_c = ws_direction[15:0];
      4'd1: word16_c = ws_direction[31:16];
      4'd2: word16_c = ws_direction[47:32];
      4'd3: word16_c = ws_direction[63:48];
      4'd4: word16_c = ws_direction[79:64];
      4'd5: word16_c = ws_direction[95:80];
      4'd6: word16_c = ws_direction[111:96];
      4'd7: word16_c = ws_direction[127:112];
      4'd8: word16_c = ws_direction[143:128];
      4'd9: word16_c = ws_direction[159:144];
      4'd10: word16_c = ws_direction[175:160];
      default: word16_c = ws_direction[191:176];
    endcase
  end

  // Compare the positions of each edge from the top word down. The first
  // word that differs decides, and equal positions keep the triangle order.
  reg  [2:0] compare_decided;
  wire       word_below = word_b < word_c;
  wire       word_differs = word_b != word_c;
  wire [1:0] compare_edge = round[1:0] + 2'd2;

  always @(posedge clk) begin
    if (!rst_n || state == ST_IDLE) begin
      compare_decided <= 3'b000;
      ws_flip <= 3'b000;
    end else if (compare && word_differs && !compare_decided[compare_edge]) begin
      compare_decided[compare_edge] <= 1'b1;
      ws_flip[compare_edge] <= word_below;
    end
  end

  // form the reciprocal seed of w from the word on port c
  wire [7:0]  seed_fraction;
  wire [7:0]  seed_exp = 8'd253 - word_c[30:23];
  wire [31:0] seed_value = (word_c[30:23] < 8'd253) ? {1'b0, seed_exp, seed_fraction, 15'd0} : 32'd0;

  dmt_setup_seed u_seed (
    .mantissa (word_c[22:16]),
    .seed     (seed_fraction)
  );

  // temporaries and the FMA results
  reg  [31:0] temp_r0;
  reg  [31:0] temp_r1;
  reg  [31:0] temp_r2;
  reg  [31:0] temp_q0;
  reg  [31:0] temp_q1;
  reg  [31:0] temp_q2;
  wire [31:0] fma_y;
  wire [15:0] fma16_y;

  reg  [31:0] temp_r_b;
  reg  [31:0] temp_r_c;
  reg  [31:0] temp_q_b;
  reg  [31:0] temp_q_c;

  always @(*) begin
    case (b_index)
      2'd0: temp_r_b = temp_r0;
      2'd1: temp_r_b = temp_r1;
      default: temp_r_b = temp_r2;
    endcase
    case (c_index)
      2'd0: temp_r_c = temp_r0;
      2'd1: temp_r_c = temp_r1;
      default: temp_r_c = temp_r2;
    endcase
    case (b_index)
      2'd0: temp_q_b = temp_q0;
      2'd1: temp_q_b = temp_q1;
      default: temp_q_b = temp_q2;
    endcase
    case (c_index)
      2'd0: temp_q_c = temp_q0;
      2'd1: temp_q_c = temp_q1;
      default: temp_q_c = temp_q2;
    endcase
  end

  // Port a reads the word of port c and a temporary through the b index.
  reg  [31:0] pick_a;
  reg  [31:0] pick_b;
  reg  [31:0] pick_c;

  always @(*) begin
    case (a_src)
      SRC_WORD: pick_a = word_c;
      SRC_SEED: pick_a = seed_value;
      SRC_TEMP_R: pick_a = temp_r_b;
      SRC_RESULT: pick_a = fma_y;
      SRC_ONE: pick_a = FP32_ONE;
      default: pick_a = 32'd0;
    endcase
    case (b_src)
      SRC_WORD: pick_b = word_b;
      SRC_SEED: pick_b = seed_value;
      SRC_TEMP_R: pick_b = temp_r_b;
      SRC_TEMP_Q: pick_b = temp_q_b;
      SRC_RESULT: pick_b = fma_y;
      default: pick_b = 32'd0;
    endcase
    case (c_src)
      SRC_WORD: pick_c = word_c;
      SRC_SEED: pick_c = seed_value;
      SRC_TEMP_R: pick_c = temp_r_c;
      SRC_TEMP_Q: pick_c = temp_q_c;
      SRC_RESULT: pick_c = fma_y;
      SRC_ONE: pick_c = FP32_ONE;
      default: pick_c = 32'd0;
    endcase
  end

  // register the operands
  reg  [31:0] op_a;
  reg  [31:0] op_b;
  reg  [31:0] op_c;
  reg  [15:0] op16_b;
  reg  [15:0] op16_c;

  always @(posedge clk) begin
    op_a <= {pick_a[31] ^ a_negate, pick_a[30:0]};
    op_b <= pick_b;
    op_c <= {pick_c[31] ^ c_negate, pick_c[30:0]};
    op16_b <= word16_b;
    op16_c <= {~word16_c[15], word16_c[14:0]};
  end

  dmt_fma #(
    .EXP_W    (8),
    .FRAC_W   (23),
    .A_FRAC_W (23)
  ) u_fma32 (
    .clk (clk),
    .a   (op_a),
    .b   (op_b),
    .c   (op_c),
    .y   (fma_y)
  );

  dmt_fma #(
    .EXP_W    (5),
    .FRAC_W   (10),
    .A_FRAC_W (10)
  ) u_fma16 (
    .clk (clk),
    .a   (FP16_ONE),
    .b   (op16_b),
    .c   (op16_c),
    .y   (fma16_y)
  );

  // carry each destination alongside the operands and the three FMA stages
  reg  [7:0] dest_pipe1;
  reg  [7:0] dest_pipe2;
  reg  [7:0] dest_pipe3;
  reg  [7:0] dest_pipe4;

  always @(posedge clk) begin
    if (!rst_n) begin
      dest_pipe1 <= 8'd0;
      dest_pipe2 <= 8'd0;
      dest_pipe3 <= 8'd0;
      dest_pipe4 <= 8'd0;
    end else begin
      dest_pipe1 <= {dest_kind, dest_index};
      dest_pipe2 <= dest_pipe1;
      dest_pipe3 <= dest_pipe2;
      dest_pipe4 <= dest_pipe3;
    end
  end

  wire [2:0] result_kind = dest_pipe4[7:5];
  wire [4:0] result_index = dest_pipe4[4:0];

  // results

  wire [2:0] clk_temp_r;
  wire [2:0] clk_temp_q;

  generate
    for (g = 0; g < 3; g = g + 1) begin : g_temp
      dmt_clock_gate u_gate_temp_r (
        .clk         (clk),
        .enable      ((result_kind == DEST_TEMP_R) & (result_index == g)),
        .test_enable (scan_en),
        .gated_clk   (clk_temp_r[g])
      );

      dmt_clock_gate u_gate_temp_q (
        .clk         (clk),
        .enable      ((result_kind == DEST_TEMP_Q) & (result_index == g)),
        .test_enable (scan_en),
        .gated_clk   (clk_temp_q[g])
      );
    end
  endgenerate

  always @(posedge clk_temp_r[0]) begin
    temp_r0 <= fma_y;
  end

  always @(posedge clk_temp_r[1]) begin
    temp_r1 <= fma_y;
  end

  always @(posedge clk_temp_r[2]) begin
    temp_r2 <= fma_y;
  end

  always @(posedge clk_temp_q[0]) begin
    temp_q0 <= fma_y;
  end

  always @(posedge clk_temp_q[1]) begin
    temp_q1 <= fma_y;
  end

  always @(posedge clk_temp_q[2]) begin
    temp_q2 <= fma_y;
  end

  // Count the thresholds from a copy of the squared length one cycle later,
  // because the FMA output also drives every difference word of both banks.
  reg  [31:0] length2;
  reg  [1:0]  length_edge;
  reg         length_write;
  wire [2:0]  length_level;
  reg  [2:0]  raw_level0;
  reg  [2:0]  raw_level1;
  reg  [2:0]  raw_level2;

  always @(posedge clk) begin
    length2 <= fma_y;
    length_edge <= result_index[1:0];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      length_write <= 1'b0;
    end else begin
      length_write <= result_kind == DEST_LEVEL;
    end
  end

  dmt_setup_level u_level (
    .length2 (length2),
    .target  (ws_target),
    .level   (length_level)
  );

  always @(posedge clk) begin
    if (length_write && length_edge == 2'd0) begin
      raw_level0 <= length_level;
    end
    if (length_write && length_edge == 2'd1) begin
      raw_level1 <= length_level;
    end
    if (length_write && length_edge == 2'd2) begin
      raw_level2 <= length_level;
    end
  end

  // limit the micromap level and the caps
  wire [2:0] micromap = (ws_micromap > 3'd5) ? 3'd5 : ws_micromap;
  wire [2:0] cap0_in = ws_cap[2:0];
  wire [2:0] cap1_in = ws_cap[5:3];
  wire [2:0] cap2_in = ws_cap[8:6];
  wire [2:0] cap0 = (cap0_in > micromap) ? micromap : cap0_in;
  wire [2:0] cap1 = (cap1_in > micromap) ? micromap : cap1_in;
  wire [2:0] cap2 = (cap2_in > micromap) ? micromap : cap2_in;

  // clamp each edge, or take the cap at an invalid end point
  wire [2:0] limited0 = (raw_level0 > cap0) ? cap0 : raw_level0;
  wire [2:0] limited1 = (raw_level1 > cap1) ? cap1 : raw_level1;
  wire [2:0] limited2 = (raw_level2 > cap2) ? cap2 : raw_level2;
  wire [2:0] edge_level0 = (vertex_invalid[0] | vertex_invalid[1]) ? cap0 : limited0;
  wire [2:0] edge_level1 = (vertex_invalid[1] | vertex_invalid[2]) ? cap1 : limited1;
  wire [2:0] edge_level2 = (vertex_invalid[2] | vertex_invalid[0]) ? cap2 : limited2;

  // take the largest edge level
  wire [2:0] level01 = (edge_level1 > edge_level0) ? edge_level1 : edge_level0;
  wire [2:0] interior = (edge_level2 > level01) ? edge_level2 : level01;

  wire cap_error = (ws_micromap > 3'd5) | (cap0_in > micromap) | (cap1_in > micromap) | (cap2_in > micromap);
  wire vertex_error = |vertex_invalid;

  // working set control

  reg         lvl_done;
  reg         lvl_valid_q;
  reg  [2:0]  lvl_interior_q;
  reg  [2:0]  lvl_micromap_q;
  reg         tri_valid_q;
  reg         tri_bank_q;
  reg  [2:0]  tri_level_q;
  reg  [8:0]  tri_edge_level_q;
  reg  [2:0]  tri_flip_q;
  reg  [4:0]  tri_tag_q;
  reg  [1:0]  bank_busy;
  reg         bank_next;
  reg         err_cap_q;
  reg         err_vertex_q;

  wire levels_done = (state == ST_LEVEL) & (step == LEVEL_LAST);
  wire levels_known = levels_done | (state == ST_WAIT) | (state == ST_DIFF);
  wire lvl_load = levels_known & ~lvl_done & (~lvl_valid_q | lvl_ready);
  wire release_next = bank_release & (bank_release_id == bank_next);
  wire bank_free = ~(bank_next ? bank_busy[1] : bank_busy[0]) | release_next;
  wire tri_free = ~tri_valid_q | tri_ready;
  wire diff_start = (levels_done | (state == ST_WAIT)) & bank_free & tri_free;
  wire diff_done = (state == ST_DIFF) & (step == DIFF_LAST);

  reg  [1:0] state_next;

  always @(*) begin
    state_next = state;
    case (state)
      ST_IDLE: begin
        if (move) begin
          state_next = ST_LEVEL;
        end
      end
      ST_LEVEL: begin
        if (levels_done) begin
          state_next = diff_start ? ST_DIFF : ST_WAIT;
        end
      end
      ST_WAIT: begin
        if (diff_start) begin
          state_next = ST_DIFF;
        end
      end
      ST_DIFF: begin
        if (diff_done) begin
          state_next = ST_IDLE;
        end
      end
    endcase
  end

  // step through the sequences
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      step <= 6'd0;
    end else begin
      state <= state_next;
      if (state_next != state) begin
        step <= 6'd0;
      end else if (state == ST_LEVEL || state == ST_DIFF) begin
        step <= step + 6'd1;
      end
    end
  end

  // track the beats and the buffer
  wire buf_full_next = buf_full ? ~move : (accept & (beat == 2'd2));

  always @(posedge clk) begin
    if (!rst_n) begin
      beat <= 2'd0;
      buf_full <= 1'b0;
      bt_ready_q <= 1'b0;
    end else begin
      if (accept) begin
        beat <= (beat == 2'd2) ? 2'd0 : beat + 2'd1;
      end
      buf_full <= buf_full_next;
      bt_ready_q <= cfg_loaded & (~buf_full_next | (state_next == ST_IDLE));
    end
  end

  // offer the levels to the decoder
  always @(posedge clk) begin
    if (!rst_n) begin
      lvl_done <= 1'b0;
      lvl_valid_q <= 1'b0;
    end else begin
      if (state == ST_IDLE) begin
        lvl_done <= 1'b0;
      end else if (lvl_load) begin
        lvl_done <= 1'b1;
      end
      if (lvl_load) begin
        lvl_valid_q <= 1'b1;
      end else if (lvl_ready) begin
        lvl_valid_q <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (lvl_load) begin
      lvl_interior_q <= interior;
      lvl_micromap_q <= micromap;
    end
  end

  // report front-end errors once per triangle
  always @(posedge clk) begin
    if (!rst_n) begin
      err_cap_q <= 1'b0;
      err_vertex_q <= 1'b0;
    end else begin
      err_cap_q <= levels_done & cap_error;
      err_vertex_q <= levels_done & vertex_error;
    end
  end

  // claim and release the banks
  always @(posedge clk) begin
    if (!rst_n) begin
      bank_busy <= 2'b00;
      bank_next <= 1'b0;
    end else begin
      if (bank_release) begin
        bank_busy[bank_release_id] <= 1'b0;
      end
      if (diff_start) begin
        bank_busy[bank_next] <= 1'b1;
      end
      if (diff_done) begin
        bank_next <= ~bank_next;
      end
    end
  end

  // offer the triangle to the walker
  always @(posedge clk) begin
    if (!rst_n) begin
      tri_valid_q <= 1'b0;
    end else if (diff_done) begin
      tri_valid_q <= 1'b1;
    end else if (tri_ready) begin
      tri_valid_q <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (diff_done) begin
      tri_bank_q <= bank_next;
      tri_level_q <= interior;
      tri_edge_level_q <= {edge_level2, edge_level1, edge_level0};
      tri_flip_q <= ws_flip;
      tri_tag_q <= ws_tag;
    end
  end

  // constant banks

  wire copy = (state == ST_DIFF) & (step == 6'd0);
  wire write = result_kind == DEST_BANK;

  dmt_setup_bank u_bank0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .copy      (copy & ~bank_next),
    .write     (write & ~bank_next),
    .word      (result_index),
    .position  (ws_position),
    .direction (ws_direction),
    .scale     (ws_scale),
    .bias      (ws_bias),
    .flip      (ws_flip),
    .level     (interior),
    .diff32    (fma_y),
    .diff16    (fma16_y),
    .constants (const_bank0)
  );

  dmt_setup_bank u_bank1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .copy      (copy & bank_next),
    .write     (write & bank_next),
    .word      (result_index),
    .position  (ws_position),
    .direction (ws_direction),
    .scale     (ws_scale),
    .bias      (ws_bias),
    .flip      (ws_flip),
    .level     (interior),
    .diff32    (fma_y),
    .diff16    (fma16_y),
    .constants (const_bank1)
  );

  // Clear bt_ready with the reset itself, because the reset is asserted
  // between edges and the register would stay high until the next one.
  assign bt_ready = bt_ready_q & rst_n;
  assign lvl_valid = lvl_valid_q;
  assign lvl_interior = lvl_interior_q;
  assign lvl_micromap = lvl_micromap_q;
  assign tri_valid = tri_valid_q;
  assign tri_bank = tri_bank_q;
  assign tri_level = tri_level_q;
  assign tri_edge_level = tri_edge_level_q;
  assign tri_flip = tri_flip_q;
  assign tri_tag = tri_tag_q;
  assign err_cap = err_cap_q;
  assign err_vertex = err_vertex_q;

endmodule
