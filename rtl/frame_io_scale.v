// Right shift of a rounded window product
module frame_io_scale (
  input  wire signed [39:0] product,
  input  wire        [3:0]  drop,
  output wire signed [24:0] scaled
);

  wire signed [24:0] coarse;

  // Shift right by 15 + drop; the product already holds half a result step
  assign coarse = product[39:15];
  assign scaled = coarse >>> drop;

endmodule
