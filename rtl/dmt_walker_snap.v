// Vertex snapping

module dmt_walker_snap (
  input  [5:0] i,
  input  [5:0] j,
  input  [5:0] size,
  input  [2:0] decimated,
  input  [5:0] mask0,
  input  [5:0] mask1,
  input  [5:0] mask2,
  output [5:0] snapped_i,
  output [5:0] snapped_j
);

  // find the base edges
  wire [6:0] sum = {1'b0, i} + {1'b0, j};
  wire on0 = (j == 6'd0);
  wire on1 = (sum == {1'b0, size});
  wire on2 = (i == 6'd0);

  // move toward the first vertex of a decimated edge
  wire [5:0] kept1 = j & ~mask1;
  wire [5:0] raised2 = j + mask2;

  reg [5:0] place_i;
  reg [5:0] place_j;

  always @* begin
    if (on0 && decimated[0]) begin
      place_i = i & ~mask0;
      place_j = 6'd0;
    end else if (on1 && decimated[1]) begin
      place_i = size - kept1;
      place_j = kept1;
    end else if (on2 && decimated[2]) begin
      place_i = 6'd0;
      place_j = raised2 & ~mask2;
    end else begin
      place_i = i;
      place_j = j;
    end
  end

  assign snapped_i = place_i;
  assign snapped_j = place_j;

endmodule
