// Line pass and synthesis scheduler
module line_scheduler (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       line_start,
  input  wire       synth_start,
  input  wire       drive_clear_start,
  input  wire       hold,
  input  wire       aborted,
  input  wire       first_pass,
  input  wire [1:0] profile,
  input  wire [3:0] averaging_shift,

  output wire       line_begin,
  output wire       synth_begin,
  output reg        line_done,
  output reg        synth_done,
  output reg        drive_clear_done,
  output wire       advance,
  output reg        sine_select,
  output reg  [3:0] shift,
  output wire       replace,

  output wire       next_line_mode,
  output wire       next_synth_mode,
  output wire [3:0] next_phase,
  output reg        line_zero,
  output reg        accumulate_channels,
  output reg        accumulate_drive,

  output reg        work_en,
  output reg        work_we,
  output reg  [8:0] work_addr,
  output reg        ref_en,
  output reg  [7:0] ref_addr,
  output reg        frf_en,
  output reg  [7:0] frf_addr,
  output reg        auto_en,
  output reg        auto_we,
  output reg  [7:0] auto_addr,
  output reg        cross_en,
  output reg        cross_we,
  output reg  [7:0] cross_addr,
  output reg        drive_en,
  output reg        drive_we,
  output reg        drive_zero,
  output reg  [7:0] drive_addr
);

  localparam [1:0] IDLE  = 2'd0;
  localparam [1:0] LINE  = 2'd1;
  localparam [1:0] SYNTH = 2'd2;
  localparam [1:0] CLEAR = 2'd3;

  reg  [1:0] mode;
  reg  [1:0] slot;
  reg  [8:0] count;
  reg        update_drive;
  reg        update_averages;
  reg  [1:0] mode_next;
  reg  [1:0] slot_next;
  reg        update_drive_next;
  reg        update_averages_next;
  reg  [3:0] shift_next;

  wire       idle;
  wire       lp;
  wire       sy;
  wire       clearing;
  wire       last_slot;
  wire       pass_end;
  wire       clear_begin;
  wire       clear_next;
  wire       restart;
  wire       step;
  wire [8:0] count_next;

  assign idle      = (mode == IDLE);
  assign lp        = (mode == LINE);
  assign sy        = (mode == SYNTH);
  assign clearing  = (mode == CLEAR);
  assign last_slot = lp ? (slot == 2'd3) : slot[0];
  assign pass_end  = (lp & (count == 9'd262) & (slot == 2'd1)) | (sy & (count == 9'd261) & (slot == 2'd0));

  assign line_begin  = idle & line_start;
  assign synth_begin = idle & synth_start & ~line_start;
  assign clear_begin = idle & drive_clear_start & ~line_start & ~synth_start;
  assign advance     = (lp | sy) & last_slot;
  assign replace     = (shift == 4'd0);

  // zero the count at a begin, and step it after the last slot of a line or every cycle of a clear
  assign restart = line_begin | synth_begin | clear_begin;
  assign step    = ~pass_end & (clearing | advance);

  // Find the next state, which registers every output below
  // Each next-state signal is one flat term of the state registers and the start inputs, because the idle flag
  // and the starts fan out to every request register and lane strobe. The slot is zero outside a line or synthesis
  // pass, so a begin needs no term of its own in slot_next.
  assign next_line_mode  = line_begin | (lp & ~pass_end);
  assign next_synth_mode = synth_begin | (sy & ~pass_end);
  assign clear_next      = clear_begin | (clearing & (count != 9'd255));
  assign next_phase      = 4'b0001 << slot_next;

  always @(*) begin
    if (next_line_mode) begin
      mode_next = LINE;
    end else if (next_synth_mode) begin
      mode_next = SYNTH;
    end else if (clear_next) begin
      mode_next = CLEAR;
    end else begin
      mode_next = IDLE;
    end
    if ((lp | sy) & ~pass_end & ~last_slot) begin
      slot_next = slot + 2'd1;
    end else begin
      slot_next = 2'd0;
    end
  end

  // take the pass settings at a line begin
  always @(*) begin
    update_drive_next    = update_drive;
    update_averages_next = update_averages;
    shift_next           = shift;
    if (line_begin) begin
      update_drive_next    = ~hold & ~aborted;
      update_averages_next = ~aborted;

      // Replace the averages in the first pass of a run, because the stores power up random.
      if (first_pass) begin
        shift_next = 4'd0;
      end else begin
        case (profile)
          2'd0:    shift_next = averaging_shift;
          2'd1:    shift_next = 4'd1;
          default: shift_next = 4'd0;
        endcase
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode             <= IDLE;
      slot             <= 2'd0;
      count            <= 9'd0;
      update_drive     <= 1'b0;
      update_averages  <= 1'b0;
      shift            <= 4'd0;
      line_done        <= 1'b0;
      synth_done       <= 1'b0;
      drive_clear_done <= 1'b0;
    end else begin
      mode             <= mode_next;
      slot             <= slot_next;
      count            <= count_next;
      update_drive     <= update_drive_next;
      update_averages  <= update_averages_next;
      shift            <= shift_next;
      line_done        <= lp & pass_end;
      synth_done       <= sy & pass_end;
      drive_clear_done <= clearing & (count == 9'd255);
    end
  end

  // Form the lines of each next count
  // The next count is zero at a begin, count + 1 at a step and count otherwise. The lines and mirrored elements
  // of all three are formed from the count register alone, and restart and step only pick one set, so that the
  // mode decode does not run through the subtractors.
  wire [8:0]  candidate [0:2];
  wire [72:0] derived [0:2];
  wire [72:0] chosen;

  assign candidate[0] = 9'd0;
  assign candidate[1] = count;
  assign candidate[2] = count + 9'd1;

  genvar c;
  generate
    for (c = 0; c < 3; c = c + 1) begin : from_count
      wire [8:0] line4;
      wire [8:0] line5;
      wire [8:0] mirror;
      wire [8:0] element;

      assign line4   = candidate[c] - 9'd4;
      assign line5   = candidate[c] - 9'd5;
      assign mirror  = 9'd0 - {1'b0, candidate[c][7:0]};
      assign element = (line5[7:0] == 8'd0) ? 9'd256 : 9'd0 - {1'b0, line5[7:0]};
      assign derived[c] = {line4[7:0] == 8'd0, element, mirror, candidate[c] - 9'd6, line5, line4,
                           candidate[c] - 9'd3, candidate[c] - 9'd2, candidate[c]};
    end
  endgenerate

  assign chosen = restart ? derived[0] : step ? derived[2] : derived[1];

  // find each stage's line
  wire [8:0] line0;
  wire [8:0] line2;
  wire [8:0] line3;
  wire [8:0] line4;
  wire [8:0] line5;
  wire [8:0] line6;
  wire [8:0] mirror;
  wire [8:0] mirror5;
  wire       zero4;
  wire       valid0;
  wire       valid2;
  wire       valid3;
  wire       valid4;
  wire       valid5;
  wire       valid6;

  assign line0      = chosen[8:0];
  assign line2      = chosen[17:9];
  assign line3      = chosen[26:18];
  assign line4      = chosen[35:27];
  assign line5      = chosen[44:36];
  assign line6      = chosen[53:45];
  assign mirror     = chosen[62:54];
  assign mirror5    = chosen[71:63];
  assign zero4      = chosen[72];
  assign count_next = line0;
  assign valid0     = ~line0[8];
  assign valid2     = ~line2[8];
  assign valid3     = ~line3[8];
  assign valid4     = ~line4[8];
  assign valid5     = ~line5[8];
  assign valid6     = ~line6[8];

  wire       lp_slot0;
  wire       lp_slot1;
  wire       lp_slot2;
  wire       lp_slot3;
  wire       sy_slot0;
  wire       sy_slot1;
  wire       replace_next;

  assign lp_slot0     = next_line_mode & (slot_next == 2'd0);
  assign lp_slot1     = next_line_mode & (slot_next == 2'd1);
  assign lp_slot2     = next_line_mode & (slot_next == 2'd2);
  assign lp_slot3     = next_line_mode & (slot_next == 2'd3);
  assign sy_slot0     = next_synth_mode & ~slot_next[0];
  assign sy_slot1     = next_synth_mode & slot_next[0];
  assign replace_next = (shift_next == 4'd0);

  // address the work store
  wire [8:0] synth_element;
  wire [8:0] synth_address;

  assign synth_element = sy_slot1 ? {1'b0, line4[7:0]} : mirror5;
  assign synth_address = {synth_element[0], synth_element[1], synth_element[2], synth_element[3], synth_element[4],
                          synth_element[5], synth_element[6], synth_element[7], synth_element[8]};

  // register requests and strobes
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_select         <= 1'b0;
      line_zero           <= 1'b0;
      accumulate_channels <= 1'b0;
      accumulate_drive    <= 1'b0;
      work_en             <= 1'b0;
      work_we             <= 1'b0;
      work_addr           <= 9'd0;
      ref_en              <= 1'b0;
      ref_addr            <= 8'd0;
      frf_en              <= 1'b0;
      frf_addr            <= 8'd0;
      auto_en             <= 1'b0;
      auto_we             <= 1'b0;
      auto_addr           <= 8'd0;
      cross_en            <= 1'b0;
      cross_we            <= 1'b0;
      cross_addr          <= 8'd0;
      drive_en            <= 1'b0;
      drive_we            <= 1'b0;
      drive_zero          <= 1'b0;
      drive_addr          <= 8'd0;
    end else begin
      sine_select         <= lp_slot3 | sy_slot1;
      line_zero           <= zero4;
      accumulate_channels <= lp_slot1 & valid3;
      accumulate_drive    <= sy_slot1 & valid3;
      work_en             <= ((lp_slot0 | lp_slot1) & valid0) | (sy_slot1 & valid4) | (sy_slot0 & valid5);
      work_we             <= next_synth_mode;
      work_addr           <= next_synth_mode ? synth_address : (lp_slot0 ? {1'b0, line0[7:0]} : mirror);
      ref_en              <= lp_slot0 & valid2 & update_drive_next;
      ref_addr            <= line2[7:0];
      frf_en              <= lp_slot0 & valid3 & update_drive_next;
      frf_addr            <= line3[7:0];
      auto_en             <= ((lp_slot1 & valid2 & ~replace_next) | (lp_slot0 & valid4)) & update_averages_next;
      auto_we             <= lp_slot0;
      auto_addr           <= lp_slot0 ? line4[7:0] : line2[7:0];
      cross_en            <= ((lp_slot3 & valid2 & ~replace_next) | (lp_slot2 & valid4)) & update_averages_next;
      cross_we            <= lp_slot2;
      cross_addr          <= lp_slot2 ? line4[7:0] : line2[7:0];
      drive_en            <= (((lp_slot0 & valid4) | (lp_slot2 & valid6)) & update_drive_next) | (sy_slot0 & valid0) | clear_next;
      drive_we            <= lp_slot2 | clear_next;
      drive_zero          <= clear_next;
      drive_addr          <= clear_next ? count_next[7:0] : (next_synth_mode ? line0[7:0] : (lp_slot2 ? line6[7:0] : line4[7:0]));
    end
  end

endmodule
