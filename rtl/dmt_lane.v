// Vertex lane

module dmt_lane #(
  parameter CONST_W = 1606,
  parameter TAG_W = 16
) (
  input                clk,
  input                rst_n,
  input                scan_en,

  input                issue_valid,
  input                issue_bank,
  input  [1:0]         issue_kind,
  input  [1:0]         issue_index,
  input  [5:0]         issue_u,
  input  [5:0]         issue_v,
  input  [2:0]         issue_level,
  input                issue_hbuf,
  input  [6:0]         issue_hword,
  input  [2:0]         issue_hpos,
  input  [TAG_W-1:0]   issue_tag,

  input  [CONST_W-1:0] const_bank0,
  input  [CONST_W-1:0] const_bank1,

  output               hs_rd_buf,
  output [1:0]         hs_rd_en,
  output [11:0]        hs_rd_addr,
  input  [127:0]       hs_rd_data,

  output               out_valid,
  output [127:0]       out_pos,
  output [TAG_W-1:0]   out_tag
);

  localparam [1:0] KIND_EDGE = 2'd1;
  localparam [1:0] KIND_CORNER = 2'd2;

  genvar n;

  // Leading-one position and fraction of a weight k / 2^L, k from 0 to 32.
  // The result is {zero, lead[2:0], fraction[4:0]}.
  function [8:0] weight_split;
    input [5:0] k;
    begin
      casez (k)
        6'b1?????: weight_split = {1'b0, 3'd5, k[4:0]};
        6'b01????: weight_split = {1'b0, 3'd4, k[3:0], 1'b0};
        6'b001???: weight_split = {1'b0, 3'd3, k[2:0], 2'b00};
        6'b0001??: weight_split = {1'b0, 3'd2, k[1:0], 3'b000};
        6'b00001?: weight_split = {1'b0, 3'd1, k[0], 4'b0000};
        6'b000001: weight_split = {1'b0, 3'd0, 5'b00000};
        default: weight_split = {1'b1, 3'd0, 5'b00000};
      endcase
    end
  endfunction

  // FP32 weight with a 5-bit fraction; k = 0 gives +0
  function [13:0] weight_fp32;
    input [5:0] k;
    input [2:0] level;
    reg [8:0] split;
    begin
      split = weight_split(k);
      weight_fp32 = split[8] ? 14'd0 : {1'b0, 8'd127 + {5'd0, split[7:5]} - {5'd0, level}, split[4:0]};
    end
  endfunction

  // FP16 weight with a 5-bit fraction; k = 0 gives +0
  function [10:0] weight_fp16;
    input [5:0] k;
    input [2:0] level;
    reg [8:0] split;
    begin
      split = weight_split(k);
      weight_fp16 = split[8] ? 11'd0 : {1'b0, 5'd15 + {2'd0, split[7:5]} - {2'd0, level}, split[4:0]};
    end
  endfunction

  // FP16 to FP32 with a 10-bit fraction: subnormals flush, NaN stays NaN
  function [18:0] widen;
    input [15:0] half;
    begin
      if (half[14:10] == 5'd0)
        widen = {half[15], 18'd0};
      else if (half[14:10] == 5'd31)
        widen = {half[15], 8'd255, half[9:0]};
      else
        widen = {half[15], {3'd0, half[14:10]} + 8'd112, half[9:0]};
    end
  endfunction

  // run the valid pipeline on the free clock
  reg [10:2] valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= 9'd0;
    end else begin
      valid <= {valid[9:2], issue_valid};
    end
  end

  assign out_valid = valid[10];

  // gate the clock of each stage group
  wire first_clk;
  wire second_clk;
  wire height_clk;
  wire displace_clk;

  dmt_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (issue_valid | valid[2] | valid[3]),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  dmt_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (valid[4] | valid[5] | valid[6]),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  dmt_clock_gate u_height_gate (
    .clk         (clk),
    .enable      (valid[2] | valid[3] | valid[4] | valid[5] | valid[6]),
    .test_enable (scan_en),
    .gated_clk   (height_clk)
  );

  dmt_clock_gate u_displace_gate (
    .clk         (clk),
    .enable      (valid[7] | valid[8] | valid[9]),
    .test_enable (scan_en),
    .gated_clk   (displace_clk)
  );

  // read the height word in stage 1
  assign hs_rd_buf = issue_hbuf;
  assign hs_rd_en = {2{issue_valid}} & {issue_hword[0], ~issue_hword[0]};
  assign hs_rd_addr = {issue_hword[6:1], issue_hword[6:1]};

  // select the send's constants in stage 1
  wire [CONST_W-1:0] bank_1 = issue_bank ? const_bank1 : const_bank0;
  wire               edge_1 = issue_kind == KIND_EDGE;
  wire [2:0]         flip_1 = bank_1[1602:1600];

  // pick the edge's canonical first end point, or P0 inside
  wire       flip_edge_1 = issue_index == 2'd2 ? flip_1[2] : issue_index == 2'd1 ? flip_1[1] : flip_1[0];
  wire [1:0] next_index_1 = issue_index == 2'd2 ? 2'd0 : issue_index + 2'd1;
  wire [1:0] start_1 = !edge_1 ? 2'd0 : flip_edge_1 ? next_index_1 : issue_index;

  wire [127:0] pos_start_1 = start_1 == 2'd2 ? bank_1[383:256] : start_1 == 2'd1 ? bank_1[255:128] : bank_1[127:0];
  wire [63:0]  dir_start_1 = start_1 == 2'd2 ? bank_1[575:512] : start_1 == 2'd1 ? bank_1[511:448] : bank_1[447:384];
  wire [127:0] pos_step_1 = !edge_1 ? bank_1[703:576] : issue_index == 2'd2 ? bank_1[1343:1216] : issue_index == 2'd1 ? bank_1[1215:1088] : bank_1[1087:960];
  wire [63:0]  dir_step_1 = !edge_1 ? bank_1[895:832] : issue_index == 2'd2 ? bank_1[1535:1472] : issue_index == 2'd1 ? bank_1[1471:1408] : bank_1[1407:1344];

  // form the first weight, u or t
  wire [13:0] weight_u32 = weight_fp32(issue_u, issue_level);
  wire [10:0] weight_u16 = weight_fp16(issue_u, issue_level);

  // carry the send's fields
  reg             bank_2;
  reg [1:0]       kind_2;
  reg [1:0]       index_2;
  reg [5:0]       v_2;
  reg [2:0]       level_2;
  reg             hbank_2;
  reg [2:0]       hpos_2;
  reg [TAG_W-1:0] tag_2;
  reg             bank_3;
  reg [1:0]       kind_3;
  reg [1:0]       index_3;
  reg [5:0]       v_3;
  reg [2:0]       level_3;
  reg [TAG_W-1:0] tag_3;

  always @(posedge first_clk) begin
    bank_2 <= issue_bank;
    kind_2 <= issue_kind;
    index_2 <= issue_index;
    v_2 <= issue_v;
    level_2 <= issue_level;
    hbank_2 <= issue_hword[0];
    hpos_2 <= issue_hpos;
    tag_2 <= issue_tag;
    bank_3 <= bank_2;
    kind_3 <= kind_2;
    index_3 <= index_2;
    v_3 <= v_2;
    level_3 <= level_2;
    tag_3 <= tag_2;
  end

  // Second weight, formed in stage 3. An edge vertex passes its first
  // result through fma(-0, +0, p), which gives p exactly with its sign.
  wire        edge_3 = kind_3 == KIND_EDGE;
  wire [10:0] weight_v16 = edge_3 ? {1'b1, 10'd0} : weight_fp16(v_3, level_3);
  wire        weight_v_set = ~edge_3 & (v_3 != 6'd0);

  reg             bank_4;
  reg [1:0]       kind_4;
  reg [1:0]       index_4;
  reg [TAG_W-1:0] tag_4;
  reg [10:0]      weight_v16_4;
  reg             weight_v_set_4;

  always @(posedge first_clk) begin
    bank_4 <= bank_3;
    kind_4 <= kind_3;
    index_4 <= index_3;
    tag_4 <= tag_3;
    weight_v16_4 <= weight_v16;
    weight_v_set_4 <= weight_v_set;
  end

  // widen the second weight to FP32, adding 112 to a nonzero exponent
  wire [4:0]  weight_v_exp = weight_v16_4[9:5];
  wire        weight_v_low = weight_v_set_4 & ~weight_v_exp[4];
  wire [13:0] weight_v32_4 = {weight_v16_4[10], weight_v_exp[4], {3{weight_v_low}}, weight_v_exp[3:0], weight_v16_4[4:0]};

  // carry the fields through stages 4 to 6
  reg             bank_5;
  reg [1:0]       kind_5;
  reg [1:0]       index_5;
  reg [TAG_W-1:0] tag_5;
  reg             bank_6;
  reg [1:0]       kind_6;
  reg [1:0]       index_6;
  reg [TAG_W-1:0] tag_6;
  reg             bank_7;
  reg [1:0]       kind_7;
  reg [1:0]       index_7;
  reg [TAG_W-1:0] tag_7;

  always @(posedge second_clk) begin
    bank_5 <= bank_4;
    kind_5 <= kind_4;
    index_5 <= index_4;
    tag_5 <= tag_4;
    bank_6 <= bank_5;
    kind_6 <= kind_5;
    index_6 <= index_5;
    tag_6 <= tag_5;
    bank_7 <= bank_6;
    kind_7 <= kind_6;
    index_7 <= index_6;
    tag_7 <= tag_6;
  end

  // select E2 and F2 in stage 4, +0 for an edge vertex
  wire [CONST_W-1:0] bank_4_data = bank_4 ? const_bank1 : const_bank0;
  wire               edge_4 = kind_4 == KIND_EDGE;
  wire [127:0]       pos_step_4 = bank_4_data[831:704] & {128{~edge_4}};
  wire [63:0]        dir_step_4 = bank_4_data[959:896] & {64{~edge_4}};

  // take a corner's input position and direction in stage 7
  wire [CONST_W-1:0] bank_7_data = bank_7 ? const_bank1 : const_bank0;
  wire               corner_7 = kind_7 == KIND_CORNER;
  wire [127:0]       pos_corner_7 = index_7 == 2'd2 ? bank_7_data[383:256] : index_7 == 2'd1 ? bank_7_data[255:128] : bank_7_data[127:0];
  wire [63:0]        dir_corner_7 = index_7 == 2'd2 ? bank_7_data[575:512] : index_7 == 2'd1 ? bank_7_data[511:448] : bank_7_data[447:384];

  // interpolate and displace each component
  wire [31:0] height_7;

  generate
    for (n = 0; n < 4; n = n + 1) begin : component
      wire [31:0] pos_first;
      wire [15:0] dir_first;
      wire [31:0] pos_second;
      wire [15:0] dir_second;

      dmt_fma #(
        .EXP_W    (8),
        .FRAC_W   (23),
        .A_FRAC_W (5)
      ) u_pos_first (
        .clk (first_clk),
        .a   (weight_u32),
        .b   (pos_step_1[32*n +: 32]),
        .c   (pos_start_1[32*n +: 32]),
        .y   (pos_first)
      );

      dmt_fma #(
        .EXP_W    (5),
        .FRAC_W   (10),
        .A_FRAC_W (5)
      ) u_dir_first (
        .clk (first_clk),
        .a   (weight_u16),
        .b   (dir_step_1[16*n +: 16]),
        .c   (dir_start_1[16*n +: 16]),
        .y   (dir_first)
      );

      dmt_fma #(
        .EXP_W    (8),
        .FRAC_W   (23),
        .A_FRAC_W (5)
      ) u_pos_second (
        .clk (second_clk),
        .a   (weight_v32_4),
        .b   (pos_step_4[32*n +: 32]),
        .c   (pos_first),
        .y   (pos_second)
      );

      dmt_fma #(
        .EXP_W    (5),
        .FRAC_W   (10),
        .A_FRAC_W (5)
      ) u_dir_second (
        .clk (second_clk),
        .a   (weight_v16_4),
        .b   (dir_step_4[16*n +: 16]),
        .c   (dir_first),
        .y   (dir_second)
      );

      // replace the interpolated corner
      wire [31:0] pos_in = corner_7 ? pos_corner_7[32*n +: 32] : pos_second;
      wire [15:0] dir_in = corner_7 ? dir_corner_7[16*n +: 16] : dir_second;

      // Displace along the widened direction. It goes in as a, whose fraction
      // is short; the product is exact, so the order of g and d is free.
      dmt_fma #(
        .EXP_W    (8),
        .FRAC_W   (23),
        .A_FRAC_W (10)
      ) u_displace (
        .clk (displace_clk),
        .a   (widen(dir_in)),
        .b   (height_7),
        .c   (pos_in),
        .y   (out_pos[32*n +: 32])
      );
    end
  endgenerate

  // pick the height code in stage 2; positions above 4 read zeros
  wire [63:0] word_2 = hbank_2 ? hs_rd_data[127:64] : hs_rd_data[63:0];
  wire [87:0] padded_2 = {24'd0, word_2};
  wire [10:0] code_2 = padded_2[11*hpos_2 +: 11];

  reg [10:0] code_3;

  always @(posedge height_clk) begin
    code_3 <= code_2;
  end

  // convert h / 2048 to FP32 with a 10-bit fraction in stage 3
  reg [3:0] code_lead;
  integer   bit_index;

  always @(*) begin
    code_lead = 4'd0;
    for (bit_index = 1; bit_index < 11; bit_index = bit_index + 1)
      if (code_3[bit_index])
        code_lead = bit_index[3:0];
  end

  wire [10:0] code_shifted = code_3 << (4'd10 - code_lead);
  wire        height_set = code_3 != 11'd0;
  wire [3:0]  height_exp = height_set ? code_lead + 4'd4 : 4'd0;
  wire [9:0]  height_frac = height_set ? code_shifted[9:0] : 10'd0;

  reg        height_set_4;
  reg [3:0]  height_exp_4;
  reg [9:0]  height_frac_4;

  always @(posedge height_clk) begin
    height_set_4 <= height_set;
    height_exp_4 <= height_exp;
    height_frac_4 <= height_frac;
  end

  // The exponent 116 + lead lies in 116 to 126, so its top four bits are 0111
  wire [18:0] height_scale_4 = {2'b00, {3{height_set_4}}, height_exp_4, height_frac_4};

  // map the height in stages 4 to 6
  dmt_fma #(
    .EXP_W    (8),
    .FRAC_W   (23),
    .A_FRAC_W (10)
  ) u_height (
    .clk (height_clk),
    .a   (height_scale_4),
    .b   (bank_4_data[1567:1536]),
    .c   (bank_4_data[1599:1568]),
    .y   (height_7)
  );

  // carry the tag to the output register
  reg [TAG_W-1:0] tag_8;
  reg [TAG_W-1:0] tag_9;
  reg [TAG_W-1:0] tag_10;

  always @(posedge displace_clk) begin
    tag_8 <= tag_7;
    tag_9 <= tag_8;
    tag_10 <= tag_9;
  end

  assign out_tag = tag_10;

endmodule
