// Host register file
module register_file (
  input  wire        core_clk,
  input  wire        host_core_clk,
  input  wire        core_rst_n,
  input  wire        write_enable,
  input  wire [7:0]  write_address,
  input  wire [31:0] write_data,
  input  wire [7:0]  read_address,
  output reg  [31:0] read_data,
  input  wire        packet_fault,
  output wire        register_update,
  output reg         write_pending,
  output reg         ctrl_run,
  output reg  [1:0]  ctrl_profile,
  output reg         ctrl_hold,
  output reg         ctrl_restart_zero,
  output reg  [7:0]  drive_offset,
  output reg         offset_toggle,
  output reg  [3:0]  averaging_shift,
  output reg  [3:0]  loop_gain,
  output reg  [31:0] random_seed,
  output reg  [31:0] power_high,
  output reg  [31:0] power_low,
  output reg  [31:0] drive_high,
  output reg  [3:0]  abort_frames,
  output reg         abort_clear,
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

  localparam [15:0] BLOCK_CODE     = 16'h5256;
  localparam [7:0]  BASE_REVISION  = 8'h02;
  localparam [7:0]  METAL_REVISION = 8'h00;

  reg  [7:0]  address;
  reg  [31:0] value;
  reg  [7:0]  fault;
  reg         refused;
  wire        accepted;
  wire        offset_legal;
  wire [7:0]  fault_clear;
  wire [7:0]  fault_set;
  wire [7:0]  metal_revision;

  // Draw the metal revision from tie pairs
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : metal_rev
      metal_rev_bit #(
        .VALUE (METAL_REVISION[bit_index])
      ) u_bit (
        .value (metal_revision[bit_index])
      );
    end
  endgenerate

  // Stage each write, so the refusal rules and the register enables start from registers
  // The address and value load only with a write, which lets their clock stop between writes.
  always @(posedge host_core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pending <= 1'b0;
      address       <= 8'd0;
      value         <= 32'd0;
    end else begin
      write_pending <= write_enable;
      if (write_enable) begin
        address <= write_address;
        value   <= write_data;
      end
    end
  end

  // Apply the refusal rules
  assign offset_legal = (value[7:0] >= 8'd14) & (value[7:0] <= 8'd248);

  always @(*) begin
    case (address)
      CONTROL:      refused = (value[2:1] == 2'd3);
      DRIVE_OFFSET: refused = ctrl_run | ~offset_legal;
      AVERAGING:    refused = 1'b0;
      LOOP_GAIN:    refused = 1'b0;
      RANDOM_SEED:  refused = (value == 32'd0);
      POWER_HIGH:   refused = 1'b0;
      POWER_LOW:    refused = 1'b0;
      DRIVE_HIGH:   refused = 1'b0;
      ABORT_FRAMES: refused = (value[3:0] == 4'd0);
      FAULT:        refused = 1'b0;
      ABORT_CLEAR:  refused = 1'b0;
      default:      refused = 1'b1;
    endcase
  end

  assign accepted = write_pending & ~refused;

  // Update the writable registers
  always @(posedge host_core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ctrl_run          <= 1'b0;
      ctrl_profile      <= 2'd0;
      ctrl_hold         <= 1'b0;
      ctrl_restart_zero <= 1'b0;
      drive_offset      <= 8'd32;
      offset_toggle     <= 1'b0;
      averaging_shift   <= 4'd3;
      loop_gain         <= 4'd2;
      random_seed       <= 32'd1;
      power_high        <= 32'hFFFFFFFF;
      power_low         <= 32'd0;
      drive_high        <= 32'hFFFFFFFF;
      abort_frames      <= 4'd3;
      abort_clear       <= 1'b0;
    end else begin
      abort_clear <= accepted & (address == ABORT_CLEAR);
      if (accepted) begin
        case (address)
          CONTROL: begin
            ctrl_run          <= value[0];
            ctrl_profile      <= value[2:1];
            ctrl_hold         <= value[3];
            ctrl_restart_zero <= value[4];
          end
          DRIVE_OFFSET: begin
            drive_offset  <= value[7:0];
            offset_toggle <= ~offset_toggle;
          end
          AVERAGING: begin
            averaging_shift <= value[3:0];
          end
          LOOP_GAIN: begin
            loop_gain <= value[3:0];
          end
          RANDOM_SEED: begin
            random_seed <= value;
          end
          POWER_HIGH: begin
            power_high <= value;
          end
          POWER_LOW: begin
            power_low <= value;
          end
          DRIVE_HIGH: begin
            drive_high <= value;
          end
          ABORT_FRAMES: begin
            abort_frames <= value[3:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Announce a write that can start the loop, to open the sequencer's pass clock a cycle ahead
  assign register_update = write_pending | abort_clear;

  // Keep faults sticky, and let a set win over a clear in the same cycle
  // The fault sources pulse while the engine waits, so FAULT stays on the ungated clock.
  assign fault_clear = (accepted && (address == FAULT)) ? value[7:0] : 8'd0;
  assign fault_set   = {fault_drive_high, fault_power_low, fault_power_high, fault_abort_req,
                        packet_fault, write_pending & refused, fault_late, fault_overrun};

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fault <= 8'd0;
    end else if ((fault_set != 8'd0) || (fault_clear != 8'd0)) begin
      fault <= (fault & ~fault_clear) | fault_set;
    end
  end

  assign fault_any = |fault;

  // Select the read value
  always @(*) begin
    case (read_address)
      CONTROL:        read_data = {27'd0, ctrl_restart_zero, ctrl_hold, ctrl_profile, ctrl_run};
      DRIVE_OFFSET:   read_data = {24'd0, drive_offset};
      AVERAGING:      read_data = {28'd0, averaging_shift};
      LOOP_GAIN:      read_data = {28'd0, loop_gain};
      RANDOM_SEED:    read_data = random_seed;
      POWER_HIGH:     read_data = power_high;
      POWER_LOW:      read_data = power_low;
      DRIVE_HIGH:     read_data = drive_high;
      ABORT_FRAMES:   read_data = {28'd0, abort_frames};
      STATUS:         read_data = {pass_count, 8'd0, pass_step, status_fault, status_aborted, status_drive_ready,
                                   status_running};
      FAULT:          read_data = {24'd0, fault};
      PASS_CYCLES:    read_data = pass_cycles;
      CHANNEL_POWER0: read_data = power0;
      CHANNEL_POWER1: read_data = power1;
      DRIVE_POWER:    read_data = power_drive;
      EXPONENTS:      read_data = {20'd0, inv_exponent, 4'd0, fwd_exponent};
      IDENT:          read_data = {BLOCK_CODE, BASE_REVISION, metal_revision};
      default:        read_data = 32'd0;
    endcase
  end

endmodule
