// Host interface
module host_if (
  input  wire        host_clk,
  input  wire        host_rst_n,
  input  wire        core_rst_host,
  input  wire        core_live_host,
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        host_rst_core,
  input  wire        parser_clk,
  input  wire        parser_en,
  output wire        parser_pending,
  input  wire        host_core_clk,
  input  wire        host_en,
  output wire        host_busy,
  output wire        register_update,
  input  wire [31:0] s_axis_tdata,
  input  wire        s_axis_tvalid,
  input  wire        s_axis_tlast,
  output wire        s_axis_tready,
  output wire [31:0] m_axis_tdata,
  output wire        m_axis_tvalid,
  output wire        m_axis_tlast,
  input  wire        m_axis_tready,
  input  wire        table_grant,
  output wire        table_req,
  output wire        table_we,
  output wire [2:0]  table_sel,
  output wire [7:0]  table_line,
  output wire [63:0] table_wdata,
  input  wire        table_ack,
  input  wire [63:0] table_rdata,
  output wire        ctrl_run,
  output wire [1:0]  ctrl_profile,
  output wire        ctrl_hold,
  output wire        ctrl_restart_zero,
  output wire [7:0]  drive_offset,
  output wire        offset_toggle,
  output wire [3:0]  averaging_shift,
  output wire [3:0]  loop_gain,
  output wire [31:0] random_seed,
  output wire [31:0] power_high,
  output wire [31:0] power_low,
  output wire [31:0] drive_high,
  output wire [3:0]  abort_frames,
  output wire        abort_clear,
  output wire        fault_any,
  input  wire        status_running,
  input  wire        status_drive_ready,
  input  wire        status_aborted,
  input  wire        status_fault,
  input  wire [3:0]  pass_step,
  input  wire [15:0] pass_count,
  input  wire [31:0] pass_cycles,
  input  wire [31:0] power0,
  input  wire [31:0] power1,
  input  wire [31:0] power_drive,
  input  wire [3:0]  fwd_exponent,
  input  wire [3:0]  inv_exponent,
  input  wire        fault_overrun,
  input  wire        fault_late,
  input  wire        fault_abort_req,
  input  wire        fault_power_high,
  input  wire        fault_power_low,
  input  wire        fault_drive_high
);

  wire        input_write;
  wire [32:0] input_data;
  wire        input_ready;
  wire        input_valid;
  wire [32:0] input_word;
  wire        input_take;
  wire        input_pending;

  wire        output_write;
  wire [32:0] output_word;
  reg         output_stage_write;
  reg  [32:0] output_stage_word;
  wire [4:0]  output_count;
  wire [4:0]  output_held;
  wire        output_valid;
  wire [32:0] output_data;
  wire        output_take;

  wire [2:0]  response_kind;
  wire [31:0] header;
  wire        register_write;
  wire [31:0] register_value;
  wire        packet_fault;

  wire        write_pending;

  wire        table_issue;
  wire        table_write;
  wire [2:0]  table_select;
  wire        ack_seen;
  wire [63:0] line_data;

  // Frame the host streams
  stream_framer u_framer (
    .host_clk      (host_clk),
    .host_rst_n    (host_rst_n),
    .core_rst_host  (core_rst_host),
    .core_live_host (core_live_host),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .input_write   (input_write),
    .input_data    (input_data),
    .input_ready   (input_ready),
    .output_valid  (output_valid),
    .output_data   (output_data),
    .output_take   (output_take)
  );

  // Carry words from host to core
  async_fifo #(
    .READ_REGISTER (1)
  ) u_input_fifo (
    .write_clk    (host_clk),
    .memory_clk   (host_clk),
    .write_rst_n  (host_rst_n),
    .write_clear  (core_rst_host),
    .write_enable (input_write),
    .write_data   (input_data),
    .write_ready  (input_ready),
    .write_count  (),
    .read_clk     (core_clk),
    .word_clk     (host_core_clk),
    .read_rst_n   (core_rst_n),
    .read_clear   (host_rst_core),
    .read_enable  (input_take),
    .read_valid   (input_valid),
    .read_pending (input_pending),
    .read_data    (input_word)
  );

  // Carry words from core to host
  async_fifo u_output_fifo (
    .write_clk    (core_clk),
    .memory_clk   (host_core_clk),
    .write_rst_n  (core_rst_n),
    .write_clear  (host_rst_core),
    .write_enable (output_stage_write),
    .write_data   (output_stage_word),
    .write_ready  (),
    .write_count  (output_count),
    .read_clk     (host_clk),
    .word_clk     (host_clk),
    .read_rst_n   (host_rst_n),
    .read_clear   (core_rst_host),
    .read_enable  (output_take),
    .read_valid   (output_valid),
    .read_pending (),
    .read_data    (output_data)
  );

  // Parse packets and build responses
  packet_parser u_parser (
    .parser_clk     (parser_clk),
    .core_rst_n     (core_rst_n),
    .host_rst_core  (host_rst_core),
    .parser_en      (parser_en),
    .parser_pending (parser_pending),
    .in_valid       (input_valid),
    .in_data        (input_word),
    .in_take        (input_take),
    .out_count      (output_held),
    .out_write      (output_write),
    .out_kind       (response_kind),
    .header         (header),
    .register_write (register_write),
    .packet_fault   (packet_fault),
    .table_grant    (table_grant),
    .table_busy     (table_req),
    .table_done     (ack_seen),
    .table_issue    (table_issue),
    .table_write    (table_write),
    .table_select   (table_select),
    .table_line     (table_line),
    .table_data     (table_wdata)
  );

  response_builder u_response (
    .kind           (response_kind),
    .header         (header),
    .pass_count     (pass_count),
    .register_value (register_value),
    .line_data      (line_data),
    .line_narrow    (table_sel[2]),
    .word           (output_word)
  );

  // Stage each response word ahead of the output FIFO, and count a staged word as held
  always @(posedge host_core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      output_stage_write <= 1'b0;
      output_stage_word  <= 33'd0;
    end else if (host_rst_core) begin
      output_stage_write <= 1'b0;
    end else begin
      output_stage_write <= output_write;
      if (output_write) begin
        output_stage_word <= output_word;
      end
    end
  end

  assign output_held = output_count + {4'd0, output_stage_write};

  // Drive the table port into mac_array
  table_master u_table (
    .clk          (host_core_clk),
    .core_rst_n   (core_rst_n),
    .issue        (table_issue),
    .issue_write  (table_write),
    .issue_select (table_select),
    .table_req    (table_req),
    .table_we     (table_we),
    .table_sel    (table_sel),
    .table_ack    (table_ack),
    .table_rdata  (table_rdata),
    .ack_seen     (ack_seen),
    .line_data    (line_data)
  );

  // Hold the registers
  register_file u_registers (
    .core_clk           (core_clk),
    .host_core_clk      (host_core_clk),
    .core_rst_n         (core_rst_n),
    .write_enable       (register_write),
    .write_address      (header[23:16]),
    .write_data         (input_word[31:0]),
    .read_address       (header[23:16]),
    .read_data          (register_value),
    .packet_fault       (packet_fault),
    .register_update    (register_update),
    .write_pending      (write_pending),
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

  // Open the host side clock
  // host_core_clk must run in every cycle after one with the parser active, a register write applied, a table request
  // open, or an input word written or arriving, because those move its registers next. The parser acts only in a
  // cycle with parser_pending high.
  assign host_busy = parser_pending | write_pending | table_req | input_pending;

  // Check the host side clock
  // The check is armed at the first edge in reset, which clears its random start.
  reg host_check_armed = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      host_check_armed <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (host_check_armed & core_rst_n) begin
      assert (host_en | ~(output_write | output_stage_write | register_write | register_update | table_issue |
                          table_req | input_valid))
        else $error("host_if: a host side register moves while host_core_clk is stopped");
    end
  end

endmodule
