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

  assign count_next = restart ? 9'd0 : step ? count + 9'd1 : count;

  // Form the requests and strobes of the next cycle
  // lines holds, from bit 0 up, lines 0, 2, 3, 4, 5 and 6 of the next count, the mirrored element of line 0, the
  // mirrored synthesis element of line 5 and the line-zero test of line 4.
  function [63:0] requests;
    input        line_mode;
    input        synth_mode;
    input        clear;
    input  [1:0] slot;
    input [72:0] lines;
    input        update_drive;
    input        update_averages;
    input        replace;
    reg    [8:0] line0;
    reg    [8:0] line2;
    reg    [8:0] line3;
    reg    [8:0] line4;
    reg    [8:0] line5;
    reg    [8:0] line6;
    reg    [8:0] mirror;
    reg    [8:0] mirror5;
    reg          lp_slot0;
    reg          lp_slot1;
    reg          lp_slot2;
    reg          lp_slot3;
    reg          sy_slot0;
    reg          sy_slot1;
    reg    [8:0] element;
    reg    [8:0] address;
    begin
      line0    = lines[8:0];
      line2    = lines[17:9];
      line3    = lines[26:18];
      line4    = lines[35:27];
      line5    = lines[44:36];
      line6    = lines[53:45];
      mirror   = lines[62:54];
      mirror5  = lines[71:63];
      lp_slot0 = line_mode & (slot == 2'd0);
      lp_slot1 = line_mode & (slot == 2'd1);
      lp_slot2 = line_mode & (slot == 2'd2);
      lp_slot3 = line_mode & (slot == 2'd3);
      sy_slot0 = synth_mode & ~slot[0];
      sy_slot1 = synth_mode & slot[0];

      // address the work store
      element = sy_slot1 ? {1'b0, line4[7:0]} : mirror5;
      address = {element[0], element[1], element[2], element[3], element[4], element[5], element[6], element[7],
                 element[8]};

      requests = {lp_slot3 | sy_slot1,
                  lines[72],
                  lp_slot1 & ~line3[8],
                  sy_slot1 & ~line3[8],
                  ((lp_slot0 | lp_slot1) & ~line0[8]) | (sy_slot1 & ~line4[8]) | (sy_slot0 & ~line5[8]),
                  synth_mode,
                  synth_mode ? address : (lp_slot0 ? {1'b0, line0[7:0]} : mirror),
                  lp_slot0 & ~line2[8] & update_drive,
                  line2[7:0],
                  lp_slot0 & ~line3[8] & update_drive,
                  line3[7:0],
                  ((lp_slot1 & ~line2[8] & ~replace) | (lp_slot0 & ~line4[8])) & update_averages,
                  lp_slot0,
                  lp_slot0 ? line4[7:0] : line2[7:0],
                  ((lp_slot3 & ~line2[8] & ~replace) | (lp_slot2 & ~line4[8])) & update_averages,
                  lp_slot2,
                  lp_slot2 ? line4[7:0] : line2[7:0],
                  (((lp_slot0 & ~line4[8]) | (lp_slot2 & ~line6[8])) & update_drive) | (sy_slot0 & ~line0[8]) | clear,
                  lp_slot2 | clear,
                  clear,
                  clear ? line0[7:0] : (synth_mode ? line0[7:0] : (lp_slot2 ? line6[7:0] : line4[7:0]))};
    end
  endfunction

  // Form the requests of a begin and of a running pass apart
  // A begin's requests come from the constant lines of count zero, and restart picks them just ahead of the
  // registers, because the idle flag's decode would otherwise reach every register through the line and address
  // multiplexers and, with the request registers placed at their stores, leave it under 0.3 ns of slack.
  wire [63:0] begin_requests;
  wire [63:0] run_requests;
  wire [63:0] next_requests;

  assign begin_requests = requests(line_begin, synth_begin, clear_begin, 2'd0, derived[0], update_drive_next,
                                   update_averages_next, shift_next == 4'd0);
  assign run_requests   = requests(lp & ~pass_end, sy & ~pass_end, clearing & (count != 9'd255), slot_next,
                                   step ? derived[2] : derived[1], update_drive, update_averages, replace);
  assign next_requests  = restart ? begin_requests : run_requests;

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
      {sine_select, line_zero, accumulate_channels, accumulate_drive, work_en, work_we, work_addr, ref_en, ref_addr,
       frf_en, frf_addr, auto_en, auto_we, auto_addr, cross_en, cross_we, cross_addr, drive_en, drive_we, drive_zero,
       drive_addr} <= next_requests;
    end
  end

endmodule
