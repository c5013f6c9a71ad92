// Single-port store
module sram_1p #(
  parameter DEPTH = 256,
  parameter WIDTH = 64
) (
  input  wire                      clk,
  input  wire                      rst_n,
  input  wire                      en,
  input  wire                      we,
  input  wire [$clog2(DEPTH)-1:0]  addr,
  input  wire [WIDTH-1:0]          wdata,
  output reg  [WIDTH-1:0]          rdata
);

  localparam ADDR_WIDTH = $clog2(DEPTH);

  reg                   men_q;
  reg                   wen_q;
  reg                   ren_q;
  reg  [ADDR_WIDTH-1:0] addr_q;
  reg  [WIDTH-1:0]      din_q;
  reg                   capture;
  wire [WIDTH-1:0]      dout;

  // Register the request at the macro pins
  // The request pins change only at a clock edge, also when a reset comes, because the kit leaves a row undefined when
  // one of them changes inside its setup and hold window. The reset therefore clears them at the next edge, and the
  // clock runs while the reset is held.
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

  // Tie the delay select high and hold BIST idle, as the datasheet asks
  // Every branch is named kit, so the macro of any size sits at STORE.kit.macro. A size with no branch has no
  // macro, and the floorplan stops on it.
  case (1'b1)
    DEPTH == 512 && WIDTH == 64: begin : kit
      RM_IHPSG13_1P_512x64_c2_bm_bist macro (
        .A_CLK       (clk),
        .A_MEN       (men_q),
        .A_WEN       (wen_q),
        .A_REN       (ren_q),
        .A_ADDR      (addr_q),
        .A_DIN       (din_q),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({WIDTH{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({ADDR_WIDTH{1'b0}}),
        .A_BIST_DIN  ({WIDTH{1'b0}}),
        .A_BIST_BM   ({WIDTH{1'b0}})
      );
    end
    DEPTH == 256 && WIDTH == 64: begin : kit
      RM_IHPSG13_1P_256x64_c2_bm_bist macro (
        .A_CLK       (clk),
        .A_MEN       (men_q),
        .A_WEN       (wen_q),
        .A_REN       (ren_q),
        .A_ADDR      (addr_q),
        .A_DIN       (din_q),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({WIDTH{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({ADDR_WIDTH{1'b0}}),
        .A_BIST_DIN  ({WIDTH{1'b0}}),
        .A_BIST_BM   ({WIDTH{1'b0}})
      );
    end
    DEPTH == 256 && WIDTH == 48: begin : kit
      RM_IHPSG13_1P_256x48_c2_bm_bist macro (
        .A_CLK       (clk),
        .A_MEN       (men_q),
        .A_WEN       (wen_q),
        .A_REN       (ren_q),
        .A_ADDR      (addr_q),
        .A_DIN       (din_q),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({WIDTH{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({ADDR_WIDTH{1'b0}}),
        .A_BIST_DIN  ({WIDTH{1'b0}}),
        .A_BIST_BM   ({WIDTH{1'b0}})
      );
    end
  endcase

endmodule
