// Pass sequencer
module sequencer (
  input  wire        core_clk_i,
  input  wire        pass_clk,
  input  wire        core_rst_i_n,
  input  wire [11:0] sample_gray,
  input  wire        conv_rst_core,
  input  wire        ctrl_run,
  input  wire        ctrl_restart_zero,
  input  wire [7:0]  drive_offset,
  input  wire [31:0] random_seed,
  input  wire [31:0] power_high,
  input  wire [31:0] power_low,
  input  wire [31:0] drive_high,
  input  wire [3:0]  abort_frames,
  input  wire        abort_clear,
  input  wire        abort_req,
  input  wire        fault_any,
  input  wire        parser_pending,
  input  wire        host_busy,
  input  wire        register_update,
  input  wire        table_req,
  input  wire        window_done,
  input  wire        ola_head_done,
  input  wire        head_first_write,
  input  wire        ola_tail_done,
  input  wire        ring_clear_done,
  input  wire        fft_done,
  input  wire [3:0]  fft_exponent,
  input  wire        line_done,
  input  wire        synth_done,
  input  wire        drive_clear_done,
  input  wire [31:0] power0,
  input  wire [31:0] power1,
  input  wire [31:0] power_drive,
  output reg         fft_en,
  output reg         work_en,
  output reg         mac_en,
  output reg         lane_en,
  output reg         fio_en,
  output reg         parser_en,
  output reg         host_en,
  output reg         pass_en,
  output reg         sine_en,
  output reg  [1:0]  work_owner,
  output reg         table_owner,
  output reg         table_grant,
  output wire [5:0]  store_grant,
  output reg         window_start,
  output reg         ola_head_start,
  output reg         ola_overwrite,
  output reg         ola_tail_start,
  output reg         ring_clear_start,
  output reg         fft_start,
  output reg         fft_inverse,
  output reg         line_start,
  output reg         synth_start,
  output reg         drive_clear_start,
  output reg         frame_parity,
  output reg  [8:0]  frame_base,
  output reg  [31:0] seed_now,
  output reg  [31:0] seed_old,
  output wire        aborted,
  output reg         first_pass,
  output reg  [3:0]  fwd_exponent,
  output reg  [3:0]  inv_exponent,
  output reg         dac_mute,
  output reg         fault_overrun,
  output reg         fault_late,
  output wire        fault_abort_req,
  output wire        fault_power_high,
  output wire        fault_power_low,
  output wire        fault_drive_high,
  output reg         status_running,
  output reg         status_drive_ready,
  output reg         drive_ready,
  output reg         status_aborted,
  output reg         status_fault,
  output reg  [15:0] pass_count,
  output wire [31:0] pass_cycles,
  output wire [3:0]  pass_step
);

  localparam STEP_IDLE    = 4'd0;
  localparam STEP_WINDOW  = 4'd1;
  localparam STEP_FORWARD = 4'd2;
  localparam STEP_LINE    = 4'd3;
  localparam STEP_SYNTH   = 4'd4;
  localparam STEP_INVERSE = 4'd5;
  localparam STEP_HEAD    = 4'd6;
  localparam STEP_TAIL    = 4'd7;
  localparam STEP_CLEAR   = 4'd8;
  localparam STEP_ZERO    = 4'd9;

  localparam PHASE_SETUP = 2'd0;
  localparam PHASE_START = 2'd1;
  localparam PHASE_RUN   = 2'd2;
  localparam PHASE_DRAIN = 2'd3;

  localparam [31:0] LFSR_TAPS = 32'h80200003;

  reg  [3:0]  step;
  reg  [1:0]  phase;
  reg  [1:0]  drain;
  reg  [3:0]  step_next;
  reg  [1:0]  phase_next;
  reg  [3:0]  step_follow;
  reg  [3:0]  step_pick;
  reg         step_done;
  wire        keeps_grant;

  wire [11:0] sample_count;
  wire        count_changed;
  wire        view_valid;
  wire        frame_next;
  wire        frame_end;
  reg  [11:0] frame_count;
  reg  [11:0] elapsed;
  reg         frame_taken;
  reg         tail_due;
  reg         head_late;

  reg         run_last;
  reg         conv_rst_last;
  reg         loop_last;
  wire        loop_on;
  wire        loop_start;
  wire        loop_break;
  wire        abort_start;
  wire        abort_state;
  wire        edge_step;
  wire        wait_step;
  reg         pass_frozen;

  reg         clear_needed;
  reg         zero_needed;
  reg         frame_pending;
  reg         tail_pending;
  reg         tail_follows;
  reg         skip_since_load;
  wire        synth_load;
  wire        in_pass;
  wire        pass_busy;
  wire        frame_accept;
  wire        frame_skip;
  wire        pass_end;

  reg         timing_pass;
  reg  [15:0] cycles_run;
  reg  [15:0] cycles_last;

  reg  [31:0] seed_prev;
  reg         seed_stepping;
  reg  [7:0]  seed_steps;

  wire        starting;
  wire        fft_steps;
  wire        fio_steps;
  wire        lane_steps;
  wire        grant_steps;
  wire        drive_ready_next;
  reg         grant_drive;
  reg         grant_ref;
  reg         grant_frf0;
  reg         grant_frf1;
  reg         grant_auto;
  reg         grant_cross;

  // Follow the sample count
  frame_detect u_frame_detect (
    .clk           (core_clk_i),
    .rst_n         (core_rst_i_n),
    .sample_gray   (sample_gray),
    .conv_rst_core (conv_rst_core),
    .restart       (loop_start),
    .sample_count  (sample_count),
    .count_changed (count_changed),
    .view_valid    (view_valid),
    .frame_next    (frame_next),
    .frame_end     (frame_end)
  );

  // Judge the abort limits
  abort_monitor u_abort_monitor (
    .clk              (core_clk_i),
    .pass_clk         (pass_clk),
    .rst_n            (core_rst_i_n),
    .abort_req        (abort_req),
    .enable           (loop_on),
    .evaluate         (line_done & (step == STEP_LINE) & (phase == PHASE_RUN) & ~pass_frozen),
    .abort_clear      (abort_clear),
    .run_start        (loop_start),
    .synth_load       (synth_load),
    .power0           (power0),
    .power1           (power1),
    .power_drive      (power_drive),
    .power_high       (power_high),
    .power_low        (power_low),
    .drive_high       (drive_high),
    .abort_frames     (abort_frames),
    .aborted          (abort_state),
    .abort_start      (abort_start),
    .fault_abort_req  (fault_abort_req),
    .fault_power_high (fault_power_high),
    .fault_power_low  (fault_power_low),
    .fault_drive_high (fault_drive_high)
  );

  // Loop start and break events
  assign loop_on    = ctrl_run & ~abort_state;
  assign loop_start = loop_on & ~loop_last;
  assign loop_break = (run_last & ~ctrl_run) | (conv_rst_core & ~conv_rst_last) | abort_start;

  // Load the edge registers and frame_taken only when one of them can change, so that their clock stops while waiting
  assign edge_step = (ctrl_run != run_last) | (conv_rst_core != conv_rst_last) | (loop_on != loop_last) |
                     frame_end | frame_taken;

  always @(posedge core_clk_i or negedge core_rst_i_n) begin
    if (!core_rst_i_n) begin
      run_last      <= 1'b0;
      conv_rst_last <= 1'b0;
      loop_last     <= 1'b0;
    end else if (edge_step) begin
      run_last      <= ctrl_run;
      conv_rst_last <= conv_rst_core;
      loop_last     <= loop_on;
    end
  end

  // Count samples since frame end
  // elapsed loads only with a new sample or a new frame count, so its clock stops between samples. The load after a
  // frame accept is needed because the converter may pause exactly at the frame end, and elapsed would then keep the
  // previous frame's count until the next sample.
  always @(posedge core_clk_i or negedge core_rst_i_n) begin
    if (!core_rst_i_n) begin
      elapsed     <= 12'd0;
      frame_taken <= 1'b0;
      tail_due    <= 1'b0;
    end else begin
      if (edge_step) begin
        frame_taken <= frame_accept;
      end
      if (count_changed | frame_taken) begin
        elapsed <= sample_count - frame_count;
      end
      tail_due <= view_valid & (elapsed >= {4'd0, drive_offset});
    end
  end

  // Judge a late head only in the head step, so the register holds 0 while its clock stops
  always @(posedge pass_clk or negedge core_rst_i_n) begin
    if (!core_rst_i_n) begin
      head_late <= 1'b0;
    end else begin
      head_late <= (step_next == STEP_HEAD) & view_valid & (elapsed > {4'd0, drive_offset});
    end
  end

  // Select the step's done
  always @(*) begin
    case (step)
      STEP_WINDOW:  step_done = window_done;
      STEP_FORWARD: step_done = fft_done;
      STEP_LINE:    step_done = line_done;
      STEP_SYNTH:   step_done = synth_done;
      STEP_INVERSE: step_done = fft_done;
      STEP_HEAD:    step_done = ola_head_done;
      STEP_TAIL:    step_done = ola_tail_done;
      STEP_CLEAR:   step_done = ring_clear_done;
      STEP_ZERO:    step_done = drive_clear_done;
      default:      step_done = 1'b0;
    endcase
  end

  // Pick the step after the drain
  // A break ends the pass after its current step, and an aborted or frozen pass ends after the line pass.
  always @(*) begin
    case (step)
      STEP_WINDOW:  step_follow = clear_needed ? STEP_IDLE : STEP_FORWARD;
      STEP_FORWARD: step_follow = clear_needed ? STEP_IDLE : STEP_LINE;
      STEP_LINE:    step_follow = (clear_needed | aborted) ? STEP_IDLE : STEP_SYNTH;
      STEP_SYNTH:   step_follow = (clear_needed | aborted) ? STEP_IDLE : STEP_INVERSE;
      STEP_INVERSE: step_follow = (clear_needed | aborted) ? STEP_IDLE : STEP_HEAD;
      default:      step_follow = STEP_IDLE;
    endcase
  end

  // Pick the work between passes, most urgent first
  always @(*) begin
    if (clear_needed) begin
      step_pick = STEP_CLEAR;
    end else if (zero_needed) begin
      step_pick = STEP_ZERO;
    end else if (tail_pending && tail_due) begin
      step_pick = STEP_TAIL;
    end else if (frame_pending) begin
      step_pick = STEP_WINDOW;
    end else begin
      step_pick = STEP_IDLE;
    end
  end

  // Hold the grant while a host table request is open, so that a frame end or a drive clear waits
  // for its acknowledge. The tail and the ring clear keep the grant and may start.
  assign keeps_grant = (step_pick == STEP_IDLE) | (step_pick == STEP_TAIL) | (step_pick == STEP_CLEAR);

  // Step through setup, start, run and drain
  always @(*) begin
    step_next  = step;
    phase_next = phase;
    if (step == STEP_IDLE) begin
      step_next  = (table_req & ~keeps_grant) ? STEP_IDLE : step_pick;
      phase_next = PHASE_SETUP;
    end else begin
      case (phase)
        PHASE_SETUP: begin
          phase_next = PHASE_START;
        end
        PHASE_START: begin
          phase_next = PHASE_RUN;
        end
        PHASE_RUN: begin
          if (step_done) begin
            phase_next = PHASE_DRAIN;
          end
        end
        default: begin
          if (drain == 2'd3) begin
            step_next  = step_follow;
            phase_next = PHASE_SETUP;
          end
        end
      endcase
    end
  end

  // Load the wait state only while a step runs or a request, break, start or frame end is in flight
  // Between these events step_next stays at idle, so the step, the requests and the engine enables all hold, and one
  // enable gate stops their clock while the engine waits.
  assign wait_step = (step != STEP_IDLE) | clear_needed | zero_needed | (tail_pending & tail_due) | frame_pending |
                     loop_break | loop_start | frame_end | abort_clear;

  // Hold the enables four cycles after done, so a unit's last store reaches its macro and its done clears
  always @(posedge core_clk_i or negedge core_rst_i_n) begin
    if (!core_rst_i_n) begin
      step <= STEP_IDLE;
    end else if (wait_step) begin
      step <= step_next;
    end
  end

  // Step the phases on the pass clock, because they rest at setup and 0 while the sequencer waits
  always @(posedge pass_clk or negedge core_rst_i_n) begin
    if (!core_rst_i_n) begin
      phase <= PHASE_SETUP;
      drain <= 2'd0;
    end else begin
      phase <= phase_next;
      if (phase == PHASE_DRAIN) begin
        drain <= drain + 2'd1;
      end else begin
        drain <= 2'd0;
      end
    end
  end

  assign pass_step = step;

  // Accept a frame end, or skip it while a pass or the previous tail is open
  assign in_pass      = (step >= STEP_WINDOW) & (step <= STEP_HEAD);
  assign pass_busy    = in_pass | frame_pending | tail_pending | (step == STEP_TAIL);
  assign frame_accept = frame_end & ctrl_run & ~pass_busy;
  assign frame_skip   = frame_end & ctrl_run & pass_busy;
  assign pass_end     = in_pass & (phase == PHASE_DRAIN) & (drain == 2'd3) & (step_follow == STEP_IDLE);

  always @(posedge pass_clk or negedge core_rst_i_n) begin
    if (!core_rst_i_n) begin
      frame_count   <= 12'd0;
      frame_parity  <= 1'b0;
      frame_base    <= 9'd0;
      fault_overrun <= 1'b0;
    end else begin
      fault_overrun <= frame_skip;
      if (frame_accept) begin
        frame_count  <= sample_count;
        frame_parity <= ~sample_count[8];
        frame_base   <= {sample_count[8], 8'd0};
      end
    end
  end

  always @(posedge core_clk_i or negedge core_rst_i_n) begin
    if (!core_rst_i_n) begin
      frame_pending <= 1'b0;
    end else if (wait_step) begin
      frame_pending <= ~(loop_break | loop_start | (step_next == STEP_WINDOW)) & (frame_accept | frame_pending);
    end
  end

  // Freeze a pass that started while aborted, or that a start overtook
  // Such a pass belongs to the run before the start, so it ends after its line pass, changes neither D nor the
  // averages and is not judged, even if ABORT_CLEAR comes while it runs.
  always @(posedge pass_clk or negedge core_rst_i_n) begin
    if (!core_rst_i_n) begin
      pass_frozen <= 1'b0;
    end else if ((step == STEP_IDLE) && (step_next == STEP_WINDOW)) begin
      pass_frozen <= abort_state | loop_start;
    end else if (pass_end) begin
      pass_frozen <= 1'b0;
    end else if (loop_start && in_pass) begin
      pass_frozen <= 1'b1;
    end
  end

  assign aborted = abort_state | pass_frozen;

  // Mark the first line pass of a run, which replaces the averages
  // A frozen or aborted line pass leaves the averages alone, so the mark stays for the next pass.
  always @(posedge pass_clk or negedge core_rst_i_n) begin
    if (!core_rst_i_n) begin
      first_pass <= 1'b0;
    end else if (loop_start) begin
      first_pass <= 1'b1;
    end else if (line_start && !aborted) begin
      first_pass <= 1'b0;
    end
  end

  // Request ring and drive clears
  // The requests are written as set and clear terms with no held branch, so that synthesis gives them the enable of
  // the wait state and not one of their own.
  always @(posedge core_clk_i or negedge core_rst_i_n) begin
    if (!core_rst_i_n) begin
      clear_needed <= 1'b1;
      zero_needed  <= 1'b0;
    end else if (wait_step) begin
      clear_needed <= loop_break | (clear_needed & ~((step == STEP_CLEAR) & (phase == PHASE_START)));
      zero_needed  <= (abort_clear & abort_state & ctrl_restart_zero) |
                      (zero_needed & ~((step == STEP_ZERO) & (phase == PHASE_START)));
    end
  end

  // Track the tail and head mode
  always @(posedge core_clk_i or negedge core_rst_i_n) begin
    if (!core_rst_i_n) begin
      tail_pending <= 1'b0;
      tail_follows <= 1'b0;
    end else if (wait_step) begin
      tail_pending <= ~loop_break & (((step == STEP_HEAD) & (phase == PHASE_RUN) & step_done & ~clear_needed) |
                                     (tail_pending & (step_next != STEP_TAIL)));
      tail_follows <= ~(loop_break | clear_needed | frame_skip) &
                      (((step == STEP_TAIL) & (phase == PHASE_RUN) & step_done) |
                       (tail_follows & ~((step == STEP_IDLE) & (step_next == STEP_WINDOW))));
    end
  end

  // Note a skipped frame until the next window load, whose head then overwrites
  // The tail of the frame before a skipped one may still complete after the skip and set tail_follows, but the tail
  // just before the next head, that of the skipped frame, is never written. A skip in the cycle of a window load
  // belongs to the load after it.
  always @(posedge core_clk_i or negedge core_rst_i_n) begin
    if (!core_rst_i_n) begin
      skip_since_load <= 1'b0;
    end else begin
      skip_since_load <= frame_skip | (skip_since_load & ~((step == STEP_IDLE) & (step_next == STEP_WINDOW)));
    end
  end

  always @(posedge pass_clk or negedge core_rst_i_n) begin
    if (!core_rst_i_n) begin
      ola_overwrite <= 1'b1;
    end else if ((step == STEP_IDLE) && (step_next == STEP_WINDOW)) begin
      ola_overwrite <= ~tail_follows | skip_since_load;
    end
  end

  // Mark the synthesis load of a pass, which the drive power limit needs before it judges
  assign synth_load = wait_step & (step == STEP_LINE) & (step_next == STEP_SYNTH);

  assign starting = (phase == PHASE_SETUP) & (phase_next == PHASE_START);

  // Decode the next step for the enables
  assign fft_steps   = (step_next == STEP_FORWARD) | (step_next == STEP_INVERSE);
  assign fio_steps   = (step_next == STEP_WINDOW) | (step_next == STEP_HEAD) | (step_next == STEP_TAIL) |
                       (step_next == STEP_CLEAR);
  assign lane_steps  = (step_next == STEP_LINE) | (step_next == STEP_SYNTH) | (step_next == STEP_ZERO);
  assign grant_steps = (step_next == STEP_IDLE) | (step_next == STEP_TAIL) | (step_next == STEP_CLEAR);

  // Register the root gate enables with the step state
  // A host table access opens mac_clk for the stores alone, so lane_en keeps the lane's branch shut then. Open every
  // root gate while core reset is held, so each gated register also clears at a clock edge. A simulation that starts
  // with the reset pin already low sees no falling edge, and would otherwise leave them random.
  always @(posedge core_clk_i or negedge core_rst_i_n) begin
    if (!core_rst_i_n) begin
      mac_en    <= 1'b1;
      parser_en <= 1'b1;
      host_en   <= 1'b1;
    end else begin
      mac_en    <= lane_steps | table_req;
      parser_en <= parser_pending;
      host_en   <= host_busy;
    end
  end

  // Register the engine enables with the wait state, because they follow step_next alone
  always @(posedge core_clk_i or negedge core_rst_i_n) begin
    if (!core_rst_i_n) begin
      fft_en  <= 1'b1;
      work_en <= 1'b1;
      lane_en <= 1'b1;
      fio_en  <= 1'b1;
      sine_en <= 1'b1;
    end else if (wait_step) begin
      fft_en  <= fft_steps;
      work_en <= ((step_next >= STEP_WINDOW) & (step_next <= STEP_HEAD)) | (step_next == STEP_TAIL);
      lane_en <= lane_steps;
      fio_en  <= fio_steps;
      sine_en <= fft_steps | fio_steps | lane_steps;
    end
  end

  // Open the pass clock a cycle ahead of every event that moves its registers
  // A pass or task opens it through step_next, a frame end through frame_next, a start through the register write
  // or ABORT_CLEAR that causes it, and a drive clear through zero_needed. The window load leaves the wait state only
  // after an accepted frame end, and timing_pass stays high from that frame end on. The seed steps need no term of
  // their own, because the inverse transform or the ring clear that follows the synthesis load outlasts them.
  always @(posedge core_clk_i or negedge core_rst_i_n) begin
    if (!core_rst_i_n) begin
      pass_en <= 1'b1;
    end else begin
      pass_en <= (step_next != STEP_IDLE) | timing_pass | zero_needed | register_update |
                 (ctrl_run & (frame_next | frame_end));
    end
  end

  // Register the owners and start pulses on the pass clock
  always @(posedge pass_clk or negedge core_rst_i_n) begin
    if (!core_rst_i_n) begin
      work_owner        <= 2'd0;
      table_owner       <= 1'b0;
      fft_inverse       <= 1'b0;
      window_start      <= 1'b0;
      fft_start         <= 1'b0;
      line_start        <= 1'b0;
      synth_start       <= 1'b0;
      ola_head_start    <= 1'b0;
      ola_tail_start    <= 1'b0;
      ring_clear_start  <= 1'b0;
      drive_clear_start <= 1'b0;
    end else begin
      fft_inverse <= (step_next == STEP_INVERSE);
      table_owner <= fft_steps;
      case (step_next)
        STEP_FORWARD: work_owner <= 2'd1;
        STEP_INVERSE: work_owner <= 2'd1;
        STEP_LINE:    work_owner <= 2'd2;
        STEP_SYNTH:   work_owner <= 2'd2;
        default:      work_owner <= 2'd0;
      endcase
      window_start      <= (step == STEP_WINDOW) & starting;
      fft_start         <= ((step == STEP_FORWARD) | (step == STEP_INVERSE)) & starting;
      line_start        <= (step == STEP_LINE) & starting;
      synth_start       <= (step == STEP_SYNTH) & starting;
      ola_head_start    <= (step == STEP_HEAD) & starting;
      ola_tail_start    <= (step == STEP_TAIL) & starting;
      ring_clear_start  <= (step == STEP_CLEAR) & starting;
      drive_clear_start <= (step == STEP_ZERO) & starting;
    end
  end

  // Register one grant for each store and one for the parser
  // Each copy is placed beside its store, so that no one register drives six stores. The keep attribute stops
  // synthesis from merging the copies.
  (* keep *)
  always @(posedge pass_clk or negedge core_rst_i_n) begin
    if (!core_rst_i_n) begin
      table_grant <= 1'b0;
      grant_drive <= 1'b0;
      grant_ref   <= 1'b0;
      grant_frf0  <= 1'b0;
      grant_frf1  <= 1'b0;
      grant_auto  <= 1'b0;
      grant_cross <= 1'b0;
    end else begin
      table_grant <= grant_steps;
      grant_drive <= grant_steps;
      grant_ref   <= grant_steps;
      grant_frf0  <= grant_steps;
      grant_frf1  <= grant_steps;
      grant_auto  <= grant_steps;
      grant_cross <= grant_steps;
    end
  end

  assign store_grant = {grant_cross, grant_auto, grant_frf1, grant_frf0, grant_ref, grant_drive};

  // Keep the seeds of frames f, f-1 and f-2
  // After the synthesis load the seeds move back a frame, and the next seed takes 256 LFSR steps, one a cycle.
  always @(posedge pass_clk or negedge core_rst_i_n) begin
    if (!core_rst_i_n) begin
      seed_now      <= 32'd0;
      seed_prev     <= 32'd0;
      seed_old      <= 32'd0;
      seed_stepping <= 1'b0;
      seed_steps    <= 8'd0;
    end else if (loop_start) begin
      seed_now      <= random_seed;
      seed_prev     <= 32'd0;
      seed_old      <= 32'd0;
      seed_stepping <= 1'b0;
      seed_steps    <= 8'd0;
    end else if ((step == STEP_SYNTH) && (phase == PHASE_RUN) && step_done) begin
      seed_old      <= seed_prev;
      seed_prev     <= seed_now;
      seed_stepping <= 1'b1;
      seed_steps    <= 8'd0;
    end else if (seed_stepping) begin
      seed_now   <= (seed_now >> 1) ^ (seed_now[0] ? LFSR_TAPS : 32'd0);
      seed_steps <= seed_steps + 8'd1;
      if (seed_steps == 8'd255) begin
        seed_stepping <= 1'b0;
      end
    end
  end

  // Keep the last block exponents
  always @(posedge pass_clk or negedge core_rst_i_n) begin
    if (!core_rst_i_n) begin
      fwd_exponent <= 4'd0;
      inv_exponent <= 4'd0;
    end else if ((phase == PHASE_RUN) && step_done) begin
      if (step == STEP_FORWARD) begin
        fwd_exponent <= fft_exponent;
      end
      if (step == STEP_INVERSE) begin
        inv_exponent <= fft_exponent;
      end
    end
  end

  // Count pass cycles from the accepted frame end to head done
  always @(posedge pass_clk or negedge core_rst_i_n) begin
    if (!core_rst_i_n) begin
      timing_pass <= 1'b0;
      cycles_run  <= 16'd0;
      cycles_last <= 16'd0;
    end else begin
      if (frame_accept) begin
        timing_pass <= 1'b1;
        cycles_run  <= 16'd1;
      end else if (timing_pass && (cycles_run != 16'hffff)) begin
        cycles_run <= cycles_run + 16'd1;
      end
      if ((step == STEP_HEAD) && (phase == PHASE_RUN) && step_done) begin
        timing_pass <= 1'b0;
        cycles_last <= cycles_run;
      end else if (pass_end) begin
        timing_pass <= 1'b0;
      end
    end
  end

  assign pass_cycles = {16'd0, cycles_last};

  // Count the passes
  always @(posedge pass_clk or negedge core_rst_i_n) begin
    if (!core_rst_i_n) begin
      pass_count <= 16'd0;
    end else if (pass_end) begin
      pass_count <= pass_count + 16'd1;
    end
  end

  // Late drive and status
  always @(posedge core_clk_i or negedge core_rst_i_n) begin
    if (!core_rst_i_n) begin
      fault_late     <= 1'b0;
      dac_mute       <= 1'b1;
      status_running <= 1'b0;
      status_aborted <= 1'b0;
      status_fault   <= 1'b0;
    end else begin
      fault_late     <= (step == STEP_HEAD) & head_first_write & head_late;
      dac_mute       <= clear_needed | (step == STEP_CLEAR) | ~ctrl_run | abort_state | conv_rst_core;
      status_running <= ctrl_run & ~abort_state & ~conv_rst_core;
      status_aborted <= abort_state;
      status_fault   <= fault_any;
    end
  end

  // Keep status_drive_ready for the pin alone, with a copy for the STATUS register
  // The pin has a 4.0 ns output budget, so its register drives nothing else. A head that runs on after a break does
  // not set it, because its drive is muted and cleared from the ring.
  assign drive_ready_next = (loop_break | window_start) ? 1'b0 :
                            (((step == STEP_HEAD) & head_first_write & ~clear_needed) ? 1'b1 : drive_ready);

  (* keep *)
  always @(posedge core_clk_i or negedge core_rst_i_n) begin
    if (!core_rst_i_n) begin
      status_drive_ready <= 1'b0;
      drive_ready        <= 1'b0;
    end else begin
      status_drive_ready <= drive_ready_next;
      drive_ready        <= drive_ready_next;
    end
  end

  // Check the pass clock
  // Every register on pass_clk keeps its value in a cycle whose edge the gate stops, because none of the events that
  // move them comes in such a cycle. The check is armed at the first edge in reset, which clears its random start.
  reg pass_check_armed = 1'b0;

  always @(posedge core_clk_i) begin
    if (!core_rst_i_n) begin
      pass_check_armed <= 1'b1;
    end
  end

  always @(posedge core_clk_i) begin
    if (pass_check_armed & core_rst_i_n) begin
      assert (pass_en | ((step == STEP_IDLE) & (step_next != STEP_WINDOW) & (step_next != STEP_ZERO) &
                         ~seed_stepping & ~timing_pass & ~frame_accept & ~frame_skip & ~fault_overrun &
                         ~loop_start & ~(loop_last & ~loop_on)))
        else $error("sequencer: a pass clock register moves while pass_clk is stopped (step %0d)", step);
      assert (wait_step | ((step_next == STEP_IDLE) & ~(fft_en | work_en | lane_en | fio_en | sine_en)))
        else $error("sequencer: a wait state register would move while wait_step is low");
    end
  end

endmodule
