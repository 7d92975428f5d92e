// Port credits and oldest sequence number

module dmt_assembler_port #(
  parameter CREDITS = 16,
  parameter COUNT_W = 5
) (
  input        clk,
  input        rst_n,
  input        scan_en,
  input        credit,
  input        spend,
  input  [6:0] spend_sequence,
  output       ready,
  output       outstanding,
  output [6:0] oldest
);

  localparam [COUNT_W-1:0] FULL = CREDITS;

  // count credits, reserved at the spend
  reg [COUNT_W-1:0] count;
  reg               available;

  wire [COUNT_W-1:0] count_next = count + {{(COUNT_W-1){1'b0}}, credit} - {{(COUNT_W-1){1'b0}}, spend};

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= FULL;
      available <= 1'b1;
    end else begin
      count <= count_next;
      available <= (count_next != {COUNT_W{1'b0}});
    end
  end

  assign ready = available;
  assign outstanding = (count != FULL);

  // Keep the sequence number of the first of every eight sends, oldest group
  // first. It bounds every beat of its group that is not yet credited.
  localparam GROUP = 8;

  reg [6:0] bound [0:3];
  reg [1:0] first;
  reg [1:0] last;
  reg [3:0] filled;
  reg [2:0] returned;

  wire       single = (first == last);
  wire       empty = (filled == 4'd0);
  wire [3:0] oldest_size = single ? filled : GROUP;
  wire       drained = credit && ({1'b0, returned} + 4'd1 == oldest_size);
  wire       reopen = single && drained;
  wire       open = spend && (empty || reopen || filled == GROUP);
  wire [1:0] open_group = (empty || reopen) ? last : last + 2'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      first <= 2'd0;
      last <= 2'd0;
      filled <= 4'd0;
      returned <= 3'd0;
    end else begin
      if (drained) begin
        returned <= 3'd0;
      end else if (credit) begin
        returned <= returned + 3'd1;
      end
      if (drained && !single) begin
        first <= first + 2'd1;
      end
      if (open) begin
        last <= open_group;
        filled <= 4'd1;
        if (reopen) begin
          first <= open_group;
        end
      end else if (reopen) begin
        filled <= 4'd0;
      end else if (spend) begin
        filled <= filled + 4'd1;
      end
    end
  end

  wire bound_clk;

  dmt_clock_gate u_bound_gate (
    .clk         (clk),
    .enable      (open),
    .test_enable (scan_en),
    .gated_clk   (bound_clk)
  );

  always @(posedge bound_clk) begin
    bound[open_group] <= spend_sequence;
  end

  assign oldest = bound[first];

  // check credit spends and returns
  assert property (@(posedge clk) disable iff (!rst_n) !spend || available);
  assert property (@(posedge clk) disable iff (!rst_n) !credit || outstanding);
  assert property (@(posedge clk) disable iff (!rst_n) outstanding == !empty);

endmodule
