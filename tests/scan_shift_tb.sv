`timescale 1ns/1ps

// Scan shift testbench

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 10.0;
  localparam int WINDOW = 256;
  localparam int MAX_CYCLES = 16384;

  // Both clocks come from one source, so the two domains shift on the same edge
  // and only the lockup latches keep a crossing chain in order.
  logic       clk = 0;
  logic [7:0] scan_in = 0;
  wire  [7:0] scan_out;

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

  dmt dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .bt_valid       (1'b0),
    .bt_ready       (bt_ready),
    .bt_data        (256'd0),
    .cb_valid       (1'b0),
    .cb_ready       (cb_ready),
    .cb_data        (128'd0),
    .vtx0_valid     (vtx0_valid),
    .vtx0_data      (vtx0_data),
    .vtx0_credit    (1'b0),
    .vtx1_valid     (vtx1_valid),
    .vtx1_data      (vtx1_data),
    .vtx1_credit    (1'b0),
    .tri0_valid     (tri0_valid),
    .tri0_data      (tri0_data),
    .tri0_credit    (1'b0),
    .tri1_valid     (tri1_valid),
    .tri1_data      (tri1_data),
    .tri1_credit    (1'b0),
    .ring_clk       (clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int length [CHAINS];
  int inverted [CHAINS];
  logic driven [CHAINS][MAX_CYCLES];
  logic sampled [CHAINS][MAX_CYCLES];

  // count the cycles from offset on which the chain shows the driven pattern
  function automatic int count_matches(int chain, int offset, int invert, int cycles);
    int count = 0;
    for (int cycle = offset; cycle < cycles; cycle++) begin
      if (sampled[chain][cycle] === (driven[chain][cycle - offset] ^ invert[0]))
        count++;
    end
    return count;
  endfunction

  initial begin
    int chains;
    int longest;
    int cycles;
    int failures;
    bit [31:0] lfsr [CHAINS];

    longest = 0;
    failures = 0;

    // read the chains that the tracer found
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $error("scan: +chains=%0d missing or not %0d", chains, CHAINS);
      $display("SCAN FAIL");
      $finish;
    end
    for (int n = 0; n < CHAINS; n++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", n), length[n])
          || !$value$plusargs($sformatf("inverted_%0d=%%d", n), inverted[n])) begin
        $error("scan: no length or polarity for chain %0d", n);
        $display("SCAN FAIL");
        $finish;
      end
      if (length[n] > longest)
        longest = length[n];
      lfsr[n] = 32'h9E37_79B9 * (n + 1) | 1;
    end
    cycles = longest + WINDOW;
    if (cycles > MAX_CYCLES) begin
      $error("scan: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $display("SCAN FAIL");
      $finish;
    end
    $display("scan: shifting %0d cycles at %0.1f ns on both clocks", cycles, PERIOD_NS);

    // sample and drive just after the falling edge, clear of the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1;
      for (int n = 0; n < CHAINS; n++) begin
        sampled[n][cycle] = scan_out[n];
        driven[n][cycle] = lfsr[n][0];
        scan_in[n] = lfsr[n][0];
        lfsr[n] = {1'b0, lfsr[n][31:1]} ^ (lfsr[n][0] ? 32'hA300_0001 : 32'h0);
      end
      #(PERIOD_NS / 2 - 1) clk = 1;
      #(PERIOD_NS / 2) clk = 0;
      if ((cycle + 1) % 500 == 0)
        $display("scan: cycle %0d", cycle + 1);
    end

    // compare each chain at its own length, and find the delay it really has when it fails
    for (int n = 0; n < CHAINS; n++) begin
      int good;
      good = count_matches(n, length[n], inverted[n], cycles);
      if (good == cycles - length[n]) begin
        $display("scan: chain %0d passes, %0d flops, %0s, %0d bits compared", n, length[n],
                 inverted[n] ? "inverting" : "not inverting", good);
      end else begin
        failures++;
        $error("scan: chain %0d shows the pattern on %0d of %0d cycles at delay %0d", n, good,
               cycles - length[n], length[n]);
        for (int offset = 0; offset < cycles - WINDOW / 2; offset++) begin
          for (int invert = 0; invert < 2; invert++) begin
            if (count_matches(n, offset, invert, cycles) == cycles - offset)
              $display("scan: chain %0d shows it at delay %0d, %0s", n, offset,
                       invert ? "inverted" : "not inverted");
          end
        end
      end
    end

    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
