// Clock select for scan shift
module clock_mux (
  input  wire func_clk,
  input  wire scan_clk,
  input  wire scan_mode,
  output wire clk
);

  sg13g2_mux2_2 root_mux (
    .A0 (func_clk),
    .A1 (scan_clk),
    .S  (scan_mode),
    .X  (clk)
  );

endmodule
