// Testbench types and reporting

package tb_pkg;

  localparam int REPORT_LIMIT = 25;

  int unsigned errors = 0;
  longint cycle = 0;
  longint ring_cycle = 0;
  int unsigned seed = 1;

  // STATUS bits that a read may show, and the last value read
  bit [2:0] status_may = 0;
  bit [2:0] status_earlier = 0;
  bit [2:0] status_seen = 0;
  longint status_grace_end = 0;

  // STATUS bit 3 (TARGET pending) may read 1 up to these ring cycles after a TARGET write, a ring reset
  // and a core reset
  localparam int TARGET_PENDING_RING_CYCLES = 40;
  longint pending_write_end = 0;
  longint pending_ring_reset_end = 0;
  longint pending_core_reset_end = 0;

  int unsigned next_message = 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors == REPORT_LIMIT)
      $display("BENCH FAIL further failures are counted but not printed");
  endfunction

  function automatic void progress(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  function automatic bit target_pending_allowed(longint at);
    return at <= pending_write_end || at <= pending_ring_reset_end || at <= pending_core_reset_end;
  endfunction

  // Xorshift generator, one per component, so that every simulator draws the same stimulus
  class Random;
    bit [63:0] state;

    function new(int unsigned seed, int unsigned stream);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {stream, seed};
      repeat (8)
        void'(next());
    endfunction

    function int unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < 32'(percent);
    endfunction

    function bit [127:0] wide();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  function automatic string position_text(bit [127:0] position);
    return $sformatf("(%08h %08h %08h %08h)", position[31:0], position[63:32],
                     position[95:64], position[127:96]);
  endfunction

  function automatic string triangle_key(bit [4:0] tag, bit [127:0] first,
                                         bit [127:0] second, bit [127:0] third);
    return $sformatf("%02h_%032h_%032h_%032h", tag, first, second, third);
  endfunction

  // One case set as read from tests/cases
  class CaseSet;
    string name;
    bit [31:0] target;
    int triangles;
    int block_beats_total;
    int micro_total;
    bit [2:0] status;
    int shared_lines;
    bit [255:0] bt[];
    bit [127:0] cb[];
    int block_first[];
    int block_beats[];
    bit [407:0] micro[];
    int micro_first[];
    int micro_count[];
    bit [159:0] shared[];

    function bit [4:0] tag(int index);
      bit [255:0] beat;
      beat = bt[3 * index + 1];
      return beat[199:195];
    endfunction
  endclass

  // One base triangle sent to the block, and what it must produce
  class BaseTriangle;
    CaseSet set;
    int index;
    int order;
    bit [4:0] tag;
    int expected;
    int arrived;
    int consumed;
    bit done;
    longint last_cycle;
    int remaining[string];
    bit keep_positions;
    bit positions[string];

    function new(CaseSet set_in, int index_in, int order_in, bit keep);
      bit [407:0] line;
      string key;
      set = set_in;
      index = index_in;
      order = order_in;
      tag = set.tag(index);
      expected = set.micro_count[index];
      keep_positions = keep;
      for (int n = 0; n < expected; n++) begin
        line = set.micro[set.micro_first[index] + n];
        key = triangle_key(line[388:384], line[383:256], line[255:128], line[127:0]);
        if (remaining.exists(key))
          remaining[key]++;
        else
          remaining[key] = 1;
      end
    endfunction

    function string name();
      return $sformatf("%s[%0d]", set.name, index);
    endfunction

    // Take one consumed micro-triangle off the expected multiset
    function void consume(bit [4:0] seen_tag, bit [127:0] first, bit [127:0] second,
                          bit [127:0] third);
      string key;
      string hint;
      key = triangle_key(seen_tag, first, second, third);
      consumed++;
      if (keep_positions) begin
        positions[$sformatf("%032h", first)] = 1;
        positions[$sformatf("%032h", second)] = 1;
        positions[$sformatf("%032h", third)] = 1;
      end
      if (remaining.exists(key) && remaining[key] > 0) begin
        remaining[key]--;
        return;
      end
      hint = "";
      if (remaining.exists(triangle_key(seen_tag, second, third, first))
          || remaining.exists(triangle_key(seen_tag, third, first, second)))
        hint = ", expected with the vertices rotated";
      else if (remaining.exists(key))
        hint = ", more often than expected";
      fail($sformatf("%s: unexpected micro-triangle tag %0d %s %s %s%s", name(), seen_tag,
                     position_text(first), position_text(second), position_text(third), hint));
    endfunction
  endclass

  // One pass of a case set, or of part of it, through the block
  class Pass;
    CaseSet set;
    int first;
    int count;
    BaseTriangle triangles[];

    function bit full();
      return first == 0 && count == set.triangles;
    endfunction

    function int finished();
      int total;
      total = 0;
      foreach (triangles[n])
        if (triangles[n].done)
          total++;
      return total;
    endfunction
  endclass

  // One ring message of three flits
  class Message;
    int id;
    bit [15:0] header;
    bit [31:0] data;
    bit [31:0] expected;
    bit [15:0] answer_low;
    bit [31:0] answer;
    int fragment = 3;
    longint header_cycle = -1;
    bit driven;
    bit done;
    bit dropped;
  endclass

endpackage
