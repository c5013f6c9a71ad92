// Scan flush testbench
`timescale 1ns/10ps

module scan_flush_tb;

  reg         core_clk;
  reg         conv_clk;
  reg         host_clk;
  reg         scan_clk;
  reg         core_rst_n;
  reg         conv_rst_n;
  reg         host_rst_n;
  reg         scan_mode;
  reg         scan_en;
  reg  [7:0]  scan_in;
  wire [7:0]  scan_out;
  wire        dac_load;
  wire [15:0] dac_data0;
  wire [15:0] dac_data1;
  wire        s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  wire        status_running;
  wire        status_drive_ready;
  wire        status_aborted;
  wire        status_fault;

  reg  [7:0]  pattern [0:`CYCLES-1];
  integer     cycle;
  integer     out_file;
  integer     peek_file;

  rhodesite_vce dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .conv_clk           (conv_clk),
    .conv_rst_n         (conv_rst_n),
    .host_clk           (host_clk),
    .host_rst_n         (host_rst_n),
    .adc_drdy           (1'b0),
    .adc_data0          (24'd0),
    .adc_data1          (24'd0),
    .dac_load           (dac_load),
    .dac_data0          (dac_data0),
    .dac_data1          (dac_data1),
    .s_axis_tdata       (32'd0),
    .s_axis_tvalid      (1'b0),
    .s_axis_tlast       (1'b0),
    .s_axis_tready      (s_axis_tready),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tready      (1'b0),
    .abort_req          (1'b0),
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

  initial begin
    // Hold shift mode with the functional clocks stopped and the reset pins high
    // The reset synchronizers pass the raw pins in scan mode, so a low pin would clear the chains.
    core_clk   = 1'b0;
    conv_clk   = 1'b0;
    host_clk   = 1'b0;
    scan_clk   = 1'b0;
    core_rst_n = 1'b1;
    conv_rst_n = 1'b1;
    host_rst_n = 1'b1;
    scan_mode  = 1'b1;
    scan_en    = 1'b1;
    scan_in    = 8'd0;
    $readmemb(`PATTERN, pattern);
    out_file = $fopen(`OUTPUT, "w");
    peek_file = $fopen(`PEEKS, "w");

    // Sample scan_out and drive scan_in in the low phase, then shift on the rising edge
    for (cycle = 0; cycle < `CYCLES; cycle = cycle + 1) begin
      #10;
      $fdisplay(out_file, "%b", scan_out);
      if (cycle >= `PEEK && cycle < `PEEK + `WINDOW) begin
        `include "peek.vh"
      end
      if (cycle == `PEEK + `WINDOW - 1) begin
        $display("scan_flush: read every register after %0d to %0d shifts", `PEEK, cycle);
        $fflush;
      end
      scan_in = pattern[cycle];
      if (cycle % 250 == 0) begin
        $display("scan_flush: shift %0d of %0d", cycle, `CYCLES);
        $fflush;
      end
      #10 scan_clk = 1'b1;
      #20 scan_clk = 1'b0;
    end
    $fclose(out_file);
    $fclose(peek_file);
    $display("scan_flush: simulation finished after %0d shifts", `CYCLES);
    $finish;
  end

endmodule
