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

  // hold the loop gain and the alignment shift
  reg  [3:0] gain;
  reg  [3:0] align_shift;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain        <= 4'd0;
      align_shift <= 4'd0;
    end else if (line_begin) begin
      gain        <= loop_gain;
      align_shift <= 4'd15 - fft_exponent;
    end
  end

  // Register the slot and the operand selects a cycle ahead. A slot bit drives up to about 450
  // loads, mostly register enables, which the flow turns into clock gates and buffers.
  reg  [3:0] slot;
  reg        synth_mode;
  reg        use_x0;
  reg        use_frf0;
  reg        use_frf1;
  reg        use_phasor;
  reg        use_spectra;
  reg        use_error;
  reg        use_power;
  reg        capture_rotation;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot             <= 4'd0;
      synth_mode       <= 1'b0;
      use_x0           <= 1'b0;
      use_frf0         <= 1'b0;
      use_frf1         <= 1'b0;
      use_phasor       <= 1'b0;
      use_spectra      <= 1'b0;
      use_error        <= 1'b0;
      use_power        <= 1'b0;
      capture_rotation <= 1'b0;
    end else begin
      slot             <= next_phase;
      synth_mode       <= next_synth_mode;
      use_x0           <= next_line_mode & next_phase[0];
      use_frf0         <= next_line_mode & next_phase[1];
      use_frf1         <= next_line_mode & next_phase[3];
      use_phasor       <= (next_line_mode | next_synth_mode) & next_phase[0];
      use_spectra      <= next_line_mode & next_phase[2];
      use_error        <= next_line_mode & (next_phase[1] | next_phase[3]);
      use_power        <= next_synth_mode & next_phase[1];
      capture_rotation <= (next_line_mode & next_phase[2]) | (next_synth_mode & next_phase[0]);
    end
  end

  // Separate the two channels, X0 in the first cycle and X1 in the second. Z[512-k] stays on
  // work_rdata for both, and Z[k] is held.
  reg  signed [23:0] first_re;
  reg  signed [23:0] first_im;
  reg  signed [24:0] sum_re;
  reg  signed [24:0] sum_im;

  wire signed [23:0] work_re;
  wire signed [23:0] work_im;
  wire               second_pair;
  wire signed [23:0] add_first;
  wire signed [23:0] add_second;
  wire signed [23:0] minuend;
  wire signed [23:0] subtrahend;

  assign work_re     = work_rdata[55:32];
  assign work_im     = work_rdata[23:0];
  assign second_pair = slot[1];
  assign add_first   = second_pair ? first_im : first_re;
  assign add_second  = second_pair ? work_im : work_re;
  assign minuend     = second_pair ? work_re : first_im;
  assign subtrahend  = second_pair ? first_re : work_im;

  always @(posedge clk) begin
    if (slot[3]) begin
      first_re <= work_re;
      first_im <= work_im;
    end
  end

  always @(posedge clk) begin
    sum_re <= add_first + add_second;
    sum_im <= minuend - subtrahend;
  end

  // align to the line scale: shift, then round and saturate
  reg  signed [23:0] shifted_re;
  reg  signed [23:0] shifted_im;
  reg  signed [15:0] x0_re;
  reg  signed [15:0] x0_im;
  reg  signed [15:0] x1_re;
  reg  signed [15:0] x1_im;

  wire signed [15:0] aligned_re;
  wire signed [15:0] aligned_im;

  always @(posedge clk) begin
    shifted_re <= $signed(sum_re[24:1]) >>> align_shift;
    shifted_im <= $signed(sum_im[24:1]) >>> align_shift;
  end

  line_align u_align_re (.shifted(shifted_re), .aligned(aligned_re));
  line_align u_align_im (.shifted(shifted_im), .aligned(aligned_im));

  always @(posedge clk) begin
    if (slot[2]) begin
      x0_re <= aligned_re;
      x0_im <= aligned_im;
    end
    if (slot[3]) begin
      x1_re <= aligned_re;
      x1_im <= aligned_im;
    end
  end

  // capture the Q2.14 phasor
  reg  signed [15:0] cos_q;
  reg  signed [15:0] sin_q;

  wire        [17:0] table_rounded;

  assign table_rounded = table_b_value + 18'd2;

  always @(posedge clk) begin
    if (slot[0]) begin
      cos_q <= table_rounded[17:2];
    end
    if (slot[1]) begin
      sin_q <= table_rounded[17:2];
    end
  end

  // select the multiplier operands
  reg  signed [15:0] error0_re;
  reg  signed [15:0] error0_im;
  reg  signed [15:0] error1_re;
  reg  signed [15:0] error1_im;

  wire        [31:0] first_u;
  wire        [31:0] second_u;
  wire        [31:0] first_v;
  wire        [31:0] second_v;

  assign first_u  = ({32{use_x0}} & {x0_im, x0_re}) |
                    ({32{use_spectra}} & {x1_im, x1_re}) |
                    ({32{use_frf0}} & frf0_rdata[31:0]) |
                    ({32{use_frf1}} & frf1_rdata[31:0]) |
                    ({32{synth_mode}} & drive_rdata[31:0]);
  assign second_u = ({32{use_x0}} & {x1_im, x1_re}) |
                    ({32{use_spectra}} & {x0_im, x0_re}) |
                    ({32{use_frf0}} & frf0_rdata[63:32]) |
                    ({32{use_frf1}} & frf1_rdata[63:32]) |
                    ({32{synth_mode}} & drive_rdata[63:32]);
  assign first_v  = ({32{use_phasor}} & {sin_q, cos_q}) |
                    ({32{use_spectra}} & {x0_im, x0_re}) |
                    ({32{use_error}} & {error0_im, error0_re}) |
                    ({32{use_power}} & drive_rdata[31:0]);
  assign second_v = ({32{use_phasor}} & {sin_q, cos_q}) |
                    ({32{use_spectra}} & {x0_im, x0_re}) |
                    ({32{use_error}} & {error1_im, error1_re}) |
                    ({32{use_power}} & drive_rdata[63:32]);

  // form |X1|^2 in the spectra cycle
  wire        [15:0] second_a2;
  wire        [15:0] second_b2;
  wire        [15:0] second_a3;
  wire        [15:0] second_b3;

  assign second_a2 = use_spectra ? x1_re : second_u[15:0];
  assign second_b2 = use_spectra ? x1_re : second_v[31:16];
  assign second_a3 = use_spectra ? x1_im : second_u[31:16];
  assign second_b3 = use_spectra ? x1_im : second_v[15:0];

  // Add the rounding half of each result in the carry-save trees, 2^13 for the rotations and 2^7
  // for the line spectra. The drive power rounds the sum of the two real results, so its 2^7 goes
  // into the first one alone.
  wire               subtract_real;
  wire        [13:0] rounding;
  wire        [13:0] rounding_first;

  assign subtract_real  = ~use_spectra & ~use_power;
  assign rounding       = {use_phasor, 5'd0, use_spectra, 7'd0};
  assign rounding_first = {use_phasor, 5'd0, use_spectra | use_power, 7'd0};

  wire signed [32:0] first_real;
  wire signed [32:0] first_imag;
  wire signed [32:0] second_real;
  wire signed [32:0] second_imag;

  dot_product u_first_real (
    .clk      (clk),
    .a0       (first_u[15:0]),
    .b0       (first_v[15:0]),
    .a1       (first_u[31:16]),
    .b1       (first_v[31:16]),
    .subtract (subtract_real),
    .rounding (rounding_first),
    .sum      (first_real)
  );

  dot_product u_first_imag (
    .clk      (clk),
    .a0       (first_u[15:0]),
    .b0       (first_v[31:16]),
    .a1       (first_u[31:16]),
    .b1       (first_v[15:0]),
    .subtract (use_spectra),
    .rounding (rounding),
    .sum      (first_imag)
  );

  dot_product u_second_real (
    .clk      (clk),
    .a0       (second_u[15:0]),
    .b0       (second_v[15:0]),
    .a1       (second_u[31:16]),
    .b1       (second_v[31:16]),
    .subtract (subtract_real),
    .rounding (rounding),
    .sum      (second_real)
  );

  dot_product u_second_imag (
    .clk      (clk),
    .a0       (second_a2),
    .b0       (second_b2),
    .a1       (second_a3),
    .b1       (second_b3),
    .subtract (1'b0),
    .rounding (rounding),
    .sum      (second_imag)
  );

  // take the rotations
  reg  signed [17:0] rotated0_re;
  reg  signed [17:0] rotated0_im;
  reg  signed [17:0] rotated1_re;
  reg  signed [17:0] rotated1_im;

  always @(posedge clk) begin
    if (capture_rotation) begin
      rotated0_re <= first_real[31:14];
      rotated0_im <= first_imag[31:14];
      rotated1_re <= second_real[31:14];
      rotated1_im <= second_imag[31:14];
    end
  end

  // form the error, E0 in the first cycle and E1 in the second
  wire signed [15:0] difference_re;
  wire signed [15:0] difference_im;

  error_saturate u_error_re (
    .reference (slot[3] ? ref_rdata[15:0] : ref_rdata[47:32]),
    .measured  (slot[3] ? rotated0_re : rotated1_re),
    .error     (difference_re)
  );

  error_saturate u_error_im (
    .reference (slot[3] ? ref_rdata[31:16] : ref_rdata[63:48]),
    .measured  (slot[3] ? rotated0_im : rotated1_im),
    .error     (difference_im)
  );

  always @(posedge clk) begin
    if (slot[3]) begin
      error0_re <= difference_re;
      error0_im <= difference_im;
    end
    if (slot[0]) begin
      error1_re <= difference_re;
      error1_im <= difference_im;
    end
  end

  // Take the line spectra, saturating the cross terms. G00 goes to the averaging as it comes, and
  // the others follow in the next three cycles.
  wire        [23:0] auto0;
  reg         [23:0] auto1;
  reg  signed [23:0] cross_re;
  reg  signed [23:0] cross_im;

  assign auto0 = second_real[31:8];

  always @(posedge clk) begin
    auto1 <= second_imag[31:8];
    if (slot[0]) begin
      cross_re <= (first_real[32:31] == 2'b01) ? 24'sh7fffff : first_real[31:8];
      cross_im <= (first_imag[32:31] == 2'b01) ? 24'sh7fffff : first_imag[31:8];
    end
  end

  // average one value a cycle: G00, G11, Re G01, Im G01
  reg  signed [24:0] line_value;
  reg  signed [24:0] stored_value;
  reg  signed [24:0] step;
  reg  signed [24:0] previous;
  reg  signed [25:0] scaled;
  reg  signed [24:0] base;
  reg         [23:0] average_auto0;
  reg  signed [23:0] average_cross_re;

  wire signed [26:0] average_total;
  wire        [23:0] averaged;

  always @(*) begin
    if (slot[0]) begin
      line_value   = {1'b0, auto0};
      stored_value = {1'b0, auto_rdata[23:0]};
    end else if (slot[1]) begin
      line_value   = {1'b0, auto1};
      stored_value = {1'b0, auto_rdata[47:24]};
    end else if (slot[2]) begin
      line_value   = {cross_re[23], cross_re};
      stored_value = {cross_rdata[23], cross_rdata[23:0]};
    end else begin
      line_value   = {cross_im[23], cross_im};
      stored_value = {cross_rdata[47], cross_rdata[47:24]};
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

  // write each word in the cycle that forms its second value
  always @(posedge clk) begin
    if (slot[2]) begin
      average_auto0 <= averaged;
    end
    if (slot[0]) begin
      average_cross_re <= averaged;
    end
  end

  assign auto_wdata  = {averaged, average_auto0};
  assign cross_wdata = {averaged, average_cross_re};

  // Sum the rows, keeping the used bits. Row 0 and row 1 come two cycles apart, and each imaginary
  // part waits a cycle behind its real part.
  reg  signed [21:0] row_imag_held;

  wire signed [33:0] row_real;
  wire signed [33:0] row_imag;

  assign row_real = first_real + second_real;
  assign row_imag = first_imag + second_imag;

  always @(posedge clk) begin
    row_imag_held <= row_imag[33:12];
  end

  // update one drive value a cycle: D0 re, D0 im, D1 re, D1 im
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
    if (slot[3]) begin
      old_drive <= drive_rdata[15:0];
      row       <= row_real[33:12];
    end else if (slot[0]) begin
      old_drive <= drive_rdata[31:16];
      row       <= row_imag_held;
    end else if (slot[1]) begin
      old_drive <= drive_rdata[47:32];
      row       <= row_real[33:12];
    end else begin
      old_drive <= drive_rdata[63:48];
      row       <= row_imag_held;
    end
    drive_step <= row >>> gain;
    kept_drive <= old_drive;
  end

  // add the rounded step
  always @(posedge clk) begin
    drive_total <= $signed({kept_drive, 1'b1}) + drive_step;
  end

  // saturate
  assign drive_overflow = (drive_total[22:16] != {7{drive_total[22]}});
  assign updated        = drive_overflow ? {drive_total[22], {15{~drive_total[22]}}} : drive_total[16:1];

  always @(posedge clk) begin
    if (slot[2]) begin
      new_drive0_re <= updated;
    end
    if (slot[3]) begin
      new_drive0_im <= updated;
    end
    if (slot[0]) begin
      new_drive1_re <= updated;
    end
    if (slot[1]) begin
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
    if (slot[1] & line_zero) begin
      part_re = rotated0_re;
      part_im = rotated1_re;
    end else if (slot[1]) begin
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
    word_re <= scaled_re;
    word_im <= scaled_im;
  end

  assign work_wdata = {{8{word_re[23]}}, word_re, {8{word_im[23]}}, word_im};

  // Sum the channel powers in one adder, power0 and power1 in consecutive cycles. The drive sum
  // keeps a carry bit that saturates the output.
  reg         [24:0] drive_line;
  reg         [32:0] drive_sum;
  reg                accumulate_second;

  wire        [31:0] channel_total;

  assign channel_total = (accumulate_second ? power1 : power0) + (accumulate_second ? auto1 : auto0);
  assign power_drive   = drive_sum[32] ? 32'hffffffff : drive_sum[31:0];

  always @(posedge clk) begin
    drive_line <= row_real[32:8];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_second <= 1'b0;
      power0            <= 32'd0;
      power1            <= 32'd0;
      drive_sum         <= 33'd0;
    end else begin
      accumulate_second <= accumulate_channels;
      if (line_begin) begin
        power0 <= 32'd0;
        power1 <= 32'd0;
      end else if (accumulate_channels) begin
        power0 <= channel_total;
      end else if (accumulate_second) begin
        power1 <= channel_total;
      end
      if (synth_begin) begin
        drive_sum <= 33'd0;
      end else if (accumulate_drive) begin
        drive_sum <= drive_sum + drive_line;
      end
    end
  end

endmodule
