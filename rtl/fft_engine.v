// Radix-2 FFT and IFFT engine
module fft_engine (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        fft_start,
  input  wire        fft_inverse,
  output reg         fft_done,
  output reg  [3:0]  fft_exponent,
  output reg         fft_work_en,
  output reg         fft_work_we,
  output reg  [8:0]  fft_work_addr,
  output wire [63:0] fft_work_wdata,
  input  wire [63:0] work_rdata,
  output reg  [9:0]  fft_phase,
  input  wire [17:0] table_a_value
);

  reg        running;
  reg        busy;
  reg [1:0]  gap;
  reg        inverse;
  reg [3:0]  slot_phase;
  reg [3:0]  stage;
  reg [8:0]  half;
  reg [8:0]  top;
  reg [7:0]  twiddle_index;
  reg        scale;
  reg        round_scale;
  reg        peak;
  reg        sum_from_store;
  reg        writing_top;

  reg        next_valid;
  reg        next_last;
  reg [8:0]  next_top;
  reg [8:0]  next_bottom;
  reg        write_valid;
  reg        write_last;
  reg [8:0]  write_top;

  wire        start;
  wire        issuing;
  wire [8:0]  bottom;
  wire        stage_end;
  wire        stage_first;
  wire        last_write;
  wire        new_scale;
  wire [23:0] write_re;
  wire [23:0] write_im;

  assign start = fft_start & ~running;
  assign issuing = busy & (gap == 2'b00);
  assign bottom = top | half;
  assign stage_end = &bottom;
  assign stage_first = issuing & (top == 9'd0);
  assign last_write = slot_phase[2] & write_valid & write_last;

  // run from an accepted start to the last write
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (last_write) begin
      running <= 1'b0;
    end
  end

  // Step the slot phase
  // Every butterfly takes one slot of four cycles. Phases 1 and 3 read B and A of the butterfly issued in this
  // slot, and phases 0 and 2 write B' and A' of the butterfly issued two slots before.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= 4'b0000;
    end else if (start) begin
      slot_phase <= 4'b0001;
    end else if (running) begin
      slot_phase <= {slot_phase[2:0], slot_phase[3]};
    end else begin
      slot_phase <= 4'b0000;
    end
  end

  // step through 256 butterflies and two idle slots a stage
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      gap <= 2'b00;
      inverse <= 1'b0;
      stage <= 4'd0;
      half <= 9'd1;
      top <= 9'd0;
      twiddle_index <= 8'd0;
    end else if (start) begin
      busy <= 1'b1;
      gap <= 2'b00;
      inverse <= fft_inverse;
      stage <= 4'd0;
      half <= 9'd1;
      top <= 9'd0;
      twiddle_index <= 8'd0;
    end else if (slot_phase[3] & busy) begin
      if (gap[1]) begin
        gap <= 2'b00;
        top <= 9'd0;
        twiddle_index <= 8'd0;
        if (stage == 4'd8) begin
          busy <= 1'b0;
        end else begin
          stage <= stage + 4'd1;
          half <= {half[7:0], 1'b0};
        end
      end else if (gap[0]) begin
        gap <= 2'b10;
      end else begin
        gap <= {1'b0, stage_end};
        // carry across the bit of the stage when the count below it wraps
        top <= (bottom + 9'd1) & ~half;
        // step the twiddle by 256 >> stage
        twiddle_index <= twiddle_index + {half[1], half[2], half[3], half[4], half[5], half[6], half[7], half[8]};
      end
    end
  end

  // delay addresses two slots to write-back
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_last <= 1'b0;
      write_valid <= 1'b0;
      write_last <= 1'b0;
    end else if (start) begin
      next_valid <= 1'b0;
      write_valid <= 1'b0;
    end else if (slot_phase[3]) begin
      next_valid <= issuing;
      next_last <= stage_end & (stage == 4'd8);
      write_valid <= next_valid;
      write_last <= next_last;
    end
  end

  always @(posedge clk) begin
    if (slot_phase[3]) begin
      next_top <= top;
      next_bottom <= bottom;
      write_top <= next_top;
    end
  end

  // register the store requests
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_work_en <= 1'b0;
      fft_work_we <= 1'b0;
      fft_work_addr <= 9'd0;
    end else begin
      fft_work_en <= (slot_phase[3] & next_valid) | (slot_phase[1] & write_valid)
                   | ((slot_phase[0] | slot_phase[2]) & issuing);
      fft_work_we <= slot_phase[3] | slot_phase[1];
      fft_work_addr <= slot_phase[3] ? next_bottom : slot_phase[1] ? write_top : slot_phase[0] ? bottom : top;
    end
  end

  // Present the table phases of wn, wr and wi in slot phases 1 to 3. wn is read a half turn from wi, so it is
  // exactly -wi.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_phase <= 10'd0;
    end else if (slot_phase[0]) begin
      fft_phase <= {{1'b0, twiddle_index[7]} + (inverse ? 2'd1 : 2'd3), twiddle_index[6:0], 1'b0};
    end else if (slot_phase[1]) begin
      fft_phase <= {1'b0, twiddle_index, 1'b0};
    end else if (slot_phase[2]) begin
      fft_phase <= {{1'b0, twiddle_index[7]} + (inverse ? 2'd3 : 2'd1), twiddle_index[6:0], 1'b0};
    end
  end

  // Select A's real part for the sum and A' for the store in slot phase 2
  // Each select drives 24 or 52 multiplexer bits, so each has its own register. The keep attribute stops synthesis
  // from merging the two, which have the same input.
  (* keep *)
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_from_store <= 1'b0;
      writing_top <= 1'b0;
    end else begin
      sum_from_store <= slot_phase[1];
      writing_top <= slot_phase[1];
    end
  end

  // B arrives in phase 0, the real and imaginary sums end in phases 2 and 3
  fft_butterfly u_butterfly (
    .clk              (clk),
    .load_operand     (slot_phase[0]),
    .sum_from_store   (sum_from_store),
    .round_scale      (round_scale),
    .real_result      (slot_phase[2]),
    .imaginary_result (slot_phase[3]),
    .writing_top      (writing_top),
    .scale            (scale),
    .work_rdata       (work_rdata),
    .table_value      (table_a_value),
    .write_re         (write_re),
    .write_im         (write_im)
  );

  assign fft_work_wdata = {{8{write_re[23]}}, write_re, {8{write_im[23]}}, write_im};

  // Scale a stage by 1/2 when the stage before wrote a word outside [-2^21, 2^21 - 1]
  // The first stage has no stage before, so it is always scaled. The sums take the scale bit from a copy, because
  // the saturation's 52 loads would otherwise slow the rounding bit, and the keep attribute holds the copy apart.
  assign new_scale = (stage == 4'd0) | peak;

  (* keep *)
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale <= 1'b0;
      round_scale <= 1'b0;
      peak <= 1'b0;
      fft_exponent <= 4'd0;
    end else if (start) begin
      fft_exponent <= 4'd0;
    end else if (slot_phase[3] & stage_first) begin
      scale <= new_scale;
      round_scale <= new_scale;
      peak <= 1'b0;
      fft_exponent <= fft_exponent + {3'd0, new_scale};
    end else if (fft_work_en & fft_work_we) begin
      peak <= peak | over_threshold(write_re) | over_threshold(write_im);
    end
  end

  // pulse done after the last write
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_done <= 1'b0;
    end else begin
      fft_done <= last_write;
    end
  end

  function over_threshold;
    input [23:0] value;
    begin
      over_threshold = (value[23:21] != 3'b000) & (value[23:21] != 3'b111);
    end
  endfunction

  // Check read to write-back of every butterfly
  // Reads come in pairs from the start of a transform, B and then A of one butterfly. A written address must have
  // been read at most 9 cycles before, counted from the first read of its pair, so a longer pipeline fails here.
  reg [14:1] read_seen;
  reg [14:1] read_second;
  reg [8:0]  read_address [1:14];
  reg        pair_open;
  reg [4:0]  write_back_age;
  reg        armed = 1'b0;
  integer    shift;
  integer    age;
  integer    matched;
  integer    first;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_seen <= 14'd0;
      read_second <= 14'd0;
      pair_open <= 1'b0;
    end else begin
      read_seen <= {read_seen[13:1], fft_work_en & ~fft_work_we};
      read_second <= {read_second[13:1], fft_work_en & ~fft_work_we & pair_open};
      if (start) begin
        pair_open <= 1'b0;
      end else if (fft_work_en & ~fft_work_we) begin
        pair_open <= ~pair_open;
      end
    end
  end

  always @(posedge clk) begin
    read_address[1] <= fft_work_addr;
    for (shift = 2; shift <= 14; shift = shift + 1) begin
      read_address[shift] <= read_address[shift-1];
    end
  end

  // find the latest read of the address, then the first read of its pair
  always @(*) begin
    matched = 0;
    for (age = 12; age >= 1; age = age - 1) begin
      if (read_seen[age] & (read_address[age] == fft_work_addr)) begin
        matched = age;
      end
    end
    first = matched;
    if ((matched != 0) && read_second[matched]) begin
      first = 0;
      for (age = 14; age >= 2; age = age - 1) begin
        if ((age > matched) && read_seen[age]) begin
          first = age;
        end
      end
    end
    write_back_age = (first == 0) ? 5'd31 : first[4:0];
  end

  always @(posedge clk) begin
    if (armed & rst_n & fft_work_en & fft_work_we) begin
      assert (write_back_age <= 5'd9)
        else $error("fft_engine: write to %0d is %0d cycles after its butterfly's first read",
                    fft_work_addr, write_back_age);
    end
  end

  // Arm the check at the first edge in reset
  // A simulation may start every register at random with the reset pin already low, and the first edge then still
  // sees the random state.
  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

endmodule
