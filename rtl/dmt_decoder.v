// Height decoder

module dmt_decoder (
  input          clk,
  input          rst_n,
  input          scan_en,

  input          cb_valid,
  output         cb_ready,
  input  [127:0] cb_data,

  input          lvl_valid,
  output         lvl_ready,
  input  [2:0]   lvl_interior,
  input  [2:0]   lvl_micromap,

  output         dec_buf,
  output [1:0]   dec_en,
  output [1:0]   dec_we,
  output [11:0]  dec_addr,
  output [127:0] dec_wdata,
  input  [127:0] dec_rdata,

  output         hs_valid,
  input          hs_ready,
  output         hs_buf,
  input          hs_release,
  input          hs_release_buf,

  output         err_format
);

  localparam UPPER_DEPTH = 8;
  localparam LOWER_DEPTH = 6;

  // Word where the lattice of level lvl starts when the interior level is
  // top. The interior level always starts at word 0, and the levels below
  // it alternate between word 0 and the end of the buffer, so that each
  // level is read from one end while the next is written at the other.
  function [6:0] region_base;
    input [2:0] top;
    input [2:0] lvl;
    begin
      if (top[0] == lvl[0]) begin
        region_base = 7'd0;
      end else begin
        case (lvl)
          3'd1: region_base = 7'd126;
          3'd2: region_base = 7'd125;
          3'd3: region_base = 7'd119;
          default: region_base = 7'd97;
        endcase
      end
    end
  endfunction

  // correction width of a level
  function [3:0] field_width;
    input       format;
    input [2:0] lvl;
    begin
      case ({format, lvl})
        4'b0_001: field_width = 4'd11;
        4'b0_010: field_width = 4'd9;
        4'b0_011: field_width = 4'd7;
        4'b1_001: field_width = 4'd8;
        4'b1_010: field_width = 4'd7;
        4'b1_011: field_width = 4'd5;
        4'b1_100: field_width = 4'd3;
        4'b1_101: field_width = 4'd1;
        default: field_width = 4'd0;
      endcase
    end
  endfunction

  // first correction bit of a level
  function [9:0] field_base;
    input       format;
    input [2:0] lvl;
    begin
      case ({format, lvl})
        4'b0_001: field_base = 10'd44;
        4'b0_010: field_base = 10'd77;
        4'b0_011: field_base = 10'd158;
        4'b1_001: field_base = 10'd50;
        4'b1_010: field_base = 10'd74;
        4'b1_011: field_base = 10'd137;
        4'b1_100: field_base = 10'd287;
        4'b1_101: field_base = 10'd611;
        default: field_base = 10'd0;
      endcase
    end
  endfunction

  // ---------------------------------------------------------------------
  // Block buffer

  wire [127:0] beat [0:7];
  reg  [3:0]   load_count;
  reg          block_full;
  reg          cb_ready_q;

  wire       take_beat = cb_valid & cb_ready_q;
  wire       incoming_long = beat[0][0];
  wire [3:0] load_count_up = load_count + 4'd1;
  wire       last_beat = (load_count != 4'd0) & (load_count_up == (incoming_long ? 4'd8 : 4'd4));

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_beat
      wire beat_clk;
      reg  [127:0] data;

      dmt_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (take_beat & (load_count[2:0] == s)),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
      );

      always @(posedge beat_clk) begin
        data <= cb_data;
      end

      assign beat[s] = data;
    end
  endgenerate

  wire [1023:0] block = {beat[7], beat[6], beat[5], beat[4], beat[3], beat[2], beat[1], beat[0]};

  // ---------------------------------------------------------------------
  // Level entries from setup

  reg       lvl_full;
  reg       lvl_ready_q;
  reg [2:0] lvl_level;
  reg [2:0] lvl_map;

  wire take_level = lvl_valid & lvl_ready_q;

  always @(posedge clk) begin
    if (take_level) begin
      lvl_level <= lvl_interior;
      lvl_map <= lvl_micromap;
    end
  end

  // ---------------------------------------------------------------------
  // Buffers and start

  reg       active;
  reg [1:0] busy;
  reg       next_buf;
  reg       dec_buf_q;
  reg [1:0] offer_count;
  reg       hs_valid_q;
  reg       offer_head;
  reg       err_format_q;

  wire start = ~active & block_full & lvl_full & ~busy[next_buf];
  wire mismatch = beat[0][0] ? (lvl_map <= 3'd3) : (lvl_map >= 3'd4);
  wire taken = hs_valid_q & hs_ready;
  wire finish;
  wire [1:0] offer_next = offer_count + {1'b0, finish} - {1'b0, taken};

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      busy <= 2'b00;
      next_buf <= 1'b0;
      dec_buf_q <= 1'b0;
      offer_count <= 2'd0;
      hs_valid_q <= 1'b0;
      offer_head <= 1'b0;
      err_format_q <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (finish) begin
        active <= 1'b0;
      end

      if (start) begin
        next_buf <= ~next_buf;
        dec_buf_q <= next_buf;
      end

      busy[0] <= (busy[0] & ~(hs_release & ~hs_release_buf)) | (start & ~next_buf);
      busy[1] <= (busy[1] & ~(hs_release & hs_release_buf)) | (start & next_buf);

      offer_count <= offer_next;
      hs_valid_q <= offer_next != 2'd0;
      if (taken) begin
        offer_head <= ~offer_head;
      end

      err_format_q <= start & mismatch;
    end
  end

  // buffer only touched during a decode, released only after an offer
  always @(posedge clk) begin
    if (rst_n) begin
      assert (~|dec_en | active);
      assert (~hs_release | busy[hs_release_buf]);
    end
  end

  // header, kept for the whole decode since beat 0 is refilled early
  reg        hdr_format;
  reg        hdr_clamp;
  reg [11:0] hdr_shift;
  reg [2:0]  dec_level;
  wire       hdr_clk;

  dmt_clock_gate u_hdr_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hdr_clk)
  );

  // Keep the shifts of levels 2 to 5. A 64-byte block has none for levels
  // 4 and 5, which decode with shift 0.
  always @(posedge hdr_clk) begin
    hdr_format <= beat[0][0];
    hdr_clamp <= beat[0][1];
    hdr_shift <= beat[0][0] ? beat[0][16:5] : {6'd0, beat[0][10:5]};
    dec_level <= lvl_level;
  end

  // ---------------------------------------------------------------------
  // Issue: one step a cycle, two predictions a step

  reg       c_run;
  reg [2:0] c_level;
  reg [4:0] c_row;
  reg       c_odd_row;
  reg [4:0] c_len;
  reg [4:0] c_rem;
  reg [7:0] c_even_item;
  reg [7:0] c_odd_item;
  reg       c_odd_first;
  reg [9:0] c_pos;
  reg [2:0] c_shift;

  wire [3:0]  upper_count;
  wire [10:0] upper0;
  wire [10:0] upper1;
  wire [10:0] upper2;
  wire [3:0]  lower_count;
  wire [10:0] lower0;

  wire [4:0] c_rows = 5'd1 << (c_level - 3'd1);
  wire       c_corner = c_level == 3'd0;
  wire       c_first = c_level == 3'd1;
  wire [1:0] c_take = (c_rem >= 5'd2) ? 2'd2 : c_rem[1:0];
  wire       c_last_even = c_rem <= 5'd2;
  wire       c_last_odd = c_rem == 5'd1;
  wire       c_last = c_odd_row ? c_last_odd : c_last_even;
  wire       c_level_end = c_corner | (~c_odd_row & c_last_even & (c_row == c_rows));

  wire c_have = c_corner | c_first |
                (c_odd_row ? ((upper_count >= 4'd2) & (lower_count != 4'd0)) :
                         (upper_count > {2'b00, c_take}));
  wire go = c_run & c_have;

  wire [1:0] c_used = c_odd_row ? 2'd2 : c_take;
  wire [3:0] c_width = field_width(hdr_format, c_level);
  wire [9:0] c_step_bits = (c_used == 2'd2) ? {5'd0, c_width, 1'b0} :
                           (c_used == 2'd1) ? {6'd0, c_width} : 10'd0;

  // pops
  wire [1:0] upper_pop = ~go | c_corner | c_first ? 2'd0 :
                         c_odd_row ? (c_last_odd ? 2'd2 : 2'd1) :
                         (c_last_even ? c_take + 2'd1 : c_take);
  wire [1:0] lower_pop = {1'b0, go & ~c_corner & ~c_first & c_odd_row};

  // shift of the next level
  reg [2:0] next_shift;

  always @(*) begin
    case (c_level)
      3'd1: next_shift = hdr_shift[2:0];
      3'd2: next_shift = hdr_shift[5:3];
      3'd3: next_shift = hdr_shift[8:6];
      default: next_shift = hdr_shift[11:9];
    endcase
  end

  // beats that the decode no longer reads
  wire       c_missing = ~hdr_format & (c_level >= 3'd4);
  wire [3:0] consumed = (~c_run | c_missing) ? 4'd8 : {1'b0, c_pos[9:7]};

  always @(posedge clk) begin
    if (!rst_n) begin
      c_run <= 1'b0;
      c_level <= 3'd0;
      c_row <= 5'd0;
      c_odd_row <= 1'b0;
      c_len <= 5'd0;
      c_rem <= 5'd0;
      c_even_item <= 8'd0;
      c_odd_item <= 8'd0;
      c_odd_first <= 1'b0;
      c_pos <= 10'd0;
      c_shift <= 3'd0;
    end else if (start) begin
      c_run <= 1'b1;
      c_level <= (lvl_level == 3'd0) ? 3'd0 : 3'd1;
      c_row <= 5'd0;
      c_odd_row <= 1'b0;
      c_len <= 5'd2;
      c_rem <= 5'd1;
      c_even_item <= 8'd0;
      c_odd_item <= 8'd0;
      c_odd_first <= 1'b0;
      c_pos <= field_base(beat[0][0], 3'd1);
      c_shift <= beat[0][4:2];
    end else if (go) begin
      if (c_corner) begin
        c_run <= 1'b0;
      end else begin
        // Correction k of a level is item (k + 1) / 2 of the even ones or
        // item k / 2 of the odd ones.
        if (c_used == 2'd2) begin
          c_even_item <= c_even_item + 8'd1;
          c_odd_item <= c_odd_item + 8'd1;
        end else if (c_used == 2'd1) begin
          c_even_item <= c_even_item + {7'd0, ~c_odd_first};
          c_odd_item <= c_odd_item + {7'd0, c_odd_first};
          c_odd_first <= ~c_odd_first;
        end
        c_pos <= c_pos + c_step_bits;
        if (!c_last) begin
          c_rem <= c_rem - (c_odd_row ? 5'd1 : 5'd2);
        end else if (c_odd_row) begin
          c_row <= c_row + 5'd1;
          c_len <= c_len - 5'd1;
          c_odd_row <= 1'b0;
          c_rem <= c_len - 5'd2;
        end else if (c_row != c_rows) begin
          c_odd_row <= 1'b1;
          c_rem <= c_len - 5'd1;
        end else if (c_level == dec_level) begin
          c_run <= 1'b0;
        end else begin
          c_level <= c_level + 3'd1;
          c_row <= 5'd0;
          c_len <= {c_rows[3:0], 1'b1};
          c_rem <= {c_rows[3:0], 1'b0};
          c_even_item <= 8'd0;
          c_odd_item <= 8'd0;
          c_odd_first <= 1'b0;
          c_pos <= field_base(hdr_format, c_level + 3'd1);
          c_shift <= next_shift;
        end
      end
    end
  end

  // corrections of this step
  wire [10:0] corr_first;
  wire [10:0] corr_second;

  dmt_decoder_fetch u_fetch (
    .block      (block),
    .format     (hdr_format),
    .level      (c_level),
    .even_index (c_even_item),
    .odd_index  (c_odd_item),
    .odd_first  (c_odd_first),
    .first      (corr_first),
    .second     (corr_second)
  );

  wire [17:0] shifted_first = {{7{corr_first[10]}}, corr_first} << c_shift;
  wire [17:0] shifted_second = {{7{corr_second[10]}}, corr_second} << c_shift;

  // corner heights
  wire [10:0] corner0 = hdr_format ? beat[0][27:17] : beat[0][21:11];
  wire [10:0] corner1 = hdr_format ? beat[0][38:28] : beat[0][32:22];
  wire [10:0] corner2 = hdr_format ? beat[0][49:39] : beat[0][43:33];

  // ---------------------------------------------------------------------
  // Stage 1: operands

  reg        s1_valid;
  reg        s1_corner;
  reg        s1_odd;
  reg [2:0]  s1_count;
  reg        s1_flush;
  reg        s1_end;
  reg [10:0] s1_e0;
  reg [10:0] s1_e1;
  reg [10:0] s1_e2;
  reg [10:0] s1_d0;
  reg [17:0] s1_c0;
  reg [17:0] s1_c1;
  wire       s1_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= go;
    end
  end

  dmt_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (go),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  // Level 1 takes its parents from the corners instead of the queues. The
  // corner step of level 0 sends corner 1 through the first prediction
  // with a zero correction, which returns it unchanged.
  always @(posedge s1_clk) begin
    s1_corner <= c_corner;
    s1_odd <= c_odd_row;
    s1_count <= c_corner ? 3'd3 : c_odd_row ? 3'd2 : {c_take, c_last_even};
    s1_flush <= c_level_end;
    s1_end <= c_level_end & (c_level == dec_level);
    s1_e0 <= (c_corner | c_first) ? (c_row[0] ? corner2 : corner0) : upper0;
    s1_e1 <= c_corner ? corner2 : c_first ? corner1 : upper1;
    s1_e2 <= upper2;
    s1_d0 <= c_corner ? corner1 : c_first ? corner2 : lower0;
    s1_c0 <= c_corner ? 18'd0 : shifted_first;
    s1_c1 <= shifted_second;
  end

  // ---------------------------------------------------------------------
  // Stage 2: predictions

  wire [10:0] p0_a = s1_corner ? s1_d0 : s1_e0;
  wire [10:0] p0_b = (s1_corner | s1_odd) ? s1_d0 : s1_e1;
  wire [10:0] p1_b = s1_odd ? s1_d0 : s1_e2;
  wire [10:0] r0;
  wire [10:0] r1;

  dmt_decoder_predict u_predict0 (
    .parent_a   (p0_a),
    .parent_b   (p0_b),
    .correction (s1_c0),
    .clamp      (hdr_clamp),
    .height     (r0)
  );

  dmt_decoder_predict u_predict1 (
    .parent_a   (s1_e1),
    .parent_b   (p1_b),
    .correction (s1_c1),
    .clamp      (hdr_clamp),
    .height     (r1)
  );

  reg        s2_valid;
  reg [54:0] s2_heights;
  reg [2:0]  s2_count;
  reg        s2_flush;
  reg        s2_end;
  wire       s2_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  dmt_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  // An even row step gives old, new, old, new, old; an odd row step gives
  // its two new heights.
  always @(posedge s2_clk) begin
    s2_heights[10:0] <= s1_odd ? r0 : s1_e0;
    s2_heights[21:11] <= s1_odd ? r1 : r0;
    s2_heights[32:22] <= s1_e1;
    s2_heights[43:33] <= r1;
    s2_heights[54:44] <= s1_e2;
    s2_count <= s1_count;
    s2_flush <= s1_flush;
    s2_end <= s1_end;
  end

  // ---------------------------------------------------------------------
  // Stage 3: words to the buffer

  wire        emit_first;
  wire        emit_second;
  wire        emit_first_next;
  wire        emit_second_next;
  wire [54:0] word_first;
  wire [54:0] word_second;

  dmt_decoder_pack u_pack (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (s2_valid),
    .in_heights  (s2_heights),
    .in_count    (s2_count),
    .in_flush    (s2_flush),
    .next_valid  (s1_valid),
    .next_count  (s1_count),
    .next_flush  (s1_flush),
    .emit_first       (emit_first),
    .emit_second      (emit_second),
    .emit_first_next  (emit_first_next),
    .emit_second_next (emit_second_next),
    .word_first  (word_first),
    .word_second (word_second)
  );

  reg [2:0] w_level;
  reg [6:0] w_index;
  reg [6:0] w_index_d;
  reg [1:0] w_bank;

  wire [6:0] w_index_next = w_index + 7'd1;

  always @(*) begin
    if (start) begin
      w_index_d = (lvl_level == 3'd0) ? 7'd0 : region_base(lvl_level, 3'd1);
    end else if (s2_valid & s2_flush) begin
      w_index_d = region_base(dec_level, w_level + 3'd1);
    end else begin
      w_index_d = w_index + {6'd0, emit_first} + {6'd0, emit_second};
    end
  end

  // The last words are written at the edge that ends this cycle, so the
  // walker can read the lattice from the next cycle on.
  assign finish = s2_valid & s2_end;

  always @(posedge clk) begin
    if (!rst_n) begin
      w_level <= 3'd0;
      w_index <= 7'd0;
      w_bank <= 2'b00;
    end else begin
      if (start) begin
        w_level <= (lvl_level == 3'd0) ? 3'd0 : 3'd1;
      end else if (s2_valid & s2_flush) begin
        w_level <= w_level + 3'd1;
      end
      w_index <= w_index_d;
      // banks of next cycle's writes
      w_bank[0] <= (emit_first_next & ~w_index_d[0]) | (emit_second_next & w_index_d[0]);
      w_bank[1] <= (emit_first_next & w_index_d[0]) | (emit_second_next & ~w_index_d[0]);
    end
  end

  // ---------------------------------------------------------------------
  // Upper rows: each row of the level below is read twice, for the even
  // row and then the odd row below it.

  reg       u_run;
  reg [2:0] u_level;
  reg [4:0] u_row;
  reg       u_odd;
  reg [4:0] u_len;
  reg [6:0] u_start_word;
  reg [2:0] u_start_off;
  reg [6:0] u_word;
  reg [2:0] u_off;
  reg [4:0] u_rem;
  reg       u_fly;
  reg       u_fly_bank;
  reg [2:0] u_fly_first;
  reg [2:0] u_fly_count;

  wire [4:0] u_rows = 5'd1 << (u_level - 3'd1);
  wire [2:0] u_avail = 3'd5 - u_off;
  wire [2:0] u_take = (u_rem < {2'b00, u_avail}) ? u_rem[2:0] : u_avail;
  wire       u_written = (w_level != u_level - 3'd1) | (u_word < w_index);
  wire [3:0] upper_kept = upper_count - {2'b00, upper_pop};
  wire [4:0] u_need = {1'b0, upper_kept} + {2'b00, u_fly_count} + {2'b00, u_take};
  wire       u_room = u_need <= UPPER_DEPTH;
  wire       u_grant = u_run & u_written & u_room & ~w_bank[u_word[0]];
  wire       u_seg_end = {2'b00, u_take} == u_rem;
  wire [6:0] u_word_next = (u_off + u_take == 3'd5) ? u_word + 7'd1 : u_word;
  wire [2:0] u_off_next = (u_off + u_take == 3'd5) ? 3'd0 : u_off + u_take;

  always @(posedge clk) begin
    if (!rst_n) begin
      u_run <= 1'b0;
      u_level <= 3'd2;
      u_row <= 5'd0;
      u_odd <= 1'b0;
      u_len <= 5'd0;
      u_start_word <= 7'd0;
      u_start_off <= 3'd0;
      u_word <= 7'd0;
      u_off <= 3'd0;
      u_rem <= 5'd0;
    end else if (start) begin
      u_run <= lvl_level >= 3'd2;
      u_level <= 3'd2;
      u_row <= 5'd0;
      u_odd <= 1'b0;
      u_len <= 5'd3;
      u_start_word <= region_base(lvl_level, 3'd1);
      u_start_off <= 3'd0;
      u_word <= region_base(lvl_level, 3'd1);
      u_off <= 3'd0;
      u_rem <= 5'd3;
    end else if (u_grant) begin
      if (!u_seg_end) begin
        u_rem <= u_rem - {2'b00, u_take};
        u_word <= u_word_next;
        u_off <= u_off_next;
      end else if (!u_odd && u_row != u_rows) begin
        u_odd <= 1'b1;
        u_word <= u_start_word;
        u_off <= u_start_off;
        u_rem <= u_len;
      end else if (u_odd) begin
        u_row <= u_row + 5'd1;
        u_odd <= 1'b0;
        u_len <= u_len - 5'd1;
        u_start_word <= u_word_next;
        u_start_off <= u_off_next;
        u_word <= u_word_next;
        u_off <= u_off_next;
        u_rem <= u_len - 5'd1;
      end else if (u_level == dec_level) begin
        u_run <= 1'b0;
      end else begin
        u_level <= u_level + 3'd1;
        u_row <= 5'd0;
        u_len <= {u_rows[3:0], 1'b1};
        u_start_word <= region_base(dec_level, u_level);
        u_start_off <= 3'd0;
        u_word <= region_base(dec_level, u_level);
        u_off <= 3'd0;
        u_rem <= {u_rows[3:0], 1'b1};
      end
    end
  end

  // ---------------------------------------------------------------------
  // Lower rows: rows 1 to the last of the level below, read once, in one
  // run to the end of that lattice.

  reg       d_run;
  reg [2:0] d_level;
  reg [6:0] d_word;
  reg [2:0] d_off;
  reg [7:0] d_rem;
  reg       d_fly;
  reg       d_fly_bank;
  reg [2:0] d_fly_first;
  reg [2:0] d_fly_count;

  wire [2:0] d_avail = 3'd5 - d_off;
  wire [2:0] d_take = (d_rem < {5'd0, d_avail}) ? d_rem[2:0] : d_avail;
  wire       d_written = (w_level != d_level - 3'd1) | (d_word < w_index);
  wire [3:0] lower_kept = lower_count - {2'b00, lower_pop};
  wire [4:0] d_need = {1'b0, lower_kept} + {2'b00, d_fly_count} + {2'b00, d_take};
  wire       d_room = d_need <= LOWER_DEPTH;
  wire       d_grant = d_run & d_written & d_room & ~w_bank[d_word[0]] & ~(u_grant & (u_word[0] == d_word[0]));
  wire       d_seg_end = {5'd0, d_take} == d_rem;
  wire [2:0] d_next_level = d_level + 3'd1;
  wire [6:0] d_base = region_base(dec_level, d_level);

  always @(posedge clk) begin
    if (!rst_n) begin
      d_run <= 1'b0;
      d_level <= 3'd2;
      d_word <= 7'd0;
      d_off <= 3'd0;
      d_rem <= 8'd0;
    end else if (start) begin
      d_run <= lvl_level >= 3'd2;
      d_level <= 3'd2;
      d_word <= region_base(lvl_level, 3'd1);
      d_off <= 3'd3;
      d_rem <= 8'd3;
    end else if (d_grant) begin
      if (!d_seg_end) begin
        d_rem <= d_rem - {5'd0, d_take};
        d_word <= (d_off + d_take == 3'd5) ? d_word + 7'd1 : d_word;
        d_off <= (d_off + d_take == 3'd5) ? 3'd0 : d_off + d_take;
      end else if (d_level == dec_level) begin
        d_run <= 1'b0;
      end else begin
        // Row 1 of a level-l lattice starts at height 2^l + 1.
        d_level <= d_next_level;
        case (d_next_level)
          3'd3: begin
            d_word <= d_base + 7'd1;
            d_off <= 3'd0;
            d_rem <= 8'd10;
          end
          3'd4: begin
            d_word <= d_base + 7'd1;
            d_off <= 3'd4;
            d_rem <= 8'd36;
          end
          default: begin
            d_word <= d_base + 7'd3;
            d_off <= 3'd2;
            d_rem <= 8'd136;
          end
        endcase
      end
    end
  end

  // reads in flight, one cycle to the queues
  always @(posedge clk) begin
    if (!rst_n) begin
      u_fly <= 1'b0;
      d_fly <= 1'b0;
      u_fly_count <= 3'd0;
      d_fly_count <= 3'd0;
    end else begin
      u_fly <= u_grant;
      d_fly <= d_grant;
      u_fly_count <= u_grant ? u_take : 3'd0;
      d_fly_count <= d_grant ? d_take : 3'd0;
    end
  end

  always @(posedge clk) begin
    u_fly_bank <= u_word[0];
    u_fly_first <= u_off;
    d_fly_bank <= d_word[0];
    d_fly_first <= d_off;
  end

  dmt_decoder_queue #(.DEPTH(UPPER_DEPTH)) u_upper (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .pop        (upper_pop),
    .push       (u_fly),
    .push_first (u_fly_first),
    .push_count (u_fly_count),
    .push_word  (u_fly_bank ? dec_rdata[118:64] : dec_rdata[54:0]),
    .count      (upper_count),
    .head0      (upper0),
    .head1      (upper1),
    .head2      (upper2)
  );

  wire [10:0] lower1_unused;
  wire [10:0] lower2_unused;

  dmt_decoder_queue #(.DEPTH(LOWER_DEPTH)) u_lower (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .pop        (lower_pop),
    .push       (d_fly),
    .push_first (d_fly_first),
    .push_count (d_fly_count),
    .push_word  (d_fly_bank ? dec_rdata[118:64] : dec_rdata[54:0]),
    .count      (lower_count),
    .head0      (lower0),
    .head1      (lower1_unused),
    .head2      (lower2_unused)
  );

  // ---------------------------------------------------------------------
  // Buffer port: writes first, then upper and lower reads on free banks.
  // The port is driven straight from the stage registers and the packer,
  // which leaves the SRAM setup of 50 ps ample room.

  wire [1:0] u_bank = {u_grant & u_word[0], u_grant & ~u_word[0]};
  wire [1:0] d_bank = {d_grant & d_word[0], d_grant & ~d_word[0]};
  wire [5:0] w_addr0 = w_index[0] ? w_index_next[6:1] : w_index[6:1];
  wire [5:0] w_addr1 = w_index[6:1];
  wire [54:0] w_data0 = w_index[0] ? word_second : word_first;
  wire [54:0] w_data1 = w_index[0] ? word_first : word_second;

  assign dec_en = w_bank | u_bank | d_bank;
  assign dec_we = w_bank;
  assign dec_addr[5:0] = w_bank[0] ? w_addr0 : u_bank[0] ? u_word[6:1] : d_word[6:1];
  assign dec_addr[11:6] = w_bank[1] ? w_addr1 : u_bank[1] ? u_word[6:1] : d_word[6:1];
  assign dec_wdata = {9'd0, w_data1, 9'd0, w_data0};

  // ---------------------------------------------------------------------
  // Ready registers

  wire       lvl_full_next = take_level | (lvl_full & ~start);

  // Beat slot k may take the next block once the decode has read past it.
  // The state of this cycle is used for the next, which is safe because
  // the read position only moves forward within a decode.
  wire slot_free_now = (~hdr_format & load_count[2]) | ({1'b0, load_count[2:0]} < consumed);
  wire slot_free_up = (~hdr_format & load_count_up[2]) | ({1'b0, load_count_up[2:0]} < consumed);

  // cb_valid comes late in the cycle, so it only picks between two
  // outcomes prepared from registers. A beat is taken only while no block
  // is full, so no decode can start in that cycle.
  wire ready_taken = ~last_beat & slot_free_up;
  wire ready_idle = ~start & ~block_full & slot_free_now;

  always @(posedge clk) begin
    if (!rst_n) begin
      load_count <= 4'd0;
      block_full <= 1'b0;
      cb_ready_q <= 1'b0;
      lvl_full <= 1'b0;
      lvl_ready_q <= 1'b0;
    end else begin
      if (start) begin
        load_count <= 4'd0;
      end else if (take_beat) begin
        load_count <= load_count_up;
      end
      block_full <= ~start & (block_full | (take_beat & last_beat));
      cb_ready_q <= take_beat ? ready_taken : ready_idle;
      lvl_full <= lvl_full_next;
      lvl_ready_q <= ~lvl_full_next;
    end
  end

  // ---------------------------------------------------------------------
  // Outputs

  // The reset is asserted between edges, so cb_ready is also cleared by
  // the reset itself to accept nothing in the first cycle of a reset.
  assign cb_ready = cb_ready_q & rst_n;
  assign lvl_ready = lvl_ready_q;
  assign dec_buf = dec_buf_q;
  assign hs_valid = hs_valid_q;
  assign hs_buf = offer_head;
  assign err_format = err_format_q;

endmodule
