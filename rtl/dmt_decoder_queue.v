// Height queue

module dmt_decoder_queue #(
  parameter DEPTH = 8
) (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [1:0]  pop,
  input         push,
  input  [2:0]  push_first,
  input  [2:0]  push_count,
  input  [54:0] push_word,
  output [3:0]  count,
  output [10:0] head0,
  output [10:0] head1,
  output [10:0] head2
);

  wire [10:0] item [0:DEPTH-1];
  reg  [3:0]  count_q;

  wire [3:0] kept = count_q - {2'b00, pop};
  wire [3:0] added = push ? {1'b0, push_count} : 4'd0;

  // count
  always @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 4'd0;
    end else begin
      count_q <= kept + added;
    end
  end

  // items, clocked only when the queue moves
  wire item_clk;

  dmt_clock_gate u_item_gate (
    .clk         (clk),
    .enable      ((|pop) | push),
    .test_enable (scan_en),
    .gated_clk   (item_clk)
  );

  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_item
      // Items below the kept count shift down by the pop. The others take
      // word heights, starting at push_first for the first free item.
      localparam [3:0] POS = i;
      wire [3:0] from_word = {1'b0, push_first} + POS - kept;
      reg  [10:0] shifted;
      reg  [10:0] loaded;
      reg  [10:0] value;

      always @(*) begin
        case (pop)
          2'd0: shifted = item[i];
          2'd1: shifted = (i + 1 < DEPTH) ? item[(i + 1) % DEPTH] : 11'd0;
          2'd2: shifted = (i + 2 < DEPTH) ? item[(i + 2) % DEPTH] : 11'd0;
          default: shifted = (i + 3 < DEPTH) ? item[(i + 3) % DEPTH] : 11'd0;
        endcase
      end

      always @(*) begin
        case (from_word)
          4'd0: loaded = push_word[10:0];
          4'd1: loaded = push_word[21:11];
          4'd2: loaded = push_word[32:22];
          4'd3: loaded = push_word[43:33];
          4'd4: loaded = push_word[54:44];
          default: loaded = 11'd0;
        endcase
      end

      always @(posedge item_clk) begin
        value <= (POS < kept) ? shifted : loaded;
      end

      assign item[i] = value;
    end
  endgenerate

  // never pop more than held, never hold more than the depth
  always @(posedge clk) begin
    if (rst_n) begin
      assert ({2'b00, pop} <= count_q);
      assert (kept + added <= DEPTH);
    end
  end

  assign count = count_q;
  assign head0 = item[0];
  assign head1 = item[1];
  assign head2 = item[2];

endmodule
