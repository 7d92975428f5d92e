// Correction fetch

module dmt_decoder_fetch (
  input  [1023:0] block,
  input           format,
  input  [2:0]    level,
  input  [7:0]    even_index,
  input  [7:0]    odd_index,
  input           odd_first,
  output [10:0]   first,
  output [10:0]   second
);

  wire [10:0] first_of [0:7];
  wire [10:0] second_of [0:7];

  // 64-byte block, levels 1 to 3
  dmt_decoder_field #(.BASE(44), .WIDTH(11), .COUNT(3)) u_f0_level1 (
    .block      (block),
    .even_index (even_index),
    .odd_index  (odd_index),
    .odd_first  (odd_first),
    .first      (first_of[0]),
    .second     (second_of[0])
  );

  dmt_decoder_field #(.BASE(77), .WIDTH(9), .COUNT(9)) u_f0_level2 (
    .block      (block),
    .even_index (even_index),
    .odd_index  (odd_index),
    .odd_first  (odd_first),
    .first      (first_of[1]),
    .second     (second_of[1])
  );

  dmt_decoder_field #(.BASE(158), .WIDTH(7), .COUNT(30)) u_f0_level3 (
    .block      (block),
    .even_index (even_index),
    .odd_index  (odd_index),
    .odd_first  (odd_first),
    .first      (first_of[2]),
    .second     (second_of[2])
  );

  // 128-byte block, levels 1 to 5
  dmt_decoder_field #(.BASE(50), .WIDTH(8), .COUNT(3)) u_f1_level1 (
    .block      (block),
    .even_index (even_index),
    .odd_index  (odd_index),
    .odd_first  (odd_first),
    .first      (first_of[3]),
    .second     (second_of[3])
  );

  dmt_decoder_field #(.BASE(74), .WIDTH(7), .COUNT(9)) u_f1_level2 (
    .block      (block),
    .even_index (even_index),
    .odd_index  (odd_index),
    .odd_first  (odd_first),
    .first      (first_of[4]),
    .second     (second_of[4])
  );

  dmt_decoder_field #(.BASE(137), .WIDTH(5), .COUNT(30)) u_f1_level3 (
    .block      (block),
    .even_index (even_index),
    .odd_index  (odd_index),
    .odd_first  (odd_first),
    .first      (first_of[5]),
    .second     (second_of[5])
  );

  dmt_decoder_field #(.BASE(287), .WIDTH(3), .COUNT(108)) u_f1_level4 (
    .block      (block),
    .even_index (even_index),
    .odd_index  (odd_index),
    .odd_first  (odd_first),
    .first      (first_of[6]),
    .second     (second_of[6])
  );

  dmt_decoder_field #(.BASE(611), .WIDTH(1), .COUNT(408)) u_f1_level5 (
    .block      (block),
    .even_index (even_index),
    .odd_index  (odd_index),
    .odd_first  (odd_first),
    .first      (first_of[7]),
    .second     (second_of[7])
  );

  // Pick the field of the level. A level that the format lacks, and the
  // corner pass at level 0, read as zero.
  reg [10:0] first_sel;
  reg [10:0] second_sel;

  always @(*) begin
    first_sel = 11'd0;
    second_sel = 11'd0;
    case ({format, level})
      4'b0_001: begin
        first_sel = first_of[0];
        second_sel = second_of[0];
      end
      4'b0_010: begin
        first_sel = first_of[1];
        second_sel = second_of[1];
      end
      4'b0_011: begin
        first_sel = first_of[2];
        second_sel = second_of[2];
      end
      4'b1_001: begin
        first_sel = first_of[3];
        second_sel = second_of[3];
      end
      4'b1_010: begin
        first_sel = first_of[4];
        second_sel = second_of[4];
      end
      4'b1_011: begin
        first_sel = first_of[5];
        second_sel = second_of[5];
      end
      4'b1_100: begin
        first_sel = first_of[6];
        second_sel = second_of[6];
      end
      4'b1_101: begin
        first_sel = first_of[7];
        second_sel = second_of[7];
      end
      default: begin
        first_sel = 11'd0;
        second_sel = 11'd0;
      end
    endcase
  end

  assign first = first_sel;
  assign second = second_sel;

endmodule
