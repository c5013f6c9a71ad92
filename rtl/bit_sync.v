// Two-stage synchronizer
module bit_sync #(
  parameter RESET_VALUE = 1'b0
) (
  input  wire clk,
  input  wire rst_n,
  input  wire d,
  output wire q
);

  reg [1:0] stage;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= {2{RESET_VALUE}};
    end else begin
      stage <= {stage[0], d};
    end
  end

  assign q = stage[1];

endmodule
