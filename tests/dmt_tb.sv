`timescale 1ns/1ps

// Tessellator testbench

module dmt_tb;
  import tb_pkg::*;

  localparam int CREDITS = 16;
  localparam real RING_PERIOD_NS = 4.0;
  localparam bit [31:0] TARGET_DEFAULT = 32'h3880_0000;
  localparam bit [31:0] TARGET_ALT = 32'h3A80_0000;
  localparam bit [7:0] ADDRESS_ID = 8'h00;
  localparam bit [7:0] ADDRESS_TARGET = 8'h01;
  localparam bit [7:0] ADDRESS_STATUS = 8'h02;
  localparam int L4_TRIANGLE_CYCLES = 153;
  localparam int CREDIT_TO_ISSUE = 2;
  localparam int LANE_LATENCY = 11;
  localparam longint STALL_CYCLES = 4000;
  localparam int SETTLE_RING_CYCLES = 12;
  localparam int IDLE_CYCLES = 64;
  localparam int SHORT_RESET_CYCLES = 4;
  localparam int FETCH_CYCLES = 20;

  localparam int MAX_BEATS = 3072;
  localparam int MAX_BLOCK_BEATS = 8192;
  localparam int MAX_MICRO = 131072;
  localparam int MAX_SHARED = 1024;

  // clocks and resets
  real period_ns = 0.943;
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 1;
  logic ring_rst_n = 1;

  // Drop both reset pins just after time zero. The asynchronous assert of the
  // reset synchronizers acts only on an edge, and a pin that is low from time
  // zero leaves them at their start state until the second clock edge.
  initial begin
    #0.1;
    rst_n = 0;
    ring_rst_n = 0;
  end

  initial begin
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 500.0);
    forever begin
      #(period_ns - high_ps / 1000.0) clk = 1;
      #(high_ps / 1000.0) clk = 0;
      cycle++;
    end
  end

  // Start the ring clock out of phase, with a period that shares no factor with the core clock
  initial begin
    #1.3;
    forever begin
      ring_clk = 1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 0;
      ring_cycle++;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // streams from the front end
  logic         bt_valid = 0;
  logic         bt_ready;
  logic [255:0] bt_data = 0;
  logic         cb_valid = 0;
  logic         cb_ready;
  logic [127:0] cb_data = 0;

  // ports to primitive setup
  logic         vtx0_valid;
  logic [133:0] vtx0_data;
  logic         vtx0_credit;
  logic         vtx1_valid;
  logic [133:0] vtx1_data;
  logic         vtx1_credit;
  logic         tri0_valid;
  logic [23:0]  tri0_data;
  logic         tri0_credit;
  logic         tri1_valid;
  logic [23:0]  tri1_data;
  logic         tri1_credit;

  // ring and scan
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en = 0;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;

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

  tb_prim_setup #(
    .CREDITS (CREDITS)
  ) primitive_setup (
    .clk         (clk),
    .rst_n       (rst_n),
    .vtx0_valid  (vtx0_valid),
    .vtx0_data   (vtx0_data),
    .vtx0_credit (vtx0_credit),
    .vtx1_valid  (vtx1_valid),
    .vtx1_data   (vtx1_data),
    .vtx1_credit (vtx1_credit),
    .tri0_valid  (tri0_valid),
    .tri0_data   (tri0_data),
    .tri0_credit (tri0_credit),
    .tri1_valid  (tri1_valid),
    .tri1_data   (tri1_data),
    .tri1_credit (tri1_credit)
  );

  tb_ring_agent ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Front-end stream driver
  bit [255:0] bt_queue[$];
  bit [127:0] cb_queue[$];
  int bt_gap_percent = 0;
  int cb_gap_percent = 0;
  longint stream_start = 0;
  longint bt_hold_until = 0;
  longint cb_hold_until = 0;
  bit scan_shifting = 0;
  longint bt_accepted = 0;
  longint cb_accepted = 0;
  bit first_block_open = 0;
  int first_block_beats = 0;
  longint bt_beat_limit = -1;
  longint cb_beat_limit = -1;
  longint core_reset_begin = 2;
  longint core_reset_end = 64'sh7FFF_FFFF_FFFF_FFFF;
  longint fetch_deadline = -1;
  int fetch_longest = -1;
  Random stream_random = new(1, 5);

  function automatic bit core_held(longint at);
    return at >= core_reset_begin && at <= core_reset_end;
  endfunction

  always @(posedge clk) begin
    longint now;
    bit bt_taken;
    bit cb_taken;
    now = cycle - 1;
    bt_taken = bt_valid && bt_ready;
    cb_taken = cb_valid && cb_ready;
    if (scan_shifting) begin
      bt_taken = 0;
      cb_taken = 0;
    end else if (core_held(now)) begin
      if (bt_ready !== 1'b0 || cb_ready !== 1'b0)
        fail($sformatf("bt_ready %b, cb_ready %b during core reset", bt_ready, cb_ready));
      bt_taken = 0;
      cb_taken = 0;
      first_block_open = 0;
    end else if (!rst_n) begin
      bt_taken = 0;
      cb_taken = 0;
    end else if ($isunknown({bt_ready, cb_ready})) begin
      fail("bt_ready or cb_ready is unknown after reset");
    end

    if (bt_taken) begin
      if (bt_queue.size() > 0)
        void'(bt_queue.pop_front());
      bt_accepted++;
    end
    if (cb_taken) begin
      if (cb_queue.size() > 0)
        void'(cb_queue.pop_front());
      cb_accepted++;
    end
    if (bt_taken && bt_accepted == 1)
      progress($sformatf("first bt beat after the core reset accepted in cycle %0d", now));

    // after a short core reset with no TARGET transfer open, one transfer brings bt_ready
    if (fetch_deadline >= 0 && !core_held(now) && rst_n) begin
      if (bt_ready === 1'b1) begin
        progress($sformatf("bt_ready high %0d cycles after the short core reset", now - core_reset_end));
        if (int'(now - core_reset_end) > fetch_longest)
          fetch_longest = int'(now - core_reset_end);
        fetch_deadline = -1;
      end else if (now >= fetch_deadline) begin
        fail($sformatf("bt_ready still low %0d cycles after a core reset of %0d cycles with no TARGET transfer open",
                       now - core_reset_end, core_reset_end - core_reset_begin));
        fetch_deadline = -1;
      end
    end
    if (cb_taken && cb_accepted == 1)
      progress($sformatf("first cb beat after the core reset accepted in cycle %0d", now));

    // keep cb_ready high through the first block after a core reset
    if (first_block_open && cb_ready !== 1'b1 && !core_held(now) && rst_n)
      fail($sformatf("cb_ready low in cycle %0d, after %0d of the %0d beats of the first block after the core reset",
                     now, cb_accepted, first_block_beats));
    if (cb_taken && cb_accepted == 1) begin
      first_block_beats = cb_data[0] ? 8 : 4;
      first_block_open = 1;
    end
    if (cb_taken && cb_accepted >= first_block_beats)
      first_block_open = 0;

    if (bt_queue.size() > 0 && cycle >= stream_start && cycle >= bt_hold_until
        && (bt_beat_limit < 0 || bt_accepted < bt_beat_limit)
        && ((bt_valid && !bt_taken) || !stream_random.chance(bt_gap_percent))) begin
      bt_valid <= 1;
      bt_data <= bt_queue[0];
    end else begin
      bt_valid <= 0;
      bt_data <= {stream_random.wide(), stream_random.wide()};
    end
    if (cb_queue.size() > 0 && cycle >= stream_start && cycle >= cb_hold_until
        && (cb_beat_limit < 0 || cb_accepted < cb_beat_limit)
        && ((cb_valid && !cb_taken) || !stream_random.chance(cb_gap_percent))) begin
      cb_valid <= 1;
      cb_data <= cb_queue[0];
    end else begin
      cb_valid <= 0;
      cb_data <= stream_random.wide();
    end
  end

  // Case sets
  string cases_dir = "tests/cases";
  bit [31:0] cfg_stage[0:7];
  bit [255:0] bt_stage[0:MAX_BEATS-1];
  bit [127:0] cb_stage[0:MAX_BLOCK_BEATS-1];
  bit [407:0] micro_stage[0:MAX_MICRO-1];
  bit [15:0] count_stage[0:MAX_BEATS-1];
  bit [159:0] shared_stage[0:MAX_SHARED-1];

  // A stage is filled with ones first, so that a missing or short file shows
  function automatic bit file_length_ok(string file, int lines, bit last_is_set, bit next_is_set);
    if (lines > 0 && !last_is_set) begin
      fail($sformatf("%s is missing or has fewer than %0d lines", file, lines));
      return 0;
    end
    if (!next_is_set)
      return 1;
    fail($sformatf("%s has more than %0d lines", file, lines));
    return 0;
  endfunction

  function automatic CaseSet load_set(string name);
    CaseSet set;
    string base;
    int beats;
    int offset;
    int first;
    bit [407:0] line;
    base = {cases_dir, "/", name};
    set = new();
    set.name = name;

    foreach (cfg_stage[n])
      cfg_stage[n] = '1;
    $readmemh({base, ".cfg.hex"}, cfg_stage);
    if (!file_length_ok({base, ".cfg.hex"}, 6, cfg_stage[5] != '1, cfg_stage[6] != '1))
      return null;
    set.target = cfg_stage[0];
    set.triangles = int'(cfg_stage[1]);
    set.block_beats_total = int'(cfg_stage[2]);
    set.micro_total = int'(cfg_stage[3]);
    set.status = cfg_stage[4][2:0];
    set.shared_lines = int'(cfg_stage[5]);
    if (set.triangles < 1 || 3 * set.triangles >= MAX_BEATS || set.block_beats_total >= MAX_BLOCK_BEATS
        || set.micro_total >= MAX_MICRO || set.shared_lines >= MAX_SHARED || cfg_stage[4][31:3] != 0) begin
      fail($sformatf("%s.cfg.hex holds sizes that the bench cannot take", base));
      return null;
    end

    foreach (bt_stage[n])
      bt_stage[n] = '1;
    $readmemh({base, ".bt.hex"}, bt_stage);
    if (!file_length_ok({base, ".bt.hex"}, 3 * set.triangles, bt_stage[3 * set.triangles - 1] != '1,
                        bt_stage[3 * set.triangles] != '1))
      return null;
    set.bt = new[3 * set.triangles];
    foreach (set.bt[n])
      set.bt[n] = bt_stage[n];

    foreach (cb_stage[n])
      cb_stage[n] = '1;
    $readmemh({base, ".cb.hex"}, cb_stage);
    if (!file_length_ok({base, ".cb.hex"}, set.block_beats_total, cb_stage[set.block_beats_total - 1] != '1,
                        cb_stage[set.block_beats_total] != '1))
      return null;
    set.cb = new[set.block_beats_total];
    foreach (set.cb[n])
      set.cb[n] = cb_stage[n];

    // find each block from the format bit of its first beat
    set.block_first = new[set.triangles];
    set.block_beats = new[set.triangles];
    offset = 0;
    for (int n = 0; n < set.triangles; n++) begin
      if (offset >= set.block_beats_total) begin
        fail($sformatf("%s.cb.hex ends before block %0d", base, n));
        return null;
      end
      set.block_first[n] = offset;
      set.block_beats[n] = set.cb[offset][0] ? 8 : 4;
      offset += set.block_beats[n];
    end
    if (offset != set.block_beats_total) begin
      fail($sformatf("%s.cb.hex: %0d blocks take %0d beats, the configuration says %0d", base,
                     set.triangles, offset, set.block_beats_total));
      return null;
    end

    foreach (count_stage[n])
      count_stage[n] = '1;
    $readmemh({base, ".cnt.hex"}, count_stage);
    if (!file_length_ok({base, ".cnt.hex"}, set.triangles, count_stage[set.triangles - 1] != '1,
                        count_stage[set.triangles] != '1))
      return null;
    set.micro_count = new[set.triangles];
    set.micro_first = new[set.triangles];
    first = 0;
    for (int n = 0; n < set.triangles; n++) begin
      set.micro_first[n] = first;
      set.micro_count[n] = int'(count_stage[n]);
      first += set.micro_count[n];
    end
    if (first != set.micro_total) begin
      fail($sformatf("%s.cnt.hex adds up to %0d micro-triangles, the configuration says %0d", base, first,
                     set.micro_total));
      return null;
    end

    foreach (micro_stage[n])
      micro_stage[n] = '1;
    $readmemh({base, ".tri.hex"}, micro_stage);
    if (!file_length_ok({base, ".tri.hex"}, set.micro_total, micro_stage[set.micro_total - 1] != '1,
                        micro_stage[set.micro_total] != '1))
      return null;
    set.micro = new[set.micro_total];
    for (int n = 0; n < set.triangles; n++) begin
      for (int k = 0; k < set.micro_count[n]; k++) begin
        line = micro_stage[set.micro_first[n] + k];
        if (int'(line[407:392]) != n || line[391:389] != 0) begin
          fail($sformatf("%s.tri.hex line %0d belongs to base triangle %0d, expected %0d", base,
                         set.micro_first[n] + k + 2, line[407:392], n));
          return null;
        end
        set.micro[set.micro_first[n] + k] = line;
      end
    end

    set.shared = new[set.shared_lines];
    if (set.shared_lines > 0) begin
      foreach (shared_stage[n])
        shared_stage[n] = '1;
      $readmemh({base, ".shared.hex"}, shared_stage);
      if (!file_length_ok({base, ".shared.hex"}, set.shared_lines, shared_stage[set.shared_lines - 1] != '1,
                          shared_stage[set.shared_lines] != '1))
        return null;
      foreach (set.shared[n]) begin
        set.shared[n] = shared_stage[n];
        if (int'(set.shared[n][159:144]) >= set.triangles || int'(set.shared[n][143:128]) >= set.triangles) begin
          fail($sformatf("%s.shared.hex line %0d names a base triangle outside the set", base, n + 2));
          return null;
        end
      end
    end

    progress($sformatf("loaded %s: %0d base triangles, %0d block beats, %0d micro-triangles, TARGET %08h, STATUS %03b, %0d shared vertices",
                       name, set.triangles, set.block_beats_total, set.micro_total, set.target,
                       set.status, set.shared_lines));
    return set;
  endfunction

  function automatic CaseSet need_set(string name);
    CaseSet set;
    set = load_set(name);
    if (set == null)
      stop_run($sformatf("case set %s cannot be read", name));
    return set;
  endfunction

  // Bookkeeping for the status register
  bit [2:0] status_required = 0;
  int order_count = 0;

  // Fill the bits that the block must not read with random values
  bit scramble_unread = 0;
  Random scramble_random = new(1, 7);

  function automatic bit [255:0] scramble_beat(bit [255:0] beat, int index);
    if (index == 1)
      beat[255:200] = 56'({scramble_random.wide(), scramble_random.wide()});
    else if (index == 2)
      beat[255:201] = 55'({scramble_random.wide(), scramble_random.wide()});
    return beat;
  endfunction

  function automatic bit [127:0] scramble_block(bit [127:0] beat, int index, bit format);
    bit [127:0] noise;
    noise = scramble_random.wide();
    if (!format && index == 2)
      beat[127:112] = noise[127:112];
    else if (!format && index == 3)
      beat = noise;
    else if (format && index == 7)
      beat[127:123] = noise[127:123];
    return beat;
  endfunction

  function automatic Pass send_set(CaseSet set, int first = 0, int count = -1);
    Pass pass;
    BaseTriangle triangle;
    bit format;
    if (count < 0)
      count = set.triangles - first;
    if (set.target != ring.target)
      fail($sformatf("set %s was made for TARGET %08h, the ring holds %08h", set.name, set.target,
                     ring.target));
    pass = new();
    pass.set = set;
    pass.first = first;
    pass.count = count;
    pass.triangles = new[count];
    for (int n = 0; n < count; n++) begin
      for (int beat = 0; beat < 3; beat++) begin
        if (scramble_unread)
          bt_queue.push_back(scramble_beat(set.bt[3 * (first + n) + beat], beat));
        else
          bt_queue.push_back(set.bt[3 * (first + n) + beat]);
      end
      format = set.cb[set.block_first[first + n]][0];
      for (int beat = 0; beat < set.block_beats[first + n]; beat++) begin
        if (scramble_unread)
          cb_queue.push_back(scramble_block(set.cb[set.block_first[first + n] + beat], beat, format));
        else
          cb_queue.push_back(set.cb[set.block_first[first + n] + beat]);
      end
      triangle = new(set, first + n, order_count++, set.shared_lines > 0);
      pass.triangles[n] = triangle;
      primitive_setup.expect_triangle(triangle);
    end
    status_may |= set.status;
    progress($sformatf("%s: sending base triangles %0d to %0d", set.name, first, first + count - 1));
    return pass;
  endfunction

  // Compare what primitive setup consumed with the case set
  function automatic void check_pass(Pass pass);
    BaseTriangle triangle;
    int total;
    bit [159:0] line;
    string key;
    total = 0;
    foreach (pass.triangles[n]) begin
      triangle = pass.triangles[n];
      total += triangle.consumed;
      if (triangle.arrived != triangle.expected || triangle.consumed != triangle.expected)
        fail($sformatf("%s: %0d micro-triangles arrived and %0d were consumed, expected %0d", triangle.name(),
                       triangle.arrived, triangle.consumed, triangle.expected));
    end
    if (!pass.full()) begin
      progress($sformatf("%s: base triangles %0d to %0d checked, %0d micro-triangles", pass.set.name,
                         pass.first, pass.first + pass.count - 1, total));
      return;
    end
    if (total != pass.set.micro_total)
      fail($sformatf("%s: %0d micro-triangles in all, expected %0d", pass.set.name, total, pass.set.micro_total));
    foreach (pass.set.shared[n]) begin
      line = pass.set.shared[n];
      key = $sformatf("%032h", line[127:0]);
      if (!pass.triangles[line[159:144]].positions.exists(key)
          || !pass.triangles[line[143:128]].positions.exists(key))
        fail($sformatf("%s: shared vertex %s not found in both base triangles %0d and %0d", pass.set.name,
                       position_text(line[127:0]), line[159:144], line[143:128]));
    end
    status_required |= pass.set.status;
    progress($sformatf("%s: all %0d base triangles checked, %0d micro-triangles, %0d shared vertices",
                       pass.set.name, pass.count, total, pass.set.shared_lines));
  endfunction

  // Time of the rising edge that starts a cycle
  function automatic real cycle_time(longint at);
    return real'(at) * period_ns + (period_ns - real'(int'(period_ns * 500.0)) / 1000.0);
  endfunction

  function automatic real cycles_per_triangle(Pass pass);
    int half;
    half = pass.count / 2;
    return real'(pass.triangles[pass.count - 1].last_cycle - pass.triangles[half - 1].last_cycle)
           / real'(pass.count - half);
  endfunction

  // End of a run
  task automatic finish_run();
    repeat (4) @(posedge clk);

    // Leave the drained block idle for a while, so that the height-store
    // models see an enable that stays high without a use
    if (primitive_setup.open_triangles == 0 && bt_queue.size() == 0 && cb_queue.size() == 0)
      wait_cycles(IDLE_CYCLES);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", errors);
    $finish;
  endtask

  function automatic void stop_run(string reason);
    fail(reason);
    $display("BENCH FAIL: %0d checks failed", errors);
    $finish;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Stop a run in which nothing has left the block for too long
  function automatic void check_stall(string what);
    if (cycle - primitive_setup.last_activity > STALL_CYCLES)
      stop_run($sformatf("%s: no output for %0d cycles, %0d base triangles open, %0d bt and %0d cb beats unsent",
                         what, STALL_CYCLES, primitive_setup.open_triangles, bt_queue.size(), cb_queue.size()));
  endfunction

  task automatic wait_done(string what);
    while (primitive_setup.open_triangles > 0 || bt_queue.size() > 0 || cb_queue.size() > 0) begin
      @(posedge clk);
      check_stall(what);
    end
  endtask

  task automatic wait_finished(Pass pass, int count, string what);
    while (pass.finished() < count) begin
      @(posedge clk);
      check_stall(what);
    end
  endtask

  // Register ring access
  function automatic bit [15:0] ring_header(bit [7:0] address, bit write, bit response = 0,
                                            bit [3:0] hops = 0, bit [1:0] reserved = 0);
    return {hops, response, write, reserved, address};
  endfunction

  task automatic wait_message(Message message);
    longint limit;
    limit = ring_cycle + 400;
    while (!message.done) begin
      @(posedge ring_clk);
      if (ring_cycle > limit)
        stop_run($sformatf("ring message %0d (header %04h) not seen on ring_out", message.id, message.header));
    end
  endtask

  // Send a header and one data flit, then an idle cycle, then a read that must be answered
  task automatic ring_fragment();
    Message fragment;
    Message message;
    fragment = ring.send(ring_header(ADDRESS_ID, 0), ring.ring_random.next());
    fragment.fragment = 2;
    message = ring.send(ring_header(ADDRESS_TARGET, 0), ring.ring_random.next());
    wait_message(fragment);
    wait_message(message);
    progress("ring message after a broken one answered");
  endtask

  task automatic ring_read(bit [7:0] address, output bit [31:0] value);
    Message message;
    message = ring.send(ring_header(address, 0), ring.ring_random.next());
    wait_message(message);
    value = message.answer;
  endtask

  task automatic ring_write(bit [7:0] address, bit [31:0] value);
    Message message;
    message = ring.send(ring_header(address, 1), value);
    wait_message(message);
  endtask

  task automatic set_target(bit [31:0] value);
    bit [31:0] readback;
    ring_write(ADDRESS_TARGET, value);
    ring_read(ADDRESS_TARGET, readback);
    wait_ring_cycles(SETTLE_RING_CYCLES);
    progress($sformatf("TARGET set to %08h", value));
  endtask

  task automatic wait_ring_idle();
    longint limit;
    limit = ring_cycle + 2000;
    while (ring.send_queue.size() > 0 || ring.current != null || ring.expected_queue.size() > 0) begin
      @(posedge ring_clk);
      if (ring_cycle > limit)
        stop_run("ring messages not sent within 2000 ring cycles");
    end
  endtask

  task automatic wait_driven(Message message);
    longint limit;
    limit = ring_cycle + 400;
    while (!message.driven) begin
      @(posedge clk);
      if (ring_cycle > limit)
        stop_run($sformatf("ring message %0d not sent within 400 ring cycles", message.id));
    end
  endtask

  // Read STATUS once every set has gone through
  task automatic check_status();
    bit [31:0] value;
    wait_ring_cycles(SETTLE_RING_CYCLES);
    ring_read(ADDRESS_STATUS, value);
    if (value[3])
      fail($sformatf("STATUS read %08h, TARGET still pending after the ring has settled", value));
    if ((value[2:0] & status_required) != status_required)
      fail($sformatf("STATUS read %08h, expected bits %03b set", value, status_required));
    else if (status_may == status_required && value[2:0] != status_required)
      fail($sformatf("STATUS read %08h, expected %08h", value, status_required));
    else
      progress($sformatf("STATUS read %08h", value));
  endtask

  // Random ring traffic for this node and for others
  bit chatter_on = 0;
  Random chatter_random = new(1, 31);

  function automatic void chatter_message();
    bit [7:0] address;
    bit [1:0] reserved;
    bit [31:0] data;
    bit [3:0] hops;
    reserved = 2'(chatter_random.next());
    data = chatter_random.next();
    hops = 4'(chatter_random.range(1, 15));
    case (chatter_random.range(0, 9))
      0: void'(ring.send(ring_header(ADDRESS_ID, 0, 0, 0, reserved), data));
      1: void'(ring.send(ring_header(ADDRESS_TARGET, 0, 0, 0, reserved), data));
      2: void'(ring.send(ring_header(ADDRESS_TARGET, 1, 0, 0, reserved), ring.target));
      3: void'(ring.send(ring_header(ADDRESS_STATUS, 0, 0, 0, reserved), data));
      4: void'(ring.send(ring_header(8'(chatter_random.range(3, 255)), 0, 0, 0, reserved), data));
      5: begin
        address = chatter_random.chance(50) ? 8'(chatter_random.range(0, 2) * 2) : 8'(chatter_random.range(3, 255));
        void'(ring.send(ring_header(address, 1, 0, 0, reserved), data));
      end
      6: void'(ring.send(ring_header(ADDRESS_TARGET, 1, 0, hops, reserved), TARGET_ALT));
      7: void'(ring.send(ring_header(8'(chatter_random.next()), chatter_random.chance(50), 0, hops, reserved), data));
      8: void'(ring.send(ring_header(ADDRESS_TARGET, 1, 1, 4'(chatter_random.next()), reserved), TARGET_ALT));
      default: void'(ring.send(ring_header(8'(chatter_random.next()), chatter_random.chance(50), 1,
                                           4'(chatter_random.next()), reserved), data));
    endcase
  endfunction

  task automatic chatter();
    while (chatter_on) begin
      @(posedge ring_clk);
      if (ring.send_queue.size() < 2 && chatter_random.chance(60))
        chatter_message();
    end
  endtask

  // Resets
  task automatic core_reset_assert();
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 0;
    core_reset_begin = cycle - 1;
    core_reset_end = 64'sh7FFF_FFFF_FFFF_FFFF;
    bt_queue.delete();
    cb_queue.delete();
    bt_beat_limit = -1;
    cb_beat_limit = -1;
    primitive_setup.clear();
    pending_core_reset_end = 64'sh7FFF_FFFF_FFFF_FFFF;
    status_earlier = status_earlier | status_may;
    status_may = 0;
    status_required = 0;
    status_seen = 0;
    status_grace_end = 64'sh7FFF_FFFF_FFFF_FFFF;
    progress("core reset asserted");
  endtask

  // The block leaves reset two edges after the pin rises, so the first cycle after the reset follows the next edge
  task automatic core_reset_release(bit offer_at_once);
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1;
    core_reset_end = cycle;
    fetch_deadline = -1;
    if (core_reset_end - core_reset_begin <= SHORT_RESET_CYCLES && ring_cycle > pending_write_end
        && ring_cycle > pending_ring_reset_end && ring_rst_n)
      fetch_deadline = core_reset_end + FETCH_CYCLES;
    stream_start = offer_at_once ? 0 : cycle + 1;
    status_grace_end = cycle + 64;
    primitive_setup.last_activity = cycle;
    bt_accepted = 0;
    cb_accepted = 0;
    pending_core_reset_end = ring_cycle + 1 + TARGET_PENDING_RING_CYCLES;
    progress($sformatf("core reset released, first cycle after it is %0d", cycle + 1));
  endtask

  task automatic ring_reset_assert(bit offer_during);
    @(negedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 0;
    ring.abort();
    ring.offer_in_reset = offer_during;
    pending_ring_reset_end = 64'sh7FFF_FFFF_FFFF_FFFF;
    progress($sformatf("ring reset asserted in ring cycle %0d", ring_cycle));
  endtask

  task automatic ring_reset_release();
    @(negedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 1;
    ring.offer_through = ring.offer_in_reset ? ring_cycle : -1;
    ring.offer_in_reset = 0;
    ring.start_cycle = ring_cycle + 1;
    pending_ring_reset_end = ring_cycle + 1 + TARGET_PENDING_RING_CYCLES;
    progress($sformatf("ring reset released, first ring cycle after it is %0d", ring_cycle + 1));
  endtask

  task automatic initial_reset();
    #0.2;
    rst_n = 0;
    ring_rst_n = 0;
    core_reset_begin = cycle + 4;
    wait_cycles(16);
    ring_reset_release();
    core_reset_release(1);
    status_grace_end = 0;
  endtask

  // Shift random bits into the scan inputs with both reset pins high, as a tester does before the first
  // reset. scan_in[0] and scan_in[1] feed the two reset synchronizers, so they carry zeros to keep the
  // logic in reset during the shift and its assertions quiet.
  task automatic scan_prelude(int cycles);
    Random scan_random;
    scan_random = new(seed, 37);
    core_reset_begin = 64'sh7FFF_FFFF_FFFF_FFFF;
    scan_shifting = 1;

    // Let the resets low from time zero reach every flop of both domains, then raise the pins
    wait_cycles(12);
    @(negedge clk);
    scan_en = 1;
    scan_in = 0;
    rst_n = 1;
    ring_rst_n = 1;
    primitive_setup.started = 0;
    ring.started = 0;
    progress($sformatf("scan shift for %0d cycles before the first reset", cycles));
    repeat (cycles) begin
      @(negedge clk);
      scan_in = {6'(scan_random.next()), 2'b00};
    end
    @(negedge clk);
    scan_en = 0;
    scan_in = 0;
    scan_shifting = 0;
  endtask

  function automatic void drain_all(int percent);
    for (int port = 0; port < 4; port++) begin
      primitive_setup.drain_percent[port] = percent;
      primitive_setup.drain_stop[port] = 0;
      primitive_setup.credit_hold[port] = 0;
    end
  endfunction

  // Hold vtx0 credits until the port stops, then return one and time the next vertex
  task automatic measure_latency(int repeats, output int worst);
    longint limit;
    longint vertices_before;
    longint credit_cycle;
    int latency;
    int best;
    worst = -1;
    best = 1 << 30;
    primitive_setup.credit_hold[0] = 1;
    for (int n = 0; n < repeats; n++) begin
      limit = cycle + 4000;
      while (primitive_setup.outstanding[0] != CREDITS || cycle - primitive_setup.last_vertex_cycle[0] < 40) begin
        @(posedge clk);
        if (cycle > limit)
          stop_run($sformatf("vtx0 did not stop with %0d credits held back (%0d in flight)", CREDITS,
                             primitive_setup.outstanding[0]));
      end
      vertices_before = primitive_setup.vertex_count[0];
      primitive_setup.release_cycle[0] = -1;
      primitive_setup.credit_release[0] = 1;
      limit = cycle + 10;
      while (primitive_setup.release_cycle[0] < 0) begin
        @(posedge clk);
        if (cycle > limit)
          stop_run("primitive setup model holds no vtx0 credit to return");
      end
      credit_cycle = primitive_setup.release_cycle[0];
      limit = cycle + 200;
      while (primitive_setup.vertex_count[0] == vertices_before) begin
        @(posedge clk);
        if (cycle > limit)
          stop_run("no vertex on vtx0 after a single credit");
      end
      latency = int'(primitive_setup.last_vertex_cycle[0] - credit_cycle) - CREDIT_TO_ISSUE;
      progress($sformatf("credit in cycle %0d, next vtx0 beat in cycle %0d: lane latency %0d", credit_cycle,
                         primitive_setup.last_vertex_cycle[0], latency));
      if (latency > worst)
        worst = latency;
      if (latency < best)
        best = latency;
    end
    primitive_setup.credit_hold[0] = 0;
    if (best != LANE_LATENCY)
      fail($sformatf("a single vtx0 credit in cycle C gave the next vertex in C + %0d, expected C + %0d",
                     best + CREDIT_TO_ISSUE, LANE_LATENCY + CREDIT_TO_ISSUE));
  endtask

  task automatic check_throughput(Pass pass, string what);
    real per_triangle;
    per_triangle = cycles_per_triangle(pass);
    progress($sformatf("%s: %0.2f cycles per base triangle over the second half", what, per_triangle));
    if (per_triangle > real'(L4_TRIANGLE_CYCLES))
      fail($sformatf("%s: %0.2f cycles per level-4 base triangle, expected at most %0d", what, per_triangle,
                     L4_TRIANGLE_CYCLES));
  endtask

  // Runs
  task automatic run_workload();
    CaseSet set;
    Pass pass;
    real per_triangle;
    int latency;
    longint first_vertices;
    set = need_set("workload");
    drain_all(100);

    pass = send_set(set);
    wait_done("workload");
    check_pass(pass);
    per_triangle = cycles_per_triangle(pass);
    if (per_triangle == real'(int'(per_triangle)))
      $display("FIGURE l4_triangle_cycles %0d", int'(per_triangle));
    else
      $display("FIGURE l4_triangle_cycles %0.2f", per_triangle);
    check_throughput(pass, "workload");
    $display("FIGURE steady_start_ns %0.1f", cycle_time(pass.triangles[pass.count / 2 - 1].last_cycle));
    $display("FIGURE steady_end_ns %0.1f", cycle_time(pass.triangles[pass.count - 1].last_cycle));

    pass = send_set(set, 0, 6);
    first_vertices = primitive_setup.vertex_count[0];
    while (primitive_setup.vertex_count[0] < first_vertices + 200) begin
      @(posedge clk);
      check_stall("workload latency pass");
    end
    measure_latency(3, latency);
    wait_done("workload latency pass");
    check_pass(pass);
    $display("FIGURE lane_latency_cycles %0d", latency);
    check_status();
  endtask

  task automatic run_single(string name);
    CaseSet set;
    Pass pass;
    set = need_set(name);
    drain_all(100);
    pass = send_set(set);
    wait_done(name);
    check_pass(pass);
    check_status();
  endtask

  task automatic run_errors();
    CaseSet errors_set;
    CaseSet stitch;
    Pass pass;
    errors_set = need_set("errors");
    stitch = need_set("stitch");
    if (errors_set.status != 3'b111)
      fail($sformatf("the errors set expects STATUS %03b, the run needs 111", errors_set.status));
    drain_all(100);
    pass = send_set(errors_set);
    wait_done("errors");
    check_pass(pass);
    check_status();
    pass = send_set(stitch);
    wait_done("stitch after errors");
    check_pass(pass);
    check_status();
  endtask

  bit starving = 0;

  task automatic starve_ports();
    int port;
    port = 0;
    while (starving) begin
      primitive_setup.drain_stop[port] = 1;
      wait_cycles(300);
      primitive_setup.drain_stop[port] = 0;
      wait_cycles(150);
      port = (port + 1) % 4;
    end
  endtask

  task automatic run_stress();
    CaseSet set;
    Pass pass;
    set = need_set("mixed");

    progress("stress: random gaps on both streams, random drain, unread bits at random");
    scramble_unread = 1;
    drain_all(60);
    bt_gap_percent = 40;
    cb_gap_percent = 40;
    pass = send_set(set);
    wait_done("stress gaps");
    check_pass(pass);

    scramble_unread = 0;
    progress("stress: each port starved of credits in turn");
    drain_all(100);
    bt_gap_percent = 10;
    cb_gap_percent = 10;
    pass = send_set(set);
    starving = 1;
    fork
      starve_ports();
    join_none
    wait_done("stress starvation");
    starving = 0;
    wait_cycles(460);
    drain_all(100);
    check_pass(pass);

    progress("stress: slow triangle drain while vertex credits flow");
    bt_gap_percent = 0;
    cb_gap_percent = 0;
    primitive_setup.drain_percent[2] = 12;
    primitive_setup.drain_percent[3] = 12;
    pass = send_set(set);
    wait_done("stress slow triangles");
    check_pass(pass);
    drain_all(100);
    check_status();
  endtask

  task automatic run_core_reset();
    CaseSet workload;
    CaseSet stitch;
    Pass pass;
    bit [31:0] value;
    longint limit;
    workload = need_set("workload");
    stitch = need_set("stitch");
    drain_all(100);

    // reset in mid-traffic, with a base triangle half accepted
    pass = send_set(workload, 0, 16);
    chatter_on = 1;
    fork
      chatter();
    join_none
    wait_finished(pass, 3, "workload before the core reset");
    limit = cycle + 2000;
    while (bt_accepted % 3 != 1) begin
      @(posedge clk);
      check_stall("workload before the core reset");
      if (cycle > limit) begin
        progress("no cycle with a partly accepted base triangle found");
        break;
      end
    end
    progress($sformatf("workload: %0d base triangles done, %0d bt beats accepted", pass.finished(), bt_accepted));
    chatter_on = 0;
    core_reset_assert();

    // Pulse every credit input during the reset, which the block must ignore
    primitive_setup.pulse_in_reset = 1;

    // the ring works on through a core reset, and the new streams are offered at once
    fork
      begin
        wait_ring_idle();
        ring_read(ADDRESS_ID, value);
        ring_read(ADDRESS_TARGET, value);
        ring_write(ADDRESS_TARGET, TARGET_DEFAULT);
        ring_read(ADDRESS_STATUS, value);
      end
      wait_cycles(80);
    join
    progress("ring accessed during the core reset");
    pass = send_set(workload);
    wait_cycles(8);
    core_reset_release(1);
    primitive_setup.pulse_in_reset = 0;
    wait_done("workload after core reset");
    check_pass(pass);
    check_throughput(pass, "workload after core reset");
    check_status();

    // a second reset, with the streams offered in the first cycle after it ends
    pass = send_set(stitch);
    wait_finished(pass, 1, "stitch before the core reset");
    core_reset_assert();
    wait_cycles(6);
    pass = send_set(stitch);
    core_reset_release(0);
    wait_done("stitch after core reset");
    check_pass(pass);
    check_status();
  endtask

  task automatic run_ring_reset();
    CaseSet mixed;
    Pass pass;
    Message message;
    bit [31:0] value;
    mixed = need_set("mixed");
    drain_all(100);

    // ring reset in mid-traffic, in the middle of a message
    pass = send_set(mixed);
    wait_finished(pass, mixed.triangles / 3, "mixed before the ring reset");
    ring.gap_percent = 0;
    wait_ring_idle();
    message = ring.send(ring_header(ADDRESS_ID, 0), 0);
    while (ring.current != message) begin
      @(posedge ring_clk);
      if (message.done)
        stop_run("ring message finished before the ring reset could cut it");
    end
    ring_reset_assert(1);
    wait_ring_cycles(4);
    message = ring.send(ring_header(ADDRESS_TARGET, 0), 32'h1234_5678);
    ring_reset_release();
    wait_message(message);
    progress($sformatf("read in the first ring cycle after the reset: TARGET %08h", message.answer));
    wait_done("mixed through a ring reset");
    check_pass(pass);

    // a written TARGET returns to its default in a ring reset
    ring.gap_percent = 30;
    set_target(TARGET_ALT);
    ring_read(ADDRESS_TARGET, value);
    ring_reset_assert(0);
    wait_ring_cycles(3);
    ring_reset_release();
    ring_read(ADDRESS_TARGET, value);
    progress($sformatf("TARGET after the ring reset: %08h", value));
    wait_ring_cycles(SETTLE_RING_CYCLES);
    pass = send_set(mixed);
    wait_done("mixed after a ring reset");
    check_pass(pass);
    check_status();
  endtask

  task automatic run_ring_traffic();
    CaseSet mixed;
    Pass pass;
    bit [31:0] value;
    mixed = need_set("mixed");
    drain_all(100);
    ring.gap_percent = 40;

    pass = send_set(mixed);
    chatter_on = 1;
    fork
      chatter();
    join_none
    wait_done("mixed with ring traffic");
    chatter_on = 0;
    wait_ring_idle();
    check_pass(pass);
    progress($sformatf("%0d ring messages checked", ring.messages_checked));

    // back to back, a broken message, then reads of every register
    ring.gap_percent = 0;
    for (int n = 0; n < 12; n++)
      chatter_message();
    wait_ring_idle();
    ring_fragment();
    ring.gap_percent = 30;
    ring_read(ADDRESS_ID, value);
    ring_read(ADDRESS_TARGET, value);
    ring_read(8'h03, value);
    ring_read(8'hFF, value);
    check_status();
  endtask

  task automatic run_reset_races();
    CaseSet mixed;
    CaseSet alt;
    Pass pass;
    Message message;
    int core_delays[7] = '{0, 3, 6, 10, 15, 21, 28};
    int ring_delays[6] = '{0, 1, 2, 3, 5, 8};
    mixed = need_set("mixed");
    alt = need_set("alt");
    drain_all(100);

    // a TARGET write, then a core reset within a few cycles: the core must end with the written value
    foreach (core_delays[n]) begin
      if (ring.target != TARGET_DEFAULT)
        set_target(TARGET_DEFAULT);
      message = ring.send(ring_header(ADDRESS_TARGET, 1), TARGET_ALT);
      wait_driven(message);
      wait_cycles(core_delays[n]);
      core_reset_assert();
      wait_cycles(4);
      core_reset_release(1);
      wait_message(message);
      wait_ring_cycles(SETTLE_RING_CYCLES);
      progress($sformatf("core reset %0d cycles after the TARGET write", core_delays[n]));
      pass = send_set(alt);
      wait_done("alt after a core reset");
      check_pass(pass);
    end

    // a TARGET write, then a ring reset: the core must end with the default
    foreach (ring_delays[n]) begin
      message = ring.send(ring_header(ADDRESS_TARGET, 1), TARGET_ALT);
      wait_driven(message);
      wait_ring_cycles(ring_delays[n]);
      ring_reset_assert(0);
      wait_ring_cycles(2);
      message = ring.send(ring_header(ADDRESS_TARGET, 0), 0);
      ring_reset_release();
      wait_message(message);
      wait_ring_cycles(SETTLE_RING_CYCLES);
      progress($sformatf("ring reset %0d ring cycles after the TARGET write", ring_delays[n]));
      pass = send_set(mixed, 0, 6);
      wait_done("mixed after a ring reset");
      check_pass(pass);
    end
    pass = send_set(mixed);
    wait_done("mixed");
    check_pass(pass);
    check_status();
  endtask

  // Core resets too short for the ring side to offer TARGET before they end, at several phases of
  // ring_clk. With no transfer open, the core must fetch TARGET in one transfer.
  task automatic run_short_resets();
    int lengths[3] = '{1, 2, 3};
    CaseSet mixed;
    Pass pass;
    mixed = need_set("mixed");
    wait_ring_cycles(TARGET_PENDING_RING_CYCLES + 1);
    for (int phase = 0; phase < 4; phase++) begin
      foreach (lengths[n]) begin
        core_reset_assert();
        wait_cycles(lengths[n]);
        core_reset_release(1);
        wait_cycles(FETCH_CYCLES + 13 + 7 * phase + 3 * n);
        if (fetch_deadline >= 0)
          fail("a short core reset left the fetch of TARGET unjudged");
      end
    end
    progress($sformatf("short core resets: bt_ready high at most %0d cycles after the reset", fetch_longest));
    if (fetch_longest < 0)
      fail("no short core reset was judged");
    pass = send_set(mixed, 0, 6);
    wait_done("mixed after short core resets");
    check_pass(pass);
    check_status();
  endtask

  task automatic run_special();
    CaseSet special;
    CaseSet exact;
    CaseSet limits;
    CaseSet stitch;
    Pass pass;
    string names[4] = '{"target_flushed", "target_negative", "target_infinite", "target_nan"};
    special = need_set("special");
    exact = need_set("exact");
    drain_all(100);

    pass = send_set(special);
    wait_done("special");
    check_pass(pass);
    pass = send_set(exact);
    wait_done("exact");
    check_pass(pass);

    // TARGET at the limits of FP32
    foreach (names[n]) begin
      limits = need_set(names[n]);
      set_target(limits.target);
      pass = send_set(limits);
      wait_done(names[n]);
      check_pass(pass);
    end
    set_target(TARGET_DEFAULT);

    // base triangles far ahead of their blocks, then blocks far ahead of their base triangles
    progress("special: blocks held back for 1500 cycles");
    cb_hold_until = cycle + 1500;
    pass = send_set(special, 0, 13);
    wait_done("base triangles ahead");
    check_pass(pass);
    progress("special: base triangles held back for 1500 cycles");
    bt_hold_until = cycle + 1500;
    pass = send_set(special, 0, 13);
    wait_done("blocks ahead");
    check_pass(pass);

    // re-sends throttled by slow vtx1 credits, so that reads of the boundary store pause inside a pass
    progress("special: vtx1 drained in 6% of cycles");
    stitch = need_set("stitch");
    primitive_setup.drain_percent[1] = 6;
    pass = send_set(stitch, 12, 7);
    wait_done("re-sends throttled");
    check_pass(pass);
    drain_all(100);

    // Vertices are written into the window while their credits are held, so only the vertex
    // credits keep their slots from being written again
    pass = send_set(stitch, 12, 7);
    for (int port = 0; port < 2; port++) begin
      wait_cycles(200);
      progress($sformatf("special: vtx%0d credits held back for 400 cycles while its entries drain", port));
      primitive_setup.credit_hold[port] = 1;
      wait_cycles(400);
      primitive_setup.credit_hold[port] = 0;
    end
    wait_done("vertex credits held");
    check_pass(pass);
    check_status();
  endtask

  // Hold back the credits of one port, then wait for output again. The gap after the credits return
  // is printed but not judged, because a level-5 base triangle after short ones also waits for its
  // block to be decoded.
  localparam int L4_FRESH_VERTICES = 153;

  task automatic starve_port(int port, int length, string where);
    longint released;
    progress($sformatf("starve %s for %0d cycles, %s", primitive_setup.port_name(port), length, where));
    primitive_setup.credit_hold[port] = 1;
    wait_cycles(length);
    primitive_setup.credit_hold[port] = 0;
    released = cycle;
    while (primitive_setup.open_triangles > 0 && primitive_setup.last_activity <= released) begin
      @(posedge clk);
      check_stall($sformatf("starve %s", primitive_setup.port_name(port)));
    end
    progress($sformatf("output again %0d cycles after the credits of %s came back", cycle - released,
                       primitive_setup.port_name(port)));
  endtask

  // Pick the next base triangle whose start is still to come, or -1 when the pass has none. In the
  // workload set every base triangle sends 153 fresh vertices, so its first vertex is found by counting
  // vtx0 beats. In other sets a level-4 or level-5 base triangle is started from the last
  // micro-triangle of the one before it.
  function automatic int next_start(Pass pass, bit counted, longint pass_vertices);
    longint seen;
    int index;
    if (counted) begin
      seen = primitive_setup.vertex_count[0] - pass_vertices;
      index = int'((seen + L4_FRESH_VERTICES - 1) / L4_FRESH_VERTICES);
      if (index >= pass.count)
        return -1;
      primitive_setup.mark_cycle = -1;
      primitive_setup.mark_count = pass_vertices + longint'(index) * L4_FRESH_VERTICES + 1;
      return index;
    end
    for (int n = 1; n < pass.count; n++)
      if (pass.set.micro_count[pass.first + n] > 64 && pass.triangles[n - 1].arrived < pass.triangles[n - 1].expected)
        return n;
    return -1;
  endfunction

  task automatic wait_start(Pass pass, bit counted, int index, output longint at);
    if (counted) begin
      while (primitive_setup.mark_cycle < 0) begin
        @(posedge clk);
        check_stall("starve");
      end
      at = primitive_setup.mark_cycle;
    end else begin
      while (pass.triangles[index - 1].arrived < pass.triangles[index - 1].expected) begin
        @(posedge clk);
        check_stall("starve");
      end
      at = pass.triangles[index - 1].last_cycle;
    end
  endtask

  task automatic starve_set(CaseSet set, bit counted, int phases[4]);
    int ports[4] = '{1, 0, 2, 3};
    int lengths[4] = '{46, 64, 100, 300};
    Pass pass;
    longint pass_vertices;
    longint at;
    int index;
    string where;
    BaseTriangle earlier;
    foreach (ports[p]) begin
      pass = send_set(set);
      pass_vertices = primitive_setup.vertex_count[0];
      foreach (lengths[l])
        foreach (phases[h]) begin
          index = next_start(pass, counted, pass_vertices);
          while (index < 0) begin
            wait_done(set.name);
            check_pass(pass);
            pass = send_set(set);
            pass_vertices = primitive_setup.vertex_count[0];
            index = next_start(pass, counted, pass_vertices);
          end
          wait_start(pass, counted, index, at);
          while (cycle < at + phases[h])
            @(posedge clk);
          where = $sformatf("%0d cycles after the first vertex of %s", phases[h], pass.triangles[index].name());
          if (!counted) begin
            earlier = pass.triangles[index - 1];
            where = $sformatf("%0d cycles after the last micro-triangle of %s, in %s with %0d micro-triangles",
                              phases[h], earlier.name(), pass.triangles[index].name(),
                              pass.triangles[index].expected);
          end
          starve_port(ports[p], lengths[l], where);
        end
      wait_done(set.name);
      check_pass(pass);
    end
  endtask

  task automatic run_starve();
    CaseSet workload;
    CaseSet stitch;
    int workload_phases[4] = '{20, 57, 90, 140};
    int stitch_phases[4] = '{20, 140, 330, 550};
    workload = need_set("workload");
    stitch = need_set("stitch");
    drain_all(100);
    starve_set(workload, 1, workload_phases);
    starve_set(stitch, 0, stitch_phases);
    check_status();
  endtask

  // Return every credit a fixed number of cycles after its beat and measure the level-4 rate. The
  // loop from issue to the port, to the credit and back to an issue is 11 + 1 + R + 2 cycles, so the
  // 16 credits of vtx0 carry one send a cycle up to R = 2.
  localparam int CREDIT_RETURN_REQUIRED = 2;
  localparam int CREDIT_RETURN_LAST = 4;

  function automatic string cycles_text(real value);
    if (value == real'(int'(value)))
      return $sformatf("%0d", int'(value));
    return $sformatf("%0.2f", value);
  endfunction

  task automatic run_credit_delay();
    CaseSet set;
    Pass pass;
    real per_triangle;
    int limit;
    set = need_set("workload");
    drain_all(100);
    limit = -1;
    for (int delay = 0; delay <= CREDIT_RETURN_LAST; delay++) begin
      primitive_setup.credit_delay = delay;
      progress($sformatf("credit return R = %0d: entries drain as they arrive, a beat on its port in cycle X has its credit pulsed in cycle X + %0d",
                         delay, delay + 1));
      pass = send_set(set);
      wait_done($sformatf("credit return %0d", delay));
      check_pass(pass);
      per_triangle = cycles_per_triangle(pass);
      $display("credit return %0d: %s cycles per level-4 triangle", delay, cycles_text(per_triangle));
      if (per_triangle <= real'(L4_TRIANGLE_CYCLES) && limit == delay - 1)
        limit = delay;
      if (delay <= CREDIT_RETURN_REQUIRED && per_triangle > real'(L4_TRIANGLE_CYCLES))
        fail($sformatf("credit return %0d: %s cycles per level-4 triangle, expected at most %0d", delay,
                       cycles_text(per_triangle), L4_TRIANGLE_CYCLES));
      wait_cycles(delay + 4);
    end
    primitive_setup.credit_delay = -1;
    $display("FIGURE credit_return_limit_cycles %0d", limit);
    check_status();
  endtask

  // With its credits held, each port must send exactly CREDITS beats and stop. vtx0 is held from the
  // reset on, so its count is the counter's reset value. A level-5 base triangle comes first after the
  // reset. The slot floor follows the oldest vtx1 beat not credited, so vtx1 is held only once the 72
  // re-sends of the nine passes before U(1,1) have left. U(1,1) then re-sends 17 vertices within its 45
  // slots, and the window cannot stop vtx1 before its credits do.
  localparam int CREDIT_DEPTH_WAIT = 1000;
  localparam int RESENDS_BEFORE_U11 = 72;

  // stitch[2] is a level-5 base triangle with stitch passes on edges 0 and 1
  localparam int LEVEL5_INDEX = 2;

  task automatic check_credit_depth(string what, longint resends_before);
    int seen;
    longint changed;
    for (int port = 0; port < 4; port++) begin
      while (port == 1 && primitive_setup.vertex_count[1] < resends_before + RESENDS_BEFORE_U11) begin
        @(posedge clk);
        check_stall(what);
      end
      primitive_setup.credit_hold[port] = 1;
      seen = primitive_setup.outstanding[port];
      changed = cycle;
      while (primitive_setup.outstanding[port] < CREDITS) begin
        @(posedge clk);
        check_stall(what);
        if (primitive_setup.outstanding[port] != seen) begin
          seen = primitive_setup.outstanding[port];
          changed = cycle;
        end
        if (cycle - changed > CREDIT_DEPTH_WAIT) begin
          fail($sformatf("%s: %s stopped at %0d beats with its credits held, expected %0d", what,
                         primitive_setup.port_name(port), seen, CREDITS));
          break;
        end
      end
      wait_cycles(40);
      progress($sformatf("%s: %s has %0d beats out with its credits held", what, primitive_setup.port_name(port),
                         primitive_setup.outstanding[port]));
      primitive_setup.credit_hold[port] = 0;
    end
  endtask

  // Let a set in only up to a given number of beats on each stream, then pause both streams
  task automatic accept_partly(CaseSet set, int bt_beats, int cb_beats, int pause);
    Pass pass;
    longint limit;
    bt_beat_limit = bt_accepted + bt_beats;
    cb_beat_limit = cb_accepted + cb_beats;
    pass = send_set(set);
    limit = cycle + 2000;
    while (bt_accepted < bt_beat_limit || cb_accepted < cb_beat_limit) begin
      @(posedge clk);
      if (cycle > limit)
        stop_run($sformatf("%0d of %0d bt and %0d of %0d cb beats accepted after 2000 cycles", bt_accepted,
                           bt_beat_limit, cb_accepted, cb_beat_limit));
    end
    progress($sformatf("%0d bt and %0d cb beats of %s accepted, both streams paused for %0d cycles", bt_beats,
                       cb_beats, set.name, pause));
    wait_cycles(pause);
    if (bt_accepted != bt_beat_limit || cb_accepted != cb_beat_limit)
      fail("a beat was accepted while both streams were paused");
  endtask

  task automatic reset_and_check(CaseSet level5, string state, CaseSet set, bit offer_in_reset);
    Pass first;
    Pass pass;
    longint resends_before;
    progress($sformatf("reset_idle: core reset with %s", state));
    core_reset_assert();
    primitive_setup.credit_hold[0] = 1;
    wait_cycles(6);
    if (!offer_in_reset)
      stream_start = 64'sh7FFF_FFFF_FFFF_FFFF;
    first = send_set(level5, LEVEL5_INDEX, 1);
    pass = send_set(set);
    resends_before = primitive_setup.vertex_count[1];
    core_reset_release(offer_in_reset);
    check_credit_depth("after the core reset", resends_before);
    wait_done(set.name);
    check_pass(first);
    check_pass(pass);
  endtask

  task automatic run_reset_idle();
    CaseSet workload;
    CaseSet stitch;
    Pass pass;
    longint vertices;
    longint limit;
    workload = need_set("workload");
    stitch = need_set("stitch");
    if (stitch.micro_count[LEVEL5_INDEX] <= 256)
      stop_run($sformatf("stitch[%0d] has %0d micro-triangles, too few for a level-5 base triangle", LEVEL5_INDEX,
                         stitch.micro_count[LEVEL5_INDEX]));
    drain_all(100);

    wait_cycles(200);
    reset_and_check(stitch, "every unit idle since the first reset", workload, 1);

    accept_partly(workload, 1, 0, 100);
    reset_and_check(stitch, "beat 0 of a base triangle in setup and no block", stitch, 0);

    accept_partly(workload, 0, 3, 100);
    reset_and_check(stitch, "three beats of a 128-byte block in the decoder", workload, 1);

    accept_partly(workload, 2, 5, 100);
    reset_and_check(stitch, "two beats of a base triangle and five of its block", stitch, 0);

    accept_partly(workload, 3, 0, 300);
    reset_and_check(stitch, "a whole base triangle in setup and none of its block", workload, 1);

    accept_partly(workload, 0, 8, 100);
    reset_and_check(stitch, "a whole block decoded ahead of its base triangle", stitch, 0);

    // a level-5 base triangle with stitch passes, stopped by vtx0 credits in mid-walk
    pass = send_set(stitch, 2, 1);
    vertices = primitive_setup.vertex_count[0];
    while (primitive_setup.vertex_count[0] < vertices + 200) begin
      @(posedge clk);
      check_stall("level-5 walk");
    end
    primitive_setup.credit_hold[0] = 1;
    limit = cycle + 2000;
    while (primitive_setup.outstanding[0] < CREDITS || cycle - primitive_setup.last_vertex_cycle[0] < 30) begin
      @(posedge clk);
      if (cycle > limit)
        stop_run("vtx0 did not stop with its credits held");
    end
    progress($sformatf("%s: vtx0 stopped after %0d vertices, the lane is empty", pass.triangles[0].name(),
                       primitive_setup.vertex_count[0] - vertices));
    reset_and_check(stitch, "a level-5 walk waiting for vtx0 credits", workload, 1);
    check_status();
  endtask

  // Read STATUS in back-to-back messages and follow bit 3 from an event in ring cycle at. A read
  // shows the register in the ring cycle two after its header.
  localparam int CORE_RESET_SEEN_RING_CYCLES = 4;
  localparam int PENDING_READS = 16;

  task automatic queue_status_reads(int count, ref Message reads[$]);
    reads.delete();
    for (int n = 0; n < count; n++)
      reads.push_back(ring.send(ring_header(ADDRESS_STATUS, 0), ring.ring_random.next()));
  endtask

  task automatic judge_pending(string what, Message reads[$], longint at);
    string trace;
    longint offset;
    longint last_set;
    bit cleared;
    foreach (reads[n])
      wait_message(reads[n]);
    trace = "";
    last_set = -1000;
    cleared = 0;
    foreach (reads[n]) begin
      offset = reads[n].header_cycle + 2 - at;
      trace = {trace, $sformatf(" %0d:%0d", offset, reads[n].answer[3])};
      if (reads[n].answer[3]) begin
        if (cleared)
          fail($sformatf("%s: STATUS bit 3 set again %0d ring cycles after it, once clear", what, offset));
        last_set = offset;
      end else begin
        cleared = 1;
      end
    end
    progress($sformatf("%s: STATUS bit 3 by ring cycles after it:%s", what, trace));
    if (!reads[0].answer[3])
      fail($sformatf("%s: STATUS bit 3 clear in the first read, %0d ring cycles after it", what,
                     reads[0].header_cycle + 2 - at));
    if (!cleared)
      fail($sformatf("%s: STATUS bit 3 still set %0d ring cycles after it", what, last_set));
    else if (last_set >= TARGET_PENDING_RING_CYCLES)
      fail($sformatf("%s: STATUS bit 3 still set %0d ring cycles after it, expected clear within %0d", what,
                     last_set, TARGET_PENDING_RING_CYCLES));
  endtask

  task automatic write_target_watched(bit [31:0] value);
    Message write;
    Message reads[$];
    wait_ring_idle();
    write = ring.send(ring_header(ADDRESS_TARGET, 1), value);
    queue_status_reads(PENDING_READS, reads);
    wait_message(write);
    judge_pending($sformatf("TARGET write of %08h", value), reads, write.header_cycle + 2);
  endtask

  task automatic run_target_status();
    CaseSet alt;
    CaseSet mixed;
    Pass pass;
    Message reads[$];
    longint asserted;
    longint offset;
    int during;
    alt = need_set("alt");
    mixed = need_set("mixed");
    drain_all(100);
    ring.gap_percent = 0;
    wait_ring_cycles(TARGET_PENDING_RING_CYCLES);
    check_status();

    // write TARGET with the block drained and no base triangle offered, and wait for bit 3 to clear
    write_target_watched(TARGET_ALT);
    pass = send_set(alt);
    wait_done("alt");
    check_pass(pass);
    write_target_watched(TARGET_DEFAULT);
    pass = send_set(mixed);
    wait_done("mixed");
    check_pass(pass);
    check_status();

    // a ring reset, read from its first ring cycle on
    wait_ring_idle();
    ring_reset_assert(0);
    wait_ring_cycles(3);
    queue_status_reads(PENDING_READS, reads);
    ring_reset_release();
    judge_pending("ring reset", reads, ring.start_cycle);

    // a core reset, read while it is held and after it ends
    wait_ring_idle();
    core_reset_assert();
    asserted = ring_cycle;
    queue_status_reads(8, reads);
    foreach (reads[n])
      wait_message(reads[n]);
    during = 0;
    foreach (reads[n]) begin
      offset = reads[n].header_cycle + 2 - asserted;
      if (offset < CORE_RESET_SEEN_RING_CYCLES)
        continue;
      during++;
      if (!reads[n].answer[3])
        fail($sformatf("core reset: STATUS bit 3 clear %0d ring cycles after the reset was asserted", offset));
    end
    progress($sformatf("core reset: STATUS bit 3 set in the %0d reads from %0d ring cycles after the reset was asserted",
                       during, CORE_RESET_SEEN_RING_CYCLES));
    if (during == 0)
      fail("core reset: no STATUS read while the reset was held");
    queue_status_reads(PENDING_READS, reads);
    core_reset_release(1);
    judge_pending("core reset", reads, ring_cycle);
    pass = send_set(mixed);
    wait_done("mixed after the core reset");
    check_pass(pass);
    check_status();
  endtask

  // Watchdog
  longint watchdog_cycles = 250000;

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    while (cycle < watchdog_cycles)
      @(posedge clk);
    stop_run($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
  end

  string test = "workload";
  bit run_ready = 0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    stream_random = new(seed, 5);
    scramble_random = new(seed, 7);
    chatter_random = new(seed, 31);
    primitive_setup.reseed(seed);
    ring.reseed(seed);
    progress($sformatf("run %s, seed %0d, clk %0.3f ns, ring_clk %0.1f ns", test, seed, period_ns,
                       RING_PERIOD_NS));
    if (!(test inside {"workload", "mixed", "stitch", "levels", "errors", "stress", "core_reset", "ring_reset",
                       "ring_traffic", "reset_races", "special", "credits"}))
      stop_run($sformatf("no run named %s", test));

    if (test == "special")
      scan_prelude(40);
    initial_reset();
    run_ready = 1;
  end

  // Start each run from a process of its own. Verilator expands every task call in place, and one
  // process that holds all runs takes many minutes to compile.
  `define DMT_RUN(NAME, CALLS) \
    initial begin \
      wait (run_ready); \
      if (test == NAME) begin \
        CALLS \
        finish_run(); \
      end \
    end

  `DMT_RUN("workload", run_workload();)
  `DMT_RUN("mixed", run_single("mixed");)
  `DMT_RUN("stitch", run_single("stitch");)
  `DMT_RUN("levels", run_single("levels");)
  `DMT_RUN("errors", run_errors();)
  `DMT_RUN("stress", run_stress();)
  `DMT_RUN("core_reset", run_reset_idle(); run_core_reset();)
  `DMT_RUN("ring_reset", run_ring_reset();)
  `DMT_RUN("ring_traffic", run_ring_traffic(); run_target_status();)
  `DMT_RUN("reset_races", run_reset_races(); run_short_resets();)
  `DMT_RUN("special", run_special();)
  `DMT_RUN("credits", run_starve(); run_credit_delay();)

  `undef DMT_RUN

endmodule
