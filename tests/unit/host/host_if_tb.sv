// host_if unit testbench
`timescale 1ns/1ps

module host_if_tb;

  localparam [7:0] CONTROL        = 8'h00;
  localparam [7:0] DRIVE_OFFSET   = 8'h01;
  localparam [7:0] AVERAGING      = 8'h02;
  localparam [7:0] LOOP_GAIN      = 8'h03;
  localparam [7:0] RANDOM_SEED    = 8'h04;
  localparam [7:0] POWER_HIGH     = 8'h05;
  localparam [7:0] POWER_LOW      = 8'h06;
  localparam [7:0] DRIVE_HIGH     = 8'h07;
  localparam [7:0] ABORT_FRAMES   = 8'h08;
  localparam [7:0] STATUS         = 8'h10;
  localparam [7:0] FAULT          = 8'h11;
  localparam [7:0] ABORT_CLEAR    = 8'h12;
  localparam [7:0] PASS_CYCLES    = 8'h13;
  localparam [7:0] CHANNEL_POWER0 = 8'h14;
  localparam [7:0] CHANNEL_POWER1 = 8'h15;
  localparam [7:0] DRIVE_POWER    = 8'h16;
  localparam [7:0] EXPONENTS      = 8'h17;
  localparam [7:0] IDENT          = 8'h18;

  localparam [31:0] MARKER = 32'hC0DEDEAD;
  localparam [31:0] IDENT_VALUE = 32'h5256_0200;
  localparam real   RESET_NS = 1000.0;

  // Clocks, asynchronous to one another
  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic conv_clk = 1'b0;
  integer seed = 1;
  integer seed_given;
  real core_start;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_given = seed;
    core_start = 1.0 + (seed % 7) * 1.1;
    #(core_start);
    forever #4.3475 core_clk = ~core_clk;
  end

  always #10.0 host_clk = ~host_clk;
  always #38.1465 conv_clk = ~conv_clk;

  function automatic integer random_range(input integer low, input integer high);
    integer value;
    value = $random(seed);
    if (value < 0) begin
      value = -value;
    end
    random_range = low + (value % (high - low + 1));
  endfunction

  function automatic [31:0] random_word();
    random_word = $random(seed);
  endfunction

  // Pins and clock_reset
  logic core_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic conv_rst_n = 1'b0;
  logic parser_en;
  logic host_en;
  logic mac_en;
  wire  core_clk_i;
  wire  conv_clk_i;
  wire  host_clk_i;
  wire  core_rst_i_n;
  wire  conv_rst_i_n;
  wire  host_rst_i_n;
  wire  fft_clk;
  wire  work_clk;
  wire  mac_clk;
  wire  lane_clk;
  wire  fio_clk;
  wire  parser_clk;
  wire  host_core_clk;
  wire  pass_clk;
  wire  sine_clk;
  wire  conv_rst_core;
  wire  host_rst_core;
  wire  core_rst_host;
  wire  core_rst_conv;
  wire  host_rst_seen_core;
  wire  core_rst_seen_host;
  wire  core_live_host;
  wire  core_live_seen_host;

  clock_reset u_clocks (
    .core_clk      (core_clk),
    .conv_clk      (conv_clk),
    .host_clk      (host_clk),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .core_rst_n    (core_rst_n),
    .conv_rst_n    (conv_rst_n),
    .host_rst_n    (host_rst_n),
    .fft_en        (1'b0),
    .work_en       (1'b0),
    .mac_en        (mac_en),
    .lane_en       (1'b0),
    .fio_en        (1'b0),
    .parser_en     (parser_en),
    .host_en       (host_en),
    .pass_en       (1'b0),
    .sine_en       (1'b0),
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
    .host_rst_core (host_rst_seen_core),
    .core_rst_host (core_rst_seen_host),
    .core_rst_conv (core_rst_conv),
    .core_live_host (core_live_seen_host)
  );

  // With +skew, the far reset pins reach the synchronizers 12 ns late. This stands for a synchronizer that resolves
  // one cycle late plus wire skew, so a pointer clears up to two reader cycles before its reader learns of the reset.
  logic skew = 1'b0;
  wire  host_pin_late;
  wire  core_pin_late;
  wire  host_pin_core;
  wire  core_pin_host;

  initial begin
    skew = $test$plusargs("skew");
  end

  assign #12 host_pin_late = host_rst_n;
  assign #12 core_pin_late = core_rst_n;

  bit_sync #(
    .RESET_VALUE (1'b0)
  ) u_host_pin_sync (
    .clk   (core_clk_i),
    .rst_n (core_rst_i_n),
    .d     (host_pin_late),
    .q     (host_pin_core)
  );

  bit_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_pin_sync (
    .clk   (host_clk_i),
    .rst_n (host_rst_i_n),
    .d     (core_pin_late),
    .q     (core_pin_host)
  );

  // Release the input stream late as well, but still hold it from the fall of the pin
  wire core_live_late;

  reset_sync u_core_live_sync (
    .clk       (host_clk_i),
    .rst_in_n  (core_rst_n & core_pin_late),
    .scan_mode (1'b0),
    .rst_out_n (core_live_late)
  );

  assign host_rst_core  = skew ? ~host_pin_core : host_rst_seen_core;
  assign core_rst_host  = skew ? ~core_pin_host : core_rst_seen_host;
  assign core_live_host = skew ? core_live_late : core_live_seen_host;

  // Device under test
  logic [31:0] s_axis_tdata = 32'd0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        m_axis_tready = 1'b0;

  logic        table_grant;
  wire         table_req;
  wire         table_we;
  wire  [2:0]  table_sel;
  wire  [7:0]  table_line;
  wire  [63:0] table_wdata;
  wire         table_ack;
  wire  [63:0] table_rdata;

  wire         ctrl_run;
  wire  [1:0]  ctrl_profile;
  wire         ctrl_hold;
  wire         ctrl_restart_zero;
  wire  [7:0]  drive_offset;
  wire         offset_toggle;
  wire  [3:0]  averaging_shift;
  wire  [3:0]  loop_gain;
  wire  [31:0] random_seed;
  wire  [31:0] power_high;
  wire  [31:0] power_low;
  wire  [31:0] drive_high;
  wire  [3:0]  abort_frames;
  wire         abort_clear;
  wire         fault_any;
  wire         parser_pending;
  wire         host_busy;

  logic        status_running = 1'b1;
  logic        status_drive_ready = 1'b0;
  logic        status_aborted = 1'b1;
  logic        status_fault = 1'b0;
  logic [3:0]  pass_step = 4'h6;
  logic [15:0] pass_count;
  logic [31:0] pass_cycles = 32'h0000_51E3;
  logic [31:0] power0 = 32'h1234_5678;
  logic [31:0] power1 = 32'h8765_4321;
  logic [31:0] power_drive = 32'h0BAD_F00D;
  logic [3:0]  fwd_exponent = 4'd7;
  logic [3:0]  inv_exponent = 4'd5;
  logic        fault_overrun = 1'b0;
  logic        fault_late = 1'b0;
  logic        fault_abort_req = 1'b0;
  logic        fault_power_high = 1'b0;
  logic        fault_power_low = 1'b0;
  logic        fault_drive_high = 1'b0;

  host_if dut (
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
    .register_update    (),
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
    .status_drive_ready (status_drive_ready),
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

  // Results
  integer passed = 0;
  integer failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      $display("%0t FAIL %s", $realtime, what);
    end
  endtask

  // Sequencer model
  integer pass_mode = 0;
  logic   grant_force = 1'b1;
  integer pass_timer = 0;
  logic   pass_running = 1'b0;
  logic [2:0] mac_hold;

  always @(posedge core_clk_i or negedge core_rst_i_n) begin
    if (!core_rst_i_n) begin
      parser_en    <= 1'b0;
      host_en      <= 1'b1;
      mac_en       <= 1'b0;
      mac_hold     <= 3'd0;
      table_grant  <= 1'b0;
      pass_count   <= 16'd0;
      pass_timer   <= 0;
      pass_running <= 1'b0;
    end else begin
      parser_en <= parser_pending;
      host_en   <= host_busy;
      mac_en    <= (table_grant & table_req) | (mac_hold != 3'd0);
      if (table_grant && table_req) begin
        mac_hold <= 3'd7;
      end else if (mac_hold != 3'd0) begin
        mac_hold <= mac_hold - 3'd1;
      end
      if (pass_mode == 0) begin
        table_grant <= grant_force;
      end else if (pass_timer > 0) begin
        pass_timer <= pass_timer - 1;
      end else if (pass_running) begin
        pass_running <= 1'b0;
        table_grant  <= 1'b1;
        pass_count   <= pass_count + 16'd1;
        pass_timer   <= random_range(20, 300);
      end else begin
        pass_running <= 1'b1;
        table_grant  <= 1'b0;
        pass_timer   <= random_range(30, 200);
      end
    end
  end

  // End one pass while the grant is forced low
  task automatic end_pass();
    @(posedge core_clk_i);
    pass_count <= pass_count + 16'd1;
  endtask

  // Table port responder on mac_clk
  // By default it serves one request at a time after a random delay and sometimes holds its acknowledge. With
  // +pipelined it works as the mac_array port does, taking every cycle of table_req and table_grant as a request
  // and acknowledging it four cycles later.
  logic [63:0] table_memory [0:5][0:255];
  logic        serving;
  integer      serve_delay;
  integer      ack_stretch;
  logic        pipelined = 1'b0;
  logic [2:0]  pipe_valid;
  logic [2:0]  pipe_write;
  logic [63:0] pipe_data [0:2];
  logic        pipe_ack;
  logic [63:0] pipe_rdata;
  logic        paced_ack;
  logic [63:0] paced_rdata;

  initial begin
    pipelined = $test$plusargs("pipelined");
  end

  assign table_ack   = pipelined ? pipe_ack : paced_ack;
  assign table_rdata = pipelined ? pipe_rdata : paced_rdata;

  always @(posedge mac_clk or negedge core_rst_i_n) begin
    if (!core_rst_i_n) begin
      pipe_valid <= 3'd0;
      pipe_write <= 3'd0;
      pipe_ack   <= 1'b0;
      pipe_rdata <= 64'd0;
    end else begin
      pipe_valid   <= {pipe_valid[1:0], table_req & table_grant};
      pipe_write   <= {pipe_write[1:0], table_we};
      pipe_data[0] <= table_memory[table_sel][table_line];
      pipe_data[1] <= pipe_data[0];
      pipe_data[2] <= pipe_data[1];
      pipe_ack     <= pipe_valid[2];
      if (table_req && table_grant && table_we) begin
        table_memory[table_sel][table_line] <= table_wdata;
      end
      if (pipe_valid[2] && !pipe_write[2]) begin
        pipe_rdata <= pipe_data[2];
      end
    end
  end

  always @(posedge mac_clk or negedge core_rst_i_n) begin
    if (!core_rst_i_n || pipelined) begin
      paced_ack   <= 1'b0;
      serving     <= 1'b0;
      serve_delay <= 0;
      ack_stretch <= 0;
      paced_rdata <= 64'd0;
    end else begin
      paced_ack <= 1'b0;
      if (ack_stretch > 0) begin
        ack_stretch <= ack_stretch - 1;
        paced_ack   <= 1'b1;
      end else if (serving) begin
        if (serve_delay == 0) begin
          serving     <= 1'b0;
          paced_ack   <= 1'b1;
          ack_stretch <= (random_range(0, 3) == 0) ? random_range(1, 2) : 0;
          if (table_we) begin
            table_memory[table_sel][table_line] <= table_wdata;
          end else begin
            paced_rdata <= table_memory[table_sel][table_line];
          end
        end else begin
          serve_delay <= serve_delay - 1;
        end
      end else if (table_req && !paced_ack) begin
        serving     <= 1'b1;
        serve_delay <= random_range(0, 3);
      end
    end
  end

  // Table port monitor
  integer port_errors = 0;
  integer requests = 0;
  logic   request_last = 1'b0;
  logic   grant_last = 1'b0;
  logic [75:0] fields_last;

  always @(posedge core_clk_i) begin
    if (core_rst_i_n) begin
      if (table_req && !request_last) begin
        requests = requests + 1;
        if (!grant_last) begin
          port_errors = port_errors + 1;
          $display("%0t port: request without grant", $realtime);
        end
      end
      if (table_req && request_last && ({table_we, table_sel, table_line, table_wdata} != fields_last)) begin
        port_errors = port_errors + 1;
        $display("%0t port: fields changed during a request", $realtime);
      end
    end
    request_last <= table_req & core_rst_i_n;
    grant_last   <= table_grant;
    fields_last  <= {table_we, table_sel, table_line, table_wdata};
  end

  // Host sender
  logic [32:0] send_queue [$];
  integer send_rate = 80;
  integer words_taken = 0;
  logic   sender_open = 1'b0;
  logic   sender_offers = 1'b0;
  logic [32:0] dropped_word;

  always @(posedge host_clk) begin : sender
    logic        taken;
    logic [32:0] head;
    taken = s_axis_tvalid & s_axis_tready;
    if (taken) begin
      words_taken = words_taken + 1;
      dropped_word = send_queue.pop_front();
      sender_open = ~dropped_word[32];
    end
    if (!host_rst_n) begin
      sender_open = 1'b0;
    end
    // Note the offer at the edge, because s_axis_tvalid follows 1 ns later
    if (!host_rst_n) begin
      sender_offers = 1'b0;
    end else if (s_axis_tvalid && !taken) begin
      sender_offers = 1'b1;
    end else if ((send_queue.size() > 0) && (random_range(0, 99) < send_rate)) begin
      head = send_queue[0];
      sender_offers = 1'b1;
      s_axis_tdata  <= #1 head[31:0];
      s_axis_tlast  <= #1 head[32];
    end else begin
      sender_offers = 1'b0;
    end
    s_axis_tvalid <= #1 sender_offers;
  end

  // Host receiver and response checker
  logic [31:0] expect_data [$];
  logic [31:0] expect_mask [$];
  logic        expect_last [$];
  logic        expect_optional [$];
  integer mandatory = 0;
  logic   optional_mode = 1'b0;
  logic   count_free = 1'b0;
  integer ready_rate = 70;
  logic   receive_open = 1'b0;
  logic   cut_allowed = 1'b0;
  integer markers = 0;
  integer receive_errors = 0;
  integer words_received = 0;
  logic [31:0] last_header;
  logic [31:0] last_tail;

  task automatic drop_expected_packet();
    logic [31:0] word;
    logic        last;
    logic        optional;
    last = 1'b0;
    while ((expect_last.size() > 0) && !last) begin
      last     = expect_last.pop_front();
      word     = expect_data.pop_front();
      word     = expect_mask.pop_front();
      optional = expect_optional.pop_front();
      if (!optional) begin
        mandatory = mandatory - 1;
      end
    end
  endtask

  // Drop the responses that a core reset may have swallowed
  task automatic drop_optional();
    while ((expect_optional.size() > 0) && expect_optional[0]) begin
      drop_expected_packet();
    end
  endtask

  always @(posedge host_clk) begin : receiver
    logic [31:0] want;
    logic [31:0] mask;
    logic        want_last;
    logic        optional;
    if (m_axis_tvalid && m_axis_tready) begin
      words_received = words_received + 1;
      while (!receive_open && (expect_optional.size() > 0) && expect_optional[0]
             && (((m_axis_tdata & expect_mask[0]) != (expect_data[0] & expect_mask[0])) || (m_axis_tlast != expect_last[0]))) begin
        drop_expected_packet();
      end
      if (cut_allowed && receive_open && m_axis_tlast && (m_axis_tdata == MARKER)
          && !(expect_last.size() > 0 && expect_last[0] && expect_data[0] == MARKER)) begin
        markers = markers + 1;
        drop_expected_packet();
        receive_open = 1'b0;
      end else if (expect_data.size() == 0) begin
        receive_errors = receive_errors + 1;
        $display("%0t receive: unexpected word %h last %b", $realtime, m_axis_tdata, m_axis_tlast);
      end else begin
        want      = expect_data.pop_front();
        mask      = expect_mask.pop_front();
        want_last = expect_last.pop_front();
        optional  = expect_optional.pop_front();
        if (!optional) begin
          mandatory = mandatory - 1;
        end
        if (((m_axis_tdata & mask) != (want & mask)) || (m_axis_tlast != want_last)) begin
          receive_errors = receive_errors + 1;
          $display("%0t receive: got %h last %b, want %h last %b", $realtime, m_axis_tdata, m_axis_tlast,
                   want, want_last);
        end
        if (!receive_open) begin
          last_header = m_axis_tdata;
        end
        if (m_axis_tlast) begin
          last_tail = m_axis_tdata;
        end
        receive_open = ~m_axis_tlast;
      end
    end
    if (!host_rst_n) begin
      receive_open = 1'b0;
    end
    m_axis_tready <= #1 (random_range(0, 99) < ready_rate);
  end

  task automatic expect_word(input [31:0] data, input [31:0] mask, input last);
    expect_data.push_back(data);
    expect_mask.push_back(mask);
    expect_last.push_back(last);
    expect_optional.push_back(optional_mode);
    if (!optional_mode) begin
      mandatory = mandatory + 1;
    end
  endtask

  task automatic clear_expected();
    expect_data.delete();
    expect_mask.delete();
    expect_last.delete();
    expect_optional.delete();
    mandatory = 0;
  endtask

  // Allow loss of expected words
  task automatic make_optional();
    integer index;
    for (index = 0; index < expect_optional.size(); index = index + 1) begin
      expect_optional[index] = 1'b1;
    end
    mandatory = 0;
  endtask

  function automatic [31:0] count_mask(input [31:0] mask);
    count_mask = ((pass_mode == 0) && !count_free) ? 32'hFFFFFFFF : mask;
  endfunction

  // Host port reset monitor
  integer reset_errors = 0;
  integer core_low_edges = 0;
  integer host_high_edges = 0;
  integer core_high_edges = 0;

  always @(posedge host_clk) begin : reset_monitor
    #1;
    if (!host_rst_n && (s_axis_tready || m_axis_tvalid)) begin
      reset_errors = reset_errors + 1;
      $display("%0t reset: stream active in host reset", $realtime);
    end
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
    if ((core_low_edges >= 1) && s_axis_tready) begin
      reset_errors = reset_errors + 1;
      $display("%0t reset: tready high %0d edges into core reset", $realtime, core_low_edges);
    end
    if ((core_low_edges >= 4) && m_axis_tvalid) begin
      reset_errors = reset_errors + 1;
      $display("%0t reset: tvalid high %0d edges into core reset", $realtime, core_low_edges);
    end
    host_high_edges = host_rst_n ? host_high_edges + 1 : 0;
    core_high_edges = core_rst_n ? core_high_edges + 1 : 0;
    if (host_rst_n && core_rst_n) begin
      if (host_high_edges >= core_high_edges + 4) begin
        if ((core_high_edges <= 2) && s_axis_tready) begin
          reset_errors = reset_errors + 1;
          $display("%0t reset: tready high %0d edges after core release", $realtime, core_high_edges);
        end
        if ((core_high_edges == 4) && !s_axis_tready) begin
          reset_errors = reset_errors + 1;
          $display("%0t reset: tready low 4 edges after core release", $realtime);
        end
      end else begin
        if ((host_high_edges <= 4) && s_axis_tready) begin
          reset_errors = reset_errors + 1;
          $display("%0t reset: tready high %0d edges after host release", $realtime, host_high_edges);
        end
        if ((core_high_edges <= 2) && s_axis_tready) begin
          reset_errors = reset_errors + 1;
          $display("%0t reset: tready high %0d edges after core release", $realtime, core_high_edges);
        end
        if (((host_high_edges < core_high_edges ? host_high_edges : core_high_edges) == 6) && !s_axis_tready) begin
          reset_errors = reset_errors + 1;
          $display("%0t reset: tready low 6 edges after release", $realtime);
        end
      end
    end
  end

  // Check s_axis_tready at the fall of the core reset pin
  integer ready_falls = 0;

  always @(negedge core_rst_n) begin : ready_at_fall
    logic ready_before;
    ready_before = dut.u_framer.input_ready;
    #0.01;
    if (ready_before) begin
      ready_falls = ready_falls + 1;
    end
    if (s_axis_tready) begin
      reset_errors = reset_errors + 1;
      $display("%0t reset: tready still high after the fall of core_rst_n", $realtime);
    end
  end

  // Register side effect counters
  integer offset_toggles = 0;
  integer abort_clears = 0;
  integer parser_edges = 0;
  integer host_edges = 0;

  always @(posedge core_clk_i) begin
    if (core_rst_i_n && abort_clear) begin
      abort_clears = abort_clears + 1;
    end
  end

  always @(offset_toggle) begin
    if (core_rst_i_n === 1'b1) begin
      offset_toggles = offset_toggles + 1;
    end
  end

  always @(posedge parser_clk) begin
    parser_edges = parser_edges + 1;
  end

  always @(posedge host_core_clk) begin
    host_edges = host_edges + 1;
  end

  // Register model
  logic [31:0] model_register [0:255];
  logic [7:0]  model_fault;
  integer      model_toggles;
  integer      model_clears;

  task automatic model_reset();
    integer address;
    for (address = 0; address < 256; address = address + 1) begin
      model_register[address] = 32'd0;
    end
    model_register[DRIVE_OFFSET] = 32'd32;
    model_register[AVERAGING]    = 32'd3;
    model_register[LOOP_GAIN]    = 32'd2;
    model_register[RANDOM_SEED]  = 32'd1;
    model_register[POWER_HIGH]   = 32'hFFFFFFFF;
    model_register[DRIVE_HIGH]   = 32'hFFFFFFFF;
    model_register[ABORT_FRAMES] = 32'd3;
    model_fault = 8'd0;
  endtask

  function automatic bit model_refuses(input [7:0] address, input [31:0] value);
    case (address)
      CONTROL:      model_refuses = (value[2:1] == 2'd3);
      DRIVE_OFFSET: model_refuses = model_register[CONTROL][0] | (value[7:0] < 8'd14) | (value[7:0] > 8'd248);
      AVERAGING:    model_refuses = 1'b0;
      LOOP_GAIN:    model_refuses = 1'b0;
      RANDOM_SEED:  model_refuses = (value == 32'd0);
      POWER_HIGH:   model_refuses = 1'b0;
      POWER_LOW:    model_refuses = 1'b0;
      DRIVE_HIGH:   model_refuses = 1'b0;
      ABORT_FRAMES: model_refuses = (value[3:0] == 4'd0);
      FAULT:        model_refuses = 1'b0;
      ABORT_CLEAR:  model_refuses = 1'b0;
      default:      model_refuses = 1'b1;
    endcase
  endfunction

  function automatic [31:0] model_read(input [7:0] address);
    case (address)
      CONTROL:        model_read = model_register[CONTROL] & 32'h1F;
      DRIVE_OFFSET:   model_read = model_register[DRIVE_OFFSET] & 32'hFF;
      AVERAGING:      model_read = model_register[AVERAGING] & 32'hF;
      LOOP_GAIN:      model_read = model_register[LOOP_GAIN] & 32'hF;
      RANDOM_SEED:    model_read = model_register[RANDOM_SEED];
      POWER_HIGH:     model_read = model_register[POWER_HIGH];
      POWER_LOW:      model_read = model_register[POWER_LOW];
      DRIVE_HIGH:     model_read = model_register[DRIVE_HIGH];
      ABORT_FRAMES:   model_read = model_register[ABORT_FRAMES] & 32'hF;
      STATUS:         model_read = {pass_count, 8'd0, pass_step, status_fault, status_aborted, status_drive_ready,
                                    status_running};
      FAULT:          model_read = {24'd0, model_fault};
      PASS_CYCLES:    model_read = pass_cycles;
      CHANNEL_POWER0: model_read = power0;
      CHANNEL_POWER1: model_read = power1;
      DRIVE_POWER:    model_read = power_drive;
      EXPONENTS:      model_read = {20'd0, inv_exponent, 4'd0, fwd_exponent};
      IDENT:          model_read = IDENT_VALUE;
      default:        model_read = 32'd0;
    endcase
  endfunction

  // Packet helpers
  task automatic send_word(input [31:0] data, input last);
    send_queue.push_back({last, data});
  endtask

  task automatic register_write(input [7:0] address, input [31:0] value);
    send_word({4'h1, 4'h0, address, 16'h0}, 1'b0);
    send_word(value, 1'b1);
    if (model_refuses(address, value)) begin
      model_fault[2] = 1'b1;
    end else if (address == FAULT) begin
      model_fault = model_fault & ~value[7:0];
    end else if (address == ABORT_CLEAR) begin
      model_clears = model_clears + 1;
    end else begin
      if (address == DRIVE_OFFSET) begin
        model_toggles = model_toggles + 1;
      end
      model_register[address] = value;
    end
  endtask

  task automatic register_read(input [7:0] address);
    logic [31:0] header;
    logic [31:0] noise;
    noise  = random_word();
    header = {4'h2, noise[27:24], address, noise[15:0]};
    send_word(header, 1'b1);
    expect_word({header[31:16], pass_count}, count_mask(32'hFFFF0000), 1'b0);
    expect_word(model_read(address), (address == STATUS) ? count_mask(32'h0000FFFF) : 32'hFFFFFFFF, 1'b1);
  endtask

  // Expected table contents
  logic [63:0] model_table [0:5][0:255];

  function automatic [63:0] line_view(input [2:0] table_number, input [63:0] line);
    if (table_number >= 3'd4) begin
      line_view = {8'd0, line[55:32], 8'd0, line[23:0]};
    end else begin
      line_view = line;
    end
  endfunction

  task automatic table_write(input [3:0] table_number, input [7:0] first, input integer count);
    integer index;
    logic [63:0] line;
    logic [7:0]  last_offset;
    last_offset = count - 1;
    send_word({4'h3, table_number, 8'h00, first, last_offset}, 1'b0);
    for (index = 0; index < count; index = index + 1) begin
      line = {random_word(), random_word()};
      send_word(line[31:0], 1'b0);
      send_word(line[63:32], index == count - 1);
      model_table[table_number][first + index] = line;
    end
  endtask

  task automatic table_read(input [3:0] table_number, input [7:0] first, input integer count);
    integer index;
    logic [63:0] line;
    logic [7:0]  last_offset;
    last_offset = count - 1;
    send_word({4'h4, table_number, 8'h00, first, last_offset}, 1'b1);
    expect_word({4'h4, table_number, pass_count[7:0], first, last_offset}, count_mask(32'hFF00FFFF), 1'b0);
    for (index = 0; index < count; index = index + 1) begin
      line = line_view(table_number[2:0], model_table[table_number][first + index]);
      expect_word(line[31:0], 32'hFFFFFFFF, 1'b0);
      expect_word(line[63:32], 32'hFFFFFFFF, 1'b0);
    end
    expect_word({16'h0, pass_count}, count_mask(32'hFFFF0000), 1'b1);
  endtask

  // Wait until idle
  task automatic wait_quiet(input string what);
    integer idle;
    integer cycles;
    idle   = 0;
    cycles = 0;
    while ((idle < 40) && (cycles < 400000)) begin
      @(posedge core_clk);
      cycles = cycles + 1;
      if ((send_queue.size() == 0) && !s_axis_tvalid && (mandatory == 0) && !parser_pending && !table_req
          && !m_axis_tvalid) begin
        idle = idle + 1;
      end else begin
        idle = 0;
      end
    end
    check(idle >= 40, {what, ": traffic settles"});
    drop_optional();
    check(expect_data.size() == 0, {what, ": every response arrived"});
  endtask

  task automatic check_registers(input string what);
    bit ok;
    ok = (ctrl_run == model_register[CONTROL][0]) && (ctrl_profile == model_register[CONTROL][2:1])
      && (ctrl_hold == model_register[CONTROL][3]) && (ctrl_restart_zero == model_register[CONTROL][4])
      && (drive_offset == model_register[DRIVE_OFFSET][7:0]) && (averaging_shift == model_register[AVERAGING][3:0])
      && (loop_gain == model_register[LOOP_GAIN][3:0]) && (random_seed == model_register[RANDOM_SEED])
      && (power_high == model_register[POWER_HIGH]) && (power_low == model_register[POWER_LOW])
      && (drive_high == model_register[DRIVE_HIGH]) && (abort_frames == model_register[ABORT_FRAMES][3:0])
      && (fault_any == (model_fault != 8'd0));
    check(ok, {what, ": register outputs match"});
  endtask

  task automatic check_tables(input string what);
    integer table_number;
    integer line;
    integer wrong;
    wrong = 0;
    for (table_number = 0; table_number < 4; table_number = table_number + 1) begin
      for (line = 0; line < 256; line = line + 1) begin
        if (table_memory[table_number][line] !== model_table[table_number][line]) begin
          wrong = wrong + 1;
        end
      end
    end
    check(wrong == 0, {what, ": table contents match"});
  endtask

  task automatic check_streams(input string what);
    check(receive_errors == 0, {what, ": responses match"});
    check(port_errors == 0, {what, ": table port protocol"});
    check(reset_errors == 0, {what, ": stream ports during resets"});
    receive_errors = 0;
    port_errors    = 0;
    reset_errors   = 0;
  endtask

  // Resets
  task automatic pulse_host_reset();
    host_rst_n = 1'b0;
    send_queue.delete();
    clear_expected();
    #(RESET_NS);
    host_rst_n = 1'b1;
  endtask

  // After a core reset the host finishes the packet that it has begun or presented, and sends nothing more
  logic kept_new_packet;
  logic [32:0] kept_head;

  task automatic trim_to_open_packet();
    integer index;
    integer keep;
    logic [32:0] word;
    keep = 0;
    kept_new_packet = 1'b0;
    if (sender_open || sender_offers) begin
      for (index = 0; index < send_queue.size(); index = index + 1) begin
        word = send_queue[index];
        if ((keep == 0) && word[32]) begin
          keep = index + 1;
        end
      end
      kept_new_packet = ~sender_open;
      kept_head = send_queue[0];
    end
    while (send_queue.size() > keep) begin
      dropped_word = send_queue.pop_back();
    end
  endtask

  // Expect the reset values from a register read that the host presented at the fall
  // The read is the last packet queued, and s_axis takes it only after the reset.
  task automatic serve_kept_read();
    integer      last;
    logic [31:0] header;
    last = expect_data.size() - 1;
    if (kept_new_packet && (kept_head[32:28] == {1'b1, 4'h2})) begin
      header = (last >= 1) ? expect_data[last - 1] : 32'd0;
      if ((last < 1) || (header[31:16] != kept_head[31:16]) || !expect_last[last]) begin
        receive_errors = receive_errors + 1;
        $display("%0t receive: the read presented at the fall is not the last one queued", $realtime);
      end else begin
        expect_data[last] = model_read(kept_head[23:16]);
        expect_optional[last - 1] = 1'b0;
        expect_optional[last]     = 1'b0;
        mandatory = mandatory + 2;
      end
    end
  endtask

  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    model_reset();
    #(RESET_NS);
    core_rst_n = 1'b1;
  endtask

  // Tests
  task automatic test_reset_values();
    integer address;
    $display("test: register reset values");
    for (address = 0; address < 32; address = address + 1) begin
      register_read(address[7:0]);
    end
    register_read(8'hFF);
    wait_quiet("reset values");
    check_streams("reset values");
    check_registers("reset values");
    check(parser_edges > 0, "reset values: parser clock ran");
  endtask

  task automatic test_registers();
    integer round;
    integer address;
    integer idle_edges;
    integer idle_host_edges;
    $display("test: register writes and reads");
    for (round = 0; round < 6; round = round + 1) begin
      register_write(CONTROL, random_word() & 32'hFFFFFFF8);
      register_write(DRIVE_OFFSET, random_range(14, 248));
      register_write(AVERAGING, random_word());
      register_write(LOOP_GAIN, random_word());
      register_write(RANDOM_SEED, random_word() | 32'h100);
      register_write(POWER_HIGH, random_word());
      register_write(POWER_LOW, random_word());
      register_write(DRIVE_HIGH, random_word());
      register_write(ABORT_FRAMES, random_range(1, 15));
      for (address = 0; address < 9; address = address + 1) begin
        register_read(address[7:0]);
      end
    end
    wait_quiet("registers");
    check_streams("registers");
    check_registers("registers");

    $display("test: refused register writes");
    register_write(DRIVE_OFFSET, 14);
    register_write(DRIVE_OFFSET, 248);
    register_read(DRIVE_OFFSET);
    register_read(FAULT);
    register_write(CONTROL, 32'h6);
    register_read(FAULT);
    register_write(FAULT, 32'hFF);
    register_write(DRIVE_OFFSET, 13);
    register_read(FAULT);
    register_write(FAULT, 32'h4);
    register_write(DRIVE_OFFSET, 249);
    register_write(DRIVE_OFFSET, 32'h100);
    register_write(RANDOM_SEED, 32'h0);
    register_write(ABORT_FRAMES, 32'h10);
    register_read(DRIVE_OFFSET);
    register_read(RANDOM_SEED);
    register_read(ABORT_FRAMES);
    register_read(FAULT);
    register_write(FAULT, 32'h4);
    register_write(CONTROL, 32'h3);
    register_write(DRIVE_OFFSET, 100);
    register_read(DRIVE_OFFSET);
    register_read(FAULT);
    register_write(FAULT, 32'h4);
    register_write(STATUS, 32'h1);
    register_write(PASS_CYCLES, 32'h1);
    register_write(EXPONENTS, 32'h1);
    register_write(8'h20, 32'h1);
    register_read(FAULT);
    register_write(FAULT, 32'h4);
    register_write(CONTROL, 32'h0);
    register_write(DRIVE_OFFSET, 100);
    register_read(DRIVE_OFFSET);
    register_read(FAULT);
    wait_quiet("refusals");
    check_streams("refusals");
    check_registers("refusals");
    check(offset_toggles == model_toggles, "refusals: offset_toggle flips once for each accepted offset");

    $display("test: abort clear, faults and status");
    register_write(ABORT_CLEAR, 32'h0);
    register_write(ABORT_CLEAR, 32'h5A5A);
    wait_quiet("abort clear");
    check(abort_clears == model_clears, "abort clear: one pulse for each write");
    @(posedge core_clk_i);
    fault_overrun <= 1'b1;
    @(posedge core_clk_i);
    fault_overrun <= 1'b0;
    fault_late    <= 1'b1;
    @(posedge core_clk_i);
    fault_late       <= 1'b0;
    fault_power_high <= 1'b1;
    fault_drive_high <= 1'b1;
    @(posedge core_clk_i);
    fault_power_high <= 1'b0;
    fault_drive_high <= 1'b0;
    model_fault = model_fault | 8'hA3;
    register_read(FAULT);
    register_write(FAULT, 32'h21);
    register_read(FAULT);
    wait_quiet("fault pulses");
    register_write(FAULT, 32'hFF);
    model_fault = 8'h50;
    do begin
      @(posedge core_clk_i);
      #1;
    end while (!((dut.u_registers.write_pending === 1'b1) && (dut.u_registers.address == FAULT)));
    fault_abort_req = 1'b1;
    fault_power_low = 1'b1;
    @(posedge core_clk_i);
    #1;
    fault_abort_req = 1'b0;
    fault_power_low = 1'b0;
    register_read(FAULT);
    wait_quiet("fault set wins");
    register_write(FAULT, 32'hFF);
    register_read(FAULT);
    status_drive_ready = 1'b1;
    status_fault = 1'b1;
    pass_step = 4'h3;
    register_read(STATUS);
    wait_quiet("status");
    check_streams("faults and status");
    check_registers("faults and status");

    $display("test: parser and host side clocks gated while idle");
    idle_edges = parser_edges;
    idle_host_edges = host_edges;
    repeat (200) @(posedge core_clk_i);
    check((parser_edges == idle_edges) && !parser_en, "idle: parser clock stopped");
    check((host_edges == idle_host_edges) && !host_en, "idle: host side clock stopped");
  endtask

  task automatic test_tables();
    integer round;
    integer table_number;
    integer first;
    integer count;
    integer requests_before;
    $display("test: table writes and reads");
    send_rate = 90;
    ready_rate = 80;
    table_write(0, 0, 256);
    table_write(1, 0, 256);
    table_write(2, 0, 256);
    table_write(3, 0, 256);
    wait_quiet("table load");
    check_tables("table load");
    for (round = 0; round < 24; round = round + 1) begin
      table_number = random_range(0, 3);
      first = random_range(0, 255);
      count = random_range(1, 256 - first);
      if (count > 20) begin
        count = random_range(1, 20);
      end
      if (random_range(0, 1) == 0) begin
        table_write(table_number, first, count);
      end else begin
        table_read(random_range(0, 5), first, count);
      end
      if (random_range(0, 3) == 0) begin
        register_read(random_range(0, 8));
      end
    end
    table_read(4, 0, 256);
    table_read(5, 250, 6);
    wait_quiet("table traffic");
    check_streams("table traffic");
    check_tables("table traffic");

    $display("test: a readback that a pass splits");
    count_free = 1'b1;
    requests_before = requests;
    table_read(2, 16, 64);
    wait (requests - requests_before > 10);
    repeat (60) @(posedge core_clk_i);
    grant_force = 1'b0;
    repeat (100) @(posedge core_clk_i);
    end_pass();
    repeat (10) @(posedge core_clk_i);
    grant_force = 1'b1;
    wait_quiet("split readback");
    check(last_header[23:16] + 8'd1 == last_tail[7:0], "split readback: last word shows one more pass");
    table_read(2, 16, 64);
    wait_quiet("whole readback");
    check(last_header[23:16] == last_tail[7:0], "whole readback: pass counts agree");
    count_free = 1'b0;
    check_streams("readback and passes");

    $display("test: table traffic under random passes");
    pass_mode = 1;
    for (round = 0; round < 16; round = round + 1) begin
      table_number = random_range(0, 3);
      first = random_range(0, 200);
      count = random_range(1, 40);
      table_write(table_number, first, count);
      table_read(table_number, first, count);
      register_read(CONTROL);
    end
    wait_quiet("random passes");
    pass_mode = 0;
    grant_force = 1'b1;
    check_streams("random passes");
    check_tables("random passes");
  endtask

  task automatic test_backpressure();
    integer taken_before;
    integer requests_before;
    $display("test: input FIFO full while a pass holds the table");
    send_rate = 100;
    grant_force = 1'b0;
    repeat (4) @(posedge core_clk_i);
    taken_before = words_taken;
    table_write(1, 40, 40);
    register_read(LOOP_GAIN);
    repeat (400) @(posedge core_clk_i);
    check(words_taken - taken_before == 18, "full: 16 words queued and 2 taken by the parser");
    check(!s_axis_tready && s_axis_tvalid, "full: s_axis_tready low while the host waits");
    grant_force = 1'b1;
    wait_quiet("full");
    check_tables("full");

    $display("test: output FIFO full while the host does not read");
    ready_rate = 0;
    requests_before = requests;
    table_read(1, 40, 40);
    repeat (600) @(posedge core_clk_i);
    check(m_axis_tvalid && (requests - requests_before == 8), "output full: parser stops at the FIFO depth");
    ready_rate = 20;
    wait_quiet("output full");
    ready_rate = 70;
    send_rate = 60;
    check_streams("backpressure");
  endtask

  task automatic test_malformed();
    logic [63:0] kept;
    $display("test: malformed packets");
    register_write(POWER_LOW, 32'h600D_0001);
    wait_quiet("malformed setup");

    send_word(32'h0000_0000, 1'b0);
    send_word({4'h1, 4'h0, POWER_LOW, 16'h0}, 1'b0);
    send_word(32'hBAD0_0001, 1'b1);
    model_fault[3] = 1'b1;
    register_read(FAULT);
    register_write(FAULT, 32'h8);
    send_word(32'h7000_0000, 1'b1);
    model_fault[3] = 1'b1;
    register_read(FAULT);
    register_write(FAULT, 32'h8);
    send_word({4'h1, 4'h0, POWER_LOW, 16'h0}, 1'b1);
    model_fault[3] = 1'b1;
    register_read(POWER_LOW);
    register_read(FAULT);
    register_write(FAULT, 32'h8);
    send_word({4'h1, 4'h0, POWER_LOW, 16'h0}, 1'b0);
    send_word(32'hBAD0_0002, 1'b0);
    send_word({4'h1, 4'h0, POWER_LOW, 16'h0}, 1'b0);
    send_word(32'hBAD0_0003, 1'b1);
    model_fault[3] = 1'b1;
    register_read(POWER_LOW);
    register_read(FAULT);
    register_write(FAULT, 32'h8);
    send_word({4'h2, 4'h0, POWER_LOW, 16'h0}, 1'b0);
    send_word(32'h2000_0000, 1'b1);
    model_fault[3] = 1'b1;
    register_read(FAULT);
    register_write(FAULT, 32'h8);
    wait_quiet("malformed registers");
    check_streams("malformed registers");
    check_registers("malformed registers");

    kept = table_memory[4][3];
    send_word({4'h3, 4'h4, 8'h00, 8'd3, 8'd0}, 1'b0);
    send_word(32'h1111_1111, 1'b0);
    send_word(32'h2222_2222, 1'b1);
    send_word({4'h3, 4'h9, 8'h00, 8'd3, 8'd0}, 1'b0);
    send_word(32'h1111_1111, 1'b0);
    send_word(32'h2222_2222, 1'b1);
    send_word({4'h4, 4'h6, 8'h00, 8'd3, 8'd0}, 1'b1);
    send_word({4'h3, 4'h0, 8'h00, 8'd250, 8'd7}, 1'b0);
    send_word(32'h1111_1111, 1'b0);
    send_word(32'h2222_2222, 1'b1);
    send_word({4'h4, 4'h0, 8'h00, 8'd255, 8'd1}, 1'b1);
    send_word({4'h3, 4'h0, 8'h00, 8'd10, 8'd0}, 1'b1);
    send_word({4'h4, 4'h0, 8'h00, 8'd10, 8'd0}, 1'b0);
    send_word(32'h3333_3333, 1'b1);
    model_fault[3] = 1'b1;
    register_read(FAULT);
    register_write(FAULT, 32'h8);
    wait_quiet("malformed table headers");
    check(table_memory[4][3] === kept, "malformed: read-only table unchanged");
    check_tables("malformed table headers");

    send_word({4'h3, 4'h1, 8'h00, 8'd100, 8'd3}, 1'b0);
    send_word(32'hA000_0000, 1'b0);
    send_word(32'hA000_0001, 1'b0);
    send_word(32'hA000_0002, 1'b0);
    send_word(32'hA000_0003, 1'b0);
    send_word(32'hA000_0004, 1'b1);
    model_table[1][100] = 64'hA000_0001_A000_0000;
    model_table[1][101] = 64'hA000_0003_A000_0002;
    send_word({4'h3, 4'h1, 8'h00, 8'd110, 8'd3}, 1'b0);
    send_word(32'hB000_0000, 1'b0);
    send_word(32'hB000_0001, 1'b0);
    send_word(32'hB000_0002, 1'b0);
    send_word(32'hB000_0003, 1'b1);
    model_table[1][110] = 64'hB000_0001_B000_0000;
    send_word({4'h3, 4'h1, 8'h00, 8'd120, 8'd1}, 1'b0);
    send_word(32'hC000_0000, 1'b0);
    send_word(32'hC000_0001, 1'b0);
    send_word(32'hC000_0002, 1'b0);
    send_word(32'hC000_0003, 1'b0);
    send_word({4'h1, 4'h0, POWER_LOW, 16'h0}, 1'b0);
    send_word(32'hBAD0_0004, 1'b1);
    model_table[1][120] = 64'hC000_0001_C000_0000;
    model_fault[3] = 1'b1;
    register_read(FAULT);
    register_write(FAULT, 32'h8);
    table_read(1, 100, 24);
    wait_quiet("malformed table data");
    check_streams("malformed");
    check_tables("malformed table data");
    check_registers("malformed");
  endtask

  task automatic test_host_reset();
    integer taken_before;
    logic [31:0] power_before;
    $display("test: host reset in an input packet");
    power_before = model_register[POWER_LOW];
    taken_before = words_taken;
    table_write(2, 0, 64);
    wait (words_taken - taken_before >= 30);
    #(random_range(1, 18) + 0.25);
    pulse_host_reset();
    register_read(POWER_LOW);
    register_read(CONTROL);
    wait_quiet("host reset input");
    check(table_memory[2][0] === model_table[2][0], "host reset input: first line written");
    check(table_memory[2][63] !== model_table[2][63], "host reset input: last line not written");
    table_write(2, 0, 64);
    table_read(2, 0, 64);
    wait_quiet("host reset input, reload");
    check_streams("host reset input");
    check_registers("host reset input");
    check_tables("host reset input");

    $display("test: host reset in an output packet");
    ready_rate = 30;
    table_read(3, 0, 64);
    wait (words_received > 0 && receive_open);
    repeat (20) @(posedge host_clk);
    #(random_range(1, 18) + 0.25);
    pulse_host_reset();
    ready_rate = 70;
    register_read(FAULT);
    table_read(3, 0, 4);
    wait_quiet("host reset output");
    check(markers == 0, "host reset output: no marker");
    check_streams("host reset output");
  endtask

  task automatic test_core_reset();
    integer index;
    integer taken_before;
    integer received_before;
    $display("test: core reset in an input packet");
    send_rate = 100;
    taken_before = words_taken;
    send_word({4'h3, 4'h0, 8'h00, 8'd0, 8'd31}, 1'b0);
    for (index = 0; index < 31; index = index + 1) begin
      send_word({4'h1, 4'h0, POWER_LOW, 16'h0}, 1'b0);
      send_word({4'h1, 4'h0, POWER_HIGH, 16'h0}, 1'b0);
    end
    send_word({4'h1, 4'h0, POWER_HIGH, 16'h0}, 1'b0);
    send_word(32'h0BAD_0BAD, 1'b1);
    wait (words_taken - taken_before >= 20);
    #(random_range(1, 18) + 0.25);
    pulse_core_reset();
    register_read(POWER_HIGH);
    register_read(POWER_LOW);
    register_read(FAULT);
    wait_quiet("core reset input");
    check(words_taken - taken_before == 65 + 3, "core reset input: the rest of the packet was taken");
    check(table_memory[0][31] !== 64'h0BAD_0BAD_1005_0000, "core reset input: the cut packet did not finish");
    check_streams("core reset input");
    check_registers("core reset input");
    send_rate = 60;
    for (index = 0; index < 32; index = index + 1) begin
      model_table[0][index] = table_memory[0][index];
    end

    $display("test: core reset in an output packet");
    ready_rate = 30;
    cut_allowed = 1'b1;
    received_before = words_received;
    table_read(3, 0, 64);
    wait (words_received - received_before > 10);
    repeat (5) @(posedge host_clk);
    pulse_core_reset();
    register_read(DRIVE_OFFSET);
    wait_quiet("core reset output");
    check(markers == 1, "core reset output: the cut packet is closed by the marker");
    check(!receive_open, "core reset output: no packet left open");
    cut_allowed = 1'b0;
    ready_rate = 70;
    table_read(3, 0, 3);
    wait_quiet("core reset output, after");
    check_streams("core reset output");
    check_registers("core reset output");
  endtask

  // Minimum resets across packets
  task automatic test_reset_sweep(input integer kind, input integer steps);
    integer step;
    integer markers_before;
    real    offset;
    logic [31:0] tag;
    logic [31:0] tag_before;
    if (kind == 0) begin
      $display("test: host reset at %0d phases of traffic", steps);
    end else if (kind == 1) begin
      $display("test: core reset at %0d phases of traffic", steps);
    end else begin
      $display("test: host and core reset at %0d phases of traffic", steps);
    end
    for (step = 0; step < steps; step = step + 1) begin
      tag_before = model_register[POWER_LOW];
      tag = {16'h7A90, step[15:0]};
      ready_rate = 50;
      send_rate = 90;
      cut_allowed = (kind == 1);
      markers_before = markers;
      @(posedge host_clk);
      register_write(POWER_LOW, tag);
      table_read(1, 8 * (step % 30), 8);
      table_write(0, 200, 4);
      register_read(POWER_LOW);
      offset = 0.5 + 8.37 * step;
      #(offset);
      if (kind == 0) begin
        pulse_host_reset();
        model_register[POWER_LOW] = tag_before;
      end else if (kind == 1) begin
        trim_to_open_packet();
        make_optional();
        pulse_core_reset();
        serve_kept_read();
      end else begin
        core_rst_n = 1'b0;
        #(random_range(0, 150) + 0.25);
        host_rst_n = 1'b0;
        send_queue.delete();
        model_reset();
        #(RESET_NS);
        host_rst_n = 1'b1;
        #(random_range(0, 150) + 0.25);
        clear_expected();
        core_rst_n = 1'b1;
      end
      send_rate = 100;
      register_read(8'h30);
      wait_quiet("sweep");
      check(!receive_open, "sweep: no response left open");
      if (kind == 0) begin
        check((power_low === tag) || (power_low === tag_before), "sweep: host reset keeps whole register writes");
        model_register[POWER_LOW] = power_low;
      end else begin
        check((power_low === 32'd0) || (kept_new_packet && (kept_head == {1'b0, 4'h1, 4'h0, POWER_LOW, 16'h0})
              && (power_low === tag)), "sweep: core reset restores the registers");
        model_register[POWER_LOW] = power_low;
        check(markers - markers_before <= 1, "sweep: at most one marker");
      end
      register_write(POWER_LOW, ~tag);
      register_read(POWER_LOW);
      wait_quiet("sweep, after");
      check_streams("sweep");
      model_table[0][200] = table_memory[0][200];
      model_table[0][201] = table_memory[0][201];
      model_table[0][202] = table_memory[0][202];
      model_table[0][203] = table_memory[0][203];
    end
    cut_allowed = 1'b0;
    check_registers("sweep");
    check_tables("sweep");
    if (kind == 1) begin
      check(ready_falls > 0, "sweep: a core reset fell while the input FIFO was ready");
    end
  endtask

  // Watchdog
  initial begin
    #(20_000_000);
    $display("watchdog: the bench did not finish");
    failed = failed + 1;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin : main
    integer table_number;
    integer line;
    model_reset();
    model_toggles = 0;
    model_clears = 0;
    for (table_number = 0; table_number < 6; table_number = table_number + 1) begin
      for (line = 0; line < 256; line = line + 1) begin
        table_memory[table_number][line] = {random_word(), random_word()};
        model_table[table_number][line] = table_memory[table_number][line];
      end
    end
    $timeformat(-9, 0, " ns", 0);
    $display("host_if unit bench, seed %0d%s%s", seed_given, skew ? ", reset pins 12 ns late at the synchronizers" : "",
             pipelined ? ", pipelined table port" : "");
    #(RESET_NS);
    conv_rst_n = 1'b1;
    host_rst_n = 1'b1;
    #(random_range(0, 40));
    core_rst_n = 1'b1;
    repeat (10) @(posedge host_clk);
    check(s_axis_tready, "power-up: s_axis_tready high after both resets");
    check_streams("power-up");

    test_reset_values();
    test_registers();
    test_tables();
    test_backpressure();
    test_malformed();
    test_host_reset();
    test_core_reset();
    test_reset_sweep(0, 40);
    test_reset_sweep(1, 40);
    test_reset_sweep(2, 24);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
