// Register ring driver, monitor and register model

module tb_ring_agent (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);
  import tb_pkg::*;

  localparam longint HOPS = 3;
  localparam bit [31:0] ID_VALUE = 32'h444D_5401;
  localparam bit [31:0] TARGET_DEFAULT = 32'h3880_0000;
  localparam bit [7:0] ADDRESS_ID = 8'h00;
  localparam bit [7:0] ADDRESS_TARGET = 8'h01;
  localparam bit [7:0] ADDRESS_STATUS = 8'h02;

  localparam int EXACT = 0;
  localparam int READ_LOW = 1;
  localparam int READ_HIGH = 2;
  localparam int ANY = 3;

  class Flit;
    longint cycle;
    bit [15:0] value;
    int kind;
    bit last;
    Message message;
  endclass

  Message send_queue[$];
  Flit expected_queue[$];
  Message current = null;
  int current_part = 0;

  bit [31:0] target = TARGET_DEFAULT;
  int gap_percent = 30;
  longint start_cycle = 0;
  bit offer_in_reset = 0;
  longint offer_through = -1;
  longint messages_checked = 0;

  Random ring_random;
  bit started = 0;
  int reset_edges = 0;
  bit idle_next = 0;

  initial begin
    ring_in_valid = 0;
    ring_in_data = 0;
    ring_random = new(1, 23);
  end

  function automatic void reseed(int unsigned seed);
    ring_random = new(seed, 23);
  endfunction

  function automatic Message send(bit [15:0] header, bit [31:0] data);
    Message message;
    message = new();
    message.id = next_message++;
    message.header = header;
    message.data = data;
    send_queue.push_back(message);
    return message;
  endfunction

  // Drop what is in flight, as the node does in a ring reset
  function automatic void abort();
    if (current != null) begin
      current.dropped = 1;
      current.done = 1;
    end
    current = null;
    current_part = 0;
    foreach (expected_queue[n]) begin
      expected_queue[n].message.dropped = 1;
      expected_queue[n].message.done = 1;
    end
    expected_queue.delete();
    target = TARGET_DEFAULT;
  endfunction

  function automatic void expect_flit(longint at, bit [15:0] value, int kind, bit last, Message message);
    Flit flit;
    flit = new();
    flit.cycle = at;
    flit.value = value;
    flit.kind = kind;
    flit.last = last;
    flit.message = message;
    expected_queue.push_back(flit);
  endfunction

  function automatic bit [31:0] register_value(bit [7:0] address);
    case (address)
      ADDRESS_ID: return ID_VALUE;
      ADDRESS_TARGET: return target;
      default: return 0;
    endcase
  endfunction

  // Check STATUS, which may only gain error bits that the sets can raise until a core reset. Bit 3 may
  // be set only for a while after a TARGET write or a reset, judged at the ring cycle in which the node
  // read the register.
  function automatic void check_status(bit [31:0] value, longint sampled);
    bit [2:0] allowed;
    bit in_grace;
    in_grace = cycle <= status_grace_end;
    allowed = status_may | (in_grace ? status_earlier : 3'b000);
    if (value[31:4] != 0 || (value[2:0] & ~allowed) != 0)
      fail($sformatf("STATUS read %08h, only bits %03b of [2:0] may be set", value, allowed));
    if (value[3] && !target_pending_allowed(sampled))
      fail($sformatf("STATUS read %08h in ring cycle %0d: TARGET pending, but no TARGET write or reset in the last %0d ring cycles",
                     value, sampled, TARGET_PENDING_RING_CYCLES));
    if (!in_grace) begin
      if ((status_seen & ~value[2:0]) != 0)
        fail($sformatf("STATUS read %08h lost bits %03b without a core reset", value, status_seen));
      status_seen = value[2:0];
    end
  endfunction

  // Work out what leaves the node three cycles after each flit
  function automatic void drive_header(Message message, longint now);
    bit [15:0] header;
    bit [15:0] out;
    header = message.header;
    out = header;
    message.header_cycle = now;
    if (header[11]) begin
      out = header;
    end else if (header[15:12] != 0) begin
      out[15:12] = header[15:12] - 4'd1;
    end else begin
      out[11] = 1;
      message.expected = register_value(header[7:0]);
    end
    expect_flit(now + HOPS, out, message.fragment < 3 ? ANY : EXACT, 0, message);
    message.driven = 0;
  endfunction

  function automatic bit answered_here(Message message);
    return !message.header[11] && message.header[15:12] == 0;
  endfunction

  function automatic void drive_data(Message message, int part, longint now);
    bit [15:0] value;
    int kind;
    value = part == 1 ? message.data[15:0] : message.data[31:16];
    kind = EXACT;
    if (answered_here(message) && !message.header[10])
      kind = part == 1 ? READ_LOW : READ_HIGH;
    if (message.fragment < 3)
      kind = ANY;
    expect_flit(now + HOPS, value, kind, part + 1 == message.fragment, message);
    if (part == 2) begin
      message.driven = 1;
      if (answered_here(message) && message.header[10] && message.header[7:0] == ADDRESS_TARGET) begin
        target = message.data;
        pending_write_end = now + 1 + TARGET_PENDING_RING_CYCLES;
      end
    end
  endfunction

  function automatic void check_answer(Message message);
    bit [7:0] address;
    address = message.header[7:0];
    if (address == ADDRESS_STATUS) begin
      check_status(message.answer, message.header_cycle + 2);
    end else if (message.answer != message.expected) begin
      fail($sformatf("ring read of address %02h returned %08h, expected %08h", address, message.answer,
                     message.expected));
    end
  endfunction

  function automatic void monitor(longint now);
    Flit flit;
    if ($isunknown(ring_out_valid)) begin
      fail("ring_out_valid is unknown after reset");
      return;
    end
    if (!ring_out_valid && ring_out_data != 0)
      fail($sformatf("ring cycle %0d: ring_out_data %04h while ring_out_valid is low", now, ring_out_data));
    flit = null;
    if (expected_queue.size() > 0 && expected_queue[0].cycle == now)
      flit = expected_queue.pop_front();
    if (flit == null) begin
      if (ring_out_valid)
        fail($sformatf("ring cycle %0d: flit %04h leaves the node unexpectedly", now, ring_out_data));
      return;
    end
    if (flit.kind == ANY) begin
    end else if (!ring_out_valid) begin
      fail($sformatf("ring cycle %0d: message %0d flit %04h missing on ring_out", now, flit.message.id,
                     flit.value));
    end else if (flit.kind == READ_LOW) begin
      flit.message.answer_low = ring_out_data;
    end else if (flit.kind == READ_HIGH) begin
      flit.message.answer = {ring_out_data, flit.message.answer_low};
      check_answer(flit.message);
    end else if (ring_out_data != flit.value) begin
      fail($sformatf("ring cycle %0d: message %0d flit %04h, expected %04h", now, flit.message.id,
                     ring_out_data, flit.value));
    end
    if (flit.last) begin
      flit.message.done = 1;
      messages_checked++;
    end
  endfunction

  // Messages always go out as three consecutive flits
  function automatic void drive(output bit valid, output bit [15:0] data);
    longint now;
    now = ring_cycle;
    valid = 0;
    data = 16'(ring_random.next());
    if (idle_next) begin
      idle_next = 0;
      return;
    end
    if (current != null) begin
      current_part++;
      valid = 1;
      data = current_part == 1 ? current.data[15:0] : current.data[31:16];
      drive_data(current, current_part, now);
      if (current_part + 1 == current.fragment) begin
        idle_next = current.fragment < 3;
        current = null;
      end
      return;
    end
    if (send_queue.size() == 0 || now < start_cycle)
      return;
    if (now > start_cycle && ring_random.chance(gap_percent))
      return;
    current = send_queue.pop_front();
    current_part = 0;
    valid = 1;
    data = current.header;
    drive_header(current, now);
  endfunction

  always @(posedge ring_clk) begin
    bit valid;
    bit [15:0] data;
    if (!ring_rst_n) begin
      started = 1;
      reset_edges++;
      if (reset_edges >= 3 && (ring_out_valid || ring_out_data != 0))
        fail("ring_out_valid or ring_out_data not low during ring reset");
      valid = offer_in_reset;
      data = 16'(ring_random.next());
    end else begin
      reset_edges = 0;
      if (started) begin
        monitor(ring_cycle - 1);
        drive(valid, data);
        // The node leaves reset two edges after the pin rises, so a flit driven here still meets the reset
        if (ring_cycle <= offer_through) begin
          valid = 1;
          data = 16'(ring_random.next());
        end
      end else begin
        valid = 0;
        data = 0;
      end
    end
    ring_in_valid <= valid;
    ring_in_data <= data;
  end

endmodule
