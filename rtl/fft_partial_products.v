// Booth partial products of a 24 x 18 product
module fft_partial_products (
  input  wire [23:0]  multiplicand,
  input  wire [8:0]   digit_one,
  input  wire [8:0]   digit_two,
  input  wire [8:0]   digit_negative,
  output wire [377:0] rows
);

  wire [24:0] extended;

  assign extended = {multiplicand[23], multiplicand};

  genvar i;
  generate
    for (i = 0; i < 9; i = i + 1) begin : row
      wire [24:0] selected;
      wire [24:0] signed_row;

      // select and complement the multiple
      assign selected = ({25{digit_one[i]}} & extended) | ({25{digit_two[i]}} & {extended[23:0], 1'b0});
      assign signed_row = selected ^ {25{digit_negative[i]}};

      // Place the row with its sign bit inverted and, below it, the +1 that completes the previous row's negation
      // The inverted sign stands for the row's sign extension, less 2^(24+2i), which the butterfly's constant row
      // puts back, so no column above a row's sign carries a copy of it.
      if (i == 0) begin : first
        assign rows[41:0] = {17'd0, ~signed_row[24], signed_row[23:0]};
      end else begin : later
        assign rows[42*i+41:42*i] = {{(17-2*i){1'b0}}, ~signed_row[24], signed_row[23:0], 1'b0, digit_negative[i-1],
                                     {(2*i-2){1'b0}}};
      end
    end
  endgenerate

endmodule
