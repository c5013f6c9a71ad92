// Radix-4 recoding of a window coefficient
module booth_recoder (
  input  wire [16:0] coefficient,
  output wire [8:0]  digit_one,
  output wire [8:0]  digit_two,
  output wire [8:0]  digit_negative
);

  wire [18:0] bits;

  // Pad below and above; the top digit is never negative because the coefficient is unsigned
  assign bits = {1'b0, coefficient, 1'b0};

  genvar i;
  generate
    for (i = 0; i < 9; i = i + 1) begin : digit
      assign digit_one[i]      = bits[2 * i + 1] ^ bits[2 * i];
      assign digit_two[i]      = (bits[2 * i + 2] & ~bits[2 * i + 1] & ~bits[2 * i]) |
                                 (~bits[2 * i + 2] & bits[2 * i + 1] & bits[2 * i]);
      assign digit_negative[i] = bits[2 * i + 2];
    end
  endgenerate

endmodule
