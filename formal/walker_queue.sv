// The second queued pass never holds re-sends

module walker_queue_check (
  input       clk,
  input       scan_en,
  input       core_rst_n,
  input [1:0] \u_walker.queue_count ,
  input       \u_walker.queue_read ,
  input       \u_walker.queue_resends[0] ,
  input       \u_walker.queue_resends[1]
);

  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  // start from a core reset in functional mode
  always @* begin
    assume (!scan_en);
    if (!started) begin
      assume (!core_rst_n);
    end
  end

  wire tail_resends = \u_walker.queue_read ? \u_walker.queue_resends[0] : \u_walker.queue_resends[1] ;

  always @* begin
    if (started) begin
      assert (!(\u_walker.queue_count == 2'd2 && tail_resends));
    end
  end

endmodule
