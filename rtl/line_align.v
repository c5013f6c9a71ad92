// Line scale rounding
module line_align (
  input  wire signed [23:0] shifted,
  output wire signed [15:0] aligned
);

  wire signed [23:0] half;
  wire signed [23:0] rounded;
  wire               overflow;

  // halve, rounding half up
  assign half    = shifted >>> 1;
  assign rounded = half + {23'd0, shifted[0]};

  // saturate to 16 bits
  assign overflow = (rounded[23:15] != {9{rounded[23]}});
  assign aligned  = overflow ? {rounded[23], {15{~rounded[23]}}} : rounded[15:0];

endmodule
