`timescale 1ns/1ps

// Four-state reset testbench

module four_state_tb;

  localparam real RING_PERIOD_NS = 4.0;
  localparam int RESET_RING_CYCLES = 10;
  localparam int SETTLE_CYCLES = 8;
  localparam int MAX_BEATS = 4096;
  localparam int REPORT_LIMIT = 10;

  string case_set = "mixed";
  int triangles = 3;
  int timeout_cycles = 20000;
  real period_ns = 0.943;

  // start the ring clock out of phase with the core clock
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  longint cycle = 0;
  longint ring_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2) clk = 1;
      cycle++;
      #(period_ns / 2) clk = 0;
    end
  end

  initial begin
    #1.3;
    forever begin
      ring_clk = 1;
      ring_cycle++;
      #(RING_PERIOD_NS / 2) ring_clk = 0;
      #(RING_PERIOD_NS / 2);
    end
  end

  // drive every input to a known value from the start
  logic         bt_valid = 0;
  logic [255:0] bt_data = 0;
  logic         cb_valid = 0;
  logic [127:0] cb_data = 0;
  logic         vtx0_credit = 0;
  logic         vtx1_credit = 0;
  logic         tri0_credit = 0;
  logic         tri1_credit = 0;
  logic         ring_in_valid = 0;
  logic [15:0]  ring_in_data = 0;
  logic         scan_en = 0;
  logic [7:0]   scan_in = 0;

  wire          bt_ready;
  wire          cb_ready;
  wire          vtx0_valid;
  wire [133:0]  vtx0_data;
  wire          vtx1_valid;
  wire [133:0]  vtx1_data;
  wire          tri0_valid;
  wire [23:0]   tri0_data;
  wire          tri1_valid;
  wire [23:0]   tri1_data;
  wire          ring_out_valid;
  wire [15:0]   ring_out_data;
  wire [7:0]    scan_out;

  dmt dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .bt_valid       (bt_valid),
    .bt_ready       (bt_ready),
    .bt_data        (bt_data),
    .cb_valid       (cb_valid),
    .cb_ready       (cb_ready),
    .cb_data        (cb_data),
    .vtx0_valid     (vtx0_valid),
    .vtx0_data      (vtx0_data),
    .vtx0_credit    (vtx0_credit),
    .vtx1_valid     (vtx1_valid),
    .vtx1_data      (vtx1_data),
    .vtx1_credit    (vtx1_credit),
    .tri0_valid     (tri0_valid),
    .tri0_data      (tri0_data),
    .tri0_credit    (tri0_credit),
    .tri1_valid     (tri1_valid),
    .tri1_data      (tri1_data),
    .tri1_credit    (tri1_credit),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // count unknown values after reset
  int unknowns = 0;
  bit core_checked = 0;
  bit ring_checked = 0;

  function automatic void unknown(string name, logic [255:0] value, string domain, longint at);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $error("four-state: %s is %0h in %s cycle %0d", name, value, domain, at);
  endfunction

  // check the core outputs on the falling edge, half a cycle after they change
  always @(negedge clk) begin
    if (core_checked) begin
      if ($isunknown(bt_ready)) unknown("bt_ready", bt_ready, "clk", cycle);
      if ($isunknown(cb_ready)) unknown("cb_ready", cb_ready, "clk", cycle);
      if ($isunknown(vtx0_valid)) unknown("vtx0_valid", vtx0_valid, "clk", cycle);
      if ($isunknown(vtx1_valid)) unknown("vtx1_valid", vtx1_valid, "clk", cycle);
      if ($isunknown(tri0_valid)) unknown("tri0_valid", tri0_valid, "clk", cycle);
      if ($isunknown(tri1_valid)) unknown("tri1_valid", tri1_valid, "clk", cycle);
      if ($isunknown(scan_out)) unknown("scan_out", scan_out, "clk", cycle);
      if (vtx0_valid === 1'b1 && $isunknown(vtx0_data)) unknown("vtx0_data", vtx0_data, "clk", cycle);
      if (vtx1_valid === 1'b1 && $isunknown(vtx1_data)) unknown("vtx1_data", vtx1_data, "clk", cycle);
      if (tri0_valid === 1'b1 && $isunknown(tri0_data)) unknown("tri0_data", tri0_data, "clk", cycle);
      if (tri1_valid === 1'b1 && $isunknown(tri1_data)) unknown("tri1_data", tri1_data, "clk", cycle);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid", ring_out_valid, "ring_clk", ring_cycle);
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        unknown("ring_out_data", ring_out_data, "ring_clk", ring_cycle);
    end
  end

  // drain at once and return each credit in the next cycle, as primitive setup
  always @(posedge clk) begin
    vtx0_credit <= rst_n && vtx0_valid === 1'b1;
    vtx1_credit <= rst_n && vtx1_valid === 1'b1;
    tri0_credit <= rst_n && tri0_valid === 1'b1;
    tri1_credit <= rst_n && tri1_valid === 1'b1;
  end

  // count finished base triangles by the last flag
  int finished = 0;
  int micro = 0;
  always @(posedge clk) begin
    if (core_checked) begin
      if (tri0_valid === 1'b1) micro++;
      if (tri1_valid === 1'b1) micro++;
      if ((tri0_valid === 1'b1 && tri0_data[23] === 1'b1) || (tri1_valid === 1'b1 && tri1_data[23] === 1'b1)) begin
        finished++;
        $display("four-state: base triangle %0d finished in cycle %0d, %0d micro-triangles so far",
                 finished, cycle, micro);
      end
    end
  end

  // stream the case files
  logic [255:0] bt_beats [MAX_BEATS];
  logic [127:0] cb_beats [MAX_BEATS];
  int bt_total;
  int cb_total;
  int bt_sent = 0;
  int cb_sent = 0;
  bit streaming = 0;

  always @(posedge clk) begin
    if (streaming) begin
      if (bt_valid && bt_ready === 1'b1)
        bt_sent++;
      if (cb_valid && cb_ready === 1'b1)
        cb_sent++;
    end
  end

  always @(negedge clk) begin
    bt_valid <= streaming && bt_sent < bt_total;
    bt_data <= bt_sent < bt_total ? bt_beats[bt_sent] : '0;
    cb_valid <= streaming && cb_sent < cb_total;
    cb_data <= cb_sent < cb_total ? cb_beats[cb_sent] : '0;
  end

  initial begin
    string path;
    longint start;

    void'($value$plusargs("set=%s", case_set));
    void'($value$plusargs("triangles=%d", triangles));
    void'($value$plusargs("timeout=%d", timeout_cycles));

    // read the first blocks and triangles of the set
    for (int index = 0; index < MAX_BEATS; index++) begin
      bt_beats[index] = 'x;
      cb_beats[index] = 'x;
    end
    path = {"tests/cases/", case_set, ".bt.hex"};
    $readmemh(path, bt_beats);
    path = {"tests/cases/", case_set, ".cb.hex"};
    $readmemh(path, cb_beats);
    bt_total = 3 * triangles;
    cb_total = 0;
    for (int block = 0; block < triangles; block++) begin
      if ($isunknown(cb_beats[cb_total][0])) begin
        $error("four-state: %s has fewer than %0d blocks", case_set, triangles);
        $display("FOUR-STATE FAIL");
        $finish;
      end
      cb_total += cb_beats[cb_total][0] ? 8 : 4;
    end
    for (int index = 0; index < bt_total; index++) begin
      if ($isunknown(bt_beats[index])) begin
        $error("four-state: %s has fewer than %0d base triangles", case_set, triangles);
        $display("FOUR-STATE FAIL");
        $finish;
      end
    end
    $display("four-state: %0d base triangles of %s, %0d and %0d beats, clk at %0.3f ns",
             triangles, case_set, bt_total, cb_total, period_ns);

    // hold both resets while both clocks run, then release them apart from either edge
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge clk);
    #(period_ns / 4) rst_n = 1;
    $display("four-state: rst_n released in clk cycle %0d", cycle);
    @(negedge ring_clk);
    #(RING_PERIOD_NS / 4) ring_rst_n = 1;
    $display("four-state: ring_rst_n released in ring_clk cycle %0d", ring_cycle);

    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge clk);
        core_checked = 1;
        $display("four-state: core outputs checked from clk cycle %0d", cycle);
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge ring_clk);
        ring_checked = 1;
        $display("four-state: ring outputs checked from ring_clk cycle %0d", ring_cycle);
      end
    join

    // send one read of ID through the ring node
    @(posedge ring_clk);
    ring_in_valid <= 1;
    ring_in_data <= 16'h0000;
    repeat (3) @(posedge ring_clk);
    ring_in_valid <= 0;
    @(posedge ring_clk);

    // stream the triangles and wait for their last micro-triangles
    @(posedge clk);
    streaming = 1;
    start = cycle;
    while (finished < triangles && cycle - start < timeout_cycles)
      @(posedge clk);
    repeat (SETTLE_CYCLES) @(posedge clk);

    $display("four-state: %0d clk and %0d ring_clk cycles, %0d of %0d base triangles finished, %0d unknown values",
             cycle, ring_cycle, finished, triangles, unknowns);
    if (finished < triangles)
      $error("four-state: only %0d of %0d base triangles finished within %0d cycles (%0d and %0d beats taken)",
             finished, triangles, timeout_cycles, bt_sent, cb_sent);
    if (unknowns == 0 && finished == triangles)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
