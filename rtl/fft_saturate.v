// Scale and saturate one butterfly output
module fft_saturate (
  input  wire [25:0] total,
  input  wire        scale,
  output wire [23:0] result
);

  wire [25:0] shifted;
  wire        fits;

  // drop one more fraction bit when the stage is scaled
  assign shifted = scale ? {total[25], total[25:1]} : total;

  assign fits = (shifted[25:23] == 3'b000) | (shifted[25:23] == 3'b111);
  assign result = fits ? shifted[23:0] : {shifted[25], {23{~shifted[25]}}};

endmodule
