// Single-port 256x64 store, the wrapper before the fold into sram_1p
module sram_1p_256x64 (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          en,
  input  wire          we,
  input  wire [7:0]   addr,
  input  wire [63:0]  wdata,
  output reg  [63:0]  rdata
);

  reg          men_q;
  reg          wen_q;
  reg          ren_q;
  reg  [7:0]   addr_q;
  reg  [63:0]  din_q;
  reg          capture;
  wire [63:0]  dout;

  // register the request at the macro pins
  // The request pins change only at a clock edge, so the reset clears them at the next edge. The read capture
  // keeps its asynchronous reset.
  always @(posedge clk) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= en;
      wen_q <= en & we;
      ren_q <= en & ~we;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= ren_q;
    end
  end

  always @(posedge clk) begin
    if (en) begin
      addr_q <= addr;
      din_q  <= wdata;
    end
  end

  // capture read data at the macro pins
  always @(posedge clk) begin
    if (capture) begin
      rdata <= dout;
    end
  end

  // tie the delay select high and hold BIST idle, as the datasheet asks
  RM_IHPSG13_1P_256x64_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
