// Primitive setup model and output checks

module tb_prim_setup #(
  parameter int CREDITS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         vtx0_valid,
  input  logic [133:0] vtx0_data,
  output logic         vtx0_credit,
  input  logic         vtx1_valid,
  input  logic [133:0] vtx1_data,
  output logic         vtx1_credit,
  input  logic         tri0_valid,
  input  logic [23:0]  tri0_data,
  output logic         tri0_credit,
  input  logic         tri1_valid,
  input  logic [23:0]  tri1_data,
  output logic         tri1_credit
);
  import tb_pkg::*;

  // Ports are numbered vtx0, vtx1, tri0, tri1
  localparam int PORTS = 4;

  class VertexEntry;
    bit [5:0] slot;
    bit [127:0] position;
    longint arrived;
  endclass

  class TriangleEntry;
    bit [23:0] data;
    BaseTriangle owner;
    longint arrived;
  endclass

  // drain and credit controls, set by the runs
  int drain_percent[PORTS] = '{100, 100, 100, 100};
  bit drain_stop[PORTS] = '{0, 0, 0, 0};
  bit credit_hold[PORTS] = '{0, 0, 0, 0};
  int credit_release[PORTS] = '{0, 0, 0, 0};
  longint release_cycle[PORTS] = '{-1, -1, -1, -1};
  bit pulse_in_reset = 0;

  // Fixed credit return. With credit_delay R of 0 or more, the credit for a beat that is on its port in
  // cycle X is pulsed in cycle X + 1 + R, so R = 0 is the earliest return of a primitive setup that
  // registers its inputs. The entries must drain as they arrive. -1 turns this off.
  int credit_delay = -1;
  longint credit_due[PORTS][$];

  // base triangles whose micro-triangles have not all arrived
  BaseTriangle expect_queue[$];
  int open_triangles = 0;

  // counters read by the runs
  longint vertex_count[2] = '{0, 0};
  longint last_vertex_cycle[2] = '{-1, -1};
  longint mark_count = -1;
  longint mark_cycle = -1;
  longint triangle_count = 0;
  longint last_activity = 0;
  int outstanding[PORTS] = '{0, 0, 0, 0};
  int credit_owed[PORTS] = '{0, 0, 0, 0};

  VertexEntry vertex_buffer[2][$];
  TriangleEntry triangle_buffer[2][$];
  TriangleEntry credit_wait[2][$];
  bit [5:0] vertex_credit_wait[2][$];

  bit fresh_positions[string];
  bit [127:0] window[64];
  bit window_written[64];
  bit slot_sent[64];
  int slot_pending[64];
  int vertex_pending[64];

  Random drain_random;
  bit started = 0;
  int reset_edges = 0;
  bit next_credit[PORTS];
  bit returned[PORTS];

  initial begin
    vtx0_credit = 0;
    vtx1_credit = 0;
    tri0_credit = 0;
    tri1_credit = 0;
    drain_random = new(1, 11);
    clear();
  end

  function automatic string port_name(int port);
    return port < 2 ? $sformatf("vtx%0d", port) : $sformatf("tri%0d", port - 2);
  endfunction

  // Drop everything, as primitive setup does in a core reset
  function automatic void clear();
    foreach (expect_queue[n])
      expect_queue[n].done = 1;
    expect_queue.delete();
    open_triangles = 0;
    for (int port = 0; port < 2; port++) begin
      vertex_buffer[port].delete();
      triangle_buffer[port].delete();
      credit_wait[port].delete();
      vertex_credit_wait[port].delete();
    end
    for (int port = 0; port < PORTS; port++) begin
      outstanding[port] = 0;
      credit_owed[port] = 0;
      credit_release[port] = 0;
      next_credit[port] = 0;
      returned[port] = 0;
      credit_due[port].delete();
    end
    fresh_positions.delete();
    for (int slot = 0; slot < 64; slot++) begin
      window[slot] = 0;
      window_written[slot] = 0;
      slot_sent[slot] = 0;
      slot_pending[slot] = 0;
      vertex_pending[slot] = 0;
    end
  endfunction

  function automatic void reseed(int unsigned seed);
    drain_random = new(seed, 11);
  endfunction

  function automatic void expect_triangle(BaseTriangle triangle);
    expect_queue.push_back(triangle);
    open_triangles++;
  endfunction

  function automatic bit may_drain(int port);
    if (drain_stop[port])
      return 0;
    if (drain_percent[port] >= 100)
      return 1;
    return drain_random.chance(drain_percent[port]);
  endfunction

  // Check a vertex as it arrives at its port
  function automatic void vertex_arrives(int port, bit [133:0] data, longint now);
    VertexEntry entry;
    bit [5:0] slot;
    slot = data[133:128];
    if (slot_pending[slot] > 0)
      fail($sformatf("vtx%0d writes slot %0d while %0d triangles naming its earlier vertex have no credit back",
                     port, slot, slot_pending[slot]));
    if (vertex_pending[slot] > 0)
      fail($sformatf("vtx%0d writes slot %0d while its earlier vertex has no credit back", port, slot));
    vertex_pending[slot]++;
    // with one lane, vtx1 carries only vertices re-sent from the boundary store
    if (port == 0)
      fresh_positions[$sformatf("%032h", data[127:0])] = 1;
    else if (!fresh_positions.exists($sformatf("%032h", data[127:0])))
      fail($sformatf("vtx1 carries %s, which vtx0 has not sent since reset", position_text(data[127:0])));
    entry = new();
    entry.slot = slot;
    entry.position = data[127:0];
    entry.arrived = now;
    vertex_buffer[port].push_back(entry);
    slot_sent[slot] = 1;
    outstanding[port]++;
    if (outstanding[port] > CREDITS)
      fail($sformatf("vtx%0d has %0d beats in flight against %0d credits", port, outstanding[port], CREDITS));
    vertex_count[port]++;
    last_vertex_cycle[port] = now;
    if (port == 0 && vertex_count[0] == mark_count)
      mark_cycle = now;
    last_activity = now;
  endfunction

  // Check a micro-triangle as it arrives, and give it to its base triangle
  function automatic void triangle_arrives(int port, bit [23:0] data, longint now);
    TriangleEntry entry;
    BaseTriangle owner;
    bit [5:0] slot;
    triangle_count++;
    last_activity = now;
    outstanding[2 + port]++;
    if (outstanding[2 + port] > CREDITS)
      fail($sformatf("tri%0d has %0d beats in flight against %0d credits", port,
                     outstanding[2 + port], CREDITS));
    if (expect_queue.size() == 0) begin
      fail($sformatf("tri%0d carries %06h with no base triangle outstanding", port, data));
      owner = null;
    end else begin
      owner = expect_queue[0];
      owner.arrived++;
      if (data[22:18] != owner.tag)
        fail($sformatf("%s: tri%0d tag %0d, expected %0d", owner.name(), port, data[22:18], owner.tag));
      if (data[23]) begin
        if (owner.arrived != owner.expected)
          fail($sformatf("%s: last flag on micro-triangle %0d of %0d", owner.name(), owner.arrived,
                         owner.expected));
        owner.last_cycle = now;
        void'(expect_queue.pop_front());
      end else if (owner.arrived == owner.expected) begin
        fail($sformatf("%s: micro-triangle %0d of %0d has no last flag", owner.name(), owner.arrived,
                       owner.expected));
      end
    end
    for (int corner = 0; corner < 3; corner++) begin
      slot = data[6 * corner +: 6];
      if (!slot_sent[slot])
        fail($sformatf("tri%0d names slot %0d, which no vertex has written", port, slot));
      slot_pending[slot]++;
    end
    entry = new();
    entry.data = data;
    entry.owner = owner;
    entry.arrived = now;
    triangle_buffer[port].push_back(entry);
  endfunction

  // Take back the credits returned in the cycle just sampled, but not those pulsed during a reset
  function automatic void credits_returned();
    TriangleEntry entry;
    for (int port = 0; port < PORTS; port++) begin
      if (!returned[port])
        continue;
      outstanding[port]--;
      if (port < 2)
        vertex_pending[vertex_credit_wait[port].pop_front()]--;
      if (port >= 2) begin
        entry = credit_wait[port - 2].pop_front();
        for (int corner = 0; corner < 3; corner++)
          slot_pending[entry.data[6 * corner +: 6]]--;
      end
    end
  endfunction

  // A triangle waits for every vertex that arrived in its cycle or earlier
  function automatic bit vertices_written(longint arrived);
    for (int port = 0; port < 2; port++)
      if (vertex_buffer[port].size() > 0 && vertex_buffer[port][0].arrived <= arrived)
        return 0;
    return 1;
  endfunction

  function automatic void consume_triangle(int port);
    TriangleEntry entry;
    bit [5:0] slot;
    bit [127:0] position[3];
    entry = triangle_buffer[port].pop_front();
    for (int corner = 0; corner < 3; corner++) begin
      slot = entry.data[6 * corner +: 6];
      if (!window_written[slot])
        fail($sformatf("tri%0d reads slot %0d before any vertex was written there", port, slot));
      position[corner] = window[slot];
    end
    credit_wait[port].push_back(entry);
    credit_owed[2 + port]++;
    if (credit_delay >= 0)
      credit_due[2 + port].push_back(entry.arrived + 1 + credit_delay);
    if (entry.owner == null || entry.owner.done)
      return;
    entry.owner.consume(entry.data[22:18], position[0], position[1], position[2]);
    if (entry.owner.consumed == entry.owner.expected) begin
      entry.owner.done = 1;
      open_triangles--;
    end
  endfunction

  function automatic void drain();
    VertexEntry entry;
    for (int port = 0; port < 2; port++) begin
      if (vertex_buffer[port].size() == 0 || !may_drain(port))
        continue;
      entry = vertex_buffer[port].pop_front();
      window[entry.slot] = entry.position;
      window_written[entry.slot] = 1;
      vertex_credit_wait[port].push_back(entry.slot);
      credit_owed[port]++;
      if (credit_delay >= 0)
        credit_due[port].push_back(entry.arrived + 1 + credit_delay);
    end
    for (int port = 0; port < 2; port++) begin
      if (triangle_buffer[port].size() == 0 || !may_drain(2 + port))
        continue;
      if (!vertices_written(triangle_buffer[port][0].arrived))
        continue;
      consume_triangle(port);
    end
  endfunction

  // One credit a cycle for each freed entry, unless held back. The credit set here is on the port in
  // this cycle, the one after the cycle just sampled.
  function automatic void return_credits();
    for (int port = 0; port < PORTS; port++) begin
      next_credit[port] = 0;
      if (credit_delay >= 0) begin
        if (credit_due[port].size() > 0 && credit_due[port][0] <= cycle) begin
          if (credit_due[port][0] < cycle)
            fail($sformatf("%s credit due in cycle %0d is returned late, in cycle %0d", port_name(port),
                           credit_due[port][0], cycle));
          void'(credit_due[port].pop_front());
          next_credit[port] = 1;
          credit_owed[port]--;
        end
        continue;
      end
      if (credit_owed[port] == 0)
        continue;
      if (credit_hold[port] && credit_release[port] == 0)
        continue;
      next_credit[port] = 1;
      credit_owed[port]--;
      if (credit_hold[port]) begin
        credit_release[port]--;
        release_cycle[port] = cycle;
      end
    end
  endfunction

  function automatic void step();
    longint now;
    now = cycle - 1;
    if ($isunknown({vtx0_valid, vtx1_valid, tri0_valid, tri1_valid})) begin
      fail("a vertex or triangle valid is unknown after reset");
      return;
    end

    // vertices first, then triangles
    if (vtx0_valid && vtx1_valid && vtx0_data[133:128] == vtx1_data[133:128])
      fail($sformatf("vtx0 and vtx1 carry slot %0d in one cycle", vtx0_data[133:128]));
    if (vtx0_valid)
      vertex_arrives(0, vtx0_data, now);
    if (vtx1_valid)
      vertex_arrives(1, vtx1_data, now);
    if (tri0_valid && tri1_valid && tri0_data[23])
      fail("last flag on tri0 while tri1 carries a micro-triangle in the same cycle");
    if (tri0_valid)
      triangle_arrives(0, tri0_data, now);
    if (tri1_valid)
      triangle_arrives(1, tri1_data, now);

    credits_returned();
    drain();
    return_credits();
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      started = 1;
      reset_edges++;
      if (reset_edges >= 3 && (vtx0_valid || vtx1_valid || tri0_valid || tri1_valid))
        fail("vertex or triangle port valid during core reset");
      next_credit = pulse_in_reset ? '{1, 1, 1, 1} : '{0, 0, 0, 0};
      returned = '{0, 0, 0, 0};
    end else begin
      reset_edges = 0;
      if (started)
        step();
      returned = next_credit;
    end
    vtx0_credit <= next_credit[0];
    vtx1_credit <= next_credit[1];
    tri0_credit <= next_credit[2];
    tri1_credit <= next_credit[3];
  end

endmodule
