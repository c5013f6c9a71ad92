// Reset synchronizer
module reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire scan_mode,
  output wire rst_out_n
);

  reg [1:0] stage;

  // assert at once, release after two edges
  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // pass the raw pin in scan mode so that shifted data never resets a domain
  sg13g2_mux2_2 bypass (
    .A0 (stage[1]),
    .A1 (rst_in_n),
    .S  (scan_mode),
    .X  (rst_out_n)
  );

endmodule
