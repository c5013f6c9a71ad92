// Shift-mode clocking testbench
`timescale 1ns/1ps

module shift_clock_tb;

  localparam real SCAN_PERIOD = 40.0;
  localparam real PORT_DELAY = 4.0;
  localparam int  RESET_CYCLES = 120;
  localparam int  CONV_LATENCY = 5;
  localparam int  DEADLINE = 28000;
  localparam int  MAX_SAMPLES = 2048;

  // Registers
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_DRIVE_OFFSET = 8'h01;
  localparam logic [7:0] REG_AVERAGING = 8'h02;
  localparam logic [7:0] REG_LOOP_GAIN = 8'h03;
  localparam logic [7:0] REG_RANDOM_SEED = 8'h04;
  localparam logic [7:0] REG_POWER_HIGH = 8'h05;
  localparam logic [7:0] REG_POWER_LOW = 8'h06;
  localparam logic [7:0] REG_DRIVE_HIGH = 8'h07;
  localparam logic [7:0] REG_ABORT_FRAMES = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_FAULT = 8'h11;
  localparam logic [7:0] REG_PASS_CYCLES = 8'h13;

  // Opcodes, tables and fields
  localparam int OP_REG_WRITE = 1;
  localparam int OP_REG_READ = 2;
  localparam int OP_TABLE_WRITE = 3;
  localparam int OP_TABLE_READ = 4;
  localparam int TABLE_DRIVE = 0;
  localparam int CONTROL_RUN = 1;
  localparam int CONTROL_SINE = 2;
  localparam int CONTROL_HOLD = 8;
  localparam int FAULT_PARAM = 4;

  // Drive settings
  localparam int OFFSET = 40;
  localparam int TONE_LINE = 20;

  // Ports
  logic        core_clk = 1'b0;
  logic        conv_clk = 1'b0;
  logic        host_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        conv_rst_n = 1'b1;
  logic        host_rst_n = 1'b1;
  logic        adc_drdy = 1'b0;
  logic [23:0] adc_data0 = '0;
  logic [23:0] adc_data1 = '0;
  wire         dac_load;
  wire  [15:0] dac_data0;
  wire  [15:0] dac_data1;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic        abort_req = 1'b0;
  wire         status_running;
  wire         status_drive_ready;
  wire         status_aborted;
  wire         status_fault;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  rhodesite_vce dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .host_clk           (host_clk),
    .host_rst_n         (host_rst_n),
    .conv_clk           (conv_clk),
    .conv_rst_n         (conv_rst_n),
    .adc_drdy           (adc_drdy),
    .adc_data0          (adc_data0),
    .adc_data1          (adc_data1),
    .dac_load           (dac_load),
    .dac_data0          (dac_data0),
    .dac_data1          (dac_data1),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tready      (s_axis_tready),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tready      (m_axis_tready),
    .abort_req          (abort_req),
    .status_running     (status_running),
    .status_drive_ready (status_drive_ready),
    .status_aborted     (status_aborted),
    .status_fault       (status_fault),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Run options
  int unsigned seed = 1;
  int samples_after_end = 10;
  int unsigned rng = 32'h2545_f491;
  int errors = 0;
  int cycle = 0;
  event port_step;

  function automatic int rnd(int range);
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return int'(rng % int'(range));
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("CHECK FAIL %0t %s", $time, message);
  endtask

  task automatic note(input string message);
    $display("%0t, cycle %0d: %s", $time, cycle, message);
  endtask

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", errors);
    $finish;
  endtask

  // Stop at the first lost response, because every later check waits on the host port
  task automatic give_up(input string message);
    fail(message);
    finish_run();
    forever @(port_step);
  endtask

  // scan_clk alone
  // core_clk, conv_clk and host_clk stay at 0 for the whole run, so every domain must take scan_clk through its
  // clock mux.
  initial begin
    $timeformat(-9, 0, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("samples_after_end=%d", samples_after_end));
    rng = rng ^ (seed * 32'h9e37_79b9);
    if (rng == 0) rng = 1;
    #(SCAN_PERIOD / 2.0);
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // Watchdog
  initial begin
    #(3.0e6);
    $display("CHECK FAIL watchdog at %0t", $time);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Port timing
  // Every input changes and every output is read PORT_DELAY after a rising edge of scan_clk, within the port
  // budget of shift mode. A value read there was launched by that edge and holds until the next one.
  initial begin
    forever begin
      @(posedge scan_clk);
      #(PORT_DELAY);
      cycle++;
      -> port_step;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(port_step);
  endtask

  // Host streams
  logic [32:0] tx_queue[$];
  logic [32:0] rx_queue[$];
  logic [31:0] packet[$];
  bit          tx_ready_seen = 0;
  bit          rx_valid_seen = 0;
  logic [32:0] rx_word_seen = '0;
  int          stall_percent = 20;

  always @(port_step) begin
    // Count the transfers of the edge just passed
    if (s_axis_tvalid && tx_ready_seen) void'(tx_queue.pop_front());
    if (rx_valid_seen && m_axis_tready) begin
      rx_queue.push_back(rx_word_seen);
    end else if (rx_valid_seen && core_rst_n && host_rst_n) begin
      if (!m_axis_tvalid || {m_axis_tlast, m_axis_tdata} !== rx_word_seen) begin
        fail("m_axis word changed before it was taken");
      end
    end

    // Read the outputs of this cycle
    tx_ready_seen = s_axis_tready;
    rx_valid_seen = m_axis_tvalid;
    rx_word_seen = {m_axis_tlast, m_axis_tdata};

    // Present the next word and the ready, with random gaps
    if (tx_queue.size() > 0 && rnd(100) >= stall_percent) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= tx_queue[0][31:0];
      s_axis_tlast <= tx_queue[0][32];
    end else begin
      s_axis_tvalid <= 1'b0;
    end
    m_axis_tready <= rnd(100) >= stall_percent;
  end

  function automatic logic [31:0] header(int op, int table_id, int address, int first, int count);
    logic [31:0] word;
    word[31:28] = 4'(op);
    word[27:24] = 4'(table_id);
    word[23:16] = 8'(address);
    word[15:8] = 8'(first);
    word[7:0] = 8'(count - 1);
    return word;
  endfunction

  task automatic send_word(logic [31:0] word, bit last);
    tx_queue.push_back({last, word});
  endtask

  // Take one response packet
  task automatic receive_packet(input int timeout_cycles, output bit ok);
    bit done;
    int limit;
    packet.delete();
    ok = 0;
    done = 0;
    limit = cycle + timeout_cycles;
    while (!done) begin
      while (rx_queue.size() == 0) begin
        if (cycle > limit) return;
        @(port_step);
      end
      packet.push_back(rx_queue[0][31:0]);
      done = rx_queue[0][32];
      void'(rx_queue.pop_front());
    end
    ok = 1;
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] value);
    send_word(header(OP_REG_WRITE, 0, address, 0, 1), 0);
    send_word(value, 1);
  endtask

  int pass_count = 0;

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    logic [31:0] request;
    bit ok;
    request = header(OP_REG_READ, 0, address, 0, 1);
    send_word(request, 1);
    receive_packet(4000, ok);
    if (!ok) give_up($sformatf("no response on m_axis to REG_READ of 0x%02x", address));
    if (packet.size() != 2) give_up($sformatf("REG_READ of 0x%02x answered with %0d words", address, packet.size()));
    if (packet[0][31:16] != request[31:16]) fail($sformatf("REG_READ of 0x%02x echoed %08x", address, packet[0]));
    pass_count = int'(packet[0][15:0]);
    value = packet[1];
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%02x reads %08x, expected %08x under mask %08x", what, address, value,
                     expected, mask));
    end
  endtask

  // Drive table, one 64-bit word {D1 im, D1 re, D0 im, D0 re} a line
  logic [63:0] drive_lines [0:255];

  task automatic table_write(int first, int count);
    send_word(header(OP_TABLE_WRITE, TABLE_DRIVE, 0, first, count), 0);
    for (int i = 0; i < count; i++) begin
      send_word(drive_lines[first + i][31:0], 0);
      send_word(drive_lines[first + i][63:32], i == count - 1);
    end
  endtask

  task automatic table_check(int first, int count);
    logic [31:0] request;
    bit ok;
    request = header(OP_TABLE_READ, TABLE_DRIVE, 0, first, count);
    send_word(request, 1);
    receive_packet(8000, ok);
    if (!ok) give_up("no response on m_axis to TABLE_READ of the drive table");
    if (packet.size() != 2 * count + 2) give_up($sformatf("TABLE_READ answered with %0d words", packet.size()));
    if (packet[0][31:24] != request[31:24] || packet[0][15:0] != request[15:0]) begin
      fail($sformatf("TABLE_READ header %08x for request %08x", packet[0], request));
    end
    if (packet[2 * count + 1] != 32'h0) fail($sformatf("TABLE_READ last word %08x before any pass",
                                                        packet[2 * count + 1]));
    for (int i = 0; i < count; i++) begin
      if ({packet[2 * i + 2], packet[2 * i + 1]} !== drive_lines[first + i]) begin
        fail($sformatf("drive line %0d reads %08x %08x, written %016x", first + i, packet[2 * i + 2],
                       packet[2 * i + 1], drive_lines[first + i]));
      end
    end
  endtask

  // Converter
  // A pulse presented in cycle c must give dac_load in cycle c + CONV_LATENCY.
  int          conv_target = 0;
  int          sample_n = 0;
  int          next_pulse = 0;
  int          last_pulse = 0;
  int          load_due[$];
  int          loads = 0;
  logic [15:0] dac_word0 [0:MAX_SAMPLES-1];
  logic [15:0] dac_word1 [0:MAX_SAMPLES-1];

  always @(port_step) begin
    // Check the DAC side
    if (dac_load) begin
      if (load_due.size() == 0 || load_due[0] != cycle) begin
        fail($sformatf("dac_load in cycle %0d with none due", cycle));
      end else begin
        void'(load_due.pop_front());
        if (loads < MAX_SAMPLES) begin
          dac_word0[loads] = dac_data0;
          dac_word1[loads] = dac_data1;
        end
        loads++;
      end
    end else if (load_due.size() > 0 && load_due[0] <= cycle) begin
      fail($sformatf("no dac_load in cycle %0d for a pulse %0d cycles before", cycle, CONV_LATENCY));
      void'(load_due.pop_front());
      loads++;
    end

    // Send samples at least 8 cycles apart
    if (sample_n < conv_target && cycle >= next_pulse) begin
      adc_drdy <= 1'b1;
      adc_data0 <= 24'(rnd(1 << 20) - (1 << 19));
      adc_data1 <= 24'(rnd(1 << 20) - (1 << 19));
      load_due.push_back(cycle + CONV_LATENCY);
      sample_n++;
      last_pulse = cycle;
      next_pulse = cycle + 8 + rnd(3);
    end else begin
      adc_drdy <= 1'b0;
    end
  end

  // Send samples up to and not including sample n, then pause the converter
  task automatic send_samples_to(int n);
    int limit;
    limit = cycle + 12 * (n - sample_n) + 100;
    conv_target = n;
    while (sample_n < n) begin
      if (cycle > limit) give_up("converter stalled");
      @(port_step);
    end
    wait_cycles(CONV_LATENCY + 2);
  endtask

  // Status outputs
  int          ready_rise = -1;
  bit          ready_before = 0;

  always @(port_step) begin
    if (status_drive_ready && !ready_before && ready_rise < 0) ready_rise = cycle;
    ready_before = status_drive_ready;
  end

  // Test
  int          release_cycle;
  int          first_frame;
  int          frame_end_cycle;
  int          latency;
  int          silent;
  int          sounding;
  logic [31:0] value;

  initial begin
    note("shift clocking: scan_mode 1, scan_en 0, scan_clk alone");

    // Assert the resets with a falling edge, so they act before the first clock edge
    #1;
    core_rst_n = 1'b0;
    conv_rst_n = 1'b0;
    host_rst_n = 1'b0;

    // Hold the resets for more than the minimum of 115 core_clk cycles
    wait_cycles(2);
    for (int i = 2; i < RESET_CYCLES; i++) begin
      if (s_axis_tready || m_axis_tvalid || dac_load) fail("stream or DAC port active during reset");
      if (status_running || status_drive_ready || status_aborted || status_fault) fail("status high during reset");
      @(port_step);
    end

    // Release core and conv, with the first sample in the first or second cycle
    // In functional mode such a pulse is ignored. The bypassed synchronizer releases the domain at once, so the
    // pulse must be taken and give a dac_load.
    core_rst_n = 1'b1;
    conv_rst_n = 1'b1;
    conv_target = 24;
    note("core and conv resets released, converter started");

    // Release host last and wait for the input stream
    // Released through its synchronizer, s_axis_tready is high from edge 6 at the latest. The bypass takes the
    // synchronizer's two edges out of that count.
    wait_cycles(10);
    host_rst_n = 1'b1;
    release_cycle = cycle;
    while (!s_axis_tready) begin
      if (cycle >= release_cycle + 4) give_up("s_axis_tready still low at edge 4 after the host reset");
      @(port_step);
    end
    note($sformatf("s_axis_tready high from edge %0d after the host reset", cycle - release_cycle));

    // Check the reset values
    reg_expect(REG_CONTROL, 32'h0, 32'hffff_ffff, "reset value");
    if (pass_count != 0) fail($sformatf("pass count %0d after reset", pass_count));
    reg_expect(REG_DRIVE_OFFSET, 32, 32'hffff_ffff, "reset value");
    reg_expect(REG_AVERAGING, 3, 32'hffff_ffff, "reset value");
    reg_expect(REG_LOOP_GAIN, 2, 32'hffff_ffff, "reset value");
    reg_expect(REG_RANDOM_SEED, 1, 32'hffff_ffff, "reset value");
    reg_expect(REG_POWER_HIGH, 32'hffff_ffff, 32'hffff_ffff, "reset value");
    reg_expect(REG_POWER_LOW, 32'h0, 32'hffff_ffff, "reset value");
    reg_expect(REG_DRIVE_HIGH, 32'hffff_ffff, 32'hffff_ffff, "reset value");
    reg_expect(REG_ABORT_FRAMES, 3, 32'hffff_ffff, "reset value");
    reg_expect(REG_FAULT, 32'h0, 32'hffff_ffff, "reset value");
    reg_expect(REG_STATUS, 32'h0, 32'hffff_000f, "after reset");
    note("register reset values read");

    // Write, refuse and clear
    reg_write(REG_DRIVE_OFFSET, OFFSET);
    reg_write(REG_RANDOM_SEED, 0);
    reg_expect(REG_DRIVE_OFFSET, OFFSET, 32'hffff_ffff, "written");
    reg_expect(REG_RANDOM_SEED, 1, 32'hffff_ffff, "after a refused write");
    reg_expect(REG_FAULT, FAULT_PARAM, 32'hffff_ffff, "after a refused write");
    wait_cycles(2);
    if (!status_fault) fail("status_fault low with FAULT.param set");
    reg_write(REG_FAULT, 32'hff);
    reg_expect(REG_FAULT, 32'h0, 32'hffff_ffff, "after clearing");
    wait_cycles(2);
    if (status_fault) fail("status_fault high after FAULT was cleared");
    note("register writes checked");

    // Load a tone into the drive table and read part of it back
    for (int k = 0; k < 256; k++) drive_lines[k] = '0;
    drive_lines[TONE_LINE] = {16'sd0, 16'sd9000, 16'sd6000, 16'sd15000};
    drive_lines[TONE_LINE + 7] = {16'sd7000, 16'sd0, 16'sd0, -16'sd5000};
    table_write(0, 128);
    table_write(128, 128);
    table_check(TONE_LINE - 4, 12);
    note("drive table written and read back");

    // Check the samples sent while the loop was stopped
    send_samples_to(24);
    for (int n = 0; n < 24; n++) begin
      if (dac_word0[n] !== 16'h0 || dac_word1[n] !== 16'h0) begin
        fail($sformatf("sample %0d plays %04x %04x while the loop is stopped", n, dac_word0[n], dac_word1[n]));
      end
    end
    note($sformatf("%0d samples with dac_load %0d cycles after each adc_drdy", loads, CONV_LATENCY));

    // Start the loop between samples
    // The first pass is for the first frame whose 512 samples all come after the start. Hold keeps D as loaded.
    reg_write(REG_CONTROL, CONTROL_SINE | CONTROL_HOLD);
    reg_write(REG_CONTROL, CONTROL_RUN | CONTROL_SINE | CONTROL_HOLD);
    reg_expect(REG_CONTROL, CONTROL_RUN | CONTROL_SINE | CONTROL_HOLD, 32'hffff_ffff, "written");
    wait_cycles(4);
    if (!status_running) fail("status_running low after CONTROL.run was set");
    first_frame = (sample_n + 255) / 256 + 1;
    note($sformatf("loop started after sample %0d, first frame %0d", sample_n - 1, first_frame));

    // Send the frame and a few samples after its end, then pause the converter
    // The pause keeps the next frame end away from the pass, and fewer than d samples follow the frame end, so the
    // head is not late. +samples_after_end=0 pauses at the frame end itself, which the interface allows.
    send_samples_to(256 * first_frame + 256);
    frame_end_cycle = last_pulse;
    send_samples_to(256 * first_frame + 256 + samples_after_end);
    if (ready_rise >= 0 && ready_rise <= frame_end_cycle) begin
      fail("status_drive_ready rose before the first full frame ended");
    end

    // Measure the loop latency
    while (ready_rise < 0) begin
      if (cycle > frame_end_cycle + DEADLINE + 2000) give_up("no pass after the first full frame");
      @(port_step);
    end
    latency = ready_rise - frame_end_cycle;
    if (latency > DEADLINE) fail($sformatf("loop latency %0d scan_clk cycles", latency));
    note($sformatf("status_drive_ready %0d scan_clk cycles after the frame's last adc_drdy", latency));

    // Read the pass results once the head is done
    // PASS_CYCLES starts at most 35 cycles after the frame end and ends after status_drive_ready rises.
    wait_cycles(2000);
    reg_read(REG_STATUS, value);
    if (value[3:0] !== 4'b0011) fail($sformatf("STATUS reads %08x after the pass", value));
    if (value[31:16] !== 16'd1) fail($sformatf("pass count %0d after the first pass", value[31:16]));
    reg_read(REG_PASS_CYCLES, value);
    if (value < latency - 35 || value > cycle - frame_end_cycle) begin
      fail($sformatf("PASS_CYCLES reads %0d, outside %0d to %0d", value, latency - 35, cycle - frame_end_cycle));
    end
    note($sformatf("PASS_CYCLES reads %0d", value));
    reg_expect(REG_FAULT, 32'h0, 32'hffff_ffff, "after the pass");

    // Play the head
    // Drive frame f lands in slots from 256f + 256 on, and slot s is played with sample s + d. Stop one sample
    // short of the next frame end.
    send_samples_to(256 * first_frame + 511);
    silent = 0;
    sounding = 0;
    for (int n = 0; n < 256 * first_frame + 256 + OFFSET; n++) begin
      if (dac_word0[n] !== 16'h0 || dac_word1[n] !== 16'h0) silent++;
    end
    for (int n = 256 * first_frame + 256 + OFFSET; n < 256 * first_frame + 511; n++) begin
      if (dac_word0[n] !== 16'h0 || dac_word1[n] !== 16'h0) sounding++;
    end
    if (silent != 0) fail($sformatf("%0d samples nonzero before the first head", silent));
    if (sounding < (255 - OFFSET) / 2) begin
      fail($sformatf("only %0d of %0d head samples nonzero", sounding, 255 - OFFSET));
    end
    note($sformatf("head played, %0d of %0d samples nonzero", sounding, 255 - OFFSET));
    reg_expect(REG_FAULT, 32'h0, 32'hffff_ffff, "after the head");

    // Stop the loop
    reg_write(REG_CONTROL, CONTROL_SINE | CONTROL_HOLD);
    reg_expect(REG_CONTROL, CONTROL_SINE | CONTROL_HOLD, 32'hffff_ffff, "written");
    wait_cycles(4);
    if (status_running || status_drive_ready) fail("status_running or status_drive_ready high after the stop");
    send_samples_to(256 * first_frame + 520);
    for (int n = 256 * first_frame + 511; n < 256 * first_frame + 520; n++) begin
      if (dac_word0[n] !== 16'h0 || dac_word1[n] !== 16'h0) fail($sformatf("sample %0d plays after the stop", n));
    end
    note("loop stopped, DAC muted");

    if (loads != sample_n) fail($sformatf("%0d dac_load pulses for %0d samples", loads, sample_n));
    finish_run();
  end

endmodule
