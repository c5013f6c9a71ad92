// Multiply-accumulate lane
module mac_lane (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        line_begin,
  input  wire        synth_begin,
  input  wire [3:0]  fft_exponent,
  input  wire [3:0]  loop_gain,
  input  wire [3:0]  shift,
  input  wire        replace,

  input  wire        next_line_mode,
  input  wire        next_synth_mode,
  input  wire [3:0]  next_phase,
  input  wire        line_zero,
  input  wire        accumulate_channels,
  input  wire        accumulate_drive,

  input  wire [63:0] work_rdata,
  input  wire [17:0] table_b_value,
  input  wire [63:0] ref_rdata,
  input  wire [63:0] frf0_rdata,
  input  wire [63:0] frf1_rdata,
  input  wire [63:0] drive_rdata,
  input  wire [47:0] auto_rdata,
  input  wire [47:0] cross_rdata,

  output wire [63:0] work_wdata,
  output wire [47:0] auto_wdata,
  output wire [47:0] cross_wdata,
  output wire [63:0] drive_wdata,
  output reg  [31:0] power0,
  output reg  [31:0] power1,
  output wire [31:0] power_drive
);

  // hold the loop gain
  reg  [3:0] gain;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= 4'd0;
    end else if (line_begin) begin
      gain <= loop_gain;
    end
  end

  // Register one-hot slot strobes a cycle ahead. The four copies differ only in the modes
  // that qualify them, so synthesis keeps them apart and none drives more than about 150 loads.
  reg  [3:0] phase;
  reg  [3:0] line_slot;
  reg  [3:0] analysis_slot;
  reg  [3:0] run_slot;
  reg  [1:0] synth_slot;
  reg        capture_rotation;
  reg        capture_spectra;
  reg        select_error;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase            <= 4'd0;
      line_slot        <= 4'd0;
      analysis_slot    <= 4'd0;
      run_slot         <= 4'd0;
      synth_slot       <= 2'd0;
      capture_rotation <= 1'b0;
      capture_spectra  <= 1'b0;
      select_error     <= 1'b0;
    end else begin
      phase            <= next_phase;
      line_slot        <= next_line_mode ? next_phase : 4'd0;
      analysis_slot    <= next_synth_mode ? 4'd0 : next_phase;
      run_slot         <= (next_line_mode | next_synth_mode) ? next_phase : 4'd0;
      synth_slot       <= next_synth_mode ? next_phase[1:0] : 2'd0;
      capture_rotation <= (next_line_mode & next_phase[3]) | (next_synth_mode & next_phase[0]);
      capture_spectra  <= (next_line_mode & next_phase[0]) | (next_synth_mode & next_phase[1]);
      select_error     <= ~next_synth_mode & (next_phase[1] | next_phase[2]);
    end
  end

  // separate the two channels
  reg  signed [23:0] first_re;
  reg  signed [23:0] first_im;
  reg  signed [24:0] sum0_re;
  reg  signed [24:0] sum0_im;
  reg  signed [24:0] sum1_re;
  reg  signed [24:0] sum1_im;

  wire signed [23:0] work_re;
  wire signed [23:0] work_im;

  assign work_re = work_rdata[55:32];
  assign work_im = work_rdata[23:0];

  always @(posedge clk) begin
    if (phase[3]) begin
      first_re <= work_re;
      first_im <= work_im;
    end
    if (phase[0]) begin
      sum0_re <= first_re + work_re;
      sum0_im <= first_im - work_im;
      sum1_re <= first_im + work_im;
      sum1_im <= work_re - first_re;
    end
  end

  // align to the line scale: shift, then round and saturate
  reg         [3:0]  align_shift;
  reg  signed [23:0] shifted0_re;
  reg  signed [23:0] shifted0_im;
  reg  signed [23:0] shifted1_re;
  reg  signed [23:0] shifted1_im;
  reg  signed [15:0] x0_re;
  reg  signed [15:0] x0_im;
  reg  signed [15:0] x1_re;
  reg  signed [15:0] x1_im;

  wire signed [15:0] aligned0_re;
  wire signed [15:0] aligned0_im;
  wire signed [15:0] aligned1_re;
  wire signed [15:0] aligned1_im;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_shift <= 4'd0;
    end else if (line_begin) begin
      align_shift <= 4'd15 - fft_exponent;
    end
  end

  always @(posedge clk) begin
    if (phase[1]) begin
      shifted0_re <= $signed(sum0_re[24:1]) >>> align_shift;
      shifted0_im <= $signed(sum0_im[24:1]) >>> align_shift;
      shifted1_re <= $signed(sum1_re[24:1]) >>> align_shift;
      shifted1_im <= $signed(sum1_im[24:1]) >>> align_shift;
    end
  end

  line_align u_align0_re (.shifted(shifted0_re), .aligned(aligned0_re));
  line_align u_align0_im (.shifted(shifted0_im), .aligned(aligned0_im));
  line_align u_align1_re (.shifted(shifted1_re), .aligned(aligned1_re));
  line_align u_align1_im (.shifted(shifted1_im), .aligned(aligned1_im));

  always @(posedge clk) begin
    if (phase[2]) begin
      x0_re <= aligned0_re;
      x0_im <= aligned0_im;
      x1_re <= aligned1_re;
      x1_im <= aligned1_im;
    end
  end

  // capture the Q2.14 phasor
  reg  signed [15:0] cos_q;
  reg  signed [15:0] sin_q;

  wire        [17:0] table_rounded;

  assign table_rounded = table_b_value + 18'd2;

  always @(posedge clk) begin
    if (run_slot[0]) begin
      cos_q <= table_rounded[17:2];
    end
    if (run_slot[1]) begin
      sin_q <= table_rounded[17:2];
    end
  end

  // split the drive word
  wire signed [15:0] drive0_re;
  wire signed [15:0] drive0_im;
  wire signed [15:0] drive1_re;
  wire signed [15:0] drive1_im;

  assign drive0_re = drive_rdata[15:0];
  assign drive0_im = drive_rdata[31:16];
  assign drive1_re = drive_rdata[47:32];
  assign drive1_im = drive_rdata[63:48];

  reg  signed [15:0] error0_re;
  reg  signed [15:0] error0_im;
  reg  signed [15:0] error1_re;
  reg  signed [15:0] error1_im;

  // select the multiplier operands
  reg  signed [15:0] first_u_re;
  reg  signed [15:0] first_u_im;
  reg  signed [15:0] first_v_re;
  reg  signed [15:0] first_v_im;
  reg  signed [15:0] second_u_re;
  reg  signed [15:0] second_u_im;
  reg  signed [15:0] second_v_re;
  reg  signed [15:0] second_v_im;

  always @(*) begin
    if (phase[3]) begin
      first_u_re  = x0_re;
      first_u_im  = x0_im;
      second_u_re = x1_re;
      second_u_im = x1_im;
    end else if (line_slot[0]) begin
      first_u_re  = x1_re;
      first_u_im  = x1_im;
      second_u_re = x0_re;
      second_u_im = x0_im;
    end else if (line_slot[1]) begin
      first_u_re  = frf0_rdata[15:0];
      first_u_im  = frf0_rdata[31:16];
      second_u_re = frf0_rdata[47:32];
      second_u_im = frf0_rdata[63:48];
    end else if (line_slot[2]) begin
      first_u_re  = frf1_rdata[15:0];
      first_u_im  = frf1_rdata[31:16];
      second_u_re = frf1_rdata[47:32];
      second_u_im = frf1_rdata[63:48];
    end else begin
      first_u_re  = drive0_re;
      first_u_im  = drive0_im;
      second_u_re = drive1_re;
      second_u_im = drive1_im;
    end
  end

  always @(*) begin
    if (analysis_slot[0]) begin
      first_v_re  = x0_re;
      first_v_im  = x0_im;
      second_v_re = x0_re;
      second_v_im = x0_im;
    end else if (select_error) begin
      first_v_re  = error0_re;
      first_v_im  = error0_im;
      second_v_re = error1_re;
      second_v_im = error1_im;
    end else if (run_slot[1]) begin
      first_v_re  = drive0_re;
      first_v_im  = drive0_im;
      second_v_re = drive1_re;
      second_v_im = drive1_im;
    end else begin
      first_v_re  = cos_q;
      first_v_im  = sin_q;
      second_v_re = cos_q;
      second_v_im = sin_q;
    end
  end

  // route the X1 squares
  wire               subtract_real;
  wire signed [15:0] second_a2;
  wire signed [15:0] second_b2;
  wire signed [15:0] second_a3;
  wire signed [15:0] second_b3;

  assign subtract_real = ~analysis_slot[0] & ~synth_slot[1];
  assign second_a2     = line_slot[0] ? x1_re : second_u_re;
  assign second_b2     = line_slot[0] ? x1_re : second_v_im;
  assign second_a3     = line_slot[0] ? x1_im : second_u_im;
  assign second_b3     = line_slot[0] ? x1_im : second_v_re;

  wire signed [32:0] first_real;
  wire signed [32:0] first_imag;
  wire signed [32:0] second_real;
  wire signed [32:0] second_imag;

  complex_multiplier u_first (
    .clk           (clk),
    .a0            (first_u_re),
    .b0            (first_v_re),
    .a1            (first_u_im),
    .b1            (first_v_im),
    .a2            (first_u_re),
    .b2            (first_v_im),
    .a3            (first_u_im),
    .b3            (first_v_re),
    .subtract_real (subtract_real),
    .subtract_imag (analysis_slot[0]),
    .real_sum      (first_real),
    .imag_sum      (first_imag)
  );

  complex_multiplier u_second (
    .clk           (clk),
    .a0            (second_u_re),
    .b0            (second_v_re),
    .a1            (second_u_im),
    .b1            (second_v_im),
    .a2            (second_a2),
    .b2            (second_b2),
    .a3            (second_a3),
    .b3            (second_b3),
    .subtract_real (subtract_real),
    .subtract_imag (1'b0),
    .real_sum      (second_real),
    .imag_sum      (second_imag)
  );

  // round the rotations
  reg  signed [17:0] rotated0_re;
  reg  signed [17:0] rotated0_im;
  reg  signed [17:0] rotated1_re;
  reg  signed [17:0] rotated1_im;

  wire signed [19:0] round0_re;
  wire signed [19:0] round0_im;
  wire signed [19:0] round1_re;
  wire signed [19:0] round1_im;

  assign round0_re = first_real[32:13] + 20'sd1;
  assign round0_im = first_imag[32:13] + 20'sd1;
  assign round1_re = second_real[32:13] + 20'sd1;
  assign round1_im = second_imag[32:13] + 20'sd1;

  always @(posedge clk) begin
    if (capture_rotation) begin
      rotated0_re <= round0_re[18:1];
      rotated0_im <= round0_im[18:1];
      rotated1_re <= round1_re[18:1];
      rotated1_im <= round1_im[18:1];
    end
  end

  // form the error
  wire signed [15:0] difference0_re;
  wire signed [15:0] difference0_im;
  wire signed [15:0] difference1_re;
  wire signed [15:0] difference1_im;

  error_saturate u_error0_re (.reference(ref_rdata[15:0]), .measured(rotated0_re), .error(difference0_re));
  error_saturate u_error0_im (.reference(ref_rdata[31:16]), .measured(rotated0_im), .error(difference0_im));
  error_saturate u_error1_re (.reference(ref_rdata[47:32]), .measured(rotated1_re), .error(difference1_re));
  error_saturate u_error1_im (.reference(ref_rdata[63:48]), .measured(rotated1_im), .error(difference1_im));

  always @(posedge clk) begin
    if (analysis_slot[0]) begin
      error0_re <= difference0_re;
      error0_im <= difference0_im;
      error1_re <= difference1_re;
      error1_im <= difference1_im;
    end
  end

  // scale the line spectra
  reg         [23:0] auto0;
  reg         [23:0] auto1;
  reg  signed [23:0] cross_re;
  reg  signed [23:0] cross_im;

  wire signed [25:0] round_auto0;
  wire signed [25:0] round_auto1;
  wire signed [25:0] round_cross_re;
  wire signed [25:0] round_cross_im;
  wire signed [23:0] saturated_cross_re;
  wire signed [23:0] saturated_cross_im;

  assign round_auto0    = second_real[32:7] + 26'sd1;
  assign round_auto1    = second_imag[32:7] + 26'sd1;
  assign round_cross_re = first_real[32:7] + 26'sd1;
  assign round_cross_im = first_imag[32:7] + 26'sd1;

  assign saturated_cross_re = (round_cross_re[25:24] == 2'b01) ? 24'sh7fffff : round_cross_re[24:1];
  assign saturated_cross_im = (round_cross_im[25:24] == 2'b01) ? 24'sh7fffff : round_cross_im[24:1];

  always @(posedge clk) begin
    if (capture_spectra) begin
      auto0    <= round_auto0[24:1];
      auto1    <= round_auto1[24:1];
      cross_re <= saturated_cross_re;
      cross_im <= saturated_cross_im;
    end
  end

  // average one value a cycle
  reg  signed [24:0] line_value;
  reg  signed [24:0] stored_value;
  reg  signed [24:0] step;
  reg  signed [24:0] previous;
  reg  signed [25:0] scaled;
  reg  signed [24:0] base;
  reg         [23:0] average_auto0;
  reg         [23:0] average_auto1;
  reg  signed [23:0] average_cross_re;
  reg  signed [23:0] average_cross_im;

  wire signed [26:0] average_total;
  wire        [23:0] averaged;

  always @(posedge clk) begin
    if (analysis_slot[1]) begin
      line_value   <= {1'b0, auto0};
      stored_value <= {1'b0, auto_rdata[23:0]};
    end else if (run_slot[2]) begin
      line_value   <= {1'b0, auto1};
      stored_value <= {1'b0, auto_rdata[47:24]};
    end else if (line_slot[3]) begin
      line_value   <= {cross_re[23], cross_re};
      stored_value <= {cross_rdata[23], cross_rdata[23:0]};
    end else begin
      line_value   <= {cross_im[23], cross_im};
      stored_value <= {cross_rdata[47], cross_rdata[47:24]};
    end
  end

  // A replaced average reads no store, so its old value is taken as zero.
  always @(posedge clk) begin
    if (replace) begin
      step     <= line_value;
      previous <= 25'sd0;
    end else begin
      step     <= line_value - stored_value;
      previous <= stored_value;
    end
    scaled <= $signed({step, 1'b0}) >>> shift;
    base   <= previous;
  end

  // add the rounded step
  assign average_total = $signed({base, 1'b1}) + scaled;
  assign averaged      = average_total[24:1];

  always @(posedge clk) begin
    if (run_slot[0]) begin
      average_auto0 <= averaged;
    end
    if (line_slot[1]) begin
      average_auto1 <= averaged;
    end
    if (line_slot[2]) begin
      average_cross_re <= averaged;
    end
    if (line_slot[3]) begin
      average_cross_im <= averaged;
    end
  end

  assign auto_wdata  = {average_auto1, average_auto0};
  assign cross_wdata = {average_cross_im, average_cross_re};

  // sum the rows, keeping the used bits
  reg  signed [26:0] row0_re;
  reg  signed [21:0] row0_im;
  reg  signed [21:0] row1_re;
  reg  signed [21:0] row1_im;

  wire signed [33:0] row_real;
  wire signed [33:0] row_imag;

  assign row_real = first_real + second_real;
  assign row_imag = first_imag + second_imag;

  always @(posedge clk) begin
    if (run_slot[1]) begin
      row0_re <= row_real[33:7];
      row0_im <= row_imag[33:12];
    end
    if (analysis_slot[2]) begin
      row1_re <= row_real[33:12];
      row1_im <= row_imag[33:12];
    end
  end

  // update one drive value a cycle
  reg  signed [15:0] old_drive;
  reg  signed [21:0] row;
  reg  signed [15:0] kept_drive;
  reg  signed [21:0] drive_step;
  reg  signed [22:0] drive_total;
  reg  signed [15:0] new_drive0_re;
  reg  signed [15:0] new_drive0_im;
  reg  signed [15:0] new_drive1_re;
  reg  signed [15:0] new_drive1_im;

  wire               drive_overflow;
  wire signed [15:0] updated;

  always @(posedge clk) begin
    if (phase[2]) begin
      old_drive <= drive0_re;
      row       <= row0_re[26:5];
    end else if (run_slot[3]) begin
      old_drive <= drive0_im;
      row       <= row0_im;
    end else if (phase[0]) begin
      old_drive <= drive1_re;
      row       <= row1_re;
    end else begin
      old_drive <= drive1_im;
      row       <= row1_im;
    end
    drive_step <= row >>> gain;
    kept_drive <= old_drive;
  end

  // add the rounded step
  always @(posedge clk) begin
    drive_total <= $signed({kept_drive, 1'b1}) + drive_step;
  end

  assign drive_overflow = (drive_total[22:16] != {7{drive_total[22]}});
  assign updated        = drive_overflow ? {drive_total[22], {15{~drive_total[22]}}} : drive_total[16:1];

  always @(posedge clk) begin
    if (line_slot[1]) begin
      new_drive0_re <= updated;
    end
    if (line_slot[2]) begin
      new_drive0_im <= updated;
    end
    if (run_slot[3]) begin
      new_drive1_re <= updated;
    end
    if (run_slot[0]) begin
      new_drive1_im <= updated;
    end
  end

  assign drive_wdata = {new_drive1_im, new_drive1_re, new_drive0_im, new_drive0_re};

  // form the synthesis words for elements k and 512-k
  reg  signed [18:0] part_re;
  reg  signed [18:0] part_im;
  reg  signed [23:0] word_re;
  reg  signed [23:0] word_im;

  wire signed [23:0] scaled_re;
  wire signed [23:0] scaled_im;

  always @(*) begin
    if (synth_slot[1] & line_zero) begin
      part_re = rotated0_re;
      part_im = rotated1_re;
    end else if (synth_slot[1]) begin
      part_re = rotated0_re - rotated1_im;
      part_im = rotated0_im + rotated1_re;
    end else if (line_zero) begin
      part_re = 19'sd0;
      part_im = 19'sd0;
    end else begin
      part_re = rotated0_re + rotated1_im;
      part_im = rotated1_re - rotated0_im;
    end
  end

  // scale by 2^7 and saturate to 24 bits
  assign scaled_re = (part_re[18:16] == {3{part_re[18]}}) ? {part_re[16:0], 7'd0} : {part_re[18], {23{~part_re[18]}}};
  assign scaled_im = (part_im[18:16] == {3{part_im[18]}}) ? {part_im[16:0], 7'd0} : {part_im[18], {23{~part_im[18]}}};

  always @(posedge clk) begin
    if (synth_slot[0] | synth_slot[1]) begin
      word_re <= scaled_re;
      word_im <= scaled_im;
    end
  end

  assign work_wdata = {{8{word_re[23]}}, word_re, {8{word_im[23]}}, word_im};

  // Sum the powers. A line's drive power is rounded a cycle before it is added, and the drive
  // sum keeps a carry bit that saturates the output instead of the adder.
  reg         [24:0] drive_line;
  reg         [32:0] drive_sum;

  wire        [25:0] drive_rounded;

  assign drive_rounded = row0_re + 26'd1;
  assign power_drive   = drive_sum[32] ? 32'hffffffff : drive_sum[31:0];

  always @(posedge clk) begin
    if (synth_slot[0]) begin
      drive_line <= drive_rounded[25:1];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power0    <= 32'd0;
      power1    <= 32'd0;
      drive_sum <= 33'd0;
    end else begin
      if (line_begin) begin
        power0 <= 32'd0;
        power1 <= 32'd0;
      end else if (accumulate_channels) begin
        power0 <= power0 + auto0;
        power1 <= power1 + auto1;
      end
      if (synth_begin) begin
        drive_sum <= 33'd0;
      end else if (accumulate_drive) begin
        drive_sum <= drive_sum + drive_line;
      end
    end
  end

endmodule
