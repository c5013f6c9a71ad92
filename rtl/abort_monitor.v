// Abort limits
module abort_monitor (
  input  wire        clk,
  input  wire        pass_clk,
  input  wire        rst_n,
  input  wire        abort_req,
  input  wire        enable,
  input  wire        evaluate,
  input  wire        abort_clear,
  input  wire        run_start,
  input  wire        synth_load,
  input  wire [31:0] power0,
  input  wire [31:0] power1,
  input  wire [31:0] power_drive,
  input  wire [31:0] power_high,
  input  wire [31:0] power_low,
  input  wire [31:0] drive_high,
  input  wire [3:0]  abort_frames,
  output reg         aborted,
  output reg         abort_start,
  output reg         fault_abort_req,
  output reg         fault_power_high,
  output reg         fault_power_low,
  output reg         fault_drive_high
);

  wire       request_sync;
  reg        request_seen;
  reg        judge;
  reg        request_now;
  reg        high_now;
  reg        low_now;
  reg        drive_now;
  reg        drive_valid;
  reg  [3:0] high_passes;
  reg  [3:0] low_passes;
  reg  [3:0] drive_passes;
  wire [3:0] high_next;
  wire [3:0] low_next;
  wire [3:0] drive_next;
  wire       request_trip;
  wire       high_trip;
  wire       low_trip;
  wire       drive_trip;
  wire       counting;

  bit_sync #(
    .RESET_VALUE (1'b0)
  ) u_abort_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (abort_req),
    .q     (request_sync)
  );

  assign counting = enable & ~aborted;

  // Hold abort requests between passes
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else if (!counting) begin
      request_seen <= 1'b0;
    end else if (evaluate) begin
      request_seen <= request_sync;
    end else if (request_sync) begin
      request_seen <= 1'b1;
    end
  end

  // Judge the drive power only once a synthesis load of the running loop has summed it
  // A start comes after the last synthesis load of the run before, so it clears the mark, and a synthesis load that
  // began before the start does not set it. A run's first judgement therefore never holds on drive power.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drive_valid <= 1'b0;
    end else if (run_start) begin
      drive_valid <= 1'b0;
    end else if (synth_load) begin
      drive_valid <= 1'b1;
    end
  end

  // Compare sums with limits
  always @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      judge       <= 1'b0;
      request_now <= 1'b0;
      high_now    <= 1'b0;
      low_now     <= 1'b0;
      drive_now   <= 1'b0;
    end else begin
      judge <= evaluate & counting;
      if (evaluate) begin
        request_now <= request_seen | request_sync;
        high_now    <= (power0 > power_high) | (power1 > power_high);
        low_now     <= (power0 < power_low) | (power1 < power_low);
        drive_now   <= drive_valid & (power_drive > drive_high);
      end
    end
  end

  // Count passes per power limit
  assign high_next    = high_now ? high_passes + {3'd0, high_passes != 4'd15} : 4'd0;
  assign low_next     = low_now ? low_passes + {3'd0, low_passes != 4'd15} : 4'd0;
  assign drive_next   = drive_now ? drive_passes + {3'd0, drive_passes != 4'd15} : 4'd0;

  // Trip on an abort request at the first judgement
  // The interlock that drives abort_req qualifies it at its source, so it is not held for ABORT_FRAMES passes.
  assign request_trip = request_now;

  // A limit of 0 acts as 1
  assign high_trip    = high_now & (high_next >= abort_frames);
  assign low_trip     = low_now & (low_next >= abort_frames);
  assign drive_trip   = drive_now & (drive_next >= abort_frames);

  always @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_passes    <= 4'd0;
      low_passes     <= 4'd0;
      drive_passes   <= 4'd0;
    end else if (!counting) begin
      high_passes    <= 4'd0;
      low_passes     <= 4'd0;
      drive_passes   <= 4'd0;
    end else if (judge) begin
      high_passes    <= high_next;
      low_passes     <= low_next;
      drive_passes   <= drive_next;
    end
  end

  // Trip and hold until cleared
  always @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_start      <= 1'b0;
      fault_abort_req  <= 1'b0;
      fault_power_high <= 1'b0;
      fault_power_low  <= 1'b0;
      fault_drive_high <= 1'b0;
    end else begin
      abort_start      <= judge & (request_trip | high_trip | low_trip | drive_trip);
      fault_abort_req  <= judge & request_trip;
      fault_power_high <= judge & high_trip;
      fault_power_low  <= judge & low_trip;
      fault_drive_high <= judge & drive_trip;
    end
  end

  // Keep the aborted level on the ungated clock, because ABORT_CLEAR arrives while the engine waits
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aborted <= 1'b0;
    end else if (judge && (request_trip || high_trip || low_trip || drive_trip)) begin
      aborted <= 1'b1;
    end else if (abort_clear) begin
      aborted <= 1'b0;
    end
  end

endmodule
