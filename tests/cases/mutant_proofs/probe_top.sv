// Drive clear mutant proof
module probe_top (input wire clk, input wire rst_n, input wire [511:0] stimulus, input wire check_raw);
  wire dcs, dcs_mutant, lane_en;

  sequencer_probe u_sequencer (
    .drive_clear_start_mutant (dcs_mutant),
    .core_clk_i (clk), .pass_clk (clk), .core_rst_i_n (rst_n),
    .sample_gray (stimulus[11:0]), .conv_rst_core (stimulus[12]), .ctrl_run (stimulus[13]),
    .ctrl_restart_zero (stimulus[14]), .drive_offset (stimulus[22:15]), .random_seed (stimulus[54:23]),
    .power_high (stimulus[86:55]), .power_low (stimulus[118:87]), .drive_high (stimulus[150:119]),
    .abort_frames (stimulus[154:151]), .abort_clear (stimulus[155]), .abort_req (stimulus[156]),
    .fault_any (stimulus[157]), .parser_pending (stimulus[158]), .table_req (stimulus[159]),
    .host_busy (stimulus[269]), .register_update (stimulus[270]),
    .window_done (stimulus[160]), .ola_head_done (stimulus[161]), .head_first_write (stimulus[162]),
    .ola_tail_done (stimulus[163]), .ring_clear_done (stimulus[164]), .fft_done (stimulus[165]),
    .fft_exponent (stimulus[169:166]), .line_done (stimulus[170]), .synth_done (stimulus[171]),
    .drive_clear_done (stimulus[172]), .power0 (stimulus[204:173]), .power1 (stimulus[236:205]),
    .power_drive (stimulus[268:237]),
    .lane_en (lane_en), .drive_clear_start (dcs)
  );

  // Start in reset
  reg started = 1'b0;
  always @(posedge clk) started <= 1'b1;
  always @(*) if (!started) assume (!rst_n);

`ifdef RAW
  // Show that the raw pulses differ, so the check below is not vacuous
  always @(*) assert (dcs_mutant == dcs);
`else
  // Compare only what the lane sees, because it takes drive_clear_start only at an edge of lane_clk, which
  // lane_en opens.
  always @(*) assert ((dcs_mutant & lane_en) == (dcs & lane_en));
`endif

endmodule
