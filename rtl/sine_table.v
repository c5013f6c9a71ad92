// Two-port cosine table
module sine_table (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        a_enable,
  input  wire [9:0]  a_phase,
  output wire [17:0] a_value,
  input  wire        b_enable,
  input  wire [9:0]  b_phase,
  output wire [17:0] b_value
);

  // Hold each port while its users are gated, so that its enable gate closes with theirs
  sine_port u_port_a (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (a_enable),
    .phase  (a_phase),
    .value  (a_value)
  );

  sine_port u_port_b (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (b_enable),
    .phase  (b_phase),
    .value  (b_value)
  );

endmodule
