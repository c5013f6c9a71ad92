// mac_array unit bench
`timescale 1ns/1ps

module mac_array_tb;

  localparam integer LINE_PASS_CYCLES = 1052;
  localparam integer SYNTH_CYCLES     = 525;
  localparam integer CLEAR_CYCLES     = 258;
  localparam integer ACK_CYCLES       = 3;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;

  reg         line_start = 1'b0;
  reg         synth_start = 1'b0;
  reg         drive_clear_start = 1'b0;
  wire        line_done;
  wire        synth_done;
  wire        drive_clear_done;
  reg  [1:0]  profile = 2'd0;
  reg         hold = 1'b0;
  reg         aborted = 1'b0;
  reg  [3:0]  averaging_shift = 4'd0;
  reg  [3:0]  loop_gain = 4'd0;
  reg  [7:0]  drive_offset = 8'd0;
  reg         frame_parity = 1'b0;
  reg  [31:0] seed_now = 32'd0;
  reg  [31:0] seed_old = 32'd0;
  reg  [3:0]  fft_exponent = 4'd0;

  wire        mac_work_en;
  wire        mac_work_we;
  wire [8:0]  mac_work_addr;
  wire [63:0] mac_work_wdata;
  wire [63:0] work_rdata;
  wire [9:0]  mac_phase;
  reg  [17:0] table_b_value;

  reg         table_grant = 1'b0;
  reg         table_req = 1'b0;
  reg         table_we = 1'b0;
  reg  [2:0]  table_sel = 3'd0;
  reg  [7:0]  table_line = 8'd0;
  reg  [63:0] table_wdata = 64'd0;
  wire        table_ack;
  wire [63:0] table_rdata;
  wire [31:0] power0;
  wire [31:0] power1;
  wire [31:0] power_drive;

  integer passed = 0;
  integer failed = 0;

  always #5 clk = ~clk;

  mac_array dut (
    .clk               (clk),
    .lane_clk          (clk),
    .rst_n             (rst_n),
    .line_start        (line_start),
    .synth_start       (synth_start),
    .drive_clear_start (drive_clear_start),
    .line_done         (line_done),
    .synth_done        (synth_done),
    .drive_clear_done  (drive_clear_done),
    .profile           (profile),
    .hold              (hold),
    .aborted           (aborted),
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
    .table_grant       ({6{table_grant}}),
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

  // work store, shared with the bench between passes
  reg         bench_owns_work = 1'b1;
  reg         bench_work_en = 1'b0;
  reg         bench_work_we = 1'b0;
  reg  [8:0]  bench_work_addr = 9'd0;
  reg  [63:0] bench_work_wdata = 64'd0;

  sram_1p #(.DEPTH(512), .WIDTH(64)) u_work (
    .clk   (clk),
    .rst_n (rst_n),
    .en    (bench_owns_work ? bench_work_en : mac_work_en),
    .we    (bench_owns_work ? bench_work_we : mac_work_we),
    .addr  (bench_owns_work ? bench_work_addr : mac_work_addr),
    .wdata (bench_owns_work ? bench_work_wdata : mac_work_wdata),
    .rdata (work_rdata)
  );

  // sine table port B, two cycles after the phase
  reg  [17:0] cos_table [0:1023];
  reg  [9:0]  phase_q;

  always @(posedge clk) begin
    phase_q       <= mac_phase;
    table_b_value <= cos_table[phase_q];
  end

  // count store accesses
  integer count_work_read;
  integer count_work_write;
  integer count_drive_read;
  integer count_drive_write;
  integer count_ref;
  integer count_frf0;
  integer count_frf1;
  integer count_auto_read;
  integer count_auto_write;
  integer count_cross_read;
  integer count_cross_write;

  task clear_counts;
    begin
      count_work_read   = 0;
      count_work_write  = 0;
      count_drive_read  = 0;
      count_drive_write = 0;
      count_ref         = 0;
      count_frf0        = 0;
      count_frf1        = 0;
      count_auto_read   = 0;
      count_auto_write  = 0;
      count_cross_read  = 0;
      count_cross_write = 0;
    end
  endtask

  always @(posedge clk) begin
    if (!bench_owns_work && mac_work_en) begin
      if (mac_work_we) count_work_write = count_work_write + 1;
      else count_work_read = count_work_read + 1;
    end
    if (dut.u_drive.en) begin
      if (dut.u_drive.we) count_drive_write = count_drive_write + 1;
      else count_drive_read = count_drive_read + 1;
    end
    if (dut.u_ref.en) count_ref = count_ref + 1;
    if (dut.u_frf0.en) count_frf0 = count_frf0 + 1;
    if (dut.u_frf1.en) count_frf1 = count_frf1 + 1;
    if (dut.u_auto.en) begin
      if (dut.u_auto.we) count_auto_write = count_auto_write + 1;
      else count_auto_read = count_auto_read + 1;
    end
    if (dut.u_cross.en) begin
      if (dut.u_cross.we) count_cross_write = count_cross_write + 1;
      else count_cross_read = count_cross_read + 1;
    end
  end

  task report;
    input [8*48-1:0] name;
    input            ok;
    begin
      if (ok) begin
        passed = passed + 1;
        $display("  pass  %0s", name);
      end else begin
        failed = failed + 1;
        $display("  FAIL  %0s", name);
      end
    end
  endtask

  // host table port
  reg  [63:0] expected [0:1535];
  reg  [63:0] received [0:1535];
  reg  [63:0] table_load [0:1023];

  task host_write;
    input [2:0]  select;
    input [7:0]  line;
    input [63:0] data;
    begin
      @(posedge clk);
      #1;
      table_req   = 1'b1;
      table_we    = 1'b1;
      table_sel   = select;
      table_line  = line;
      table_wdata = data;
      @(posedge clk);
      #1;
      table_req = 1'b0;
      table_we  = 1'b0;
      while (!table_ack) begin
        @(posedge clk);
        #1;
      end
    end
  endtask

  task host_read;
    input  [2:0]  select;
    input  [7:0]  line;
    output [63:0] data;
    integer waited;
    begin
      @(posedge clk);
      #1;
      table_req  = 1'b1;
      table_we   = 1'b0;
      table_sel  = select;
      table_line = line;
      @(posedge clk);
      #1;
      table_req = 1'b0;
      waited    = 1;
      while (!table_ack) begin
        @(posedge clk);
        #1;
        waited = waited + 1;
      end
      data = table_rdata;
      if (waited != ACK_CYCLES) begin
        $display("  host read acknowledged after %0d cycles", waited);
      end
    end
  endtask

  task load_tables;
    input [8*200-1:0] file;
    integer i;
    begin
      $readmemh(file, table_load);
      table_grant = 1'b1;
      for (i = 0; i < 1024; i = i + 1) begin
        host_write(i / 256, i % 256, table_load[i]);
      end
      table_grant = 1'b0;
      $display("tables loaded");
    end
  endtask

  // read every table back, one request every other cycle, the fastest that rising edges allow
  task read_all_tables;
    integer issued;
    integer taken;
    begin
      table_grant = 1'b1;
      issued      = 0;
      taken       = 0;
      while (taken < 1536) begin
        @(posedge clk);
        #1;
        if (table_ack) begin
          received[taken] = table_rdata;
          taken = taken + 1;
        end
        if (issued < 1536 && !table_req) begin
          table_req  = 1'b1;
          table_we   = 1'b0;
          table_sel  = issued / 256;
          table_line = issued % 256;
          issued     = issued + 1;
        end else begin
          table_req = 1'b0;
        end
      end
      table_req   = 1'b0;
      table_grant = 1'b0;
    end
  endtask

  task check_tables;
    input [8*200-1:0] file;
    integer select;
    integer line;
    integer wrong;
    reg [8*48-1:0] name;
    begin
      $readmemh(file, expected);
      read_all_tables;
      for (select = 0; select < 6; select = select + 1) begin
        wrong = 0;
        for (line = 0; line < 256; line = line + 1) begin
          if (received[select * 256 + line] !== expected[select * 256 + line]) begin
            if (wrong < 3) begin
              $display("    table %0d line %0d: got %h, expected %h", select, line,
                       received[select * 256 + line], expected[select * 256 + line]);
            end
            wrong = wrong + 1;
          end
        end
        case (select)
          0: name = "drive table";
          1: name = "ref table";
          2: name = "frf0 table";
          3: name = "frf1 table";
          4: name = "auto table";
          default: name = "cross table";
        endcase
        report(name, wrong == 0);
      end
    end
  endtask

  // work store bench port
  reg  [63:0] work_image [0:511];

  task load_work;
    input [8*200-1:0] file;
    integer i;
    begin
      $readmemh(file, work_image);
      bench_owns_work = 1'b1;
      for (i = 0; i < 512; i = i + 1) begin
        @(posedge clk);
        #1;
        bench_work_en    = 1'b1;
        bench_work_we    = 1'b1;
        bench_work_addr  = i;
        bench_work_wdata = work_image[i];
      end
      @(posedge clk);
      #1;
      bench_work_en = 1'b0;
      bench_work_we = 1'b0;
    end
  endtask

  task check_work;
    input [8*200-1:0] file;
    input [31:0]      expected_power;
    integer i;
    integer wrong;
    begin
      $readmemh(file, work_image);
      bench_owns_work = 1'b1;
      wrong = 0;
      for (i = 0; i < 515; i = i + 1) begin
        @(posedge clk);
        #1;
        if (i >= 3) begin
          if (work_rdata !== work_image[i - 3]) begin
            if (wrong < 3) begin
              $display("    work address %0d: got %h, expected %h", i - 3, work_rdata, work_image[i - 3]);
            end
            wrong = wrong + 1;
          end
        end
        bench_work_en   = (i < 512);
        bench_work_we   = 1'b0;
        bench_work_addr = i;
      end
      bench_work_en = 1'b0;
      report("synthesis words", wrong == 0);
      if (power_drive !== expected_power) begin
        $display("    drive power %h, expected %h", power_drive, expected_power);
      end
      report("drive power", power_drive === expected_power);
    end
  endtask

  // change every pass input after the start, which the pass must not see
  task scramble_inputs;
    begin
      profile         = $random;
      hold            = $random;
      aborted         = $random;
      averaging_shift = $random;
      loop_gain       = $random;
      drive_offset    = $random;
      frame_parity    = $random;
      seed_now        = $random;
      seed_old        = $random;
      fft_exponent    = $random;
    end
  endtask

  // passes
  task run_line_pass;
    input [8*32-1:0] title;
    input [1:0]      set_profile;
    input            set_hold;
    input            set_aborted;
    input [3:0]      set_shift;
    input [3:0]      set_gain;
    input [7:0]      set_offset;
    input            set_parity;
    input [31:0]     set_seed_now;
    input [31:0]     set_seed_old;
    input [3:0]      set_exponent;
    integer cycles;
    integer update;
    integer average;
    integer previous;
    begin
      $display("line pass: %0s", title);
      bench_owns_work = 1'b0;
      profile         = set_profile;
      hold            = set_hold;
      aborted         = set_aborted;
      averaging_shift = set_shift;
      loop_gain       = set_gain;
      drive_offset    = set_offset;
      frame_parity    = set_parity;
      seed_now        = set_seed_now;
      seed_old        = set_seed_old;
      fft_exponent    = set_exponent;
      @(posedge clk);
      #1;
      clear_counts;
      line_start = 1'b1;
      @(posedge clk);
      #1;
      line_start = 1'b0;
      scramble_inputs;
      cycles     = 1;
      while (!line_done && cycles < 5000) begin
        @(posedge clk);
        #1;
        cycles = cycles + 1;
      end
      if (cycles != LINE_PASS_CYCLES) begin
        $display("    line_done after %0d cycles", cycles);
      end
      report("line pass cycles", cycles == LINE_PASS_CYCLES);
      update  = (!set_hold && !set_aborted) ? 256 : 0;
      average = set_aborted ? 0 : 256;
      previous = (set_profile == 1 || (set_profile == 0 && set_shift != 0)) ? average : 0;
      report("store accesses", count_work_read == 512 && count_work_write == 0 &&
             count_ref == update && count_frf0 == update && count_frf1 == update &&
             count_drive_read == update && count_drive_write == update &&
             count_auto_read == previous && count_auto_write == average &&
             count_cross_read == previous && count_cross_write == average);
      bench_owns_work = 1'b1;
    end
  endtask

  task check_powers;
    input [31:0] expected0;
    input [31:0] expected1;
    begin
      if (power0 !== expected0 || power1 !== expected1) begin
        $display("    powers %h %h, expected %h %h", power0, power1, expected0, expected1);
      end
      report("channel powers", power0 === expected0 && power1 === expected1);
    end
  endtask

  task run_synthesis;
    input [8*32-1:0] title;
    input [1:0]      set_profile;
    input            set_parity;
    input [31:0]     set_seed_now;
    integer cycles;
    begin
      $display("synthesis load: %0s", title);
      bench_owns_work = 1'b0;
      profile         = set_profile;
      frame_parity    = set_parity;
      seed_now        = set_seed_now;
      @(posedge clk);
      #1;
      clear_counts;
      synth_start = 1'b1;
      @(posedge clk);
      #1;
      synth_start = 1'b0;
      scramble_inputs;
      cycles      = 1;
      while (!synth_done && cycles < 5000) begin
        @(posedge clk);
        #1;
        cycles = cycles + 1;
      end
      if (cycles != SYNTH_CYCLES) begin
        $display("    synth_done after %0d cycles", cycles);
      end
      report("synthesis cycles", cycles == SYNTH_CYCLES);
      report("store accesses", count_work_write == 512 && count_work_read == 0 &&
             count_drive_read == 256 && count_drive_write == 0 && count_ref == 0 &&
             count_frf0 == 0 && count_frf1 == 0 && count_auto_read == 0 && count_auto_write == 0);
      bench_owns_work = 1'b1;
    end
  endtask

  task run_drive_clear;
    integer cycles;
    begin
      $display("drive clear");
      @(posedge clk);
      #1;
      clear_counts;
      drive_clear_start = 1'b1;
      @(posedge clk);
      #1;
      drive_clear_start = 1'b0;
      cycles            = 1;
      while (!drive_clear_done && cycles < 5000) begin
        @(posedge clk);
        #1;
        cycles = cycles + 1;
      end
      report("drive clear cycles", cycles == CLEAR_CYCLES && count_drive_write == 256);
    end
  endtask

  // Hold one request for twelve cycles, with the grant rising after grant_delay cycles, and count
  // its acknowledges and ref accesses until four cycles after it falls.
  integer    held_acks;
  integer    held_accesses;
  reg [63:0] held_data;

  task held_request;
    input        grant_first;
    input        write;
    input [2:0]  select;
    input [7:0]  line;
    input [63:0] data;
    input integer grant_delay;
    integer cycle;
    begin
      table_grant = grant_first;
      held_acks   = 0;
      held_data   = 64'd0;
      @(posedge clk);
      #1;
      clear_counts;
      table_req   = 1'b1;
      table_we    = write;
      table_sel   = select;
      table_line  = line;
      table_wdata = data;
      for (cycle = 0; cycle < 16; cycle = cycle + 1) begin
        @(posedge clk);
        #1;
        if (cycle == grant_delay) begin
          table_grant = 1'b1;
        end
        if (cycle == 11) begin
          table_req = 1'b0;
          table_we  = 1'b0;
        end
        if (table_ack) begin
          held_acks = held_acks + 1;
          held_data = table_rdata;
        end
      end
      held_accesses = count_ref;
    end
  endtask

  // table port rules beyond plain reads and writes
  task check_table_port;
    reg [63:0] old_value;
    reg [63:0] new_value;
    reg [63:0] value;
    integer    waited;
    begin
      $display("table port");
      table_grant = 1'b1;
      host_read(3'd4, 8'd17, old_value);
      host_write(3'd4, 8'd17, 64'h0123456789abcdef);
      host_read(3'd4, 8'd17, new_value);
      report("auto write ignored", old_value === new_value);
      host_read(3'd6, 8'd3, value);
      report("unused select reads zero", value === 64'd0);
      host_write(3'd1, 8'd200, 64'h8000_7fff_1234_fedc);
      host_read(3'd1, 8'd200, value);
      report("write then read", value === 64'h8000_7fff_1234_fedc);

      // a request without the grant is dropped
      table_grant = 1'b0;
      @(posedge clk);
      #1;
      table_req  = 1'b1;
      table_we   = 1'b0;
      table_sel  = 3'd1;
      table_line = 8'd200;
      @(posedge clk);
      #1;
      table_req = 1'b0;
      waited    = 0;
      while (waited < 8) begin
        if (table_ack) waited = 100;
        @(posedge clk);
        #1;
        waited = waited + 1;
      end
      report("request without grant dropped", waited < 100);

      // a request held for many cycles is taken and acknowledged once
      held_request(1'b1, 1'b1, 3'd1, 8'd77, 64'h0badc0de_12345678, 0);
      report("held write acknowledged once", held_acks == 1 && held_accesses == 1);
      held_request(1'b1, 1'b0, 3'd1, 8'd77, 64'd0, 0);
      report("held read acknowledged once", held_acks == 1 && held_accesses == 1 &&
             held_data === 64'h0badc0de_12345678);

      // a request raised before the grant is taken once the grant rises
      held_request(1'b0, 1'b0, 3'd1, 8'd200, 64'd0, 5);
      report("request waits for the grant", held_acks == 1 && held_accesses == 1 &&
             held_data === 64'h8000_7fff_1234_fedc);
      table_grant = 1'b0;
    end
  endtask

  initial begin
    $readmemh("build/unit/mac/cos_table.hex", cos_table);
    clear_counts;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
`include "sequence.vh"
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  initial begin
    #20000000;
    $display("watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

endmodule
