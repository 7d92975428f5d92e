// Vertex window and triangle assembler

module dmt_assembler #(
  parameter CREDITS = 16,
  parameter TAG_W = 16
) (
  input              clk,
  input              rst_n,
  input              scan_en,

  input              lane_valid,
  input  [127:0]     lane_pos,
  input  [TAG_W-1:0] lane_tag,

  input              resend_valid,
  input  [5:0]       resend_slot,
  input  [8:0]       resend_address,
  input              fresh_take,
  input  [6:0]       fresh_sequence,
  input              resend_take,
  input  [6:0]       resend_sequence,
  output [1:0]       vertex_credit_ready,
  output reg [6:0]   slot_floor,
  input  [6:0]       issue_floor,

  input              pass_valid,
  output             pass_ready,
  input  [6:0]       pass_base,
  input  [1:0]       pass_kind,
  input  [1:0]       pass_column,
  input  [1:0]       pass_row,
  input  [1:0]       pass_edge,
  input  [2:0]       pass_level,
  input  [8:0]       pass_edge_level,
  input  [4:0]       pass_tag,
  input              pass_last,

  output reg         vtx0_valid,
  output reg [133:0] vtx0_data,
  input              vtx0_credit,
  output reg         vtx1_valid,
  output reg [133:0] vtx1_data,
  input              vtx1_credit,

  output reg         tri0_valid,
  output reg [23:0]  tri0_data,
  input              tri0_credit,
  output reg         tri1_valid,
  output reg [23:0]  tri1_data,
  input              tri1_credit
);

  function integer width_of;
    input integer value;
    integer bits;
    begin
      bits = 1;
      while ((1 << bits) <= value) begin
        bits = bits + 1;
      end
      width_of = bits;
    end
  endfunction

  localparam COUNT_W = width_of(CREDITS);
  localparam RESEND_STAGES = 8;
  localparam FLOOR_STAGES = 8;

  // count credits
  reg [3:0] credit_in;

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 4'd0;
    end else begin
      credit_in <= {tri1_credit, tri0_credit, vtx1_credit, vtx0_credit};
    end
  end

  wire [1:0] vertex_outstanding;
  wire [6:0] vertex0_oldest;
  wire [6:0] vertex1_oldest;
  wire [1:0] triangle_ready;
  wire [1:0] triangle_outstanding;
  wire [1:0] triangle_send;
  wire [6:0] triangle0_oldest;
  wire [6:0] triangle1_oldest;
  wire [6:0] cell_bottom;

  dmt_assembler_port #(
    .CREDITS (CREDITS),
    .COUNT_W (COUNT_W)
  ) u_vertex0_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .credit         (credit_in[0]),
    .spend          (fresh_take),
    .spend_sequence (fresh_sequence),
    .ready          (vertex_credit_ready[0]),
    .outstanding    (vertex_outstanding[0]),
    .oldest         (vertex0_oldest)
  );

  dmt_assembler_port #(
    .CREDITS (CREDITS),
    .COUNT_W (COUNT_W)
  ) u_vertex1_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .credit         (credit_in[1]),
    .spend          (resend_take),
    .spend_sequence (resend_sequence),
    .ready          (vertex_credit_ready[1]),
    .outstanding    (vertex_outstanding[1]),
    .oldest         (vertex1_oldest)
  );

  dmt_assembler_port #(
    .CREDITS (CREDITS),
    .COUNT_W (COUNT_W)
  ) u_triangle0_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .credit         (credit_in[2]),
    .spend          (triangle_send[0]),
    .spend_sequence (cell_bottom),
    .ready          (triangle_ready[0]),
    .outstanding    (triangle_outstanding[0]),
    .oldest         (triangle0_oldest)
  );

  dmt_assembler_port #(
    .CREDITS (CREDITS),
    .COUNT_W (COUNT_W)
  ) u_triangle1_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .credit         (credit_in[3]),
    .spend          (triangle_send[1]),
    .spend_sequence (cell_bottom),
    .ready          (triangle_ready[1]),
    .outstanding    (triangle_outstanding[1]),
    .oldest         (triangle1_oldest)
  );

  // delay re-send addresses to read the store in D+9
  reg [RESEND_STAGES-1:0] delay_valid;
  reg [5:0]               delay_slot [0:RESEND_STAGES-1];
  reg [8:0]               delay_address [0:RESEND_STAGES-1];
  integer                 stage;

  always @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= {RESEND_STAGES{1'b0}};
    end else begin
      delay_valid <= {delay_valid[RESEND_STAGES-2:0], resend_valid};
    end
  end

  always @(posedge clk) begin
    delay_slot[0] <= resend_slot;
    delay_address[0] <= resend_address;
    for (stage = 1; stage < RESEND_STAGES; stage = stage + 1) begin
      delay_slot[stage] <= delay_slot[stage-1];
      delay_address[stage] <= delay_address[stage-1];
    end
  end

  wire       read_valid = delay_valid[RESEND_STAGES-1];
  wire [5:0] read_slot = delay_slot[RESEND_STAGES-1];
  wire [8:0] read_address = delay_address[RESEND_STAGES-1];

  // queue writes behind reads of the same store half
  reg [8:0]   queue0_address;
  reg [127:0] queue0_data;
  reg [8:0]   queue1_address;
  reg [127:0] queue1_data;
  reg         queue_head;
  reg [1:0]   queue_count;

  wire       write_request = lane_valid && lane_tag[6];
  wire [8:0] write_address = lane_tag[15:7];
  wire       queue_busy = (queue_count != 2'd0);

  wire [8:0]   head_address = queue_head ? queue1_address : queue0_address;
  wire [127:0] head_data = queue_head ? queue1_data : queue0_data;
  wire [8:0]   candidate_address = queue_busy ? head_address : write_address;
  wire [127:0] candidate_data = queue_busy ? head_data : lane_pos;
  wire         candidate_valid = queue_busy || write_request;
  wire         write_now = candidate_valid && !(read_valid && read_address[8] == candidate_address[8]);

  wire queue_pop = queue_busy && write_now;
  wire queue_push = write_request && (queue_busy || !write_now);
  wire queue_tail = queue_head ^ queue_count[0];

  wire entry0_valid = (queue_count == 2'd2) || (queue_count == 2'd1 && !queue_head);
  wire entry1_valid = (queue_count == 2'd2) || (queue_count == 2'd1 && queue_head);

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (queue_pop) begin
        queue_head <= !queue_head;
      end
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  wire entry0_clk;
  wire entry1_clk;

  dmt_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (queue_push && !queue_tail),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  dmt_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (queue_push && queue_tail),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always @(posedge entry0_clk) begin
    queue0_address <= write_address;
    queue0_data <= lane_pos;
  end

  always @(posedge entry1_clk) begin
    queue1_address <= write_address;
    queue1_data <= lane_pos;
  end

  // bypass a read of a queued address
  wire hit0 = entry0_valid && (queue0_address == read_address);
  wire hit1 = entry1_valid && (queue1_address == read_address);
  wire hit_incoming = queue_push && (write_address == read_address);
  wire hit = hit0 || hit1 || hit_incoming;
  wire hit_index = hit0 ? 1'b0 : hit1 ? 1'b1 : queue_tail;

  wire [127:0] store_rdata [0:1];

  genvar half;

  generate
    for (half = 0; half < 2; half = half + 1) begin : g_store
      wire read_here = read_valid && (read_address[8] == half);
      wire write_here = write_now && (candidate_address[8] == half);

      dmt_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (read_here || write_here),
        .we    (!read_here),
        .addr  (read_here ? read_address[7:0] : candidate_address[7:0]),
        .wdata (candidate_data),
        .rdata (store_rdata[half])
      );
    end
  endgenerate

  reg       store_valid;
  reg [5:0] store_slot;
  reg       store_half;
  reg       store_hit;
  reg       store_hit_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= read_valid;
    end
  end

  always @(posedge clk) begin
    store_slot <= read_slot;
    store_half <= read_address[8];
    store_hit <= hit;
    store_hit_index <= hit_index;
  end

  wire [127:0] queued_data = store_hit_index ? queue1_data : queue0_data;
  wire [127:0] store_data = store_hit ? queued_data : store_rdata[store_half];

  // register the vertex ports
  wire vertex0_clk;
  wire vertex1_clk;

  dmt_clock_gate u_vertex0_gate (
    .clk         (clk),
    .enable      (lane_valid),
    .test_enable (scan_en),
    .gated_clk   (vertex0_clk)
  );

  dmt_clock_gate u_vertex1_gate (
    .clk         (clk),
    .enable      (store_valid),
    .test_enable (scan_en),
    .gated_clk   (vertex1_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      vtx0_valid <= 1'b0;
      vtx1_valid <= 1'b0;
    end else begin
      vtx0_valid <= lane_valid;
      vtx1_valid <= store_valid;
    end
  end

  always @(posedge vertex0_clk) begin
    vtx0_data <= {lane_tag[5:0], lane_pos};
  end

  always @(posedge vertex1_clk) begin
    vtx1_data <= {store_slot, store_data};
  end

  // enumerate micro-triangles
  wire        cell_valid;
  wire        cell_upright;
  wire        cell_inverted;
  wire [17:0] cell_upright_slots;
  wire [17:0] cell_inverted_slots;
  wire [4:0]  cell_tag;
  wire        cell_last;
  wire [6:0]  cell_top;
  wire        cell_take;
  wire        emit_floor_valid;
  wire [6:0]  emit_floor;

  dmt_assembler_cells u_cells (
    .clk                 (clk),
    .rst_n               (rst_n),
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
    .cell_valid          (cell_valid),
    .cell_upright        (cell_upright),
    .cell_inverted       (cell_inverted),
    .cell_upright_slots  (cell_upright_slots),
    .cell_inverted_slots (cell_inverted_slots),
    .cell_tag            (cell_tag),
    .cell_last           (cell_last),
    .cell_top            (cell_top),
    .cell_bottom         (cell_bottom),
    .cell_take           (cell_take),
    .floor_valid         (emit_floor_valid),
    .floor               (emit_floor)
  );

  // delay the unissued floor to the port registers
  reg [6:0] floor_pipe [0:FLOOR_STAGES-1];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (stage = 0; stage < FLOOR_STAGES; stage = stage + 1) begin
        floor_pipe[stage] <= 7'd0;
      end
    end else begin
      floor_pipe[0] <= issue_floor;
      for (stage = 1; stage < FLOOR_STAGES; stage = stage + 1) begin
        floor_pipe[stage] <= floor_pipe[stage-1];
      end
    end
  end

  wire [6:0] arrived_floor = floor_pipe[FLOOR_STAGES-1];

  // send a cell once its vertices are on their ports
  wire [6:0] top_offset = cell_top - slot_floor;
  wire [6:0] arrived_offset = arrived_floor - slot_floor;
  wire       cell_ready = cell_valid && (top_offset < arrived_offset);

  wire pair = cell_upright && cell_inverted;
  wire pair_credit = triangle_ready[0] && triangle_ready[1];
  wire single_credit = triangle_ready[0] || triangle_ready[1];

  assign cell_take = cell_ready && (pair ? pair_credit : single_credit);
  assign triangle_send[0] = cell_take && (pair || triangle_ready[0]);
  assign triangle_send[1] = cell_take && (pair || !triangle_ready[0]);

  wire [17:0] single_slots = cell_upright ? cell_upright_slots : cell_inverted_slots;

  wire triangle_clk;

  dmt_clock_gate u_triangle_gate (
    .clk         (clk),
    .enable      (cell_take),
    .test_enable (scan_en),
    .gated_clk   (triangle_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      tri0_valid <= 1'b0;
      tri1_valid <= 1'b0;
    end else begin
      tri0_valid <= triangle_send[0];
      tri1_valid <= triangle_send[1];
    end
  end

  always @(posedge triangle_clk) begin
    tri0_data <= {cell_last && !pair, cell_tag, pair ? cell_upright_slots : single_slots};
    tri1_data <= {cell_last, cell_tag, pair ? cell_inverted_slots : single_slots};
  end

  // Take each port's oldest bound a cycle late. A beat sent in that cycle is
  // still below the arrival floor or the emitter floor, both also a cycle late.
  reg [3:0] port_held;
  reg [6:0] port_oldest [0:3];

  always @(posedge clk) begin
    if (!rst_n) begin
      port_held <= 4'd0;
    end else begin
      port_held <= {triangle_outstanding, vertex_outstanding};
    end
  end

  always @(posedge clk) begin
    port_oldest[0] <= vertex0_oldest;
    port_oldest[1] <= vertex1_oldest;
    port_oldest[2] <= triangle0_oldest;
    port_oldest[3] <= triangle1_oldest;
  end

  // measure each bound above slot_floor
  wire [6:0] offset_arrived = arrived_offset;
  wire [6:0] offset_vertex0 = port_held[0] ? port_oldest[0] - slot_floor : arrived_offset;
  wire [6:0] offset_vertex1 = port_held[1] ? port_oldest[1] - slot_floor : arrived_offset;
  wire [6:0] offset_triangle0 = port_held[2] ? port_oldest[2] - slot_floor : arrived_offset;
  wire [6:0] offset_triangle1 = port_held[3] ? port_oldest[3] - slot_floor : arrived_offset;
  wire [6:0] offset_cells = emit_floor_valid ? emit_floor - slot_floor : arrived_offset;

  // raise slot_floor to the lowest bound
  wire [6:0] low_vertex = (offset_vertex0 < offset_vertex1) ? offset_vertex0 : offset_vertex1;
  wire [6:0] low_triangle = (offset_triangle0 < offset_triangle1) ? offset_triangle0 : offset_triangle1;
  wire [6:0] low_cells = (offset_cells < offset_arrived) ? offset_cells : offset_arrived;
  wire [6:0] low_ports = (low_vertex < low_triangle) ? low_vertex : low_triangle;
  wire [6:0] floor_step = (low_ports < low_cells) ? low_ports : low_cells;

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_floor <= 7'd0;
    end else begin
      slot_floor <= slot_floor + floor_step;
    end
  end

  // check ports, credits and the queue
  // The latency checks look ten cycles back, so they judge only cycles whose
  // history lies after the reset: a random start leaves older cycles unknown.
  assert property (@(posedge clk) disable iff (!rst_n)
    lane_valid && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(rst_n, 5)
      && $past(rst_n, 6) && $past(rst_n, 7) && $past(rst_n, 8) && $past(rst_n, 9) && $past(rst_n, 10)
      |-> $past(fresh_take, 10));
  assert property (@(posedge clk) disable iff (!rst_n)
    store_valid && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(rst_n, 5)
      && $past(rst_n, 6) && $past(rst_n, 7) && $past(rst_n, 8) && $past(rst_n, 9) && $past(rst_n, 10)
      |-> $past(resend_take, 10));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(vtx0_valid && vtx1_valid && vtx0_data[133:128] == vtx1_data[133:128]));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(cell_take && !pair && triangle_send[0] && triangle_send[1]));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(queue_push && !queue_pop && queue_count == 2'd2));

endmodule
