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

  // hold gain and shift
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

  // Register the slot strobes and operand selects
  // They are taken a cycle ahead from the scheduler's next state. One register for every use of a slot
  // would drive up to about 450 loads, so each group has its own copy, which enables or selects at most
  // 64 register bits. The keep attribute stops synthesis from merging the copies, which have the same input.
  reg        hold_first;
  reg        select_add_first;
  reg        select_add_second;
  reg        select_minuend;
  reg        select_subtrahend;
  reg        capture_x0;
  reg        capture_x1;
  reg        capture_cos;
  reg        capture_sin;
  reg        capture_rotation0;
  reg        capture_rotation1;
  reg        capture_error;
  reg        capture_cross;
  reg        element_first;
  reg  [3:0] value_slot;
  reg  [3:0] value_slot_low;
  reg  [3:0] stored_slot;
  reg  [3:0] stored_slot_low;
  reg  [3:0] write_slot;
  reg  [3:0] drive_write_slot;
  reg  [2:0] drive_slot;

  // one select set for each operand word, because a shared select would drive about 200 loads
  reg  [4:0] select_first_u;
  reg  [4:0] select_second_u;
  reg  [3:0] select_imag_u;
  reg  [3:0] select_first_v;
  reg  [3:0] select_second_v;
  reg  [3:0] select_imag_v;
  reg        use_phasor;
  reg        use_spectra;
  reg        use_power;

  wire       line_x0;
  wire       line_spectra;
  wire       line_frf0;
  wire       line_frf1;
  wire       line_error;
  wire       any_phasor;
  wire       synth_power;

  assign line_x0      = next_line_mode & next_phase[0];
  assign line_spectra = next_line_mode & next_phase[2];
  assign line_frf0    = next_line_mode & next_phase[3];
  assign line_frf1    = next_line_mode & next_phase[1];
  assign line_error   = next_line_mode & (next_phase[1] | next_phase[3]);
  assign any_phasor   = (next_line_mode | next_synth_mode) & next_phase[0];
  assign synth_power  = next_synth_mode & next_phase[1];

  (* keep *)
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_first        <= 1'b0;
      select_add_first  <= 1'b0;
      select_add_second <= 1'b0;
      select_minuend    <= 1'b0;
      select_subtrahend <= 1'b0;
      capture_x0        <= 1'b0;
      capture_x1        <= 1'b0;
      capture_cos       <= 1'b0;
      capture_sin       <= 1'b0;
      capture_rotation0 <= 1'b0;
      capture_rotation1 <= 1'b0;
      capture_error     <= 1'b0;
      capture_cross     <= 1'b0;
      element_first     <= 1'b0;
      value_slot        <= 4'd0;
      value_slot_low    <= 4'd0;
      stored_slot       <= 4'd0;
      stored_slot_low   <= 4'd0;
      write_slot        <= 4'd0;
      drive_write_slot  <= 4'd0;
      drive_slot        <= 3'd0;
      select_first_u    <= 5'd0;
      select_second_u   <= 5'd0;
      select_imag_u     <= 4'd0;
      select_first_v    <= 4'd0;
      select_second_v   <= 4'd0;
      select_imag_v     <= 4'd0;
      use_phasor        <= 1'b0;
      use_spectra       <= 1'b0;
      use_power         <= 1'b0;
    end else begin
      hold_first        <= next_phase[3];
      select_add_first  <= next_phase[1];
      select_add_second <= next_phase[1];
      select_minuend    <= next_phase[1];
      select_subtrahend <= next_phase[1];
      capture_x0        <= next_phase[2];
      capture_x1        <= next_phase[3];
      capture_cos       <= next_phase[0];
      capture_sin       <= next_phase[1];
      capture_rotation0 <= (next_line_mode & next_phase[3]) | (next_synth_mode & next_phase[1]);
      capture_rotation1 <= (next_line_mode & next_phase[3]) | (next_synth_mode & next_phase[1]);
      capture_error     <= next_line_mode & next_phase[1];
      capture_cross     <= next_line_mode & next_phase[1];
      element_first     <= next_phase[0];
      value_slot        <= next_phase;
      value_slot_low    <= next_phase;
      stored_slot       <= next_phase;
      stored_slot_low   <= next_phase;
      write_slot        <= next_phase;
      drive_write_slot  <= next_phase;
      drive_slot        <= next_phase[2:0];
      select_first_u    <= {next_synth_mode, line_frf1, line_frf0, line_spectra, line_x0};
      select_second_u   <= {next_synth_mode, line_frf1, line_frf0, line_spectra, line_x0};
      select_imag_u     <= {next_synth_mode, line_frf1, line_frf0, line_x0 | line_spectra};
      select_first_v    <= {synth_power, line_error, line_spectra, any_phasor};
      select_second_v   <= {synth_power, line_error, line_spectra, any_phasor};
      select_imag_v     <= {synth_power, line_error, line_spectra, any_phasor};
      use_phasor        <= any_phasor;
      use_spectra       <= line_spectra;
      use_power         <= synth_power;
    end
  end

  // Separate the two channels, X0 in the first cycle and X1 in the second
  // Z[512-k] stays on work_rdata for both, and Z[k] is held.
  reg  signed [23:0] first_re;
  reg  signed [23:0] first_im;
  reg  signed [24:0] sum_re;
  reg  signed [24:0] sum_im;

  wire signed [23:0] work_re;
  wire signed [23:0] work_im;
  wire signed [23:0] add_first;
  wire signed [23:0] add_second;
  wire signed [23:0] minuend;
  wire signed [23:0] subtrahend;

  assign work_re    = work_rdata[55:32];
  assign work_im    = work_rdata[23:0];
  assign add_first  = select_add_first ? first_im : first_re;
  assign add_second = select_add_second ? work_im : work_re;
  assign minuend    = select_minuend ? work_re : first_im;
  assign subtrahend = select_subtrahend ? first_re : work_im;

  always @(posedge clk) begin
    if (hold_first) begin
      first_re <= work_re;
      first_im <= work_im;
    end
  end

  always @(posedge clk) begin
    sum_re <= add_first + add_second;
    sum_im <= minuend - subtrahend;
  end

  // align to the line scale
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
    if (capture_x0) begin
      x0_re <= aligned_re;
      x0_im <= aligned_im;
    end
    if (capture_x1) begin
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
    if (capture_cos) begin
      cos_q <= table_rounded[17:2];
    end
    if (capture_sin) begin
      sin_q <= table_rounded[17:2];
    end
  end

  // Select and register the multiplier operands
  // The select and the partial products then fall in different cycles. These registers also take the values
  // that come down from the back-end stores and errors.
  reg  signed [15:0] error0_re;
  reg  signed [15:0] error0_im;
  reg  signed [15:0] error1_re;
  reg  signed [15:0] error1_im;
  reg         [31:0] first_u;
  reg         [31:0] first_u_imag;
  reg         [31:0] second_u;
  reg         [31:0] imag_u;
  reg         [15:0] first_v_one;
  reg         [15:0] first_v_two;
  reg         [15:0] first_v_negative;
  reg         [7:0]  first_real_negative;
  reg         [7:0]  first_imag_negative;
  reg         [15:0] second_v_one;
  reg         [15:0] second_v_two;
  reg         [15:0] second_v_negative;
  reg         [15:0] imag_v_one;
  reg         [15:0] imag_v_two;
  reg         [15:0] imag_v_negative;
  reg                round_rotation;
  reg                round_spectra;
  reg                round_first;

  wire        [13:0] rounding;
  wire        [13:0] rounding_first;
  wire               subtract_real;
  wire               subtract_imag;
  wire        [31:0] first_u_next;
  wire        [31:0] first_v;
  wire        [31:0] second_v;
  wire        [31:0] imag_v;
  wire        [15:0] first_v_one_next;
  wire        [15:0] first_v_two_next;
  wire        [15:0] first_v_negative_next;
  wire        [15:0] second_v_one_next;
  wire        [15:0] second_v_two_next;
  wire        [15:0] second_v_negative_next;
  wire        [15:0] imag_v_one_next;
  wire        [15:0] imag_v_two_next;
  wire        [15:0] imag_v_negative_next;

  assign rounding       = {round_rotation, 5'd0, round_spectra, 7'd0};
  assign rounding_first = {round_rotation, 5'd0, round_first, 7'd0};
  assign subtract_real  = ~use_spectra & ~use_power;
  assign subtract_imag  = use_spectra;

  assign first_u_next = ({32{select_first_u[0]}} & {x0_im, x0_re}) |
                        ({32{select_first_u[1]}} & {x1_im, x1_re}) |
                        ({32{select_first_u[2]}} & frf0_rdata[31:0]) |
                        ({32{select_first_u[3]}} & frf1_rdata[31:0]) |
                        ({32{select_first_u[4]}} & drive_rdata[31:0]);
  assign first_v      = ({32{select_first_v[0]}} & {sin_q, cos_q}) |
                        ({32{select_first_v[1]}} & {x0_im, x0_re}) |
                        ({32{select_first_v[2]}} & {error0_im, error0_re}) |
                        ({32{select_first_v[3]}} & drive_rdata[31:0]);
  assign second_v     = ({32{select_second_v[0]}} & {sin_q, cos_q}) |
                        ({32{select_second_v[1]}} & {x0_im, x0_re}) |
                        ({32{select_second_v[2]}} & {error1_im, error1_re}) |
                        ({32{select_second_v[3]}} & drive_rdata[63:32]);
  assign imag_v       = ({32{select_imag_v[0]}} & {sin_q, cos_q}) |
                        ({32{select_imag_v[1]}} & {x1_re, x1_im}) |
                        ({32{select_imag_v[2]}} & {error1_im, error1_re}) |
                        ({32{select_imag_v[3]}} & drive_rdata[63:32]);

  // Recode each multiplier half into its Booth digits before the register
  // Digits 7 to 0 belong to bits 15 to 0 of the operand and digits 15 to 8 to bits 31 to 16. Each half feeds two
  // dot products, so it is recoded once here and the product cycle starts from the digit registers.
  genvar half;
  generate
    for (half = 0; half < 2; half = half + 1) begin : recode
      booth_recoder #(.WIDTH(16), .SIGNED(1)) u_first_v (
        .coefficient    (first_v[16*half+15:16*half]),
        .digit_one      (first_v_one_next[8*half+7:8*half]),
        .digit_two      (first_v_two_next[8*half+7:8*half]),
        .digit_negative (first_v_negative_next[8*half+7:8*half])
      );

      booth_recoder #(.WIDTH(16), .SIGNED(1)) u_second_v (
        .coefficient    (second_v[16*half+15:16*half]),
        .digit_one      (second_v_one_next[8*half+7:8*half]),
        .digit_two      (second_v_two_next[8*half+7:8*half]),
        .digit_negative (second_v_negative_next[8*half+7:8*half])
      );

      booth_recoder #(.WIDTH(16), .SIGNED(1)) u_imag_v (
        .coefficient    (imag_v[16*half+15:16*half]),
        .digit_one      (imag_v_one_next[8*half+7:8*half]),
        .digit_two      (imag_v_two_next[8*half+7:8*half]),
        .digit_negative (imag_v_negative_next[8*half+7:8*half])
      );
    end
  endgenerate

  // Subtract by negating the digits of the second multiplier
  // Both halves of first_v are read unchanged by one dot product and negated by the other, so the negated digit
  // signs of first_v have registers of their own. The upper half of second_v is read by u_second_real alone, so its
  // register holds the negated signs.
  always @(posedge clk) begin
    first_real_negative <= first_v_negative_next[15:8] ^ {8{subtract_real}};
    first_imag_negative <= first_v_negative_next[7:0] ^ {8{subtract_imag}};
  end

  // The imaginary first product reads its own copy of first_u, so that one register does not drive the rows of
  // two dot products. The keep attribute stops synthesis from merging the copies, which have the same input.
  (* keep *)
  always @(posedge clk) begin
    first_u      <= first_u_next;
    first_u_imag <= first_u_next;
  end

  always @(posedge clk) begin
    second_u          <= ({32{select_second_u[0]}} & {x1_im, x1_re}) |
                         ({32{select_second_u[1]}} & {x0_im, x0_re}) |
                         ({32{select_second_u[2]}} & frf0_rdata[63:32]) |
                         ({32{select_second_u[3]}} & frf1_rdata[63:32]) |
                         ({32{select_second_u[4]}} & drive_rdata[63:32]);
    imag_u            <= ({32{select_imag_u[0]}} & {x1_im, x1_re}) |
                         ({32{select_imag_u[1]}} & frf0_rdata[63:32]) |
                         ({32{select_imag_u[2]}} & frf1_rdata[63:32]) |
                         ({32{select_imag_u[3]}} & drive_rdata[63:32]);
    first_v_one       <= first_v_one_next;
    first_v_two       <= first_v_two_next;
    first_v_negative  <= first_v_negative_next;
    second_v_one      <= second_v_one_next;
    second_v_two      <= second_v_two_next;
    second_v_negative <= {second_v_negative_next[15:8] ^ {8{subtract_real}}, second_v_negative_next[7:0]};
    imag_v_one        <= imag_v_one_next;
    imag_v_two        <= imag_v_two_next;
    imag_v_negative   <= imag_v_negative_next;
    round_rotation    <= use_phasor;
    round_spectra     <= use_spectra;
    round_first       <= use_spectra | use_power;
  end

  // Form the products
  // The rounding half of each result is added in the carry-save trees, 2^13 for the rotations and 2^7 for
  // the line spectra. The drive power rounds the sum of the two real results, so its 2^7 goes into the
  // first one alone.
  wire signed [32:0] first_real;
  wire signed [32:0] first_imag;
  wire signed [32:0] second_real;
  wire signed [32:0] second_imag;

  dot_product u_first_real (
    .clk       (clk),
    .a0        (first_u[15:0]),
    .one0      (first_v_one[7:0]),
    .two0      (first_v_two[7:0]),
    .negative0 (first_v_negative[7:0]),
    .a1        (first_u[31:16]),
    .one1      (first_v_one[15:8]),
    .two1      (first_v_two[15:8]),
    .negative1 (first_real_negative),
    .rounding  (rounding_first),
    .sum       (first_real)
  );

  dot_product u_first_imag (
    .clk       (clk),
    .a0        (first_u_imag[15:0]),
    .one0      (first_v_one[15:8]),
    .two0      (first_v_two[15:8]),
    .negative0 (first_v_negative[15:8]),
    .a1        (first_u_imag[31:16]),
    .one1      (first_v_one[7:0]),
    .two1      (first_v_two[7:0]),
    .negative1 (first_imag_negative),
    .rounding  (rounding),
    .sum       (first_imag)
  );

  dot_product u_second_real (
    .clk       (clk),
    .a0        (second_u[15:0]),
    .one0      (second_v_one[7:0]),
    .two0      (second_v_two[7:0]),
    .negative0 (second_v_negative[7:0]),
    .a1        (second_u[31:16]),
    .one1      (second_v_one[15:8]),
    .two1      (second_v_two[15:8]),
    .negative1 (second_v_negative[15:8]),
    .rounding  (rounding),
    .sum       (second_real)
  );

  dot_product u_second_imag (
    .clk       (clk),
    .a0        (imag_u[15:0]),
    .one0      (imag_v_one[15:8]),
    .two0      (imag_v_two[15:8]),
    .negative0 (imag_v_negative[15:8]),
    .a1        (imag_u[31:16]),
    .one1      (imag_v_one[7:0]),
    .two1      (imag_v_two[7:0]),
    .negative1 (imag_v_negative[7:0]),
    .rounding  (rounding),
    .sum       (second_imag)
  );

  // take the rotations
  reg  signed [17:0] rotated0_re;
  reg  signed [17:0] rotated0_im;
  reg  signed [17:0] rotated1_re;
  reg  signed [17:0] rotated1_im;

  always @(posedge clk) begin
    if (capture_rotation0) begin
      rotated0_re <= first_real[31:14];
      rotated0_im <= first_imag[31:14];
    end
    if (capture_rotation1) begin
      rotated1_re <= second_real[31:14];
      rotated1_im <= second_imag[31:14];
    end
  end

  // form both errors at once, subtracting in one cycle and saturating in the next
  reg  signed [18:0] difference0_re;
  reg  signed [18:0] difference0_im;
  reg  signed [18:0] difference1_re;
  reg  signed [18:0] difference1_im;

  wire signed [15:0] saturated0_re;
  wire signed [15:0] saturated0_im;
  wire signed [15:0] saturated1_re;
  wire signed [15:0] saturated1_im;

  always @(posedge clk) begin
    difference0_re <= $signed(ref_rdata[15:0]) - rotated0_re;
    difference0_im <= $signed(ref_rdata[31:16]) - rotated0_im;
    difference1_re <= $signed(ref_rdata[47:32]) - rotated1_re;
    difference1_im <= $signed(ref_rdata[63:48]) - rotated1_im;
  end

  error_saturate u_error0_re (.difference(difference0_re), .error(saturated0_re));
  error_saturate u_error0_im (.difference(difference0_im), .error(saturated0_im));
  error_saturate u_error1_re (.difference(difference1_re), .error(saturated1_re));
  error_saturate u_error1_im (.difference(difference1_im), .error(saturated1_im));

  always @(posedge clk) begin
    if (capture_error) begin
      error0_re <= saturated0_re;
      error0_im <= saturated0_im;
      error1_re <= saturated1_re;
      error1_im <= saturated1_im;
    end
  end

  // Take the line spectra, saturating the cross terms
  // G00 goes to the averaging as it comes, and the others follow in the next three cycles.
  wire        [23:0] auto0;
  reg         [23:0] auto1;
  reg  signed [23:0] cross_re;
  reg  signed [23:0] cross_im;

  assign auto0 = second_real[31:8];

  always @(posedge clk) begin
    auto1 <= second_imag[31:8];
    if (capture_cross) begin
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

  // The slots are one-hot, so the line and stored values are selected through one AND-OR each and not a chain of
  // priorities. The low bits take their selects from a copy, which halves the load on each select.
  always @(*) begin
    line_value[24:12] = ({13{value_slot[1]}} & {1'b0, auto0[23:12]}) |
                        ({13{value_slot[2]}} & {1'b0, auto1[23:12]}) |
                        ({13{value_slot[3]}} & {cross_re[23], cross_re[23:12]}) |
                        ({13{value_slot[0]}} & {cross_im[23], cross_im[23:12]});
    line_value[11:0]  = ({12{value_slot_low[1]}} & auto0[11:0]) |
                        ({12{value_slot_low[2]}} & auto1[11:0]) |
                        ({12{value_slot_low[3]}} & cross_re[11:0]) |
                        ({12{value_slot_low[0]}} & cross_im[11:0]);
  end

  always @(*) begin
    stored_value[24:12] = ({13{stored_slot[1]}} & {1'b0, auto_rdata[23:12]}) |
                          ({13{stored_slot[2]}} & {1'b0, auto_rdata[47:36]}) |
                          ({13{stored_slot[3]}} & {cross_rdata[23], cross_rdata[23:12]}) |
                          ({13{stored_slot[0]}} & {cross_rdata[47], cross_rdata[47:36]});
    stored_value[11:0]  = ({12{stored_slot_low[1]}} & auto_rdata[11:0]) |
                          ({12{stored_slot_low[2]}} & auto_rdata[35:24]) |
                          ({12{stored_slot_low[3]}} & cross_rdata[11:0]) |
                          ({12{stored_slot_low[0]}} & cross_rdata[35:24]);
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
    if (write_slot[3]) begin
      average_auto0 <= averaged;
    end
    if (write_slot[1]) begin
      average_cross_re <= averaged;
    end
  end

  assign auto_wdata  = {averaged, average_auto0};
  assign cross_wdata = {averaged, average_cross_re};

  // Sum and register the rows
  // The drive update that follows is placed beside the drive store. Row 0 and row 1 come two cycles apart,
  // and each imaginary part waits a cycle behind its real part.
  reg  signed [21:0] row_real_held;
  reg  signed [21:0] row_imag_next;
  reg  signed [21:0] row_imag_held;

  wire signed [33:0] row_real;
  wire signed [33:0] row_imag;

  assign row_real = first_real + second_real;
  assign row_imag = first_imag + second_imag;

  always @(posedge clk) begin
    row_real_held <= row_real[33:12];
    row_imag_next <= row_imag[33:12];
    row_imag_held <= row_imag_next;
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
    if (drive_slot[0]) begin
      old_drive <= drive_rdata[31:16];
      row       <= row_imag_held;
    end else if (drive_slot[1]) begin
      old_drive <= drive_rdata[47:32];
      row       <= row_real_held;
    end else if (drive_slot[2]) begin
      old_drive <= drive_rdata[63:48];
      row       <= row_imag_held;
    end else begin
      old_drive <= drive_rdata[15:0];
      row       <= row_real_held;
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

  // The drive words take their enables from their own copy of the write slots, so that the clock gate that
  // synthesis infers for an enable clocks the registers of one store only.
  always @(posedge clk) begin
    if (drive_write_slot[2]) begin
      new_drive0_re <= updated;
    end
    if (drive_write_slot[3]) begin
      new_drive0_im <= updated;
    end
    if (drive_write_slot[0]) begin
      new_drive1_re <= updated;
    end
    if (drive_write_slot[1]) begin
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
    if (element_first & line_zero) begin
      part_re = rotated0_re;
      part_im = rotated1_re;
    end else if (element_first) begin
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

  // Sum the line powers
  // Each channel's line value is taken into one register and added in the next cycle, power0 and power1 in
  // consecutive cycles. The drive sum keeps a carry bit that saturates the output.
  reg         [23:0] channel_line;
  reg         [24:0] drive_line;
  reg         [32:0] drive_sum;
  reg                accumulate_first;
  reg                accumulate_second;

  assign power_drive = drive_sum[32] ? 32'hffffffff : drive_sum[31:0];

  always @(posedge clk) begin
    channel_line <= accumulate_channels ? auto0 : auto1;
    drive_line   <= row_real[32:8];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_first  <= 1'b0;
      accumulate_second <= 1'b0;
      power0            <= 32'd0;
      power1            <= 32'd0;
      drive_sum         <= 33'd0;
    end else begin
      accumulate_first  <= accumulate_channels;
      accumulate_second <= accumulate_first;
      if (line_begin) begin
        power0 <= 32'd0;
        power1 <= 32'd0;
      end else if (accumulate_first) begin
        power0 <= power0 + channel_line;
      end else if (accumulate_second) begin
        power1 <= power1 + channel_line;
      end
      if (synth_begin) begin
        drive_sum <= 33'd0;
      end else if (accumulate_drive) begin
        drive_sum <= drive_sum + drive_line;
      end
    end
  end

endmodule
