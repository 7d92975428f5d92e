// Tessellator top level

module dmt #(
  parameter LANES = 1,
  parameter CREDITS = 16
) (
  input          clk,
  input          rst_n,

  input          bt_valid,
  output         bt_ready,
  input  [255:0] bt_data,

  input          cb_valid,
  output         cb_ready,
  input  [127:0] cb_data,

  output         vtx0_valid,
  output [133:0] vtx0_data,
  input          vtx0_credit,
  output         vtx1_valid,
  output [133:0] vtx1_data,
  input          vtx1_credit,

  output         tri0_valid,
  output [23:0]  tri0_data,
  input          tri0_credit,
  output         tri1_valid,
  output [23:0]  tri1_data,
  input          tri1_credit,

  input          ring_clk,
  input          ring_rst_n,
  input          ring_in_valid,
  input  [15:0]  ring_in_data,
  output         ring_out_valid,
  output [15:0]  ring_out_data,

  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  localparam CONST_W = 1606;
  localparam TAG_W = 16;

  // reset synchronizers
  wire core_rst_n;
  wire ring_core_rst_n;

  dmt_reset_sync u_core_reset (
    .clk      (clk),
    .arst_n   (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in[0]),
    .rst_n    (core_rst_n)
  );

  dmt_reset_sync u_ring_reset (
    .clk      (ring_clk),
    .arst_n   (ring_rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in[1]),
    .rst_n    (ring_core_rst_n)
  );

  // chains are stitched in the layout
  assign scan_out = 8'd0;

  // ring node and configuration
  wire        cfg_loaded;
  wire [31:0] cfg_target;
  wire        err_format;
  wire        err_cap;
  wire        err_vertex;

  dmt_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_loaded     (cfg_loaded),
    .cfg_target     (cfg_target),
    .err_set        ({err_vertex, err_cap, err_format})
  );

  // setup
  wire               lvl_valid;
  wire               lvl_ready;
  wire [2:0]         lvl_interior;
  wire [2:0]         lvl_micromap;
  wire               tri_valid;
  wire               tri_ready;
  wire               tri_bank;
  wire [2:0]         tri_level;
  wire [8:0]         tri_edge_level;
  wire [2:0]         tri_flip;
  wire [4:0]         tri_tag;
  wire               bank_release;
  wire               bank_release_id;
  wire [CONST_W-1:0] const_bank0;
  wire [CONST_W-1:0] const_bank1;

  dmt_setup u_setup (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bt_valid        (bt_valid),
    .bt_ready        (bt_ready),
    .bt_data         (bt_data),
    .cfg_loaded      (cfg_loaded),
    .cfg_target      (cfg_target),
    .lvl_valid       (lvl_valid),
    .lvl_ready       (lvl_ready),
    .lvl_interior    (lvl_interior),
    .lvl_micromap    (lvl_micromap),
    .tri_valid       (tri_valid),
    .tri_ready       (tri_ready),
    .tri_bank        (tri_bank),
    .tri_level       (tri_level),
    .tri_edge_level  (tri_edge_level),
    .tri_flip        (tri_flip),
    .tri_tag         (tri_tag),
    .bank_release    (bank_release),
    .bank_release_id (bank_release_id),
    .const_bank0     (const_bank0),
    .const_bank1     (const_bank1),
    .err_cap         (err_cap),
    .err_vertex      (err_vertex)
  );

  // decoder and height store
  wire         dec_buf;
  wire [1:0]   dec_en;
  wire [1:0]   dec_we;
  wire [11:0]  dec_addr;
  wire [127:0] dec_wdata;
  wire [127:0] dec_rdata;
  wire         hs_valid;
  wire         hs_ready;
  wire         hs_buf;
  wire         hs_release;
  wire         hs_release_buf;
  wire         hs_rd_buf;
  wire [1:0]   hs_rd_en;
  wire [11:0]  hs_rd_addr;
  wire [127:0] hs_rd_data;

  dmt_decoder u_decoder (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cb_valid       (cb_valid),
    .cb_ready       (cb_ready),
    .cb_data        (cb_data),
    .lvl_valid      (lvl_valid),
    .lvl_ready      (lvl_ready),
    .lvl_interior   (lvl_interior),
    .lvl_micromap   (lvl_micromap),
    .dec_buf        (dec_buf),
    .dec_en         (dec_en),
    .dec_we         (dec_we),
    .dec_addr       (dec_addr),
    .dec_wdata      (dec_wdata),
    .dec_rdata      (dec_rdata),
    .hs_valid       (hs_valid),
    .hs_ready       (hs_ready),
    .hs_buf         (hs_buf),
    .hs_release     (hs_release),
    .hs_release_buf (hs_release_buf),
    .err_format     (err_format)
  );

  dmt_height_store u_height_store (
    .clk       (clk),
    .dec_buf   (dec_buf),
    .dec_en    (dec_en),
    .dec_we    (dec_we),
    .dec_addr  (dec_addr),
    .dec_wdata (dec_wdata),
    .dec_rdata (dec_rdata),
    .rd_buf    (hs_rd_buf),
    .rd_en     (hs_rd_en),
    .rd_addr   (hs_rd_addr),
    .rd_data   (hs_rd_data)
  );

  // walker, lane and assembler
  wire             issue_valid;
  wire             issue_bank;
  wire [1:0]       issue_kind;
  wire [1:0]       issue_index;
  wire [5:0]       issue_u;
  wire [5:0]       issue_v;
  wire [2:0]       issue_level;
  wire             issue_hbuf;
  wire [6:0]       issue_hword;
  wire [2:0]       issue_hpos;
  wire [TAG_W-1:0] issue_tag;
  wire             lane_valid;
  wire [127:0]     lane_pos;
  wire [TAG_W-1:0] lane_tag;

  // WALKER_ASSEMBLER_BEGIN
  wire       fresh_take;
  wire [6:0] fresh_sequence;
  wire       resend_take;
  wire [6:0] resend_sequence;
  wire       resend_valid;
  wire [5:0] resend_slot;
  wire [8:0] resend_address;
  wire [1:0] vertex_credit_ready;
  wire [6:0] slot_floor;
  wire [6:0] issue_floor;
  wire       pass_valid;
  wire       pass_ready;
  wire [6:0] pass_base;
  wire [1:0] pass_kind;
  wire [1:0] pass_column;
  wire [1:0] pass_row;
  wire [1:0] pass_edge;
  wire [2:0] pass_level;
  wire [8:0] pass_edge_level;
  wire [4:0] pass_tag;
  wire       pass_last;

  dmt_walker #(
    .TAG_W (TAG_W)
  ) u_walker (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .tri_valid           (tri_valid),
    .tri_ready           (tri_ready),
    .tri_bank            (tri_bank),
    .tri_level           (tri_level),
    .tri_edge_level      (tri_edge_level),
    .tri_flip            (tri_flip),
    .tri_tag             (tri_tag),
    .bank_release        (bank_release),
    .bank_release_id     (bank_release_id),
    .hs_valid            (hs_valid),
    .hs_ready            (hs_ready),
    .hs_buf              (hs_buf),
    .hs_release          (hs_release),
    .hs_release_buf      (hs_release_buf),
    .issue_valid         (issue_valid),
    .issue_bank          (issue_bank),
    .issue_kind          (issue_kind),
    .issue_index         (issue_index),
    .issue_u             (issue_u),
    .issue_v             (issue_v),
    .issue_level         (issue_level),
    .issue_hbuf          (issue_hbuf),
    .issue_hword         (issue_hword),
    .issue_hpos          (issue_hpos),
    .issue_tag           (issue_tag),
    .resend_valid        (resend_valid),
    .resend_slot         (resend_slot),
    .resend_address      (resend_address),
    .fresh_take          (fresh_take),
    .fresh_sequence      (fresh_sequence),
    .resend_take         (resend_take),
    .resend_sequence     (resend_sequence),
    .vertex_credit_ready (vertex_credit_ready),
    .slot_floor          (slot_floor),
    .issue_floor         (issue_floor),
    .pass_valid          (pass_valid),
    .pass_ready          (pass_ready),
    .pass_base           (pass_base),
    .pass_kind           (pass_kind),
    .pass_column         (pass_column),
    .pass_row            (pass_row),
    .pass_edge           (pass_edge),
    .pass_level          (pass_level),
    .pass_edge_level     (pass_edge_level),
    .pass_tag            (pass_tag),
    .pass_last           (pass_last)
  );

  dmt_assembler #(
    .CREDITS (CREDITS),
    .TAG_W   (TAG_W)
  ) u_assembler (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .lane_valid          (lane_valid),
    .lane_pos            (lane_pos),
    .lane_tag            (lane_tag),
    .resend_valid        (resend_valid),
    .resend_slot         (resend_slot),
    .resend_address      (resend_address),
    .fresh_take          (fresh_take),
    .fresh_sequence      (fresh_sequence),
    .resend_take         (resend_take),
    .resend_sequence     (resend_sequence),
    .vertex_credit_ready (vertex_credit_ready),
    .slot_floor          (slot_floor),
    .issue_floor         (issue_floor),
    .pass_valid          (pass_valid),
    .pass_ready          (pass_ready),
    .pass_base           (pass_base),
    .pass_kind           (pass_kind),
    .pass_column         (pass_column),
    .pass_row            (pass_row),
    .pass_edge           (pass_edge),
    .pass_level          (pass_level),
    .pass_edge_level     (pass_edge_level),
    .pass_tag            (pass_tag),
    .pass_last           (pass_last),
    .vtx0_valid          (vtx0_valid),
    .vtx0_data           (vtx0_data),
    .vtx0_credit         (vtx0_credit),
    .vtx1_valid          (vtx1_valid),
    .vtx1_data           (vtx1_data),
    .vtx1_credit         (vtx1_credit),
    .tri0_valid          (tri0_valid),
    .tri0_data           (tri0_data),
    .tri0_credit         (tri0_credit),
    .tri1_valid          (tri1_valid),
    .tri1_data           (tri1_data),
    .tri1_credit         (tri1_credit)
  );
  // WALKER_ASSEMBLER_END

  dmt_lane #(
    .CONST_W (CONST_W),
    .TAG_W   (TAG_W)
  ) u_lane (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .issue_valid (issue_valid),
    .issue_bank  (issue_bank),
    .issue_kind  (issue_kind),
    .issue_index (issue_index),
    .issue_u     (issue_u),
    .issue_v     (issue_v),
    .issue_level (issue_level),
    .issue_hbuf  (issue_hbuf),
    .issue_hword (issue_hword),
    .issue_hpos  (issue_hpos),
    .issue_tag   (issue_tag),
    .const_bank0 (const_bank0),
    .const_bank1 (const_bank1),
    .hs_rd_buf   (hs_rd_buf),
    .hs_rd_en    (hs_rd_en),
    .hs_rd_addr  (hs_rd_addr),
    .hs_rd_data  (hs_rd_data),
    .out_valid   (lane_valid),
    .out_pos     (lane_pos),
    .out_tag     (lane_tag)
  );

endmodule
