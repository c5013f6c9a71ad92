// One read port of the cosine table
module sine_port (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        enable,
  input  wire [9:0]  phase,
  output reg  [17:0] value
);

  reg  [9:0]  phase_held;
  wire [8:0]  index;
  wire        negative;
  wire [16:0] magnitude;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_held <= 10'd0;
      value <= 18'd0;
    end else if (enable) begin
      phase_held <= phase;
      value <= negative ? -{1'b0, magnitude} : {1'b0, magnitude};
    end
  end

  // fold the phase into the first quadrant, counting back from a quarter turn in odd quadrants
  assign index = phase_held[8] ? 9'd256 - {1'b0, phase_held[7:0]} : {1'b0, phase_held[7:0]};
  assign negative = phase_held[9] ^ phase_held[8];

  sine_rom u_rom (
    .index     (index),
    .magnitude (magnitude)
  );

endmodule
