// Rhodesite-VCE shaker control engine
module rhodesite_vce (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        host_clk,
  input  wire        host_rst_n,
  input  wire        conv_clk,
  input  wire        conv_rst_n,
  input  wire        adc_drdy,
  input  wire [23:0] adc_data0,
  input  wire [23:0] adc_data1,
  output wire        dac_load,
  output wire [15:0] dac_data0,
  output wire [15:0] dac_data1,
  input  wire [31:0] s_axis_tdata,
  input  wire        s_axis_tvalid,
  input  wire        s_axis_tlast,
  output wire        s_axis_tready,
  output wire [31:0] m_axis_tdata,
  output wire        m_axis_tvalid,
  output wire        m_axis_tlast,
  input  wire        m_axis_tready,
  input  wire        abort_req,
  output wire        status_running,
  output wire        status_drive_ready,
  output wire        status_aborted,
  output wire        status_fault,
  input  wire        scan_clk,
  input  wire        scan_mode,
  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // Clocks and resets
  wire        core_clk_i;
  wire        conv_clk_i;
  wire        host_clk_i;
  wire        core_rst_i_n;
  wire        conv_rst_i_n;
  wire        host_rst_i_n;
  wire        fft_clk;
  wire        work_clk;
  wire        mac_clk;
  wire        lane_clk;
  wire        fio_clk;
  wire        parser_clk;
  wire        host_core_clk;
  wire        pass_clk;
  wire        sine_clk;
  wire        conv_rst_core;
  wire        host_rst_core;
  wire        core_rst_host;
  wire        core_live_host;
  wire        core_rst_conv;
  wire        fft_en;
  wire        work_en;
  wire        mac_en;
  wire        lane_en;
  wire        fio_en;
  wire        parser_en;
  wire        host_en;
  wire        pass_en;
  wire        sine_en;

  // Registers and status
  wire        ctrl_run;
  wire [1:0]  ctrl_profile;
  wire        ctrl_hold;
  wire        ctrl_restart_zero;
  wire [7:0]  drive_offset;
  wire        offset_toggle;
  wire [3:0]  averaging_shift;
  wire [3:0]  loop_gain;
  wire [31:0] random_seed;
  wire [31:0] power_high;
  wire [31:0] power_low;
  wire [31:0] drive_high;
  wire [3:0]  abort_frames;
  wire        abort_clear;
  wire        fault_any;
  wire        parser_pending;
  wire        host_busy;
  wire        register_update;
  wire        drive_ready;
  wire [3:0]  pass_step;
  wire [15:0] pass_count;
  wire [31:0] pass_cycles;
  wire [3:0]  fwd_exponent;
  wire [3:0]  inv_exponent;
  wire        fault_overrun;
  wire        fault_late;
  wire        fault_abort_req;
  wire        fault_power_high;
  wire        fault_power_low;
  wire        fault_drive_high;

  // Pass control
  wire [11:0] sample_gray;
  wire        dac_mute;
  wire        aborted;
  wire        first_pass;
  wire [1:0]  work_owner;
  wire        table_owner;
  wire        table_grant;
  wire [5:0]  store_grant;
  wire        window_start;
  wire        window_done;
  wire        ola_head_start;
  wire        ola_overwrite;
  wire        ola_head_done;
  wire        head_first_write;
  wire        ola_tail_start;
  wire        ola_tail_done;
  wire        ring_clear_start;
  wire        ring_clear_done;
  wire        fft_start;
  wire        fft_inverse;
  wire        fft_done;
  wire [3:0]  fft_exponent;
  wire        line_start;
  wire        line_done;
  wire        synth_start;
  wire        synth_done;
  wire        drive_clear_start;
  wire        drive_clear_done;
  wire        frame_parity;
  wire [8:0]  frame_base;
  wire [31:0] seed_now;
  wire [31:0] seed_old;
  wire [31:0] power0;
  wire [31:0] power1;
  wire [31:0] power_drive;

  // Host table port
  wire        table_req;
  wire        table_we;
  wire [2:0]  table_sel;
  wire [7:0]  table_line;
  wire [63:0] table_wdata;
  wire        table_ack;
  wire [63:0] table_rdata;

  // Working store and cosine table
  wire        fio_work_en;
  wire        fio_work_we;
  wire [8:0]  fio_work_addr;
  wire [63:0] fio_work_wdata;
  wire        fft_work_en;
  wire        fft_work_we;
  wire [8:0]  fft_work_addr;
  wire [63:0] fft_work_wdata;
  wire        mac_work_en;
  wire        mac_work_we;
  wire [8:0]  mac_work_addr;
  wire [63:0] mac_work_wdata;
  wire [63:0] work_rdata;
  wire [9:0]  fio_phase;
  wire [9:0]  fft_phase;
  wire [9:0]  mac_phase;
  wire [9:0]  table_a_phase;
  wire [17:0] table_a_value;
  wire [17:0] table_b_value;

  // Rings
  wire        ring_adc0_a_en;
  wire        ring_adc0_a_we;
  wire [8:0]  ring_adc0_a_addr;
  wire [31:0] ring_adc0_a_wdata;
  wire        ring_adc1_a_en;
  wire        ring_adc1_a_we;
  wire [8:0]  ring_adc1_a_addr;
  wire [31:0] ring_adc1_a_wdata;
  wire        ring_dac_a_en;
  wire        ring_dac_a_we;
  wire [8:0]  ring_dac_a_addr;
  wire [31:0] ring_dac_a_wdata;
  wire [31:0] ring_dac_a_rdata;
  wire        ring_adc0_b_en;
  wire        ring_adc0_b_we;
  wire [8:0]  ring_adc0_b_addr;
  wire [31:0] ring_adc0_b_wdata;
  wire [31:0] ring_adc0_b_rdata;
  wire        ring_adc1_b_en;
  wire        ring_adc1_b_we;
  wire [8:0]  ring_adc1_b_addr;
  wire [31:0] ring_adc1_b_wdata;
  wire [31:0] ring_adc1_b_rdata;
  wire        ring_dac_b_en;
  wire        ring_dac_b_we;
  wire [8:0]  ring_dac_b_addr;
  wire [31:0] ring_dac_b_wdata;
  wire [31:0] ring_dac_b_rdata;

  // Scan chains are stitched by the flow
  assign scan_out = 8'd0;

  clock_reset u_clock_reset (
    .core_clk      (core_clk),
    .conv_clk      (conv_clk),
    .host_clk      (host_clk),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .core_rst_n    (core_rst_n),
    .conv_rst_n    (conv_rst_n),
    .host_rst_n    (host_rst_n),
    .fft_en        (fft_en),
    .work_en       (work_en),
    .mac_en        (mac_en),
    .lane_en       (lane_en),
    .fio_en        (fio_en),
    .parser_en     (parser_en),
    .host_en       (host_en),
    .pass_en       (pass_en),
    .sine_en       (sine_en),
    .core_clk_i    (core_clk_i),
    .conv_clk_i    (conv_clk_i),
    .host_clk_i    (host_clk_i),
    .core_rst_i_n  (core_rst_i_n),
    .conv_rst_i_n  (conv_rst_i_n),
    .host_rst_i_n  (host_rst_i_n),
    .fft_clk       (fft_clk),
    .work_clk      (work_clk),
    .mac_clk       (mac_clk),
    .lane_clk      (lane_clk),
    .fio_clk       (fio_clk),
    .parser_clk    (parser_clk),
    .host_core_clk (host_core_clk),
    .pass_clk      (pass_clk),
    .sine_clk      (sine_clk),
    .conv_rst_core (conv_rst_core),
    .host_rst_core (host_rst_core),
    .core_rst_host (core_rst_host),
    .core_rst_conv (core_rst_conv),
    .core_live_host (core_live_host)
  );

  conv_if u_conv_if (
    .clk               (conv_clk_i),
    .rst_n             (conv_rst_i_n),
    .adc_drdy          (adc_drdy),
    .adc_data0         (adc_data0),
    .adc_data1         (adc_data1),
    .dac_load          (dac_load),
    .dac_data0         (dac_data0),
    .dac_data1         (dac_data1),
    .ring_adc0_a_en    (ring_adc0_a_en),
    .ring_adc0_a_we    (ring_adc0_a_we),
    .ring_adc0_a_addr  (ring_adc0_a_addr),
    .ring_adc0_a_wdata (ring_adc0_a_wdata),
    .ring_adc1_a_en    (ring_adc1_a_en),
    .ring_adc1_a_we    (ring_adc1_a_we),
    .ring_adc1_a_addr  (ring_adc1_a_addr),
    .ring_adc1_a_wdata (ring_adc1_a_wdata),
    .ring_dac_a_en     (ring_dac_a_en),
    .ring_dac_a_we     (ring_dac_a_we),
    .ring_dac_a_addr   (ring_dac_a_addr),
    .ring_dac_a_wdata  (ring_dac_a_wdata),
    .ring_dac_a_rdata  (ring_dac_a_rdata),
    .sample_gray       (sample_gray),
    .dac_mute          (dac_mute),
    .drive_offset      (drive_offset),
    .offset_toggle     (offset_toggle),
    .core_rst_conv     (core_rst_conv)
  );

  host_if u_host_if (
    .host_clk           (host_clk_i),
    .host_rst_n         (host_rst_i_n),
    .core_rst_host      (core_rst_host),
    .core_live_host     (core_live_host),
    .core_clk           (core_clk_i),
    .core_rst_n         (core_rst_i_n),
    .host_rst_core      (host_rst_core),
    .parser_clk         (parser_clk),
    .parser_en          (parser_en),
    .parser_pending     (parser_pending),
    .host_core_clk      (host_core_clk),
    .host_en            (host_en),
    .host_busy          (host_busy),
    .register_update    (register_update),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tready      (s_axis_tready),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tready      (m_axis_tready),
    .table_grant        (table_grant),
    .table_req          (table_req),
    .table_we           (table_we),
    .table_sel          (table_sel),
    .table_line         (table_line),
    .table_wdata        (table_wdata),
    .table_ack          (table_ack),
    .table_rdata        (table_rdata),
    .ctrl_run           (ctrl_run),
    .ctrl_profile       (ctrl_profile),
    .ctrl_hold          (ctrl_hold),
    .ctrl_restart_zero  (ctrl_restart_zero),
    .drive_offset       (drive_offset),
    .offset_toggle      (offset_toggle),
    .averaging_shift    (averaging_shift),
    .loop_gain          (loop_gain),
    .random_seed        (random_seed),
    .power_high         (power_high),
    .power_low          (power_low),
    .drive_high         (drive_high),
    .abort_frames       (abort_frames),
    .abort_clear        (abort_clear),
    .fault_any          (fault_any),
    .status_running     (status_running),
    .status_drive_ready (drive_ready),
    .status_aborted     (status_aborted),
    .status_fault       (status_fault),
    .pass_step          (pass_step),
    .pass_count         (pass_count),
    .pass_cycles        (pass_cycles),
    .power0             (power0),
    .power1             (power1),
    .power_drive        (power_drive),
    .fwd_exponent       (fwd_exponent),
    .inv_exponent       (inv_exponent),
    .fault_overrun      (fault_overrun),
    .fault_late         (fault_late),
    .fault_abort_req    (fault_abort_req),
    .fault_power_high   (fault_power_high),
    .fault_power_low    (fault_power_low),
    .fault_drive_high   (fault_drive_high)
  );

  sequencer u_sequencer (
    .core_clk_i         (core_clk_i),
    .pass_clk           (pass_clk),
    .core_rst_i_n       (core_rst_i_n),
    .sample_gray        (sample_gray),
    .conv_rst_core      (conv_rst_core),
    .ctrl_run           (ctrl_run),
    .ctrl_restart_zero  (ctrl_restart_zero),
    .drive_offset       (drive_offset),
    .random_seed        (random_seed),
    .power_high         (power_high),
    .power_low          (power_low),
    .drive_high         (drive_high),
    .abort_frames       (abort_frames),
    .abort_clear        (abort_clear),
    .abort_req          (abort_req),
    .fault_any          (fault_any),
    .parser_pending     (parser_pending),
    .host_busy          (host_busy),
    .register_update    (register_update),
    .table_req          (table_req),
    .window_done        (window_done),
    .ola_head_done      (ola_head_done),
    .head_first_write   (head_first_write),
    .ola_tail_done      (ola_tail_done),
    .ring_clear_done    (ring_clear_done),
    .fft_done           (fft_done),
    .fft_exponent       (fft_exponent),
    .line_done          (line_done),
    .synth_done         (synth_done),
    .drive_clear_done   (drive_clear_done),
    .power0             (power0),
    .power1             (power1),
    .power_drive        (power_drive),
    .fft_en             (fft_en),
    .work_en            (work_en),
    .mac_en             (mac_en),
    .lane_en            (lane_en),
    .fio_en             (fio_en),
    .parser_en          (parser_en),
    .host_en            (host_en),
    .pass_en            (pass_en),
    .sine_en            (sine_en),
    .work_owner         (work_owner),
    .table_owner        (table_owner),
    .table_grant        (table_grant),
    .store_grant        (store_grant),
    .window_start       (window_start),
    .ola_head_start     (ola_head_start),
    .ola_overwrite      (ola_overwrite),
    .ola_tail_start     (ola_tail_start),
    .ring_clear_start   (ring_clear_start),
    .fft_start          (fft_start),
    .fft_inverse        (fft_inverse),
    .line_start         (line_start),
    .synth_start        (synth_start),
    .drive_clear_start  (drive_clear_start),
    .frame_parity       (frame_parity),
    .frame_base         (frame_base),
    .seed_now           (seed_now),
    .seed_old           (seed_old),
    .aborted            (aborted),
    .first_pass         (first_pass),
    .fwd_exponent       (fwd_exponent),
    .inv_exponent       (inv_exponent),
    .dac_mute           (dac_mute),
    .fault_overrun      (fault_overrun),
    .fault_late         (fault_late),
    .fault_abort_req    (fault_abort_req),
    .fault_power_high   (fault_power_high),
    .fault_power_low    (fault_power_low),
    .fault_drive_high   (fault_drive_high),
    .status_running     (status_running),
    .status_drive_ready (status_drive_ready),
    .drive_ready        (drive_ready),
    .status_aborted     (status_aborted),
    .status_fault       (status_fault),
    .pass_count         (pass_count),
    .pass_cycles        (pass_cycles),
    .pass_step          (pass_step)
  );

  // The head of frame f and the window of frame f start in the same ring slot, (256f + 256) mod 512
  frame_io u_frame_io (
    .clk               (fio_clk),
    .rst_n             (core_rst_i_n),
    .profile           (ctrl_profile),
    .frame_base        (frame_base),
    .head_base         (frame_base),
    .window_start      (window_start),
    .window_done       (window_done),
    .ola_head_start    (ola_head_start),
    .ola_overwrite     (ola_overwrite),
    .ola_head_done     (ola_head_done),
    .head_first_write  (head_first_write),
    .head_write        (),
    .head_write_slot   (),
    .ola_tail_start    (ola_tail_start),
    .ola_tail_done     (ola_tail_done),
    .ring_clear_start  (ring_clear_start),
    .ring_clear_done   (ring_clear_done),
    .fft_exponent      (fft_exponent),
    .fio_work_en       (fio_work_en),
    .fio_work_we       (fio_work_we),
    .fio_work_addr     (fio_work_addr),
    .fio_work_wdata    (fio_work_wdata),
    .work_rdata        (work_rdata),
    .fio_phase         (fio_phase),
    .table_a_value     (table_a_value),
    .ring_adc0_b_en    (ring_adc0_b_en),
    .ring_adc0_b_we    (ring_adc0_b_we),
    .ring_adc0_b_addr  (ring_adc0_b_addr),
    .ring_adc0_b_wdata (ring_adc0_b_wdata),
    .ring_adc0_b_rdata (ring_adc0_b_rdata),
    .ring_adc1_b_en    (ring_adc1_b_en),
    .ring_adc1_b_we    (ring_adc1_b_we),
    .ring_adc1_b_addr  (ring_adc1_b_addr),
    .ring_adc1_b_wdata (ring_adc1_b_wdata),
    .ring_adc1_b_rdata (ring_adc1_b_rdata),
    .ring_dac_b_en     (ring_dac_b_en),
    .ring_dac_b_we     (ring_dac_b_we),
    .ring_dac_b_addr   (ring_dac_b_addr),
    .ring_dac_b_wdata  (ring_dac_b_wdata),
    .ring_dac_b_rdata  (ring_dac_b_rdata)
  );

  work_store u_work_store (
    .clk            (work_clk),
    .rst_n          (core_rst_i_n),
    .work_owner     (work_owner),
    .fio_work_en    (fio_work_en),
    .fio_work_we    (fio_work_we),
    .fio_work_addr  (fio_work_addr),
    .fio_work_wdata (fio_work_wdata),
    .fft_work_en    (fft_work_en),
    .fft_work_we    (fft_work_we),
    .fft_work_addr  (fft_work_addr),
    .fft_work_wdata (fft_work_wdata),
    .mac_work_en    (mac_work_en),
    .mac_work_we    (mac_work_we),
    .mac_work_addr  (mac_work_addr),
    .mac_work_wdata (mac_work_wdata),
    .work_rdata     (work_rdata)
  );

  fft_engine u_fft_engine (
    .clk            (fft_clk),
    .rst_n          (core_rst_i_n),
    .fft_start      (fft_start),
    .fft_inverse    (fft_inverse),
    .fft_done       (fft_done),
    .fft_exponent   (fft_exponent),
    .fft_work_en    (fft_work_en),
    .fft_work_we    (fft_work_we),
    .fft_work_addr  (fft_work_addr),
    .fft_work_wdata (fft_work_wdata),
    .work_rdata     (work_rdata),
    .fft_phase      (fft_phase),
    .table_a_value  (table_a_value)
  );

  // Port A serves the FFT during transforms and frame_io otherwise
  assign table_a_phase = table_owner ? fft_phase : fio_phase;

  sine_table u_sine_table (
    .clk      (sine_clk),
    .rst_n    (core_rst_i_n),
    .a_enable (fft_en | fio_en),
    .a_phase  (table_a_phase),
    .a_value  (table_a_value),
    .b_enable (lane_en),
    .b_phase  (mac_phase),
    .b_value  (table_b_value)
  );

  mac_array u_mac_array (
    .clk               (mac_clk),
    .lane_clk          (lane_clk),
    .rst_n             (core_rst_i_n),
    .line_start        (line_start),
    .synth_start       (synth_start),
    .drive_clear_start (drive_clear_start),
    .line_done         (line_done),
    .synth_done        (synth_done),
    .drive_clear_done  (drive_clear_done),
    .profile           (ctrl_profile),
    .hold              (ctrl_hold),
    .aborted           (aborted),
    .first_pass        (first_pass),
    .averaging_shift   (averaging_shift),
    .loop_gain         (loop_gain),
    .drive_offset      (drive_offset),
    .frame_parity      (frame_parity),
    .seed_now          (seed_now),
    .seed_old          (seed_old),
    .fft_exponent      (fft_exponent),
    .mac_work_en       (mac_work_en),
    .mac_work_we       (mac_work_we),
    .mac_work_addr     (mac_work_addr),
    .mac_work_wdata    (mac_work_wdata),
    .work_rdata        (work_rdata),
    .mac_phase         (mac_phase),
    .table_b_value     (table_b_value),
    .table_grant       (store_grant),
    .table_req         (table_req),
    .table_we          (table_we),
    .table_sel         (table_sel),
    .table_line        (table_line),
    .table_wdata       (table_wdata),
    .table_ack         (table_ack),
    .table_rdata       (table_rdata),
    .power0            (power0),
    .power1            (power1),
    .power_drive       (power_drive)
  );

  // Check the root gate enables
  // A unit may reach a store only while its branch is open. Once the sequencer has been idle for a cycle, the engine
  // branches and the sine table must be shut, and mac_clk, parser_clk and host_core_clk may only run for the host
  // traffic that opened them. The pass clock may stay open while waiting only for the short events that open it.
  reg  [1:0]  idle_age;
  wire        waiting;
  reg         table_req_last;
  reg         parser_pending_last;
  reg  [2:0]  host_quiet;
  reg  [1:0]  host_open_waiting;
  reg  [8:0]  pass_open_waiting;
  reg         gate_check_settled;
  reg         gate_check_armed = 1'b0;

  always @(posedge core_clk_i or negedge core_rst_i_n) begin
    if (!core_rst_i_n) begin
      idle_age            <= 2'd0;
      table_req_last      <= 1'b0;
      parser_pending_last <= 1'b0;
      host_quiet          <= 3'd0;
      host_open_waiting   <= 2'd0;
      pass_open_waiting   <= 9'd0;
      gate_check_settled  <= 1'b0;
    end else begin
      idle_age            <= (pass_step != 4'd0) ? 2'd0 : ((idle_age == 2'd3) ? 2'd3 : idle_age + 2'd1);
      table_req_last      <= table_req;
      parser_pending_last <= parser_pending;
      host_quiet          <= (parser_pending | parser_en | table_req | host_rst_core) ? 3'd0 :
                             ((host_quiet == 3'd7) ? 3'd7 : host_quiet + 3'd1);
      host_open_waiting   <= {host_open_waiting[0], waiting & host_en};
      pass_open_waiting   <= (waiting & pass_en) ? pass_open_waiting + {8'd0, pass_open_waiting != 9'd511} : 9'd0;
      gate_check_settled  <= 1'b1;
    end
  end

  assign waiting = (pass_step == 4'd0) & (idle_age != 2'd0);

  always @(posedge core_clk_i) begin
    if (gate_check_armed & gate_check_settled & core_rst_i_n) begin
      assert (~fft_work_en | (fft_en & work_en))
        else $error("rhodesite_vce: fft_engine reaches the working store with fft_en %b, work_en %b", fft_en, work_en);
      assert (~fio_work_en | (fio_en & work_en))
        else $error("rhodesite_vce: frame_io reaches the working store with fio_en %b, work_en %b", fio_en, work_en);
      assert (~mac_work_en | (lane_en & mac_en & work_en))
        else $error("rhodesite_vce: mac_array reaches the working store with lane_en %b, mac_en %b, work_en %b",
                    lane_en, mac_en, work_en);
      assert (~(ring_adc0_b_en | ring_adc1_b_en | ring_dac_b_en) | fio_en)
        else $error("rhodesite_vce: a ring port B access with fio_en low");
      assert (~lane_en | mac_en)
        else $error("rhodesite_vce: lane_clk runs without mac_clk");
      assert (~(fft_en | fio_en | lane_en) | sine_en)
        else $error("rhodesite_vce: a sine table port loads with sine_en low (fft %b, fio %b, lane %b)",
                    fft_en, fio_en, lane_en);
      assert (~(parser_en | table_req | register_update) | host_en)
        else $error("rhodesite_vce: a host side strobe with host_en low (parser %b, table %b, register %b)",
                    parser_en, table_req, register_update);
      assert (~waiting | ~(fft_en | work_en | fio_en | lane_en | sine_en))
        else $error("rhodesite_vce: engine branch open while the sequencer waits (fft %b, work %b, fio %b, lane %b, sine %b)",
                    fft_en, work_en, fio_en, lane_en, sine_en);
      assert (~waiting | ~mac_en | table_req_last)
        else $error("rhodesite_vce: mac_en high while the sequencer waits without a table request");
      assert (~parser_en | parser_pending_last)
        else $error("rhodesite_vce: parser_en high without a pending packet");
      // An input word opens host_core_clk two cycles before the parser sees it, so the check looks back that far.
      // A host reset that tears the write pointer can open it for a few cycles without a word.
      assert (~host_open_waiting[1] | (host_quiet < 3'd5))
        else $error("rhodesite_vce: host_core_clk open while the sequencer waits without host traffic");
      assert (pass_open_waiting < 9'd300)
        else $error("rhodesite_vce: pass_clk open for 300 cycles while the sequencer waits");
    end
  end

  // Arm the check at the first edge in reset, which clears the enables' random start state
  always @(posedge core_clk_i) begin
    if (!core_rst_i_n) begin
      gate_check_armed <= 1'b1;
    end
  end

  // Rings: port A on the converter clock, port B on the frame_io branch
  sram_2p_512x32 u_ring_adc0 (
    .a_clk   (conv_clk_i),
    .a_rst_n (conv_rst_i_n),
    .a_en    (ring_adc0_a_en),
    .a_we    (ring_adc0_a_we),
    .a_addr  (ring_adc0_a_addr),
    .a_wdata (ring_adc0_a_wdata),
    .a_rdata (),
    .b_clk   (fio_clk),
    .b_rst_n (core_rst_i_n),
    .b_en    (ring_adc0_b_en),
    .b_we    (ring_adc0_b_we),
    .b_addr  (ring_adc0_b_addr),
    .b_wdata (ring_adc0_b_wdata),
    .b_rdata (ring_adc0_b_rdata)
  );

  sram_2p_512x32 u_ring_adc1 (
    .a_clk   (conv_clk_i),
    .a_rst_n (conv_rst_i_n),
    .a_en    (ring_adc1_a_en),
    .a_we    (ring_adc1_a_we),
    .a_addr  (ring_adc1_a_addr),
    .a_wdata (ring_adc1_a_wdata),
    .a_rdata (),
    .b_clk   (fio_clk),
    .b_rst_n (core_rst_i_n),
    .b_en    (ring_adc1_b_en),
    .b_we    (ring_adc1_b_we),
    .b_addr  (ring_adc1_b_addr),
    .b_wdata (ring_adc1_b_wdata),
    .b_rdata (ring_adc1_b_rdata)
  );

  sram_2p_512x32 u_ring_dac (
    .a_clk   (conv_clk_i),
    .a_rst_n (conv_rst_i_n),
    .a_en    (ring_dac_a_en),
    .a_we    (ring_dac_a_we),
    .a_addr  (ring_dac_a_addr),
    .a_wdata (ring_dac_a_wdata),
    .a_rdata (ring_dac_a_rdata),
    .b_clk   (fio_clk),
    .b_rst_n (core_rst_i_n),
    .b_en    (ring_dac_b_en),
    .b_we    (ring_dac_b_we),
    .b_addr  (ring_dac_b_addr),
    .b_wdata (ring_dac_b_wdata),
    .b_rdata (ring_dac_b_rdata)
  );

endmodule
