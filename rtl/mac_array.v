// Spectral line array
module mac_array #(
  parameter MAC_LANES = 1
) (
  input  wire        clk,
  input  wire        lane_clk,
  input  wire        rst_n,

  input  wire        line_start,
  input  wire        synth_start,
  input  wire        drive_clear_start,
  output wire        line_done,
  output wire        synth_done,
  output wire        drive_clear_done,

  input  wire [1:0]  profile,
  input  wire        hold,
  input  wire        aborted,
  input  wire        first_pass,
  input  wire [3:0]  averaging_shift,
  input  wire [3:0]  loop_gain,
  input  wire [7:0]  drive_offset,
  input  wire        frame_parity,
  input  wire [31:0] seed_now,
  input  wire [31:0] seed_old,
  input  wire [3:0]  fft_exponent,

  output wire        mac_work_en,
  output wire        mac_work_we,
  output wire [8:0]  mac_work_addr,
  output wire [63:0] mac_work_wdata,
  input  wire [63:0] work_rdata,

  output wire [9:0]  mac_phase,
  input  wire [17:0] table_b_value,

  input  wire [5:0]  table_grant,
  input  wire        table_req,
  input  wire        table_we,
  input  wire [2:0]  table_sel,
  input  wire [7:0]  table_line,
  input  wire [63:0] table_wdata,
  output reg         table_ack,
  output reg  [63:0] table_rdata,

  output wire [31:0] power0,
  output wire [31:0] power1,
  output wire [31:0] power_drive
);

  localparam [2:0] SELECT_DRIVE = 3'd0;
  localparam [2:0] SELECT_REF   = 3'd1;
  localparam [2:0] SELECT_FRF0  = 3'd2;
  localparam [2:0] SELECT_FRF1  = 3'd3;
  localparam [2:0] SELECT_AUTO  = 3'd4;
  localparam [2:0] SELECT_CROSS = 3'd5;

  // Stop elaboration for any other lane count, because only one lane is built.
  generate
    if (MAC_LANES != 1) begin : g_lane_count
      mac_array_supports_one_lane_only unsupported_lane_count ();
    end
  endgenerate

  // Register the start pulses and pass inputs
  // A pass then begins a cycle after its start pulse with the values of the start cycle, and the wire
  // from the sequencer ends at one register and not at the capture registers that the begin strobes enable.
  reg         line_start_held;
  reg         synth_start_held;
  reg         drive_clear_start_held;
  reg  [1:0]  profile_held;
  reg         hold_held;
  reg         aborted_held;
  reg         first_pass_held;
  reg  [3:0]  averaging_shift_held;
  reg  [3:0]  loop_gain_held;
  reg  [7:0]  drive_offset_held;
  reg         frame_parity_held;
  reg  [31:0] seed_now_held;
  reg  [31:0] seed_old_held;
  reg  [3:0]  fft_exponent_held;

  // Clock the lane from its own root gate, because the stores also serve host table accesses between passes
  always @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_start_held        <= 1'b0;
      synth_start_held       <= 1'b0;
      drive_clear_start_held <= 1'b0;
    end else begin
      line_start_held        <= line_start;
      synth_start_held       <= synth_start;
      drive_clear_start_held <= drive_clear_start;
    end
  end

  always @(posedge lane_clk) begin
    profile_held         <= profile;
    hold_held            <= hold;
    aborted_held         <= aborted;
    first_pass_held      <= first_pass;
    averaging_shift_held <= averaging_shift;
    loop_gain_held       <= loop_gain;
    drive_offset_held    <= drive_offset;
    frame_parity_held    <= frame_parity;
    seed_now_held        <= seed_now;
    seed_old_held        <= seed_old;
    fft_exponent_held    <= fft_exponent;
  end

  wire        line_begin;
  wire        synth_begin;
  wire        advance;
  wire        sine_select;
  wire [3:0]  shift;
  wire        replace;
  wire        next_line_mode;
  wire        next_synth_mode;
  wire [3:0]  next_phase;
  wire        line_zero;
  wire        accumulate_channels;
  wire        accumulate_drive;
  wire        ref_en;
  wire [7:0]  ref_addr;
  wire        frf_en;
  wire [7:0]  frf_addr;
  wire        auto_en;
  wire        auto_we;
  wire [7:0]  auto_addr;
  wire        cross_en;
  wire        cross_we;
  wire [7:0]  cross_addr;
  wire        drive_en;
  wire        drive_we;
  wire        drive_zero;
  wire [7:0]  drive_addr;

  wire [63:0] drive_rdata;
  wire [63:0] ref_rdata;
  wire [63:0] frf0_rdata;
  wire [63:0] frf1_rdata;
  wire [47:0] auto_rdata;
  wire [47:0] cross_rdata;
  wire [63:0] drive_wdata;
  wire [47:0] auto_wdata;
  wire [47:0] cross_wdata;

  line_scheduler u_scheduler (
    .clk                 (lane_clk),
    .rst_n               (rst_n),
    .line_start          (line_start_held),
    .synth_start         (synth_start_held),
    .drive_clear_start   (drive_clear_start_held),
    .hold                (hold_held),
    .aborted             (aborted_held),
    .first_pass          (first_pass_held),
    .profile             (profile_held),
    .averaging_shift     (averaging_shift_held),
    .line_begin          (line_begin),
    .synth_begin         (synth_begin),
    .line_done           (line_done),
    .synth_done          (synth_done),
    .drive_clear_done    (drive_clear_done),
    .advance             (advance),
    .sine_select         (sine_select),
    .shift               (shift),
    .replace             (replace),
    .next_line_mode      (next_line_mode),
    .next_synth_mode     (next_synth_mode),
    .next_phase          (next_phase),
    .line_zero           (line_zero),
    .accumulate_channels (accumulate_channels),
    .accumulate_drive    (accumulate_drive),
    .work_en             (mac_work_en),
    .work_we             (mac_work_we),
    .work_addr           (mac_work_addr),
    .ref_en              (ref_en),
    .ref_addr            (ref_addr),
    .frf_en              (frf_en),
    .frf_addr            (frf_addr),
    .auto_en             (auto_en),
    .auto_we             (auto_we),
    .auto_addr           (auto_addr),
    .cross_en            (cross_en),
    .cross_we            (cross_we),
    .cross_addr          (cross_addr),
    .drive_en            (drive_en),
    .drive_we            (drive_we),
    .drive_zero          (drive_zero),
    .drive_addr          (drive_addr)
  );

  phase_generator u_phase (
    .clk          (lane_clk),
    .rst_n        (rst_n),
    .line_begin   (line_begin),
    .synth_begin  (synth_begin),
    .advance      (advance),
    .sine_select  (sine_select),
    .profile      (profile_held),
    .drive_offset (drive_offset_held),
    .frame_parity (frame_parity_held),
    .seed_now     (seed_now_held),
    .seed_old     (seed_old_held),
    .mac_phase    (mac_phase)
  );

  mac_lane u_lane (
    .clk                 (lane_clk),
    .rst_n               (rst_n),
    .line_begin          (line_begin),
    .synth_begin         (synth_begin),
    .fft_exponent        (fft_exponent_held),
    .loop_gain           (loop_gain_held),
    .shift               (shift),
    .replace             (replace),
    .next_line_mode      (next_line_mode),
    .next_synth_mode     (next_synth_mode),
    .next_phase          (next_phase),
    .line_zero           (line_zero),
    .accumulate_channels (accumulate_channels),
    .accumulate_drive    (accumulate_drive),
    .work_rdata          (work_rdata),
    .table_b_value       (table_b_value),
    .ref_rdata           (ref_rdata),
    .frf0_rdata          (frf0_rdata),
    .frf1_rdata          (frf1_rdata),
    .drive_rdata         (drive_rdata),
    .auto_rdata          (auto_rdata),
    .cross_rdata         (cross_rdata),
    .work_wdata          (mac_work_wdata),
    .auto_wdata          (auto_wdata),
    .cross_wdata         (cross_wdata),
    .drive_wdata         (drive_wdata),
    .power0              (power0),
    .power1              (power1),
    .power_drive         (power_drive)
  );

  // Take one request at each rising edge
  // The host holds table_req until the acknowledge, so only a rising edge of table_req and table_grant is a
  // new request. The sequencer runs mac_clk for a cycle after table_req falls, so request_last is clear
  // before the next request. table_grant holds one equal copy for each store, and the request edge and the
  // acknowledge take the drive store's.
  reg  request_last;
  wire host_new;
  wire host_valid;
  wire host_drive;
  wire host_ref;
  wire host_frf0;
  wire host_frf1;
  wire host_auto;
  wire host_cross;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_last <= 1'b0;
    end else begin
      request_last <= table_req & table_grant[SELECT_DRIVE];
    end
  end

  assign host_new   = table_req & ~request_last;
  assign host_valid = host_new & table_grant[SELECT_DRIVE];
  assign host_drive = host_new & table_grant[SELECT_DRIVE] & (table_sel == SELECT_DRIVE);
  assign host_ref   = host_new & table_grant[SELECT_REF] & (table_sel == SELECT_REF);
  assign host_frf0  = host_new & table_grant[SELECT_FRF0] & (table_sel == SELECT_FRF0);
  assign host_frf1  = host_new & table_grant[SELECT_FRF1] & (table_sel == SELECT_FRF1);
  assign host_auto  = host_new & table_grant[SELECT_AUTO] & (table_sel == SELECT_AUTO) & ~table_we;
  assign host_cross = host_new & table_grant[SELECT_CROSS] & (table_sel == SELECT_CROSS) & ~table_we;

  // The host takes a store in the cycle of its request. Its address and data are selected by the
  // store's own grant alone, because no pass runs while the grant is held.
  sram_1p #(.DEPTH(256), .WIDTH(64)) u_drive (
    .clk   (clk),
    .rst_n (rst_n),
    .en    (host_drive | drive_en),
    .we    (table_grant[SELECT_DRIVE] ? table_we : drive_we),
    .addr  (table_grant[SELECT_DRIVE] ? table_line : drive_addr),
    .wdata (table_grant[SELECT_DRIVE] ? table_wdata : (drive_zero ? 64'd0 : drive_wdata)),
    .rdata (drive_rdata)
  );

  sram_1p #(.DEPTH(256), .WIDTH(64)) u_ref (
    .clk   (clk),
    .rst_n (rst_n),
    .en    (host_ref | ref_en),
    .we    (table_grant[SELECT_REF] & table_we),
    .addr  (table_grant[SELECT_REF] ? table_line : ref_addr),
    .wdata (table_wdata),
    .rdata (ref_rdata)
  );

  sram_1p #(.DEPTH(256), .WIDTH(64)) u_frf0 (
    .clk   (clk),
    .rst_n (rst_n),
    .en    (host_frf0 | frf_en),
    .we    (table_grant[SELECT_FRF0] & table_we),
    .addr  (table_grant[SELECT_FRF0] ? table_line : frf_addr),
    .wdata (table_wdata),
    .rdata (frf0_rdata)
  );

  sram_1p #(.DEPTH(256), .WIDTH(64)) u_frf1 (
    .clk   (clk),
    .rst_n (rst_n),
    .en    (host_frf1 | frf_en),
    .we    (table_grant[SELECT_FRF1] & table_we),
    .addr  (table_grant[SELECT_FRF1] ? table_line : frf_addr),
    .wdata (table_wdata),
    .rdata (frf1_rdata)
  );

  sram_1p #(.DEPTH(256), .WIDTH(48)) u_auto (
    .clk   (clk),
    .rst_n (rst_n),
    .en    (host_auto | auto_en),
    .we    (~table_grant[SELECT_AUTO] & auto_we),
    .addr  (table_grant[SELECT_AUTO] ? table_line : auto_addr),
    .wdata (auto_wdata),
    .rdata (auto_rdata)
  );

  sram_1p #(.DEPTH(256), .WIDTH(48)) u_cross (
    .clk   (clk),
    .rst_n (rst_n),
    .en    (host_cross | cross_en),
    .we    (~table_grant[SELECT_CROSS] & cross_we),
    .addr  (table_grant[SELECT_CROSS] ? table_line : cross_addr),
    .wdata (cross_wdata),
    .rdata (cross_rdata)
  );

  // acknowledge in the cycle that the read data reaches the store's read register
  reg  [1:0] request_valid;
  reg  [2:0] request_select0;
  reg  [2:0] request_select1;
  reg  [2:0] request_select2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid   <= 2'd0;
      request_select0 <= 3'd0;
      request_select1 <= 3'd0;
      request_select2 <= 3'd0;
      table_ack       <= 1'b0;
    end else begin
      request_valid   <= {request_valid[0], host_valid};
      request_select0 <= table_sel;
      request_select1 <= request_select0;
      request_select2 <= request_select1;
      table_ack       <= request_valid[1];
    end
  end

  always @(*) begin
    case (request_select2)
      SELECT_DRIVE: table_rdata = drive_rdata;
      SELECT_REF:   table_rdata = ref_rdata;
      SELECT_FRF0:  table_rdata = frf0_rdata;
      SELECT_FRF1:  table_rdata = frf1_rdata;
      SELECT_AUTO:  table_rdata = {8'd0, auto_rdata[47:24], 8'd0, auto_rdata[23:0]};
      SELECT_CROSS: table_rdata = {8'd0, cross_rdata[47:24], 8'd0, cross_rdata[23:0]};
      default:      table_rdata = 64'd0;
    endcase
  end

endmodule
