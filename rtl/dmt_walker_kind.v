// Vertex kind and lane weight

module dmt_walker_kind (
  input  [5:0] i,
  input  [5:0] j,
  input  [5:0] size,
  input  [2:0] flip,
  output [1:0] kind,
  output [1:0] index,
  output [5:0] weight
);

  localparam KIND_INTERIOR = 2'd0;
  localparam KIND_EDGE = 2'd1;
  localparam KIND_CORNER = 2'd2;

  wire [6:0] sum = {1'b0, i} + {1'b0, j};
  wire at0 = (j == 6'd0);
  wire at1 = (sum == {1'b0, size});
  wire at2 = (i == 6'd0);

  reg [1:0] place_kind;
  reg [1:0] place_index;
  reg [5:0] steps;

  always @* begin
    place_kind = KIND_EDGE;
    place_index = 2'd0;
    steps = i;
    if (at0 && at2) begin
      place_kind = KIND_CORNER;
      place_index = 2'd0;
    end else if (at0 && at1) begin
      place_kind = KIND_CORNER;
      place_index = 2'd1;
    end else if (at1 && at2) begin
      place_kind = KIND_CORNER;
      place_index = 2'd2;
    end else if (at0) begin
      place_index = 2'd0;
      steps = i;
    end else if (at1) begin
      place_index = 2'd1;
      steps = j;
    end else if (at2) begin
      place_index = 2'd2;
      steps = size - j;
    end else begin
      place_kind = KIND_INTERIOR;
    end
  end

  // count t from the canonical first end point
  wire flipped = flip[place_index];
  wire [5:0] edge_weight = flipped ? size - steps : steps;

  assign kind = place_kind;
  assign index = place_index;
  assign weight = (place_kind == KIND_EDGE) ? edge_weight : i;

endmodule
