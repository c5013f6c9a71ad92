--- a/tb/rhodesite_vce_tb.sv
+++ b/tb/rhodesite_vce_tb.sv
@@ -26,8 +26,8 @@
   localparam logic [7:0] REG_EXPONENTS = 8'h17;
   localparam logic [7:0] REG_IDENT = 8'h18;
 
-  // IDENT of the base layout: block code, base revision, metal revision 0
-  localparam logic [31:0] IDENT_VALUE = 32'h5256_0100;
+  // IDENT of metal revision 0x01: block code, base revision, metal revision 1
+  localparam logic [31:0] IDENT_VALUE = 32'h5256_0101;
 
   // Opcodes and tables
   localparam int OP_REG_WRITE = 1;
@@ -1842,7 +1842,7 @@
       abort_restart($sformatf("abort_req in step %0d", steps[s]), s == 0 || s == 7, s == 0);
     end
 
-    // a pulse shorter than ABORT_FRAMES passes is not an abort, and a live input stays above the lower limit
+    // abort_req for one pass trips at its judgement with ABORT_FRAMES at 2, and a live input stays above the lower limit
     reg_read(REG_CHANNEL_POWER0, power0);
     reg_read(REG_CHANNEL_POWER1, power1);
     note($sformatf("channel powers %0d %0d", power0, power1));
@@ -1850,11 +1850,16 @@
     reg_write(REG_POWER_LOW, power1 / 8);
     reg_write(REG_ABORT_FRAMES, 2);
     wait_step(2, 1000000, seen);
+    ends_before = frames_ended;
     abort_req = 1'b1;
     wait_core(4);
     abort_req = 1'b0;
+    abort_check("abort_req for one pass with ABORT_FRAMES at 2", F_ABORT_REQ, 0);
+    if (abort_frame_count - ends_before > 1) fail($sformatf("abort_req with ABORT_FRAMES at 2 took %0d frame ends",
+                                                            abort_frame_count - ends_before));
+    abort_restart("abort_req for one pass with ABORT_FRAMES at 2", 1, 0);
     wait_passes(2, 800000);
-    if (status_aborted) fail("abort_req for one pass, or the lower power limit with a live input, aborted");
+    if (status_aborted) fail("the lower power limit with a live input aborted");
 
     // channel power above its limit for ABORT_FRAMES passes
     wait_mid_hop();
@@ -1915,6 +1920,10 @@
                    nonzero_lines));
     stop_loop();
     abort_clear_in_ring_clear();
+    abort_one_cycle();
+    abort_power_limits();
+    abort_with_power();
+    abort_around_clear();
   endtask
 
   // ABORT_CLEAR sent alone while the ring clear of an abort runs, with restart_zero set
@@ -1981,6 +1990,271 @@
     expect_no_fault("lone ABORT_CLEAR");
   endtask
 
