// Micro-triangle enumerator

module dmt_assembler_cells (
  input         clk,
  input         rst_n,

  input         pass_valid,
  output        pass_ready,
  input  [6:0]  pass_base,
  input  [1:0]  pass_kind,
  input  [1:0]  pass_column,
  input  [1:0]  pass_row,
  input  [1:0]  pass_edge,
  input  [2:0]  pass_level,
  input  [8:0]  pass_edge_level,
  input  [4:0]  pass_tag,
  input         pass_last,

  output        cell_valid,
  output        cell_upright,
  output        cell_inverted,
  output [17:0] cell_upright_slots,
  output [17:0] cell_inverted_slots,
  output [4:0]  cell_tag,
  output        cell_last,
  output [6:0]  cell_top,
  output [6:0]  cell_bottom,
  input         cell_take,

  output        floor_valid,
  output [6:0]  floor
);

  localparam KIND_UPRIGHT = 2'd0;
  localparam KIND_STITCH = 2'd2;
  localparam PASSES = 2;

  // queue the passes
  reg [6:0] queue_base [0:PASSES-1];
  reg [1:0] queue_kind [0:PASSES-1];
  reg [1:0] queue_column [0:PASSES-1];
  reg [1:0] queue_row [0:PASSES-1];
  reg [1:0] queue_edge [0:PASSES-1];
  reg [2:0] queue_level [0:PASSES-1];
  reg [8:0] queue_edge_level [0:PASSES-1];
  reg [4:0] queue_tag [0:PASSES-1];
  reg       queue_last [0:PASSES-1];
  reg queue_write;
  reg queue_read;
  reg [2:0] queue_count;

  wire queue_push = pass_valid && pass_ready;
  wire queue_pop;

  assign pass_ready = (queue_count != PASSES);

  always @(posedge clk) begin
    if (queue_push) begin
      queue_base[queue_write] <= pass_base;
      queue_kind[queue_write] <= pass_kind;
      queue_column[queue_write] <= pass_column;
      queue_row[queue_write] <= pass_row;
      queue_edge[queue_write] <= pass_edge;
      queue_level[queue_write] <= pass_level;
      queue_edge_level[queue_write] <= pass_edge_level;
      queue_tag[queue_write] <= pass_tag;
      queue_last[queue_write] <= pass_last;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_write <= !queue_write;
      end
      if (queue_pop) begin
        queue_read <= !queue_read;
      end
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
    end
  end

  // walk the cells of a pass
  reg       walk_active;
  reg [6:0] walk_base;
  reg [1:0] walk_kind;
  reg [1:0] walk_column;
  reg [1:0] walk_row;
  reg [1:0] walk_edge;
  reg [2:0] walk_level;
  reg [8:0] walk_edge_level;
  reg [4:0] walk_tag;
  reg       walk_last;
  reg [5:0] row;
  reg [5:0] position;
  reg [5:0] row_start;
  reg [5:0] next_row_start;

  wire       split = walk_level[2];
  wire [5:0] size = 6'd1 << walk_level;
  wire [5:0] side = split ? 6'd8 : size;
  wire       upright = (walk_kind == KIND_UPRIGHT);
  wire       stitch = (walk_kind == KIND_STITCH);

  // mask decimated and stitch edges
  wire [2:0] level0 = walk_edge_level[2:0];
  wire [2:0] level1 = walk_edge_level[5:3];
  wire [2:0] level2 = walk_edge_level[8:6];

  wire [5:0] mask0 = ~(6'h3f << (walk_level - level0));
  wire [5:0] mask1 = ~(6'h3f << (walk_level - level1));
  wire [5:0] mask2 = ~(6'h3f << (walk_level - level2));

  wire decimated0 = level0 < walk_level;
  wire decimated1 = level1 < walk_level;
  wire decimated2 = level2 < walk_level;

  wire [3:0] level_limit = {1'b0, walk_level};
  wire stitch0 = split && ({1'b0, level0} + 4'd3 < level_limit);
  wire stitch1 = split && ({1'b0, level1} + 4'd3 < level_limit);
  wire stitch2 = split && ({1'b0, level2} + 4'd3 < level_limit);

  // place a subtriangle cell
  wire [5:0] row_cells = upright ? side - row : row + 6'd1;
  wire       row_done = (position == row_cells - 6'd1);
  wire [5:0] grid_i = {1'b0, walk_column, 3'b000};
  wire [5:0] grid_j = {1'b0, walk_row, 3'b000};
  wire [5:0] lattice_i = upright ? grid_i + position : grid_i + 6'd7 - row + position;
  wire [5:0] lattice_j = grid_j + row;
  wire [6:0] lattice_sum = {1'b0, lattice_i} + {1'b0, lattice_j};
  wire [6:0] last_sum = {1'b0, size} - 7'd1;

  wire lattice_has_upright = upright || (position != 6'd0);
  wire lattice_has_inverted = !upright || !row_done;

  wire upright_drop = (lattice_j == 6'd0 && decimated0 && ((lattice_i + 6'd1) & mask0) != 6'd0) ||
                      (lattice_sum == last_sum && decimated1 && ((lattice_j + 6'd1) & mask1) != 6'd0) ||
                      (lattice_i == 6'd0 && decimated2 && (lattice_j & mask2) != 6'd0);
  wire upright_strip = (lattice_j == 6'd0 && stitch0) ||
                       (lattice_sum == last_sum && stitch1) ||
                       (lattice_i == 6'd0 && stitch2);
  wire inverted_strip = (lattice_j == 6'd0 && stitch0) ||
                        (lattice_sum == last_sum - 7'd1 && stitch1) ||
                        (lattice_i == 6'd0 && stitch2);

  wire [5:0] lattice_bottom = row_start + position - {5'd0, !upright};
  wire [5:0] lattice_top = next_row_start + position;

  // place a stitch cell between kept edge vertices and the next row
  reg  [2:0] stitch_level;
  reg        stitch_next_decimated;

  always @* begin
    case (walk_edge)
      2'd0: begin
        stitch_level = level0;
        stitch_next_decimated = decimated1;
      end
      2'd1: begin
        stitch_level = level1;
        stitch_next_decimated = decimated2;
      end
      default: begin
        stitch_level = level2;
        stitch_next_decimated = decimated0;
      end
    endcase
  end

  wire [2:0] spacing_shift = walk_level - stitch_level;
  wire [5:0] spacing = 6'd1 << spacing_shift;
  wire [5:0] spacing_mask = spacing - 6'd1;
  wire [5:0] position_next = position + 6'd1;
  wire [5:0] kept_below_wide = position >> spacing_shift;
  wire [5:0] kept_above_wide = position_next >> spacing_shift;
  wire [1:0] kept_below = kept_below_wide[1:0];
  wire [1:0] kept_above = kept_above_wide[1:0];
  wire [5:0] stitch_last = size - 6'd1;

  function [5:0] kept_offset;
    input [1:0] kept;
    input [5:0] step;
    begin
      case (kept)
        2'd0: kept_offset = 6'd0;
        2'd1: kept_offset = step + 6'd1;
        default: kept_offset = {step[4:0], 1'b0} + 6'd2;
      endcase
    end
  endfunction

  wire [5:0] stitch_b0 = kept_offset(kept_below, spacing);
  wire [5:0] stitch_b1 = kept_offset(kept_above, spacing);
  wire [5:0] stitch_t0 = position + {4'd0, kept_below} + 6'd1;
  wire [5:0] stitch_t1 = position + {4'd0, kept_above} + 6'd2;

  wire stitch_has_inverted = (position != stitch_last);
  wire stitch_upright_drop = ((position_next & spacing_mask) != 6'd0) ||
                             (position == stitch_last && stitch_next_decimated);
  wire stitch_corner_strip = (walk_edge == 2'd1 && position == 6'd0 && stitch0) ||
                             (walk_edge == 2'd2 && position == 6'd0 && stitch1);
  wire stitch_upright_strip = stitch_corner_strip ||
                              (walk_edge == 2'd2 && position == stitch_last && stitch0);
  wire stitch_inverted_strip = stitch_corner_strip ||
                               (walk_edge == 2'd2 && position == stitch_last - 6'd1 && stitch0);

  // offset the four cell vertices
  wire [5:0] b0 = stitch ? stitch_b0 : lattice_bottom;
  wire [5:0] b1 = stitch ? stitch_b1 : lattice_bottom + 6'd1;
  wire [5:0] t0 = stitch ? stitch_t0 : lattice_top;
  wire [5:0] t1 = stitch ? stitch_t1 : lattice_top + 6'd1;

  wire has_upright = stitch || lattice_has_upright;
  wire has_inverted = stitch ? stitch_has_inverted : lattice_has_inverted;
  wire upright_ok = has_upright && (stitch ? !stitch_upright_drop && !stitch_upright_strip :
                                             !upright_drop && !upright_strip);
  wire inverted_ok = has_inverted && (stitch ? !stitch_inverted_strip : !inverted_strip);

  wire [5:0] bottom_offset = has_upright ? b0 : b1;
  wire [5:0] top_offset = has_inverted ? t1 : (stitch ? b1 : t0);

  wire [6:0] slot_b0 = walk_base + {1'b0, b0};
  wire [6:0] slot_b1 = walk_base + {1'b0, b1};
  wire [6:0] slot_t0 = walk_base + {1'b0, t0};
  wire [6:0] slot_t1 = walk_base + {1'b0, t1};

  // name the vertices in base-triangle winding order
  reg [17:0] upright_slots;
  reg [17:0] inverted_slots;

  always @* begin
    if (stitch && walk_edge == 2'd1) begin
      upright_slots = {slot_b1[5:0], slot_b0[5:0], slot_t0[5:0]};
      inverted_slots = {slot_t1[5:0], slot_b1[5:0], slot_t0[5:0]};
    end else if (stitch && walk_edge == 2'd2) begin
      upright_slots = {slot_b0[5:0], slot_t0[5:0], slot_b1[5:0]};
      inverted_slots = {slot_b1[5:0], slot_t0[5:0], slot_t1[5:0]};
    end else begin
      upright_slots = {slot_t0[5:0], slot_b1[5:0], slot_b0[5:0]};
      inverted_slots = {slot_t0[5:0], slot_t1[5:0], slot_b1[5:0]};
    end
  end

  // step to the next cell
  wire pass_done = stitch ? (position == stitch_last) : (row_done && row == side - 6'd1);
  wire cell_present = upright_ok || inverted_ok;
  wire next_free;
  wire walk_step = walk_active && (!cell_present || next_free);
  wire walk_load = (queue_count != 3'd0) && (!walk_active || (walk_step && pass_done));

  assign queue_pop = walk_load;

  wire [1:0] load_kind = queue_kind[queue_read];
  wire [2:0] load_level = queue_level[queue_read];
  wire [5:0] load_side = load_level[2] ? 6'd8 : (6'd1 << load_level);

  always @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
    end else if (walk_load) begin
      walk_active <= 1'b1;
    end else if (walk_step && pass_done) begin
      walk_active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (walk_load) begin
      walk_base <= queue_base[queue_read];
      walk_kind <= load_kind;
      walk_column <= queue_column[queue_read];
      walk_row <= queue_row[queue_read];
      walk_edge <= queue_edge[queue_read];
      walk_level <= load_level;
      walk_edge_level <= queue_edge_level[queue_read];
      walk_tag <= queue_tag[queue_read];
      walk_last <= queue_last[queue_read];
      row <= 6'd0;
      position <= 6'd0;
      row_start <= 6'd0;
      next_row_start <= (load_kind == KIND_UPRIGHT) ? load_side + 6'd1 : 6'd1;
    end else if (walk_step) begin
      if (stitch || !row_done) begin
        position <= position_next;
      end else begin
        row <= row + 6'd1;
        position <= 6'd0;
        row_start <= next_row_start;
        next_row_start <= next_row_start + (upright ? side - row : row + 6'd2);
      end
    end
  end

  // hold two cells, so the next one shows whether the current one is last
  reg        next_valid;
  reg        next_upright;
  reg        next_inverted;
  reg [17:0] next_upright_slots;
  reg [17:0] next_inverted_slots;
  reg [4:0]  next_tag;
  reg        next_last;
  reg [6:0]  next_top;
  reg [6:0]  next_bottom;

  reg        current_valid;
  reg        current_upright;
  reg        current_inverted;
  reg [17:0] current_upright_slots;
  reg [17:0] current_inverted_slots;
  reg [4:0]  current_tag;
  reg        current_last;
  reg [6:0]  current_top;
  reg [6:0]  current_bottom;

  wire current_free = !current_valid || cell_take;
  wire next_move = next_valid && current_free;

  assign next_free = !next_valid || next_move;

  wire walk_to_next = walk_step && cell_present;
  wire mark = walk_step && pass_done && walk_last;
  wire mark_earlier = mark && !cell_present;

  always @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_last <= 1'b0;
    end else if (walk_to_next) begin
      next_valid <= 1'b1;
      next_last <= mark;
    end else if (next_move) begin
      next_valid <= 1'b0;
    end else if (mark_earlier && next_valid) begin
      next_last <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (walk_to_next) begin
      next_upright <= upright_ok;
      next_inverted <= inverted_ok;
      next_upright_slots <= upright_slots;
      next_inverted_slots <= inverted_slots;
      next_tag <= walk_tag;
      next_top <= walk_base + {1'b0, top_offset};
      next_bottom <= walk_base + {1'b0, bottom_offset};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_last <= 1'b0;
    end else if (next_move) begin
      current_valid <= 1'b1;
      current_last <= next_last || (mark_earlier && !walk_to_next);
    end else if (cell_take) begin
      current_valid <= 1'b0;
    end else if (mark_earlier && !next_valid && current_valid) begin
      current_last <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (next_move) begin
      current_upright <= next_upright;
      current_inverted <= next_inverted;
      current_upright_slots <= next_upright_slots;
      current_inverted_slots <= next_inverted_slots;
      current_tag <= next_tag;
      current_top <= next_top;
      current_bottom <= next_bottom;
    end
  end

  assign cell_valid = current_valid && (next_valid || current_last);
  assign cell_upright = current_upright;
  assign cell_inverted = current_inverted;
  assign cell_upright_slots = current_upright_slots;
  assign cell_inverted_slots = current_inverted_slots;
  assign cell_tag = current_tag;
  assign cell_last = current_last;
  assign cell_top = current_top;
  assign cell_bottom = current_bottom;

  // Lowest sequence number that a triangle still to leave can name. The row
  // start bounds every later cell of a lattice pass and the pass base every
  // cell of a stitch pass. A floor one cycle old is still a lower bound.
  wire [5:0] walk_bottom = stitch ? 6'd0 : row_start;
  reg        floor_held;
  reg [6:0]  floor_value;

  always @(posedge clk) begin
    if (!rst_n) begin
      floor_held <= 1'b0;
    end else begin
      floor_held <= current_valid || next_valid || walk_active || (queue_count != 3'd0);
    end
  end

  always @(posedge clk) begin
    if (current_valid) begin
      floor_value <= current_bottom;
    end else if (next_valid) begin
      floor_value <= next_bottom;
    end else if (walk_active) begin
      floor_value <= walk_base + {1'b0, walk_bottom};
    end else begin
      floor_value <= queue_base[queue_read];
    end
  end

  assign floor_valid = floor_held;
  assign floor = floor_value;

endmodule
