// Saturated error
module error_saturate (
  input  wire signed [18:0] difference,
  output wire signed [15:0] error
);

  wire overflow;

  assign overflow = (difference[18:15] != {4{difference[18]}});
  assign error    = overflow ? {difference[18], {15{~difference[18]}}} : difference[15:0];

endmodule
