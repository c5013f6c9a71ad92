// Carry-save adder row
module fft_compressor (
  input  wire [41:0] a,
  input  wire [41:0] b,
  input  wire [41:0] c,
  output wire [41:0] sum,
  output wire [41:0] carry
);

  wire [41:0] majority;

  assign sum = a ^ b ^ c;
  assign majority = (a & b) | (a & c) | (b & c);
  assign carry = {majority[40:0], 1'b0};

endmodule
