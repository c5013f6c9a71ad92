// Two-port 512 x 32 store
module sram_2p_512x32 (
  input  wire        a_clk,
  input  wire        a_rst_n,
  input  wire        a_en,
  input  wire        a_we,
  input  wire [8:0]  a_addr,
  input  wire [31:0] a_wdata,
  output reg  [31:0] a_rdata,
  input  wire        b_clk,
  input  wire        b_rst_n,
  input  wire        b_en,
  input  wire        b_we,
  input  wire [8:0]  b_addr,
  input  wire [31:0] b_wdata,
  output reg  [31:0] b_rdata
);

  reg        a_men_q;
  reg        a_wen_q;
  reg        a_ren_q;
  reg [8:0]  a_addr_q;
  reg [31:0] a_din_q;
  reg        a_capture;
  reg        b_men_q;
  reg        b_wen_q;
  reg        b_ren_q;
  reg [8:0]  b_addr_q;
  reg [31:0] b_din_q;
  reg        b_capture;
  wire [31:0] a_dout;
  wire [31:0] b_dout;

  // register port A at the macro pins
  always @(posedge a_clk or negedge a_rst_n) begin
    if (!a_rst_n) begin
      a_men_q   <= 1'b0;
      a_wen_q   <= 1'b0;
      a_ren_q   <= 1'b0;
      a_capture <= 1'b0;
    end else begin
      a_men_q   <= a_en;
      a_wen_q   <= a_en & a_we;
      a_ren_q   <= a_en & ~a_we;
      a_capture <= a_ren_q;
    end
  end

  always @(posedge a_clk) begin
    if (a_en) begin
      a_addr_q <= a_addr;
      a_din_q  <= a_wdata;
    end
  end

  always @(posedge a_clk) begin
    if (a_capture) begin
      a_rdata <= a_dout;
    end
  end

  // register port B at the macro pins
  always @(posedge b_clk or negedge b_rst_n) begin
    if (!b_rst_n) begin
      b_men_q   <= 1'b0;
      b_wen_q   <= 1'b0;
      b_ren_q   <= 1'b0;
      b_capture <= 1'b0;
    end else begin
      b_men_q   <= b_en;
      b_wen_q   <= b_en & b_we;
      b_ren_q   <= b_en & ~b_we;
      b_capture <= b_ren_q;
    end
  end

  always @(posedge b_clk) begin
    if (b_en) begin
      b_addr_q <= b_addr;
      b_din_q  <= b_wdata;
    end
  end

  always @(posedge b_clk) begin
    if (b_capture) begin
      b_rdata <= b_dout;
    end
  end

  // tie delay selects high and hold BIST idle, as the datasheet asks
  RM_IHPSG13_2P_512x32_c2_bm_bist macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_men_q),
    .A_WEN       (a_wen_q),
    .A_REN       (a_ren_q),
    .A_ADDR      (a_addr_q),
    .A_DIN       (a_din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (b_clk),
    .B_MEN       (b_men_q),
    .B_WEN       (b_wen_q),
    .B_REN       (b_ren_q),
    .B_ADDR      (b_addr_q),
    .B_DIN       (b_din_q),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
