// Complex multiplier
module complex_multiplier (
  input  wire               clk,
  input  wire signed [15:0] a0,
  input  wire signed [15:0] b0,
  input  wire signed [15:0] a1,
  input  wire signed [15:0] b1,
  input  wire signed [15:0] a2,
  input  wire signed [15:0] b2,
  input  wire signed [15:0] a3,
  input  wire signed [15:0] b3,
  input  wire               subtract_real,
  input  wire               subtract_imag,
  output reg  signed [32:0] real_sum,
  output reg  signed [32:0] imag_sum
);

  reg signed [15:0] a0_q;
  reg signed [15:0] b0_q;
  reg signed [15:0] a1_q;
  reg signed [15:0] b1_q;
  reg signed [15:0] a2_q;
  reg signed [15:0] b2_q;
  reg signed [15:0] a3_q;
  reg signed [15:0] b3_q;
  reg               subtract_real_q;
  reg               subtract_imag_q;
  reg               subtract_real_p;
  reg               subtract_imag_p;

  reg signed [23:0] high0;
  reg signed [24:0] low0;
  reg signed [23:0] high1;
  reg signed [24:0] low1;
  reg signed [23:0] high2;
  reg signed [24:0] low2;
  reg signed [23:0] high3;
  reg signed [24:0] low3;
  reg signed [24:0] real_high;
  reg signed [25:0] real_low;
  reg signed [24:0] imag_high;
  reg signed [25:0] imag_low;

  // register the operands
  always @(posedge clk) begin
    a0_q            <= a0;
    b0_q            <= b0;
    a1_q            <= a1;
    b1_q            <= b1;
    a2_q            <= a2;
    b2_q            <= b2;
    a3_q            <= a3;
    b3_q            <= b3;
    subtract_real_q <= subtract_real;
    subtract_imag_q <= subtract_imag;
  end

  // Multiply by both bytes of b. The second product of each pair leaves this stage inverted
  // when the pair subtracts, so the next stage needs only a carry in and no select.
  wire signed [23:0] product_high1;
  wire signed [24:0] product_low1;
  wire signed [23:0] product_high3;
  wire signed [24:0] product_low3;

  assign product_high1 = a1_q * $signed(b1_q[15:8]);
  assign product_low1  = a1_q * $signed({1'b0, b1_q[7:0]});
  assign product_high3 = a3_q * $signed(b3_q[15:8]);
  assign product_low3  = a3_q * $signed({1'b0, b3_q[7:0]});

  always @(posedge clk) begin
    high0           <= a0_q * $signed(b0_q[15:8]);
    low0            <= a0_q * $signed({1'b0, b0_q[7:0]});
    high1           <= product_high1 ^ {24{subtract_real_q}};
    low1            <= product_low1 ^ {25{subtract_real_q}};
    high2           <= a2_q * $signed(b2_q[15:8]);
    low2            <= a2_q * $signed({1'b0, b2_q[7:0]});
    high3           <= product_high3 ^ {24{subtract_imag_q}};
    low3            <= product_low3 ^ {25{subtract_imag_q}};
    subtract_real_p <= subtract_real_q;
    subtract_imag_p <= subtract_imag_q;
  end

  // Add the high and the low bytes' products of a pair apart, and join them a cycle later, so
  // that no stage carries across more than 26 bits.
  always @(posedge clk) begin
    real_high <= high0 + high1 + $signed({1'b0, subtract_real_p});
    real_low  <= low0 + low1 + $signed({1'b0, subtract_real_p});
    imag_high <= high2 + high3 + $signed({1'b0, subtract_imag_p});
    imag_low  <= low2 + low3 + $signed({1'b0, subtract_imag_p});
  end

  // join the halves
  always @(posedge clk) begin
    real_sum <= $signed({real_high, 8'd0}) + real_low;
    imag_sum <= $signed({imag_high, 8'd0}) + imag_low;
  end

endmodule
