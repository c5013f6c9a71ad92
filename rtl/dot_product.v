// Sum of two 16 x 16 products
module dot_product (
  input  wire               clk,
  input  wire signed [15:0] a0,
  input  wire        [7:0]  one0,
  input  wire        [7:0]  two0,
  input  wire        [7:0]  negative0,
  input  wire signed [15:0] a1,
  input  wire        [7:0]  one1,
  input  wire        [7:0]  two1,
  input  wire        [7:0]  negative1,
  input  wire        [13:0] rounding,
  output reg  signed [32:0] sum
);

  // Replaces the sign extension of the sixteen partial products (2^33 - 2 * 21845 * 2^16)
  localparam [32:0] SIGN_CORRECTION = 33'h155560000;

  wire [32:0] row [0:16];

  // Form the partial products
  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : booth
      wire [16:0] magnitude0;
      wire [16:0] magnitude1;
      wire [16:0] part0;
      wire [16:0] part1;
      wire [32:0] placed0;
      wire [32:0] placed1;

      assign magnitude0 = ({17{one0[i]}} & {a0[15], a0}) | ({17{two0[i]}} & {a0, 1'b0});
      assign magnitude1 = ({17{one1[i]}} & {a1[15], a1}) | ({17{two1[i]}} & {a1, 1'b0});
      assign part0      = magnitude0 ^ {17{negative0[i]}};
      assign part1      = magnitude1 ^ {17{negative1[i]}};

      // Invert the sign bit and let SIGN_CORRECTION stand for the extension
      assign placed0 = {16'd0, ~part0[16], part0[15:0]} << (2 * i);
      assign placed1 = {16'd0, ~part1[16], part1[15:0]} << (2 * i);

      // Add the two's complement one of the digit below in the free columns under this row
      if (i == 0) begin : first
        assign row[0] = placed0;
        assign row[1] = placed1;
      end else begin : other
        assign row[2 * i]     = placed0 | ({32'd0, negative0[i - 1]} << (2 * i - 2));
        assign row[2 * i + 1] = placed1 | ({32'd0, negative1[i - 1]} << (2 * i - 2));
      end
    end
  endgenerate

  // The ones of both top digits meet at bit 14, so their sum takes bits 15 and 14
  assign row[16] = SIGN_CORRECTION | {17'd0, negative0[7] & negative1[7], negative0[7] ^ negative1[7], rounding};

  // Reduce 17 rows to two
  wire [32:0] sum_a;
  wire [32:0] carry_a;
  wire [32:0] sum_b;
  wire [32:0] carry_b;
  wire [32:0] sum_c;
  wire [32:0] carry_c;
  wire [32:0] sum_d;
  wire [32:0] carry_d;
  wire [32:0] sum_e;
  wire [32:0] carry_e;
  wire [32:0] sum_f;
  wire [32:0] carry_f;
  wire [32:0] sum_g;
  wire [32:0] carry_g;
  wire [32:0] sum_h;
  wire [32:0] carry_h;
  wire [32:0] sum_j;
  wire [32:0] carry_j;
  wire [32:0] sum_k;
  wire [32:0] carry_k;
  wire [32:0] sum_l;
  wire [32:0] carry_l;
  wire [32:0] sum_m;
  wire [32:0] carry_m;
  wire [32:0] sum_n;
  wire [32:0] carry_n;
  wire [32:0] sum_p;
  wire [32:0] carry_p;
  wire [32:0] sum_q;
  wire [32:0] carry_q;
  reg  [32:0] partial_sum;
  reg  [32:0] partial_carry;

  fft_compressor #(.WIDTH(33)) u_level1a (.a(row[0]),  .b(row[1]),  .c(row[2]),  .sum(sum_a), .carry(carry_a));
  fft_compressor #(.WIDTH(33)) u_level1b (.a(row[3]),  .b(row[4]),  .c(row[5]),  .sum(sum_b), .carry(carry_b));
  fft_compressor #(.WIDTH(33)) u_level1c (.a(row[6]),  .b(row[7]),  .c(row[8]),  .sum(sum_c), .carry(carry_c));
  fft_compressor #(.WIDTH(33)) u_level1d (.a(row[9]),  .b(row[10]), .c(row[11]), .sum(sum_d), .carry(carry_d));
  fft_compressor #(.WIDTH(33)) u_level1e (.a(row[12]), .b(row[13]), .c(row[14]), .sum(sum_e), .carry(carry_e));

  fft_compressor #(.WIDTH(33)) u_level2a (.a(sum_a),   .b(carry_a), .c(sum_b),   .sum(sum_f), .carry(carry_f));
  fft_compressor #(.WIDTH(33)) u_level2b (.a(carry_b), .b(sum_c),   .c(carry_c), .sum(sum_g), .carry(carry_g));
  fft_compressor #(.WIDTH(33)) u_level2c (.a(sum_d),   .b(carry_d), .c(sum_e),   .sum(sum_h), .carry(carry_h));
  fft_compressor #(.WIDTH(33)) u_level2d (.a(carry_e), .b(row[15]), .c(row[16]), .sum(sum_j), .carry(carry_j));

  fft_compressor #(.WIDTH(33)) u_level3a (.a(sum_f),   .b(carry_f), .c(sum_g),   .sum(sum_k), .carry(carry_k));
  fft_compressor #(.WIDTH(33)) u_level3b (.a(carry_g), .b(sum_h),   .c(carry_h), .sum(sum_l), .carry(carry_l));

  fft_compressor #(.WIDTH(33)) u_level4a (.a(sum_k),   .b(carry_k), .c(sum_l),   .sum(sum_m), .carry(carry_m));
  fft_compressor #(.WIDTH(33)) u_level4b (.a(carry_l), .b(sum_j),   .c(carry_j), .sum(sum_n), .carry(carry_n));

  fft_compressor #(.WIDTH(33)) u_level5 (.a(sum_m), .b(carry_m), .c(sum_n), .sum(sum_p), .carry(carry_p));

  fft_compressor #(.WIDTH(33)) u_level6 (.a(sum_p), .b(carry_p), .c(carry_n), .sum(sum_q), .carry(carry_q));

  // The whole sum misses the period in one cycle, so the carry-propagate add waits for the next stage.
  always @(posedge clk) begin
    partial_sum   <= sum_q;
    partial_carry <= carry_q;
  end

  // add the two rows
  always @(posedge clk) begin
    sum <= partial_sum + partial_carry;
  end

endmodule
