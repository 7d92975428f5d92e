// Ring node and configuration registers

module dmt_ring (
  input         ring_clk,
  input         ring_rst_n,
  input         clk,
  input         rst_n,
  input         scan_en,

  input         ring_in_valid,
  input  [15:0] ring_in_data,
  output        ring_out_valid,
  output [15:0] ring_out_data,

  output        cfg_loaded,
  output [31:0] cfg_target,
  input  [2:0]  err_set
);

  localparam [31:0] ID_VALUE = 32'h444D5401;
  localparam [31:0] TARGET_RESET = 32'h38800000;
  localparam [7:0] ADDR_ID = 8'h00;
  localparam [7:0] ADDR_TARGET = 8'h01;
  localparam [7:0] ADDR_STATUS = 8'h02;

  // input register, with the position of the flit in its message
  reg        in_valid;
  reg [15:0] in_data;
  reg [1:0]  in_position;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
      in_position <= 2'd0;
    end else begin
      in_valid <= ring_in_valid;
      in_position <= (ring_in_valid && in_valid && in_position != 2'd2) ? in_position + 2'd1 : 2'd0;
    end
  end

  always @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // decode the header
  wire       in_header = in_valid && in_position == 2'd0;
  wire [3:0] in_hops = in_data[15:12];
  wire       in_response = in_data[11];
  wire       in_addressed = !in_response && in_hops == 4'd0;

  // keep the header fields for the data flits
  reg       message_mine;
  reg       message_write;
  reg [7:0] message_address;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      message_mine <= 1'b0;
    end else if (in_header) begin
      message_mine <= in_addressed;
    end
  end

  always @(posedge ring_clk) begin
    if (in_header) begin
      message_write <= in_data[10];
      message_address <= in_data[7:0];
    end
  end

  wire in_mine_data = in_valid && in_position != 2'd0 && message_mine;
  wire read_flit = in_mine_data && !message_write;
  wire write_target = in_mine_data && message_write && in_position == 2'd2 && message_address == ADDR_TARGET;

  // select the register that a read returns
  reg  [31:0] target;
  wire [2:0]  status_seen;
  wire        target_pending;
  reg  [31:0] read_value;

  always @(*) begin
    case (message_address)
      ADDR_ID:     read_value = ID_VALUE;
      ADDR_TARGET: read_value = target;
      ADDR_STATUS: read_value = {28'd0, target_pending, status_seen};
      default:     read_value = 32'd0;
    endcase
  end

  // form the flit passed on
  reg [15:0] next_flit;

  always @(*) begin
    if (in_header && in_addressed) begin
      next_flit = {in_data[15:12], 1'b1, in_data[10:0]};
    end else if (in_header && !in_response) begin
      next_flit = {in_hops - 4'd1, in_data[11:0]};
    end else if (read_flit && in_position == 2'd1) begin
      next_flit = read_value[15:0];
    end else if (read_flit) begin
      next_flit = read_value[31:16];
    end else begin
      next_flit = in_data;
    end
  end

  // middle and output registers, with the output data zero between flits
  reg        middle_valid;
  reg [15:0] middle_data;
  reg        out_valid;
  reg [15:0] out_data;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      middle_valid <= 1'b0;
      out_valid <= 1'b0;
      out_data <= 16'd0;
    end else begin
      middle_valid <= in_valid;
      out_valid <= middle_valid;
      out_data <= middle_valid ? middle_data : 16'd0;
    end
  end

  always @(posedge ring_clk) begin
    middle_data <= next_flit;
  end

  assign ring_out_valid = out_valid;
  assign ring_out_data = out_data;

  // TARGET register
  // The low half of a write is the flit that has just moved to the middle
  // register, since write data passes through unchanged.
  wire target_clk;

  dmt_clock_gate u_target_gate (
    .clk         (ring_clk),
    .enable      (write_target || !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always @(posedge target_clk) begin
    if (!ring_rst_n) begin
      target <= TARGET_RESET;
    end else begin
      target <= {in_data, middle_data};
    end
  end

  // The synchronizers at both ends have no reset, so that each side sees the
  // other's true level as soon as its own reset ends. A reset of one side
  // then can never be mistaken for a step of the other side's handshake.
  reg        acknowledge;
  reg        flush_acknowledge;
  reg        loaded;
  reg  [2:0] status;
  wire       acknowledge_seen;
  wire       flush_acknowledge_seen;
  wire       loaded_seen;

  dmt_sync #(
    .WIDTH (6)
  ) u_ring_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     ({status, loaded, flush_acknowledge, acknowledge}),
    .q     ({status_seen, loaded_seen, flush_acknowledge_seen, acknowledge_seen})
  );

  // After a ring reset the core may still act on a request that the reset
  // cut short. A flush handshake on a line of its own comes first, with the
  // hold register unchanged, and TARGET is offered only after it.
  reg request;
  reg flushing;
  reg flush_owed;
  reg pending;

  wire idle = !request && !flushing && !acknowledge_seen && !flush_acknowledge_seen;
  wire start_flush = idle && flush_owed;
  wire offer = idle && !flush_owed && (pending || !loaded_seen);

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      flushing <= 1'b0;
      flush_owed <= 1'b1;
      pending <= 1'b1;
    end else begin
      if (start_flush) begin
        flushing <= 1'b1;
      end else if (flush_acknowledge_seen) begin
        flushing <= 1'b0;
      end

      if (start_flush) begin
        flush_owed <= 1'b0;
      end

      if (offer) begin
        request <= 1'b1;
      end else if (acknowledge_seen) begin
        request <= 1'b0;
      end

      if (write_target) begin
        pending <= 1'b1;
      end else if (offer) begin
        pending <= 1'b0;
      end
    end
  end

  // The core holds the latest TARGET once its acknowledge of the last offer
  // is seen and nothing newer waits. A core reset shows here through loaded.
  assign target_pending = pending || flush_owed || flushing || (request && !acknowledge_seen) || !loaded_seen;

  // load the hold register as the request rises
  wire        hold_clk;
  reg  [31:0] hold;

  dmt_clock_gate u_hold_gate (
    .clk         (ring_clk),
    .enable      (offer && ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold <= target;
  end

  // synchronize both request lines into the core
  wire request_seen;
  wire flush_seen;

  dmt_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({flushing, request}),
    .q     ({flush_seen, request_seen})
  );

  // A request already high when the core leaves reset may be one that the
  // ring is about to drop. It is acknowledged without a capture, and the core
  // captures only a request that it has seen rise. A flush is acknowledged
  // only once the request line is quiet, so that no request from before the
  // ring reset is still on its way through the synchronizer.
  reg  armed;
  wire capture = request_seen && !acknowledge && armed;

  always @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      flush_acknowledge <= 1'b0;
      armed <= 1'b0;
      loaded <= 1'b0;
      status <= 3'd0;
    end else begin
      acknowledge <= request_seen;
      flush_acknowledge <= flush_seen && (flush_acknowledge || (!request_seen && !acknowledge));
      armed <= armed || (!request_seen && !acknowledge);
      loaded <= loaded || capture;
      status <= status | err_set;
    end
  end

  // core copy of TARGET
  wire        copy_clk;
  reg  [31:0] copy;

  dmt_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always @(posedge copy_clk) begin
    copy <= hold;
  end

  assign cfg_loaded = loaded;
  assign cfg_target = copy;

endmodule
