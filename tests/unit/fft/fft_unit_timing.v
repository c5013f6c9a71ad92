// FFT engine, work store and sine table for unit timing
module fft_unit_timing (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        fft_start,
  input  wire        fft_inverse,
  output wire        fft_done,
  output wire [3:0]  fft_exponent,
  input  wire [1:0]  work_owner,
  input  wire        table_owner,
  input  wire        fio_work_en,
  input  wire        fio_work_we,
  input  wire [8:0]  fio_work_addr,
  input  wire [63:0] fio_work_wdata,
  input  wire        mac_work_en,
  input  wire        mac_work_we,
  input  wire [8:0]  mac_work_addr,
  input  wire [63:0] mac_work_wdata,
  output wire [63:0] work_rdata,
  input  wire [9:0]  fio_phase,
  input  wire [9:0]  b_phase,
  output wire [17:0] a_value,
  output wire [17:0] b_value
);

  wire        fft_work_en;
  wire        fft_work_we;
  wire [8:0]  fft_work_addr;
  wire [63:0] fft_work_wdata;
  wire [9:0]  fft_phase;
  wire [9:0]  a_phase;

  // port A is shared with frame_io as in the core
  assign a_phase = table_owner ? fft_phase : fio_phase;

  fft_engine u_fft (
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
    .table_a_value  (a_value)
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
    .mac_work_en    (mac_work_en),
    .mac_work_we    (mac_work_we),
    .mac_work_addr  (mac_work_addr),
    .mac_work_wdata (mac_work_wdata),
    .work_rdata     (work_rdata)
  );

  sine_table u_table (
    .clk      (clk),
    .rst_n    (rst_n),
    .a_enable (1'b1),
    .a_phase  (a_phase),
    .a_value  (a_value),
    .b_enable (1'b1),
    .b_phase  (b_phase),
    .b_value  (b_value)
  );

endmodule
