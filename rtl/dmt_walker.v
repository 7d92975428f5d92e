// Lattice walker

module dmt_walker #(
  parameter TAG_W = 16
) (
  input              clk,
  input              rst_n,
  input              scan_en,

  input              tri_valid,
  output             tri_ready,
  input              tri_bank,
  input  [2:0]       tri_level,
  input  [8:0]       tri_edge_level,
  input  [2:0]       tri_flip,
  input  [4:0]       tri_tag,
  output             bank_release,
  output             bank_release_id,

  input              hs_valid,
  output             hs_ready,
  input              hs_buf,
  output             hs_release,
  output             hs_release_buf,

  output reg         issue_valid,
  output reg         issue_bank,
  output reg [1:0]   issue_kind,
  output reg [1:0]   issue_index,
  output reg [5:0]   issue_u,
  output reg [5:0]   issue_v,
  output reg [2:0]   issue_level,
  output reg         issue_hbuf,
  output reg [6:0]   issue_hword,
  output reg [2:0]   issue_hpos,
  output [TAG_W-1:0] issue_tag,

  output reg         resend_valid,
  output reg [5:0]   resend_slot,
  output reg [8:0]   resend_address,
  output             fresh_take,
  output [6:0]       fresh_sequence,
  output             resend_take,
  output [6:0]       resend_sequence,
  input  [1:0]       vertex_credit_ready,
  input  [6:0]       slot_floor,
  output reg [6:0]   issue_floor,

  output             pass_valid,
  input              pass_ready,
  output [6:0]       pass_base,
  output [1:0]       pass_kind,
  output [1:0]       pass_column,
  output [1:0]       pass_row,
  output [1:0]       pass_edge,
  output [2:0]       pass_level,
  output [8:0]       pass_edge_level,
  output [4:0]       pass_tag,
  output             pass_last
);

  localparam KIND_UPRIGHT = 2'd0;
  localparam KIND_INVERTED = 2'd1;
  localparam KIND_STITCH = 2'd2;

  // address boundary points in the store
  function [7:0] store_address;
    input [5:0] i;
    input [5:0] j;
    reg   [5:0] sum;
    begin
      sum = i + j;
      if (j[2:0] == 3'd0 && j[4:3] != 2'd0 && !j[5]) begin
        store_address = {1'b0, j[4:3], i[4:0]};
      end else if (i[2:0] == 3'd0 && i[4:3] != 2'd0 && !i[5]) begin
        store_address = {1'b1, i[4:3], j[4:0]};
      end else if (sum[4:3] == 2'd3) begin
        store_address = {3'b000, j[4:0]};
      end else if (sum[4:3] == 2'd2) begin
        store_address = {4'b1000, j[3:0]};
      end else begin
        store_address = {5'b10010, j[2:0]};
      end
    end
  endfunction

  // compare two sequence numbers above slot_floor
  function below;
    input [6:0] a;
    input [6:0] b;
    input [6:0] origin;
    reg   [6:0] a_offset;
    reg   [6:0] b_offset;
    begin
      a_offset = a - origin;
      b_offset = b - origin;
      below = a_offset < b_offset;
    end
  endfunction

  wire advance;
  wire resend_room;
  wire store_free;

  // track the walk position
  reg       walk_active;
  reg       walk_first;
  reg       walk_parity;
  reg [6:0] walk_sequence;

  reg       walk_bank;
  reg       walk_hbuf;
  reg [2:0] walk_level;
  reg [8:0] walk_edge_level;
  reg [2:0] walk_flip;
  reg [4:0] walk_tag;

  reg [1:0] walk_kind;
  reg [1:0] walk_grid_column;
  reg [1:0] walk_grid_row;
  reg [1:0] walk_edge;
  reg [6:0] walk_base;
  reg [5:0] walk_row;
  reg [5:0] walk_column;
  reg [5:0] walk_i;
  reg [5:0] walk_j;
  reg [1:0] walk_kept;
  reg       walk_at_kept;

  wire       split = walk_level[2];
  wire [5:0] size = 6'd1 << walk_level;
  wire [5:0] side = split ? 6'd8 : size;
  wire       upright = (walk_kind == KIND_UPRIGHT);
  wire       stitch = (walk_kind == KIND_STITCH);

  // find edges below level L - 3
  wire [3:0] level_limit = {1'b0, walk_level};
  wire [2:0] edge_stitch;

  assign edge_stitch[0] = split && ({1'b0, walk_edge_level[2:0]} + 4'd3 < level_limit);
  assign edge_stitch[1] = split && ({1'b0, walk_edge_level[5:3]} + 4'd3 < level_limit);
  assign edge_stitch[2] = split && ({1'b0, walk_edge_level[8:6]} + 4'd3 < level_limit);

  // step through a subtriangle
  wire [5:0] row_length = upright ? side - walk_row + 6'd1 : walk_row + 6'd1;
  wire       row_end = (walk_column == row_length - 6'd1);
  wire [5:0] final_row = (upright && walk_grid_column != 2'd0) ? side - 6'd1 : side;
  wire       lattice_end = row_end && (walk_row == final_row);
  wire       skip_first = !upright || (walk_grid_column != 2'd0);
  wire [5:0] grid_i = {1'b0, walk_grid_column, 3'b000};

  // step through a stitch pass
  reg  [2:0] stitch_level;

  always @* begin
    case (walk_edge)
      2'd0: stitch_level = walk_edge_level[2:0];
      2'd1: stitch_level = walk_edge_level[5:3];
      default: stitch_level = walk_edge_level[8:6];
    endcase
  end

  wire [5:0] spacing = 6'd1 << (walk_level - stitch_level);
  wire [5:0] spacing_mask = spacing - 6'd1;
  wire [1:0] kept_last = stitch_level[0] ? 2'd2 : 2'd1;
  wire       stitch_end = walk_at_kept && (walk_kept == kept_last);
  wire [5:0] column_next = walk_column + 6'd1;
  wire       kept_next = ((column_next & spacing_mask) == 6'd0);
  wire [5:0] kept_distance = (walk_kept == 2'd0) ? 6'd0 :
                             (walk_kept == 2'd1) ? spacing : {spacing[4:0], 1'b0};

  wire pass_end = stitch ? stitch_end : lattice_end;

  // place the current vertex
  reg [5:0] place_i;
  reg [5:0] place_j;

  always @* begin
    place_i = walk_i;
    place_j = walk_j;
    if (stitch && walk_at_kept) begin
      case (walk_edge)
        2'd0: begin
          place_i = kept_distance;
          place_j = 6'd0;
        end
        2'd1: begin
          place_i = size - kept_distance;
          place_j = kept_distance;
        end
        default: begin
          place_i = 6'd0;
          place_j = size - kept_distance;
        end
      endcase
    end else if (stitch) begin
      case (walk_edge)
        2'd0: begin
          place_i = walk_column;
          place_j = 6'd1;
        end
        2'd1: begin
          place_i = size - 6'd1 - walk_column;
          place_j = walk_column;
        end
        default: begin
          place_i = 6'd1;
          place_j = size - 6'd1 - walk_column;
        end
      endcase
    end
  end

  // flag vertices that later passes re-send
  wire [1:0] strip_count = walk_level[0] ? 2'd3 : 2'd1;
  wire [1:0] strip_last = strip_count - walk_grid_row;
  wire       upright_more = (walk_grid_column != strip_last);
  wire       write_upright = split && upright_more && row_end;
  wire       write_inverted = (walk_column == walk_row) || (walk_row == side);
  wire       store_write = upright ? write_upright :
                           (walk_kind == KIND_INVERTED) ? write_inverted : 1'b0;

  // choose the next pass
  reg [2:0] stitch_candidates;

  always @* begin
    if (!stitch) begin
      stitch_candidates = edge_stitch;
    end else if (walk_edge == 2'd0) begin
      stitch_candidates = edge_stitch & 3'b110;
    end else if (walk_edge == 2'd1) begin
      stitch_candidates = edge_stitch & 3'b100;
    end else begin
      stitch_candidates = 3'b000;
    end
  end

  reg       next_exists;
  reg [1:0] next_kind;
  reg [1:0] next_grid_column;
  reg [1:0] next_grid_row;
  reg [1:0] next_edge;

  always @* begin
    next_exists = 1'b1;
    next_kind = KIND_UPRIGHT;
    next_grid_column = walk_grid_column;
    next_grid_row = walk_grid_row;
    next_edge = 2'd0;
    if (stitch_candidates[0]) begin
      next_edge = 2'd0;
    end else if (stitch_candidates[1]) begin
      next_edge = 2'd1;
    end else begin
      next_edge = 2'd2;
    end
    if (!split) begin
      next_exists = 1'b0;
    end else if (upright && upright_more) begin
      next_kind = KIND_INVERTED;
    end else if (walk_kind == KIND_INVERTED) begin
      next_grid_column = walk_grid_column + 2'd1;
    end else if (upright && walk_grid_row != strip_count) begin
      next_grid_column = 2'd0;
      next_grid_row = walk_grid_row + 2'd1;
    end else begin
      next_kind = KIND_STITCH;
      next_exists = |stitch_candidates;
    end
  end

  // count the pass slots
  reg [6:0] whole_size;

  always @* begin
    case (walk_level[1:0])
      2'd0: whole_size = 7'd3;
      2'd1: whole_size = 7'd6;
      2'd2: whole_size = 7'd15;
      default: whole_size = 7'd45;
    endcase
  end

  wire [6:0] stitch_size = {1'b0, size} + {5'd0, kept_last} + 7'd1;
  wire [6:0] pass_size = stitch ? stitch_size : split ? 7'd45 : whole_size;
  wire [6:0] pass_end_sequence = walk_base + pass_size;

  // emit the current vertex into the address pipeline
  wire walk_emit = walk_active && advance && (!walk_first || (resend_room && pass_ready));
  wire walk_finish = walk_emit && pass_end && !next_exists;

  // Take the next triangle and its lattice together into a one-entry hold,
  // so that the walk goes on from the last vertex of a triangle to the first
  // of the next without a gap.
  reg       hold_valid;
  reg       hold_bank;
  reg       hold_hbuf;
  reg [2:0] hold_level;
  reg [8:0] hold_edge_level;
  reg [2:0] hold_flip;
  reg [4:0] hold_tag;

  wire take_ready = rst_n && !hold_valid;
  wire take = take_ready && tri_valid && hs_valid;

  assign tri_ready = take_ready && hs_valid;
  assign hs_ready = take_ready && tri_valid;

  always @(posedge clk) begin
    if (take) begin
      hold_bank <= tri_bank;
      hold_hbuf <= hs_buf;
      hold_level <= tri_level;
      hold_edge_level <= tri_edge_level;
      hold_flip <= tri_flip;
      hold_tag <= tri_tag;
    end
  end

  // start the held triangle once the store half it writes has no re-sends left
  wire start = hold_valid && store_free && (!walk_active || walk_finish);

  always @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (take) begin
      hold_valid <= 1'b1;
    end else if (start) begin
      hold_valid <= 1'b0;
    end
  end

  // enter a pass
  wire       enter = walk_emit && pass_end && next_exists;
  wire [1:0] enter_kind = start ? KIND_UPRIGHT : next_kind;
  wire [1:0] enter_grid_column = start ? 2'd0 : next_grid_column;
  wire [1:0] enter_grid_row = start ? 2'd0 : next_grid_row;
  wire [6:0] enter_base = walk_active ? pass_end_sequence : walk_sequence;

  always @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_first <= 1'b0;
      walk_parity <= 1'b0;
      walk_sequence <= 7'd0;
    end else begin
      if (start) begin
        walk_active <= 1'b1;
        walk_first <= 1'b1;
        walk_parity <= !walk_parity;
        walk_sequence <= enter_base;
      end else if (walk_finish) begin
        walk_active <= 1'b0;
        walk_first <= 1'b0;
        walk_sequence <= pass_end_sequence;
      end else if (enter) begin
        walk_first <= 1'b1;
        if (next_kind == KIND_INVERTED) begin
          walk_sequence <= pass_end_sequence + 7'd2;
        end else if (next_kind == KIND_STITCH) begin
          walk_sequence <= pass_end_sequence;
        end else begin
          walk_sequence <= pass_end_sequence + ((next_grid_row != 2'd0) ? 7'd9 : 7'd0) +
                           ((next_grid_column != 2'd0) ? 7'd1 : 7'd0);
        end
      end else if (walk_emit) begin
        walk_first <= 1'b0;
        if (stitch) begin
          walk_sequence <= walk_sequence + 7'd1;
        end else if (row_end) begin
          walk_sequence <= walk_sequence + (skip_first ? 7'd2 : 7'd1);
        end else begin
          walk_sequence <= walk_sequence + 7'd1;
        end
      end
    end
  end

  // load the triangle fields
  always @(posedge clk) begin
    if (start) begin
      walk_bank <= hold_bank;
      walk_hbuf <= hold_hbuf;
      walk_level <= hold_level;
      walk_edge_level <= hold_edge_level;
      walk_flip <= hold_flip;
      walk_tag <= hold_tag;
    end
  end

  // step the position
  always @(posedge clk) begin
    if (start || enter) begin
      walk_kind <= enter_kind;
      walk_grid_column <= enter_grid_column;
      walk_grid_row <= enter_grid_row;
      walk_edge <= next_edge;
      walk_base <= enter_base;
      walk_kept <= 2'd0;
      walk_at_kept <= 1'b1;
      if (enter_kind == KIND_INVERTED) begin
        walk_row <= 6'd1;
        walk_column <= 6'd1;
        walk_i <= {1'b0, enter_grid_column, 3'b000} + 6'd8;
        walk_j <= {1'b0, enter_grid_row, 3'b001};
      end else if (enter_kind == KIND_STITCH) begin
        walk_row <= 6'd0;
        walk_column <= 6'd0;
        walk_i <= 6'd0;
        walk_j <= 6'd0;
      end else begin
        walk_row <= {5'd0, enter_grid_row != 2'd0};
        walk_column <= {5'd0, enter_grid_column != 2'd0};
        walk_i <= {1'b0, enter_grid_column, 2'b00, enter_grid_column != 2'd0};
        walk_j <= {1'b0, enter_grid_row, 2'b00, enter_grid_row != 2'd0};
      end
    end else if (walk_emit) begin
      if (stitch) begin
        if (walk_at_kept) begin
          walk_at_kept <= 1'b0;
        end else begin
          walk_column <= column_next;
          if (kept_next) begin
            walk_at_kept <= 1'b1;
            walk_kept <= walk_kept + 2'd1;
          end
        end
      end else if (row_end) begin
        walk_row <= walk_row + 6'd1;
        walk_column <= {5'd0, skip_first};
        walk_j <= walk_j + 6'd1;
        if (upright) begin
          walk_i <= grid_i + {5'd0, skip_first};
        end else begin
          walk_i <= grid_i + 6'd8 - walk_row;
        end
      end else begin
        walk_column <= column_next;
        walk_i <= walk_i + 6'd1;
      end
    end
  end

  // describe the pass to the assembler
  assign pass_valid = walk_active && advance && walk_first && resend_room;
  assign pass_base = walk_base;
  assign pass_kind = walk_kind;
  assign pass_column = walk_grid_column;
  assign pass_row = walk_grid_row;
  assign pass_edge = walk_edge;
  assign pass_level = walk_level;
  assign pass_edge_level = walk_edge_level;
  assign pass_tag = walk_tag;
  assign pass_last = !next_exists;

  // gate the address pipeline
  wire pipe_clk;

  dmt_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // mask the decimated edges
  wire [2:0] edge0 = walk_edge_level[2:0];
  wire [2:0] edge1 = walk_edge_level[5:3];
  wire [2:0] edge2 = walk_edge_level[8:6];
  wire [2:0] decimated = {edge2 < walk_level, edge1 < walk_level, edge0 < walk_level};

  reg       place_valid;
  reg [6:0] place_sequence;
  reg [5:0] place_vertex_i;
  reg [5:0] place_vertex_j;
  reg [2:0] place_level;
  reg [2:0] place_decimated;
  reg [5:0] place_mask0;
  reg [5:0] place_mask1;
  reg [5:0] place_mask2;
  reg [2:0] place_flip;
  reg       place_bank;
  reg       place_hbuf;
  reg       place_parity;
  reg       place_write;
  reg       place_first;
  reg       place_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
    end else if (advance) begin
      place_valid <= walk_emit;
    end
  end

  always @(posedge pipe_clk) begin
    place_sequence <= walk_sequence;
    place_vertex_i <= place_i;
    place_vertex_j <= place_j;
    place_level <= walk_level;
    place_decimated <= decimated;
    place_mask0 <= ~(6'h3f << (walk_level - edge0));
    place_mask1 <= ~(6'h3f << (walk_level - edge1));
    place_mask2 <= ~(6'h3f << (walk_level - edge2));
    place_flip <= walk_flip;
    place_bank <= walk_bank;
    place_hbuf <= walk_hbuf;
    place_parity <= walk_parity;
    place_write <= store_write;
    place_first <= walk_first;
    place_last <= pass_end && !next_exists;
  end

  // snap onto decimated edges
  wire [5:0] place_size = 6'd1 << place_level;
  wire [5:0] snap_i;
  wire [5:0] snap_j;

  dmt_walker_snap u_snap (
    .i         (place_vertex_i),
    .j         (place_vertex_j),
    .size      (place_size),
    .decimated (place_decimated),
    .mask0     (place_mask0),
    .mask1     (place_mask1),
    .mask2     (place_mask2),
    .snapped_i (snap_i),
    .snapped_j (snap_j)
  );

  reg       row_valid;
  reg [6:0] row_sequence;
  reg [5:0] row_i;
  reg [5:0] row_j;
  reg [2:0] row_flip;
  reg [2:0] row_level;
  reg       row_bank;
  reg       row_hbuf;
  reg       row_write;
  reg [8:0] row_address;
  reg       row_first;
  reg       row_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else if (advance) begin
      row_valid <= place_valid;
    end
  end

  always @(posedge pipe_clk) begin
    row_sequence <= place_sequence;
    row_i <= snap_i;
    row_j <= snap_j;
    row_flip <= place_flip;
    row_level <= place_level;
    row_bank <= place_bank;
    row_hbuf <= place_hbuf;
    row_write <= place_write;
    row_address <= {place_parity, store_address(place_vertex_i, place_vertex_j)};
    row_first <= place_first;
    row_last <= place_last;
  end

  // classify the snapped place
  wire [5:0] row_size = 6'd1 << row_level;
  wire [1:0] row_kind;
  wire [1:0] row_index;
  wire [5:0] row_weight;

  dmt_walker_kind u_kind (
    .i      (row_i),
    .j      (row_j),
    .size   (row_size),
    .flip   (row_flip),
    .kind   (row_kind),
    .index  (row_index),
    .weight (row_weight)
  );

  // index the height as j(2^L+1) - j(j-1)/2 + i
  // j(j-1)/2 comes from a table of constants, not a multiplier: the proof of
  // the netlist against the RTL could not decide word_index[6] through the
  // multiplier within its conflict limit.
  wire [9:0] pairs_table [0:63];

  genvar pair;

  generate
    for (pair = 0; pair < 64; pair = pair + 1) begin : g_pairs
      assign pairs_table[pair] = pair * (pair - 1) / 2;
    end
  endgenerate

  wire [9:0] row_pairs = pairs_table[row_j];
  wire [9:0] row_start = ({4'd0, row_j} << row_level) + {4'd0, row_j} - row_pairs;
  wire [9:0] height_index = row_start + {4'd0, row_i};

  reg       word_valid;
  reg [6:0] word_sequence;
  reg [9:0] word_index;
  reg [1:0] word_kind;
  reg [1:0] word_index_field;
  reg [5:0] word_weight;
  reg [5:0] word_j;
  reg [2:0] word_level;
  reg       word_bank;
  reg       word_hbuf;
  reg       word_write;
  reg [8:0] word_address;
  reg       word_first;
  reg       word_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (advance) begin
      word_valid <= row_valid;
    end
  end

  always @(posedge pipe_clk) begin
    word_sequence <= row_sequence;
    word_index <= height_index;
    word_kind <= row_kind;
    word_index_field <= row_index;
    word_weight <= row_weight;
    word_j <= row_j;
    word_level <= row_level;
    word_bank <= row_bank;
    word_hbuf <= row_hbuf;
    word_write <= row_write;
    word_address <= row_address;
    word_first <= row_first;
    word_last <= row_last;
  end

  // divide by five as (index * 205) >> 10, which is exact below 1029
  wire [17:0] word_product = word_index * 8'd205;
  wire [6:0]  height_word = word_product[16:10];
  wire [9:0]  word_start = {1'b0, height_word, 2'b00} + {3'd0, height_word};
  wire [9:0]  height_place = word_index - word_start;

  reg       head_valid;
  reg [6:0] head_sequence;
  reg [1:0] head_kind;
  reg [1:0] head_index;
  reg [5:0] head_weight;
  reg [5:0] head_j;
  reg [2:0] head_level;
  reg       head_bank;
  reg       head_hbuf;
  reg [6:0] head_word;
  reg [2:0] head_place;
  reg       head_write;
  reg [8:0] head_address;
  reg       head_first;
  reg       head_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (advance) begin
      head_valid <= word_valid;
    end
  end

  always @(posedge pipe_clk) begin
    head_sequence <= word_sequence;
    head_kind <= word_kind;
    head_index <= word_index_field;
    head_weight <= word_weight;
    head_j <= word_j;
    head_level <= word_level;
    head_bank <= word_bank;
    head_hbuf <= word_hbuf;
    head_word <= height_word;
    head_place <= height_place[2:0];
    head_write <= word_write;
    head_address <= word_address;
    head_first <= word_first;
    head_last <= word_last;
  end

  // issue when the slot's earlier vertex lies below slot_floor
  wire [6:0] head_distance = head_sequence - slot_floor;

  assign fresh_take = head_valid && vertex_credit_ready[0] && !head_distance[6];
  assign fresh_sequence = head_sequence;
  assign advance = !head_valid || fresh_take;

  wire issue_clk;

  dmt_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (fresh_take),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  reg [5:0] issue_slot;
  reg       issue_write;
  reg [8:0] issue_address;

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= fresh_take;
    end
  end

  always @(posedge issue_clk) begin
    issue_bank <= head_bank;
    issue_kind <= head_kind;
    issue_index <= head_index;
    issue_u <= head_weight;
    issue_v <= head_j;
    issue_level <= head_level;
    issue_hbuf <= head_hbuf;
    issue_hword <= head_word;
    issue_hpos <= head_place;
    issue_slot <= head_sequence[5:0];
    issue_write <= head_write;
    issue_address <= head_address;
  end

  assign issue_tag = {issue_address, issue_write, issue_slot};

  // release after the last height read (D+1) and constants read (D+10)
  reg [1:0]  height_release;
  reg [1:0]  height_release_buf;
  reg [10:0] bank_release_pipe;
  reg [10:0] bank_release_id_pipe;

  always @(posedge clk) begin
    if (!rst_n) begin
      height_release <= 2'd0;
      bank_release_pipe <= 11'd0;
    end else begin
      height_release <= {height_release[0], fresh_take && head_last};
      bank_release_pipe <= {bank_release_pipe[9:0], fresh_take && head_last};
    end
  end

  always @(posedge clk) begin
    height_release_buf <= {height_release_buf[0], head_hbuf};
    bank_release_id_pipe <= {bank_release_id_pipe[9:0], head_bank};
  end

  assign hs_release = height_release[1];
  assign hs_release_buf = height_release_buf[1];
  assign bank_release = bank_release_pipe[10];
  assign bank_release_id = bank_release_id_pipe[10];

  // queue passes for the re-send stream
  localparam PASSES = 2;

  reg  [6:0] queue_base [0:PASSES-1];
  reg  [6:0] queue_end [0:PASSES-1];
  reg        queue_inverted [0:PASSES-1];
  reg  [1:0] queue_column [0:PASSES-1];
  reg  [1:0] queue_row [0:PASSES-1];
  reg        queue_parity [0:PASSES-1];
  reg        queue_resends [0:PASSES-1];
  reg        queue_write;
  reg        queue_read;
  reg  [1:0] queue_count;
  reg  [2:0] passes_started;
  reg  [2:0] passes_taken;

  wire pass_push = pass_valid && pass_ready;
  wire has_resends = split && !stitch && (!upright || walk_grid_column != 2'd0 || walk_grid_row != 2'd0);

  assign resend_room = (queue_count != PASSES);

  always @(posedge clk) begin
    if (pass_push) begin
      queue_base[queue_write] <= walk_base;
      queue_end[queue_write] <= pass_end_sequence;
      queue_inverted[queue_write] <= (walk_kind == KIND_INVERTED);
      queue_column[queue_write] <= walk_grid_column;
      queue_row[queue_write] <= walk_grid_row;
      queue_parity[queue_write] <= walk_parity;
      queue_resends[queue_write] <= has_resends;
    end
  end

  // step the re-send stream
  reg       resend_active;
  reg       resend_inverted;
  reg [1:0] resend_grid_column;
  reg [1:0] resend_grid_row;
  reg       resend_parity;
  reg [3:0] resend_row;
  reg [3:0] resend_column;
  reg [6:0] resend_current;
  reg [5:0] resend_i;
  reg [5:0] resend_j;
  reg [6:0] resend_frontier;

  wire resend_bottom = !resend_inverted && resend_grid_row != 2'd0 && resend_row == 4'd0;
  wire resend_final = resend_bottom ? (resend_column == 4'd8 && resend_grid_column == 2'd0) :
                                      (resend_row == 4'd8);

  wire pass_available = (passes_started != passes_taken);
  wire resend_load = pass_available && (!resend_active || (resend_take && resend_final));

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= 2'd0;
      passes_started <= 3'd0;
      passes_taken <= 3'd0;
    end else begin
      if (pass_push) begin
        queue_write <= !queue_write;
      end
      if (resend_load) begin
        queue_read <= !queue_read;
        passes_taken <= passes_taken + 3'd1;
      end
      queue_count <= queue_count + {1'b0, pass_push} - {1'b0, resend_load};
      if (fresh_take && head_first) begin
        passes_started <= passes_started + 3'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      resend_active <= 1'b0;
      resend_frontier <= 7'd0;
    end else if (resend_load) begin
      resend_active <= queue_resends[queue_read];
      resend_frontier <= queue_end[queue_read];
    end else if (resend_take && resend_final) begin
      resend_active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (resend_load) begin
      resend_inverted <= queue_inverted[queue_read];
      resend_grid_column <= queue_column[queue_read];
      resend_grid_row <= queue_row[queue_read];
      resend_parity <= queue_parity[queue_read];
      resend_row <= 4'd0;
      resend_column <= 4'd0;
      resend_current <= queue_base[queue_read];
      resend_i <= {1'b0, queue_column[queue_read], 3'b000} + (queue_inverted[queue_read] ? 6'd8 : 6'd0);
      resend_j <= {1'b0, queue_row[queue_read], 3'b000};
    end else if (resend_take) begin
      if (resend_bottom && resend_column != 4'd8) begin
        resend_column <= resend_column + 4'd1;
        resend_current <= resend_current + 7'd1;
        resend_i <= resend_i + 6'd1;
      end else if (resend_bottom) begin
        resend_row <= 4'd1;
        resend_column <= 4'd0;
        resend_current <= resend_current + 7'd1;
        resend_i <= resend_i - 6'd8;
        resend_j <= resend_j + 6'd1;
      end else begin
        resend_row <= resend_row + 4'd1;
        resend_j <= resend_j + 6'd1;
        if (resend_inverted) begin
          resend_current <= resend_current + {3'd0, resend_row} + 7'd1;
          resend_i <= resend_i - 6'd1;
        end else begin
          resend_current <= resend_current + 7'd9 - {3'd0, resend_row};
        end
      end
    end
  end

  // find pending re-sends by store half
  wire       head_queued = (queue_count != 2'd0);
  wire       tail_queued = (queue_count == 2'd2);
  reg  [1:0] resends_pending;

  always @* begin
    resends_pending = 2'b00;
    if (resend_active) begin
      resends_pending[resend_parity] = 1'b1;
    end
    if (head_queued && queue_resends[queue_read]) begin
      resends_pending[queue_parity[queue_read]] = 1'b1;
    end
    if (tail_queued && queue_resends[!queue_read]) begin
      resends_pending[queue_parity[!queue_read]] = 1'b1;
    end
  end

  assign store_free = !resends_pending[!walk_parity];

  // Mirror of the store write queue, nine cycles ahead. A re-send is held back
  // when its read would meet a lane write while both queue entries are taken.
  localparam QUEUE = 2;

  reg [1:0] mirror_count;
  reg [1:0] mirror_parity;

  wire lane_write = issue_valid && issue_write;
  wire lane_parity = issue_address[8];
  wire mirror_head = mirror_parity[0];
  wire queue_ok = !(mirror_count == QUEUE && lane_write && resend_parity == mirror_head);

  wire [6:0] resend_distance = resend_current - slot_floor;

  assign resend_take = resend_active && vertex_credit_ready[1] && !resend_distance[6] && queue_ok;
  assign resend_sequence = resend_current;

  wire mirror_candidate_parity = (mirror_count != 2'd0) ? mirror_head : lane_parity;
  wire mirror_candidate = (mirror_count != 2'd0) || lane_write;
  wire mirror_written = mirror_candidate && !(resend_take && resend_parity == mirror_candidate_parity);
  wire mirror_pop = (mirror_count != 2'd0) && mirror_written;
  wire mirror_push = lane_write && ((mirror_count != 2'd0) || !mirror_written);

  reg [1:0] mirror_shifted;
  wire      mirror_tail = mirror_count[0] ^ mirror_pop;

  always @* begin
    mirror_shifted = mirror_parity;
    if (mirror_pop) begin
      mirror_shifted = {1'b0, mirror_parity[1]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      mirror_count <= 2'd0;
      mirror_parity <= 2'b00;
    end else begin
      mirror_count <= mirror_count + {1'b0, mirror_push} - {1'b0, mirror_pop};
      mirror_parity <= mirror_shifted;
      if (mirror_push) begin
        mirror_parity[mirror_tail] <= lane_parity;
      end
    end
  end

  // register the re-send
  wire resend_clk;

  dmt_clock_gate u_resend_gate (
    .clk         (clk),
    .enable      (resend_take),
    .test_enable (scan_en),
    .gated_clk   (resend_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      resend_valid <= 1'b0;
    end else begin
      resend_valid <= resend_take;
    end
  end

  always @(posedge resend_clk) begin
    resend_slot <= resend_current[5:0];
    resend_address <= {resend_parity, store_address(resend_i, resend_j)};
  end

  // keep the lowest unissued sequence number
  reg [6:0] fresh_floor;

  always @* begin
    if (head_valid) begin
      fresh_floor = head_sequence;
    end else if (word_valid) begin
      fresh_floor = word_sequence;
    end else if (row_valid) begin
      fresh_floor = row_sequence;
    end else if (place_valid) begin
      fresh_floor = place_sequence;
    end else begin
      fresh_floor = walk_sequence;
    end
  end

  wire [6:0] resend_floor = resend_active ? resend_current : resend_frontier;

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_floor <= 7'd0;
    end else if (below(resend_floor, fresh_floor, slot_floor)) begin
      issue_floor <= resend_floor;
    end else begin
      issue_floor <= fresh_floor;
    end
  end

endmodule