+  // abort_req at metal revision 0x01
+  // abort_req trips at the first judgement after it is seen high, whatever ABORT_FRAMES is, while the power limits
+  // still hold for ABORT_FRAMES judgements.
+
+  // Tone loop for the abort runs, with every abort and FAULT bit expected from here on
+  // Each run powers up first, so that its sample count starts from 0 and stays within the bench's record.
+  task automatic abort_loop_start(int frames);
+    bit seen;
+    tone_loop_setup(248);
+    reg_write(REG_ABORT_FRAMES, frames);
+    start_loop();
+    wait_frame_pass(start_frame, seen);
+    abort_allowed = 1;
+    fault_allowed = 1;
+  endtask
+
+  // Raise abort_req for exactly one core_clk cycle
+  task automatic pulse_abort_req();
+    @(posedge core_clk);
+    #1;
+    abort_req = 1'b1;
+    @(posedge core_clk);
+    #1;
+    abort_req = 1'b0;
+  endtask
+
+  // Wait until the pass of a frame has ended, between its head and the next frame end
+  task automatic wait_after_pass(int frame);
+    wait_sample(256 * frame + 256);
+    wait_mid_hop();
+  endtask
+
+  // The abort must come at the judgement of the pass of a frame, with exactly the given FAULT bits
+  // That judgement ends the line pass about 115 samples after the frame end at the bench's fast sample rate.
+  task automatic expect_abort_in_pass(string what, int frame, logic [7:0] bits);
+    logic [31:0] value;
+    int cause;
+    cause = F_ABORT_REQ;
+    while (cause < F_DRIVE_HIGH && !bits[cause]) cause++;
+    while (!status_aborted && sample_n <= 256 * frame + 256 + 180) @(posedge core_clk);
+    if (!status_aborted) begin
+      fail($sformatf("%s: no abort at the judgement of frame %0d", what, frame));
+      return;
+    end
+    abort_check(what, cause, 0);
+    if (abort_sample < 256 * frame + 256 || abort_sample > 256 * frame + 256 + 180) begin
+      fail($sformatf("%s: aborted at sample %0d, the judgement of frame %0d is at samples %0d to %0d", what,
+                     abort_sample, frame, 256 * frame + 256, 256 * frame + 256 + 180));
+    end
+    read_fault(value);
+    if (value !== {24'h0, bits}) fail($sformatf("%s: FAULT reads %08x, expected %08x", what, value, {24'h0, bits}));
+  endtask
+
+  // ABORT_CLEAR between passes, giving the frame of the first pass of the restarted loop
+  task automatic clear_abort_between_passes(string what, output int frame);
+    wait_mid_hop();
+    reg_write(REG_ABORT_CLEAR, 1);
+    clear_faults();
+    sync_host();
+    frame = next_full_frame();
+    wait_core(20);
+    if (status_aborted) fail($sformatf("%s: aborted still set after ABORT_CLEAR", what));
+    end_silence(256 * frame + 256 + loop_offset);
+  endtask
+
+  task automatic expect_no_abort_through(string what, int frame);
+    wait_sample(256 * frame + 256 + 200);
+    if (status_aborted) fail($sformatf("%s: aborted by the judgement of frame %0d or before", what, frame));
+  endtask
+
+  // One cycle of abort_req between judgements, at ABORT_FRAMES 1, 3 and 15
+  // Place 0 is the idle time after a head, while the pass clock is stopped, and the others are pass steps. A request
+  // in the forward FFT is judged by the running pass, and one after its line pass by the next.
+  task automatic abort_one_cycle();
+    int limits [0:3];
+    int places [0:3];
+    int frame;
+    string what;
+    logic [31:0] value;
+    bit seen;
+    watchdog_ns = $realtime + 8000000.0;
+    note("abort_req for one core_clk cycle between judgements, ABORT_FRAMES at 1, 3 and 15");
+    power_up(1000.0);
+    abort_loop_start(1);
+    limits = '{1, 3, 15, 15};
+    places = '{0, 2, 0, 5};
+    for (int i = 0; i < 4; i++) begin
+      what = $sformatf("one cycle of abort_req in step %0d, ABORT_FRAMES at %0d", places[i], limits[i]);
+      reg_write(REG_ABORT_FRAMES, limits[i]);
+      sync_host();
+      if (places[i] == 0) begin
+        wait_drive_ready_rise(1000000, seen);
+        wait_core(1200);
+        reg_read(REG_STATUS, value);
+        if (value === 'x || value[7:4] != 0) fail($sformatf("bench: %s: STATUS %08x is not idle", what, value));
+      end else begin
+        wait_step(places[i], 1000000, seen);
+        if (!seen) fail($sformatf("bench: %s: step never seen", what));
+      end
+      frame = sample_n / 256 - ((places[i] == 1 || places[i] == 2) ? 1 : 0);
+      pulse_abort_req();
+      note($sformatf("%s at sample %0d", what, sample_n));
+      expect_abort_in_pass(what, frame, 8'h10);
+      abort_restart(what, 1, 0);
+    end
+    reg_write(REG_ABORT_FRAMES, 3);
+    stop_loop();
+    expect_no_fault("one cycle of abort_req");
+  endtask
+
+  // The power limits still hold for ABORT_FRAMES judgements
+  task automatic abort_power_limits();
+    logic [31:0] power0;
+    logic [31:0] power1;
+    logic [31:0] drive;
+    int frame;
+    watchdog_ns = $realtime + 9000000.0;
+    note("power limits hold for ABORT_FRAMES judgements, at 3, 4 and 2");
+    power_up(1000.0);
+    abort_loop_start(3);
+    wait_passes(1, 1000000);
+    reg_read(REG_CHANNEL_POWER0, power0);
+    reg_read(REG_CHANNEL_POWER1, power1);
+    reg_read(REG_DRIVE_POWER, drive);
+    if (power0 == 0 || power1 == 0 || drive == 0) fail($sformatf("powers %0d %0d %0d, none may be zero", power0, power1,
+                                                                 drive));
+
+    // channel power high for two judgements, one pass under the limit, then three in a row
+    wait_mid_hop();
+    frame = sample_n / 256;
+    reg_write(REG_POWER_HIGH, power0 / 2);
+    wait_after_pass(frame + 1);
+    if (status_aborted) fail("power high aborted after two of three judgements");
+    reg_write(REG_POWER_HIGH, 32'hffff_ffff);
+    expect_no_abort_through("power high with its count broken", frame + 2);
+    wait_after_pass(frame + 2);
+    reg_write(REG_POWER_HIGH, power0 / 2);
+    expect_abort_in_pass("power high for three judgements, ABORT_FRAMES at 3", frame + 5, 8'h20);
+    reg_write(REG_POWER_HIGH, 32'hffff_ffff);
+    abort_restart("power high", 1, 0);
+
+    // channel power low, ABORT_FRAMES at 4
+    reg_write(REG_ABORT_FRAMES, 4);
+    wait_mid_hop();
+    frame = sample_n / 256;
+    reg_write(REG_POWER_LOW, power1 * 2);
+    expect_abort_in_pass("power low for four judgements, ABORT_FRAMES at 4", frame + 3, 8'h40);
+    reg_write(REG_POWER_LOW, 32'h0);
+    abort_restart("power low", 1, 0);
+
+    // drive power high, ABORT_FRAMES at 2, judged on the drive power of the pass before
+    reg_write(REG_ABORT_FRAMES, 2);
+    wait_mid_hop();
+    frame = sample_n / 256;
+    reg_write(REG_DRIVE_HIGH, drive / 2);
+    expect_abort_in_pass("drive high for two judgements, ABORT_FRAMES at 2", frame + 1, 8'h80);
+    reg_write(REG_DRIVE_HIGH, 32'hffff_ffff);
+    abort_restart("drive high", 1, 0);
+    stop_loop();
+    expect_no_fault("power limits");
+  endtask
+
+  // abort_req and channel power high at one judgement
+  task automatic abort_with_power();
+    logic [31:0] power0;
+    int frame;
+    watchdog_ns = $realtime + 7000000.0;
+    note("abort_req and channel power high judged in the same pass, ABORT_FRAMES at 3");
+    power_up(1000.0);
+    abort_loop_start(3);
+    wait_passes(1, 1000000);
+    reg_read(REG_CHANNEL_POWER0, power0);
+
+    // abort_req in the pass whose judgement is the third of power high: both trip
+    wait_mid_hop();
+    frame = sample_n / 256;
+    reg_write(REG_POWER_HIGH, power0 / 2);
+    wait_after_pass(frame + 1);
+    if (status_aborted) fail("power high aborted after two of three judgements");
+    pulse_abort_req();
+    expect_abort_in_pass("abort_req at the third judgement of power high", frame + 2, 8'h30);
+    reg_write(REG_POWER_HIGH, 32'hffff_ffff);
+    abort_restart("abort_req at the third judgement of power high", 1, 0);
+
+    // abort_req in the pass whose judgement is the first of power high: abort_req trips alone
+    wait_mid_hop();
+    frame = sample_n / 256;
+    reg_write(REG_POWER_HIGH, power0 / 2);
+    pulse_abort_req();
+    expect_abort_in_pass("abort_req at the first judgement of power high", frame, 8'h10);
+
+    // the abort restarted the count of power high, which is still over its limit
+    clear_abort_between_passes("abort_req at the first judgement of power high", frame);
+    expect_abort_in_pass("power high after the restart", frame + 2, 8'h20);
+    reg_write(REG_POWER_HIGH, 32'hffff_ffff);
+    abort_restart("power high after the restart", 1, 0);
+    stop_loop();
+    expect_no_fault("abort_req with power high");
+  endtask
+
+  // abort_req while aborted is not kept, and abort_req across the ABORT_CLEAR cycle is
+  // status_aborted falls two core_clk cycles after ABORT_CLEAR reaches the abort monitor, so a request still high in
+  // the first cycle with status_aborted low was high in the ABORT_CLEAR cycle too.
+  task automatic abort_around_clear();
+    int frame;
+    bit seen;
+    watchdog_ns = $realtime + 7000000.0;
+    note("abort_req while aborted, and across the ABORT_CLEAR cycle");
+    power_up(1000.0);
+    abort_loop_start(1);
+
+    // a pulse and a long request while aborted, then two judgements without an abort at ABORT_FRAMES 1
+    wait_mid_hop();
+    frame = sample_n / 256;
+    pulse_abort_req();
+    expect_abort_in_pass("abort_req before the requests while aborted", frame, 8'h10);
+    pulse_abort_req();
+    wait_core(200 + rnd(2000));
+    abort_req = 1'b1;
+    wait_core(1000);
+    abort_req = 1'b0;
+    clear_abort_between_passes("abort_req while aborted", frame);
+    expect_no_abort_through("abort_req while aborted", frame + 1);
+
+    // abort_req raised while aborted and held through ABORT_CLEAR, at ABORT_FRAMES 3
+    reg_write(REG_ABORT_FRAMES, 3);
+    wait_mid_hop();
+    frame = sample_n / 256;
+    pulse_abort_req();
+    expect_abort_in_pass("abort_req at ABORT_FRAMES 3", frame, 8'h10);
+    clear_faults();
+    abort_req = 1'b1;
+    wait_mid_hop();
+    reg_write(REG_ABORT_CLEAR, 1);
+    sync_host();
+    while (status_aborted) @(posedge core_clk);
+    frame = next_full_frame();
+    @(posedge core_clk);
+    #1;
+    abort_req = 1'b0;
+    note($sformatf("abort_req held across ABORT_CLEAR, first judged pass of frame %0d", frame));
+    expect_abort_in_pass("abort_req held across ABORT_CLEAR", frame, 8'h10);
+
+    // one cycle of abort_req in the first cycle with status_aborted low
+    clear_faults();
+    wait_mid_hop();
+    reg_write(REG_ABORT_CLEAR, 1);
+    seen = 0;
+    while (!seen) begin
+      @(posedge core_clk);
+      #1;
+      seen = !status_aborted;
+    end
+    frame = next_full_frame();
+    abort_req = 1'b1;
+    @(posedge core_clk);
+    #1;
+    abort_req = 1'b0;
+    note($sformatf("abort_req in the first cycle after the abort ended, first judged pass of frame %0d", frame));
+    expect_abort_in_pass("abort_req in the first cycle after the abort", frame, 8'h10);
+    abort_restart("abort_req in the first cycle after the abort", 1, 0);
+    stop_loop();
+    expect_no_fault("abort_req around ABORT_CLEAR");
+  endtask
+
   // Offset, overrun and late drive
 
   task automatic check_offset_refused(logic [31:0] value, logic [31:0] current, string what);
@@ -2357,6 +2631,7 @@
     expect_no_fault("reset_alone");
     ident_resets_in_traffic();
     conv_reset_keeps_seeds();
+    abort_across_resets();
   endtask
 
   // IDENT read first after a host reset in a readback and a core reset in a window load
@@ -2508,6 +2783,73 @@
     expect_no_fault("conv reset with CONTROL.run held");
   endtask
 
+  // abort_req in each reset alone, at ABORT_FRAMES 3
+  // The engine keeps a request that comes during a host or converter reset. A converter reset in a forward FFT
+  // ends that pass before its judgement, so the first pass after the reset judges the request. A core reset clears
+  // the request and CONTROL.run, so neither a request in the reset nor one just after it is kept.
+  task automatic abort_across_resets();
+    int frame;
+    watchdog_ns = $realtime + 8000000.0;
+    note("abort_req in a host, a converter and a core reset, each alone, ABORT_FRAMES at 3");
+    power_up(1000.0);
+    abort_loop_start(3);
+
+    // host reset
+    wait_mid_hop();
+    frame = sample_n / 256;
+    fork
+      pulse_reset(2, min_reset_ns);
+      begin
+        wait_host(20);
+        pulse_abort_req();
+      end
+    join
+    rx_queue.delete();
+    expect_abort_in_pass("abort_req in a host reset", frame, 8'h10);
+    abort_restart("abort_req in a host reset", 1, 0);
+
+    // converter reset in a forward FFT
+    frame = (sample_n + 255) / 256;
+    wait_sample(256 * frame);
+    wait_core(1500 + rnd(6000));
+    note($sformatf("conv reset with abort_req at sample %0d", sample_n));
+    fork
+      pulse_reset(1, min_reset_ns);
+      begin
+        wait_core(50);
+        pulse_abort_req();
+      end
+    join
+    restart_converter_after_reset();
+    expect_silence_from(0);
+    expect_abort_in_pass("abort_req in a conv reset", 1, 8'h10);
+    abort_restart("abort_req in a conv reset", 1, 0);
+
+    // core reset, with a request in it and one in the first core_clk cycle after the pin rises
+    wait_mid_hop();
+    note($sformatf("core reset with abort_req at sample %0d", sample_n));
+    expect_silence_from(sample_n + 2);
+    fork
+      pulse_reset(0, min_reset_ns);
+      begin
+        wait_core(60);
+        pulse_abort_req();
+      end
+    join
+    pulse_abort_req();
+    wait_host_ready(20000);
+    expect_no_fault("abort_req in a core reset");
+    abort_loop_start(3);
+    expect_no_abort_through("abort_req in and after a core reset", start_frame + 1);
+    wait_mid_hop();
+    frame = sample_n / 256;
+    pulse_abort_req();
+    expect_abort_in_pass("abort_req after a core reset", frame, 8'h10);
+    abort_restart("abort_req after a core reset", 1, 0);
+    stop_loop();
+    expect_no_fault("abort_req in each reset");
+  endtask
+
   // Minimum resets together
   task automatic test_reset_min();
     logic [31:0] value;
@@ -2872,6 +3214,11 @@
       "tables": test_tables();
       "nyquist": test_nyquist();
       "abort": test_abort();
+      "abort_cycle": abort_one_cycle();
+      "abort_power": abort_power_limits();
+      "abort_both": abort_with_power();
+      "abort_clear": abort_around_clear();
+      "abort_resets": abort_across_resets();
       "offset": test_offset();
       "reset_alone": test_reset_alone();
       "reset_min": test_reset_min();
