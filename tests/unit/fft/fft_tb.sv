// FFT engine unit testbench
`timescale 1ns/1ps

module fft_tb;

  localparam DONE_CYCLE = 9288;
  localparam MAX_CASES = 32;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg  [1:0]  work_owner = 2'd0;
  reg         fio_work_en = 1'b0;
  reg         fio_work_we = 1'b0;
  reg  [8:0]  fio_work_addr = 9'd0;
  reg  [63:0] fio_work_wdata = 64'd0;
  reg         fft_start = 1'b0;
  reg         fft_inverse = 1'b0;
  reg  [9:0]  b_phase = 10'd0;

  wire        fft_done;
  wire [3:0]  fft_exponent;
  wire        fft_work_en;
  wire        fft_work_we;
  wire [8:0]  fft_work_addr;
  wire [63:0] fft_work_wdata;
  wire [63:0] work_rdata;
  wire [9:0]  fft_phase;
  wire [17:0] table_a_value;
  wire [17:0] b_value;

  always #4.3475 clk = ~clk;

  fft_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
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

  work_store u_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .work_owner     (work_owner),
    .fio_work_en    (fio_work_en),
    .fio_work_we    (fio_work_we),
    .fio_work_addr  (fio_work_addr),
    .fio_work_wdata (fio_work_wdata),
    .fft_work_en    (fft_work_en),
    .fft_work_we    (fft_work_we),
    .fft_work_addr  (fft_work_addr),
    .fft_work_wdata (fft_work_wdata),
    .mac_work_en    (1'b0),
    .mac_work_we    (1'b0),
    .mac_work_addr  (9'd0),
    .mac_work_wdata (64'd0),
    .work_rdata     (work_rdata)
  );

  sine_table u_table (
    .clk      (clk),
    .rst_n    (rst_n),
    .a_enable (1'b1),
    .a_phase  (fft_phase),
    .a_value  (table_a_value),
    .b_enable (1'b1),
    .b_phase  (b_phase),
    .b_value  (b_value)
  );

  // vectors from make_cases.py
  reg [63:0] frames [0:MAX_CASES*512-1];
  reg [63:0] results [0:MAX_CASES*512-1];
  reg [7:0]  controls [0:MAX_CASES-1];
  reg [19:0] cosine [0:1023];
  reg [11:0] phase_forward [0:DONE_CYCLE];
  reg [11:0] phase_inverse [0:DONE_CYCLE];
  reg [11:0] access_forward [0:DONE_CYCLE];
  reg [11:0] access_inverse [0:DONE_CYCLE];

  string     directory;
  integer    case_count;
  integer    passed = 0;
  integer    failed = 0;

  function [8:0] bitrev9;
    input [8:0] value;
    integer bit_index;
    begin
      for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin
        bitrev9[bit_index] = value[8 - bit_index];
      end
    end
  endfunction

  task report;
    input ok;
    input string name;
    input integer number;
    begin
      if (ok) begin
        passed = passed + 1;
        $display("fft_tb: pass  %0s (case %0d)", name, number);
      end else begin
        failed = failed + 1;
        $display("fft_tb: FAIL  %0s (case %0d)", name, number);
      end
    end
  endtask

  // port schedule, done cycle and table port A, checked in every cycle of a transform
  reg         watching = 1'b0;
  reg         watch_inverse = 1'b0;
  reg         mismatch;
  integer     cycle = 0;
  integer     schedule_errors = 0;
  integer     done_cycle = -1;
  reg [11:0]  expected_access;
  reg [11:0]  expected_phase;

  always @(posedge clk) begin
    if (watching) begin
      expected_access = watch_inverse ? access_inverse[cycle] : access_forward[cycle];
      expected_phase = watch_inverse ? phase_inverse[cycle] : phase_forward[cycle];
      mismatch = (fft_work_en !== expected_access[10]);
      if (expected_access[10] & ((fft_work_we !== expected_access[9]) | (fft_work_addr !== expected_access[8:0]))) begin
        mismatch = 1'b1;
      end
      if (expected_phase[10] & (fft_phase !== expected_phase[9:0])) begin
        mismatch = 1'b1;
      end
      if (mismatch & (schedule_errors == 0)) begin
        $display("fft_tb: first schedule difference at cycle %0d: en %b we %b addr %0d phase %0d, model %h %h",
                 cycle, fft_work_en, fft_work_we, fft_work_addr, fft_phase, expected_access, expected_phase);
      end
      if (mismatch) begin
        schedule_errors = schedule_errors + 1;
      end
      if (fft_done & (done_cycle < 0)) begin
        done_cycle = cycle;
      end
      if (cycle < DONE_CYCLE) begin
        cycle = cycle + 1;
      end
    end
  end

  // both table ports against the model, two cycles after the phase
  reg [9:0]  a_phase_1;
  reg [9:0]  a_phase_2;
  reg [9:0]  b_phase_1;
  reg [9:0]  b_phase_2;
  integer    table_checks = 0;
  integer    table_errors = 0;
  integer    settle = 0;

  always @(posedge clk) begin
    a_phase_1 <= fft_phase;
    a_phase_2 <= a_phase_1;
    b_phase_1 <= b_phase;
    b_phase_2 <= b_phase_1;
    b_phase <= b_phase + 10'd389;
    if (rst_n) begin
      settle = settle + 1;
    end
    if (settle > 3) begin
      table_checks = table_checks + 1;
      if (b_value !== cosine[b_phase_2][17:0]) begin
        table_errors = table_errors + 1;
      end
      if (watching & (cycle > 3) & (table_a_value !== cosine[a_phase_2][17:0])) begin
        table_errors = table_errors + 1;
      end
    end
  end

  // load a frame through the frame port, element j at bitrev9(j)
  task load_frame;
    input integer number;
    integer j;
    begin
      work_owner = 2'd0;
      for (j = 0; j < 512; j = j + 1) begin
        @(negedge clk);
        fio_work_en = 1'b1;
        fio_work_we = 1'b1;
        fio_work_addr = bitrev9(j);
        fio_work_wdata = frames[number * 512 + j];
      end
      @(negedge clk);
      fio_work_en = 1'b0;
      fio_work_we = 1'b0;
      repeat (2) @(negedge clk);
    end
  endtask

  // read back and compare
  task check_frame;
    input integer number;
    integer k;
    integer errors;
    reg [63:0] expected;
    begin
      errors = 0;
      work_owner = 2'd0;
      for (k = 0; k < 515; k = k + 1) begin
        @(negedge clk);
        fio_work_en = (k < 512);
        fio_work_we = 1'b0;
        fio_work_addr = k[8:0];
        if (k >= 3) begin
          expected = results[number * 512 + k - 3];
          if (work_rdata !== expected) begin
            if (errors < 3) begin
              $display("fft_tb: case %0d word %0d is %h, model %h", number, k - 3, work_rdata, expected);
            end
            errors = errors + 1;
          end
        end
      end
      @(negedge clk);
      fio_work_en = 1'b0;
      report(errors == 0, "every output word against the model", number);
    end
  endtask

  task run_case;
    input integer number;
    reg inverse;
    reg [3:0] exponent;
    begin
      inverse = controls[number][4];
      exponent = controls[number][3:0];
      load_frame(number);
      work_owner = 2'd1;
      @(negedge clk);
      fft_start = 1'b1;
      fft_inverse = inverse;
      watch_inverse = inverse;
      watching = 1'b1;
      cycle = 0;
      schedule_errors = 0;
      done_cycle = -1;
      @(negedge clk);
      fft_start = 1'b0;
      fft_inverse = ~inverse;
      wait (done_cycle >= 0);
      @(negedge clk);
      watching = 1'b0;
      report((schedule_errors == 0) & (done_cycle == DONE_CYCLE), "port schedule and done cycle", number);
      report(fft_exponent == exponent, "block exponent", number);
      repeat (5) @(negedge clk);
      work_owner = 2'd3;
      check_frame(number);
      report(fft_exponent == exponent, "exponent held until the next start", number);
    end
  endtask

  // stop a hung run
  initial begin
    #(8.695 * 400000);
    $display("fft_tb: FAIL  watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  integer number;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/unit/fft";
    end
    $readmemh({directory, "/frames.hex"}, frames);
    $readmemh({directory, "/results.hex"}, results);
    $readmemh({directory, "/controls.hex"}, controls);
    $readmemh({directory, "/cosine.hex"}, cosine);
    $readmemh({directory, "/phase_forward.hex"}, phase_forward);
    $readmemh({directory, "/phase_inverse.hex"}, phase_inverse);
    $readmemh({directory, "/access_forward.hex"}, access_forward);
    $readmemh({directory, "/access_inverse.hex"}, access_inverse);
    if (!$value$plusargs("cases=%d", case_count)) begin
      case_count = 1;
    end

    // reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    report((fft_done === 1'b0) & (fft_work_en === 1'b0) & (fft_exponent === 4'd0), "outputs idle after reset", 0);

    for (number = 0; number < case_count; number = number + 1) begin
      $display("fft_tb: case %0d, %0s", number, controls[number][4] ? "inverse" : "forward");
      run_case(number);
    end

    report((table_errors == 0) & (table_checks > 4096), "both table ports against the model", 0);
    $display("fft_tb: %0d table values checked", table_checks);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
