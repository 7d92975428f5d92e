// Height store

module dmt_height_store (
  input          clk,

  input          dec_buf,
  input  [1:0]   dec_en,
  input  [1:0]   dec_we,
  input  [11:0]  dec_addr,
  input  [127:0] dec_wdata,
  output [127:0] dec_rdata,

  input          rd_buf,
  input  [1:0]   rd_en,
  input  [11:0]  rd_addr,
  output [127:0] rd_data
);

  // The lane's read port wins a bank. The decoder never addresses the
  // buffer that the lane reads, so the two do not meet in practice.
  wire [1:0] lane0 = rd_en & {2{~rd_buf}};
  wire [1:0] lane1 = rd_en & {2{rd_buf}};
  wire [1:0] dec0 = dec_en & {2{~dec_buf}};
  wire [1:0] dec1 = dec_en & {2{dec_buf}};

  wire [63:0] data00;
  wire [63:0] data01;
  wire [63:0] data10;
  wire [63:0] data11;

  // buffer 0
  dmt_sram_128x64 u_buf0_bank0 (
    .clk   (clk),
    .ce    (lane0[0] | dec0[0]),
    .we    (~lane0[0] & dec0[0] & dec_we[0]),
    .addr  ({1'b0, lane0[0] ? rd_addr[5:0] : dec_addr[5:0]}),
    .wdata (dec_wdata[63:0]),
    .rdata (data00)
  );

  dmt_sram_128x64 u_buf0_bank1 (
    .clk   (clk),
    .ce    (lane0[1] | dec0[1]),
    .we    (~lane0[1] & dec0[1] & dec_we[1]),
    .addr  ({1'b0, lane0[1] ? rd_addr[11:6] : dec_addr[11:6]}),
    .wdata (dec_wdata[127:64]),
    .rdata (data01)
  );

  // buffer 1
  dmt_sram_128x64 u_buf1_bank0 (
    .clk   (clk),
    .ce    (lane1[0] | dec1[0]),
    .we    (~lane1[0] & dec1[0] & dec_we[0]),
    .addr  ({1'b0, lane1[0] ? rd_addr[5:0] : dec_addr[5:0]}),
    .wdata (dec_wdata[63:0]),
    .rdata (data10)
  );

  dmt_sram_128x64 u_buf1_bank1 (
    .clk   (clk),
    .ce    (lane1[1] | dec1[1]),
    .we    (~lane1[1] & dec1[1] & dec_we[1]),
    .addr  ({1'b0, lane1[1] ? rd_addr[11:6] : dec_addr[11:6]}),
    .wdata (dec_wdata[127:64]),
    .rdata (data11)
  );

  // Remember which buffer each bank last read for either port. The SRAM
  // output holds until its next read, so the select holds with it.
  reg [1:0] rd_sel;
  reg [1:0] dec_sel;

  always @(posedge clk) begin
    if (rd_en[0]) begin
      rd_sel[0] <= rd_buf;
    end
    if (rd_en[1]) begin
      rd_sel[1] <= rd_buf;
    end
    if (dec_en[0] & ~dec_we[0]) begin
      dec_sel[0] <= dec_buf;
    end
    if (dec_en[1] & ~dec_we[1]) begin
      dec_sel[1] <= dec_buf;
    end
  end

  assign rd_data = {rd_sel[1] ? data11 : data01, rd_sel[0] ? data10 : data00};
  assign dec_rdata = {dec_sel[1] ? data11 : data01, dec_sel[0] ? data10 : data00};

endmodule
