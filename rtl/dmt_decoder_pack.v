// Height word packer

module dmt_decoder_pack (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         in_valid,
  input  [54:0] in_heights,
  input  [2:0]  in_count,
  input         in_flush,
  input         next_valid,
  input  [2:0]  next_count,
  input         next_flush,
  output        emit_first,
  output        emit_second,
  output        emit_first_next,
  output        emit_second_next,
  output [54:0] word_first,
  output [54:0] word_second
);

  reg  [43:0] left;
  reg  [2:0]  left_count;

  wire [2:0] count = in_valid ? in_count : 3'd0;
  wire       flush = in_valid & in_flush;
  wire [3:0] total = {1'b0, left_count} + {1'b0, count};

  // Line up the held heights and the new ones. Slots past the total read
  // as zero, which pads the last word of a level.
  wire [10:0] slot [0:8];

  genvar p;
  generate
    for (p = 0; p < 9; p = p + 1) begin : g_slot
      localparam [3:0] POS = p;
      wire [3:0] from_new = POS - {1'b0, left_count};
      reg  [10:0] value;

      always @(*) begin
        case (from_new)
          4'd0: value = in_heights[10:0];
          4'd1: value = in_heights[21:11];
          4'd2: value = in_heights[32:22];
          4'd3: value = in_heights[43:33];
          4'd4: value = in_heights[54:44];
          default: value = 11'd0;
        endcase
        if (POS >= total) begin
          value = 11'd0;
        end else if (POS < {1'b0, left_count}) begin
          value = left[11 * (p % 4) +: 11];
        end
      end

      assign slot[p] = value;
    end
  endgenerate

  // Decide next cycle's writes a cycle early from the stage ahead, so that
  // the bank choice of the buffer port comes straight from flip-flops.
  reg        emit_first_q;
  reg        emit_second_q;
  reg  [2:0] left_next;

  always @(*) begin
    if (flush) begin
      left_next = 3'd0;
    end else if (total >= 4'd5) begin
      left_next = total[2:0] - 3'd5;
    end else begin
      left_next = total[2:0];
    end
  end

  wire [3:0] total_next = {1'b0, left_next} + (next_valid ? {1'b0, next_count} : 4'd0);

  assign emit_first_next = (total_next >= 4'd5) | (next_valid & next_flush & (total_next != 4'd0));
  assign emit_second_next = next_valid & next_flush & (total_next >= 4'd6);

  always @(posedge clk) begin
    if (!rst_n) begin
      emit_first_q <= 1'b0;
      emit_second_q <= 1'b0;
    end else begin
      emit_first_q <= emit_first_next;
      emit_second_q <= emit_second_next;
    end
  end

  // words out
  assign emit_first = emit_first_q;
  assign emit_second = emit_second_q;
  assign word_first = {slot[4], slot[3], slot[2], slot[1], slot[0]};
  assign word_second = {11'd0, slot[8], slot[7], slot[6], slot[5]};

  // held heights
  wire left_clk;

  dmt_clock_gate u_left_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (left_clk)
  );

  always @(posedge left_clk) begin
    if (total >= 4'd5) begin
      left <= {slot[8], slot[7], slot[6], slot[5]};
    end else begin
      left <= {slot[3], slot[2], slot[1], slot[0]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      left_count <= 3'd0;
    end else begin
      left_count <= left_next;
    end
  end

  // the early decision must match the words
  always @(posedge clk) begin
    if (rst_n) begin
      assert (emit_first_q == ((total >= 4'd5) | (flush & (total != 4'd0))));
      assert (emit_second_q == (flush & (total >= 4'd6)));
    end
  end

endmodule
