// Clocks and resets
module clock_reset (
  input  wire core_clk,
  input  wire conv_clk,
  input  wire host_clk,
  input  wire scan_clk,
  input  wire scan_mode,
  input  wire scan_en,
  input  wire core_rst_n,
  input  wire conv_rst_n,
  input  wire host_rst_n,
  input  wire fft_en,
  input  wire work_en,
  input  wire mac_en,
  input  wire lane_en,
  input  wire fio_en,
  input  wire parser_en,
  input  wire host_en,
  input  wire pass_en,
  input  wire sine_en,
  output wire core_clk_i,
  output wire conv_clk_i,
  output wire host_clk_i,
  output wire core_rst_i_n,
  output wire conv_rst_i_n,
  output wire host_rst_i_n,
  output wire fft_clk,
  output wire work_clk,
  output wire mac_clk,
  output wire lane_clk,
  output wire fio_clk,
  output wire parser_clk,
  output wire host_core_clk,
  output wire pass_clk,
  output wire sine_clk,
  output wire conv_rst_core,
  output wire host_rst_core,
  output wire core_rst_host,
  output wire core_rst_conv,
  output wire core_live_host
);

  wire conv_pin_core;
  wire host_pin_core;
  wire core_pin_host;
  wire core_pin_conv;

  // Select scan_clk in shift mode
  clock_mux u_core_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (core_clk_i)
  );

  clock_mux u_conv_mux (
    .func_clk  (conv_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (conv_clk_i)
  );

  clock_mux u_host_mux (
    .func_clk  (host_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (host_clk_i)
  );

  // Synchronize the domain resets
  reset_sync u_core_reset (
    .clk       (core_clk_i),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_i_n)
  );

  reset_sync u_conv_reset (
    .clk       (conv_clk_i),
    .rst_in_n  (conv_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (conv_rst_i_n)
  );

  reset_sync u_host_reset (
    .clk       (host_clk_i),
    .rst_in_n  (host_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (host_rst_i_n)
  );

  // Hold the host's input stream while the core is in reset
  // The core reset pin clears it at once and the host clock releases it, so s_axis takes no word from the fall of
  // core_rst_n until the core is out of reset again.
  reset_sync u_core_host_reset (
    .clk       (host_clk_i),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_live_host)
  );

  // Engine branch root gates
  clock_gate u_fft_gate (
    .clk         (core_clk_i),
    .enable      (fft_en),
    .test_enable (scan_en),
    .gated_clk   (fft_clk)
  );

  clock_gate u_work_gate (
    .clk         (core_clk_i),
    .enable      (work_en),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  clock_gate u_mac_gate (
    .clk         (core_clk_i),
    .enable      (mac_en),
    .test_enable (scan_en),
    .gated_clk   (mac_clk)
  );

  // The lane takes the ungated clock like the other roots, so its branch is one gate deep. lane_en is never high
  // without mac_en, so the lane sees the same edges as mac_array behind mac_clk.
  clock_gate u_lane_gate (
    .clk         (core_clk_i),
    .enable      (lane_en),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  clock_gate u_fio_gate (
    .clk         (core_clk_i),
    .enable      (fio_en),
    .test_enable (scan_en),
    .gated_clk   (fio_clk)
  );

  clock_gate u_parser_gate (
    .clk         (core_clk_i),
    .enable      (parser_en),
    .test_enable (scan_en),
    .gated_clk   (parser_clk)
  );

  // Control branch root gates
  clock_gate u_host_gate (
    .clk         (core_clk_i),
    .enable      (host_en),
    .test_enable (scan_en),
    .gated_clk   (host_core_clk)
  );

  clock_gate u_pass_gate (
    .clk         (core_clk_i),
    .enable      (pass_en),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  clock_gate u_sine_gate (
    .clk         (core_clk_i),
    .enable      (sine_en),
    .test_enable (scan_en),
    .gated_clk   (sine_clk)
  );

  // Synchronize the far reset pins
  // Each one is reset by the near domain, so that side takes the far side as in reset until it has seen the pin.
  bit_sync #(
    .RESET_VALUE (1'b0)
  ) u_conv_rst_core_sync (
    .clk   (core_clk_i),
    .rst_n (core_rst_i_n),
    .d     (conv_rst_n),
    .q     (conv_pin_core)
  );

  bit_sync #(
    .RESET_VALUE (1'b0)
  ) u_host_rst_core_sync (
    .clk   (core_clk_i),
    .rst_n (core_rst_i_n),
    .d     (host_rst_n),
    .q     (host_pin_core)
  );

  bit_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_rst_host_sync (
    .clk   (host_clk_i),
    .rst_n (host_rst_i_n),
    .d     (core_rst_n),
    .q     (core_pin_host)
  );

  bit_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_rst_conv_sync (
    .clk   (conv_clk_i),
    .rst_n (conv_rst_i_n),
    .d     (core_rst_n),
    .q     (core_pin_conv)
  );

  // Present the far resets active high
  assign conv_rst_core = ~conv_pin_core;
  assign host_rst_core = ~host_pin_core;
  assign core_rst_host = ~core_pin_host;
  assign core_rst_conv = ~core_pin_conv;

endmodule
