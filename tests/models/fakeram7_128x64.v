// SRAM model, 128 words of 64 bits

module fakeram7_128x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [6:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] mem [0:127];

  // write, or read into the held output
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

  // Fail a run in which a bank is read at one address in REPEAT_LIMIT
  // cycles in a row. The lane and the decoder never read one word that
  // often, but an enable held high in an idle bank does, and changes no
  // output.
  localparam integer REPEAT_LIMIT = 32;
  reg [6:0] last_address;
  integer repeats = 0;

  always @(posedge clk) begin
    if (!ce_in || we_in)
      repeats = 0;
    else if (addr_in == last_address)
      repeats = repeats + 1;
    else
      repeats = 1;
    if (repeats == REPEAT_LIMIT)
      $error("%m: read at address %0d in %0d cycles in a row", addr_in, REPEAT_LIMIT);
    last_address = addr_in;
  end

endmodule
