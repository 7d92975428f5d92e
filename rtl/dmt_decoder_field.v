// Correction field reader

module dmt_decoder_field #(
  parameter BASE = 0,
  parameter WIDTH = 1,
  parameter COUNT = 1
) (
  input  [1023:0] block,
  input  [7:0]    even_index,
  input  [7:0]    odd_index,
  input           odd_first,
  output [10:0]   first,
  output [10:0]   second
);

  localparam EVEN = (COUNT + 1) / 2;
  localparam ODD = COUNT / 2;
  localparam SEL_W = (ODD + 1 > 128) ? 8 :
                     (ODD + 1 > 64) ? 7 :
                     (ODD + 1 > 32) ? 6 :
                     (ODD + 1 > 16) ? 5 :
                     (ODD + 1 > 8) ? 4 :
                     (ODD + 1 > 4) ? 3 :
                     (ODD + 1 > 2) ? 2 : 1;
  localparam SLOTS = 1 << SEL_W;

  // Split the field into even and odd corrections so that any two
  // neighbours come from two muxes of half the size.
  wire [WIDTH-1:0] even_item [0:SLOTS-1];
  wire [WIDTH-1:0] odd_item [0:SLOTS-1];

  genvar j;
  generate
    for (j = 0; j < SLOTS; j = j + 1) begin : g_item
      if (j < EVEN) begin : g_even
        assign even_item[j] = block[BASE + 2 * j * WIDTH +: WIDTH];
      end else begin : g_even_pad
        assign even_item[j] = {WIDTH{1'b0}};
      end
      if (j < ODD) begin : g_odd
        assign odd_item[j] = block[BASE + (2 * j + 1) * WIDTH +: WIDTH];
      end else begin : g_odd_pad
        assign odd_item[j] = {WIDTH{1'b0}};
      end
    end
  endgenerate

  // select the pair
  wire [WIDTH-1:0] even_value = even_item[even_index[SEL_W-1:0]];
  wire [WIDTH-1:0] odd_value = odd_item[odd_index[SEL_W-1:0]];
  wire [WIDTH-1:0] first_raw = odd_first ? odd_value : even_value;
  wire [WIDTH-1:0] second_raw = odd_first ? even_value : odd_value;

  // sign-extend
  generate
    if (WIDTH < 11) begin : g_extend
      assign first = {{(11 - WIDTH){first_raw[WIDTH-1]}}, first_raw};
      assign second = {{(11 - WIDTH){second_raw[WIDTH-1]}}, second_raw};
    end else begin : g_whole
      assign first = first_raw;
      assign second = second_raw;
    end
  endgenerate

endmodule
