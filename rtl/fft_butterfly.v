// Radix-2 butterfly datapath
module fft_butterfly (
  input  wire        clk,
  input  wire        load_operand,
  input  wire        sum_from_store,
  input  wire        round_scale,
  input  wire        real_result,
  input  wire        imaginary_result,
  input  wire        writing_top,
  input  wire        scale,
  input  wire [63:0] work_rdata,
  input  wire [17:0] table_value,
  output wire [23:0] write_re,
  output wire [23:0] write_im
);

  reg  [23:0] operand_re;
  reg  [23:0] operand_im;
  reg  [8:0]  one_first;
  reg  [8:0]  two_first;
  reg  [8:0]  negative_first;
  reg  [8:0]  one_second;
  reg  [8:0]  two_second;
  reg  [8:0]  negative_second;
  reg  [41:0] partial_sum;
  reg  [41:0] partial_carry;

  wire [8:0]  arriving_one;
  wire [8:0]  arriving_two;
  wire [8:0]  arriving_negative;
  wire [377:0] rows_first;
  wire [377:0] rows_second;

  // Hold B for both passes
  // B stays on work_rdata for two cycles, and this register takes it in the first, so that the Booth rows
  // start from a register of their own and not from the store's read register.
  always @(posedge clk) begin
    if (load_operand) begin
      operand_re <= work_rdata[55:32];
      operand_im <= work_rdata[23:0];
    end
  end

  // Recode each twiddle on its way in
  // The table gives wn, wr and wi in consecutive cycles, so a two-stage shift presents (wr, wn) to the real
  // pass and (wi, wr) to the imaginary pass.
  booth_recoder #(.WIDTH(18), .SIGNED(1)) u_recoder (
    .coefficient    (table_value),
    .digit_one      (arriving_one),
    .digit_two      (arriving_two),
    .digit_negative (arriving_negative)
  );

  always @(posedge clk) begin
    one_first <= arriving_one;
    two_first <= arriving_two;
    negative_first <= arriving_negative;
    one_second <= one_first;
    two_second <= two_first;
    negative_second <= negative_first;
  end

  // form Br wr + Bi wn in the real pass and Br wi + Bi wr in the imaginary pass
  fft_partial_products u_first (
    .multiplicand   (operand_re),
    .digit_one      (one_first),
    .digit_two      (two_first),
    .digit_negative (negative_first),
    .rows           (rows_first)
  );

  fft_partial_products u_second (
    .multiplicand   (operand_im),
    .digit_one      (one_second),
    .digit_two      (two_second),
    .digit_negative (negative_second),
    .rows           (rows_second)
  );

  // reduce 19 rows to two
  wire [797:0] level0;
  wire [545:0] level1;
  wire [377:0] level2;
  wire [251:0] level3;
  wire [167:0] level4;
  wire [125:0] level5;
  wire [83:0]  level6;

  assign level0[377:0] = rows_first;
  assign level0[755:378] = rows_second;

  // Add the last rows' +1 at 2^16, less one for the rounding below
  // 42'h15556000000 is minus the sum of 2^(24+2i) over the nine rows of both products, modulo 2^42, which the rows'
  // inverted sign bits leave out.
  assign level0[797:756] = {24'd0, negative_first[8] & negative_second[8], negative_first[8] ^ negative_second[8], 16'd0}
                           + 42'h15556000000 - 42'd1;

  genvar g;
  generate
    for (g = 0; g < 6; g = g + 1) begin : reduce1
      fft_compressor u_row (
        .a     (level0[126*g+41:126*g]),
        .b     (level0[126*g+83:126*g+42]),
        .c     (level0[126*g+125:126*g+84]),
        .sum   (level1[84*g+41:84*g]),
        .carry (level1[84*g+83:84*g+42])
      );
    end
    for (g = 0; g < 4; g = g + 1) begin : reduce2
      fft_compressor u_row (
        .a     (level1[126*g+41:126*g]),
        .b     (level1[126*g+83:126*g+42]),
        .c     (level1[126*g+125:126*g+84]),
        .sum   (level2[84*g+41:84*g]),
        .carry (level2[84*g+83:84*g+42])
      );
    end
    for (g = 0; g < 3; g = g + 1) begin : reduce3
      fft_compressor u_row (
        .a     (level2[126*g+41:126*g]),
        .b     (level2[126*g+83:126*g+42]),
        .c     (level2[126*g+125:126*g+84]),
        .sum   (level3[84*g+41:84*g]),
        .carry (level3[84*g+83:84*g+42])
      );
    end
    for (g = 0; g < 2; g = g + 1) begin : reduce4
      fft_compressor u_row (
        .a     (level3[126*g+41:126*g]),
        .b     (level3[126*g+83:126*g+42]),
        .c     (level3[126*g+125:126*g+84]),
        .sum   (level4[84*g+41:84*g]),
        .carry (level4[84*g+83:84*g+42])
      );
    end
  endgenerate

  assign level1[545:504] = level0[797:756];
  assign level2[377:336] = level1[545:504];

  fft_compressor u_reduce5 (
    .a     (level4[41:0]),
    .b     (level4[83:42]),
    .c     (level4[125:84]),
    .sum   (level5[41:0]),
    .carry (level5[83:42])
  );

  assign level5[125:84] = level4[167:126];

  fft_compressor u_reduce6 (
    .a     (level5[41:0]),
    .b     (level5[83:42]),
    .c     (level5[125:84]),
    .sum   (level6[41:0]),
    .carry (level6[83:42])
  );

  always @(posedge clk) begin
    partial_sum <= level6[41:0];
    partial_carry <= level6[83:42];
  end

  // add A, round and scale
  wire [23:0] a_value;
  wire [41:0] a_operand;
  wire [41:0] top_sum;
  wire [41:0] top_carry;
  wire [41:0] top_total;
  wire [41:0] bottom_sum;
  wire [41:0] bottom_carry;
  wire [41:0] bottom_total;
  reg  [25:0] top_re;
  reg  [25:0] top_im;
  reg  [25:0] bottom_re;
  reg  [25:0] bottom_im;

  // A stays on work_rdata for the real and the imaginary sum. The product words carry -1, so A + BW and A - BW
  // both need 2^(15+scale) + 1 more. Bits 15 to 0 of A hold scale * 2^15 + 2^15 - 1, and the free carry bit 0 and
  // the carry in add the other 2.
  assign a_value = sum_from_store ? work_rdata[55:32] : work_rdata[23:0];
  assign a_operand = {{2{a_value[23]}}, a_value, round_scale, 15'h7fff};

  fft_compressor u_top (
    .a     (a_operand),
    .b     (partial_sum),
    .c     (partial_carry),
    .sum   (top_sum),
    .carry (top_carry)
  );

  fft_compressor u_bottom (
    .a     (a_operand),
    .b     (~partial_sum),
    .c     (~partial_carry),
    .sum   (bottom_sum),
    .carry (bottom_carry)
  );

  fft_adder u_top_adder (
    .a        (top_sum),
    .b        ({top_carry[41:1], 1'b1}),
    .carry_in (1'b1),
    .sum      (top_total)
  );

  fft_adder u_bottom_adder (
    .a        (bottom_sum),
    .b        ({bottom_carry[41:1], 1'b1}),
    .carry_in (1'b1),
    .sum      (bottom_total)
  );

  // Hold the results until write-back
  // B' is written in the cycle after its imaginary sum and A' two cycles later.
  always @(posedge clk) begin
    if (real_result) begin
      top_re <= top_total[41:16];
      bottom_re <= bottom_total[41:16];
    end
    if (imaginary_result) begin
      top_im <= top_total[41:16];
      bottom_im <= bottom_total[41:16];
    end
  end

  // scale and saturate the result
  fft_saturate u_re_saturate (
    .total  (writing_top ? top_re : bottom_re),
    .scale  (scale),
    .result (write_re)
  );

  fft_saturate u_im_saturate (
    .total  (writing_top ? top_im : bottom_im),
    .scale  (scale),
    .result (write_im)
  );

endmodule
