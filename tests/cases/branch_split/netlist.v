// Clock branch case for checks/power/branches.py (see README.md)
module branch_case (core_clk, conv_clk, host_clk);
  input core_clk;
  input conv_clk;
  input host_clk;
  wire core_a, core_b, gated, gated_buf, conv_a, host_a;
  sg13g2_buf_4 top_buf (.A(core_clk), .X(core_a));
  sg13g2_buf_4 free_buf (.A(core_clk), .X(core_b));
  sg13g2_lgcp_1 \u_clock_reset.u_fft_gate.latch_gate (.CLK(core_a), .GATE(1'b1), .GCLK(gated));
  sg13g2_buf_4 gated_leaf (.A(gated), .X(gated_buf));
  sg13g2_dfrbpq_1 gated_r1 (.CLK(gated_buf), .D(1'b0), .RESET_B(1'b1), .Q());
  sg13g2_dfrbpq_1 gated_r2 (.CLK(gated_buf), .D(1'b0), .RESET_B(1'b1), .Q());
  sg13g2_dfrbpq_1 free_r3 (.CLK(core_b), .D(1'b0), .RESET_B(1'b1), .Q());
  sg13g2_buf_4 conv_buf (.A(conv_clk), .X(conv_a));
  sg13g2_dfrbpq_1 conv_r (.CLK(conv_a), .D(1'b0), .RESET_B(1'b1), .Q());
  sg13g2_buf_4 host_buf (.A(host_clk), .X(host_a));
  sg13g2_dfrbpq_1 host_r (.CLK(host_a), .D(1'b0), .RESET_B(1'b1), .Q());
endmodule
