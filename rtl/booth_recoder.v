// Radix-4 recoding of a multiplier operand
module booth_recoder #(
  parameter WIDTH  = 17,
  parameter SIGNED = 0,
  parameter DIGITS = SIGNED ? (WIDTH + 1) / 2 : WIDTH / 2 + 1
) (
  input  wire [WIDTH-1:0]  coefficient,
  output wire [DIGITS-1:0] digit_one,
  output wire [DIGITS-1:0] digit_two,
  output wire [DIGITS-1:0] digit_negative
);

  wire [2*DIGITS:0] bits;

  // Pad below with zero and above with the sign, or with zero for an unsigned operand, so that the
  // top digit of an unsigned operand is never negative
  assign bits[0]       = 1'b0;
  assign bits[WIDTH:1] = coefficient;

  generate
    if (2 * DIGITS > WIDTH) begin : pad
      assign bits[2*DIGITS:WIDTH+1] = {(2 * DIGITS - WIDTH){SIGNED ? coefficient[WIDTH-1] : 1'b0}};
    end
  endgenerate

  genvar i;
  generate
    for (i = 0; i < DIGITS; i = i + 1) begin : digit
      assign digit_one[i]      = bits[2 * i + 1] ^ bits[2 * i];
      assign digit_two[i]      = (bits[2 * i + 2] & ~bits[2 * i + 1] & ~bits[2 * i]) |
                                 (~bits[2 * i + 2] & bits[2 * i + 1] & bits[2 * i]);
      assign digit_negative[i] = bits[2 * i + 2];
    end
  endgenerate

endmodule
