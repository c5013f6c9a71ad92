// Sample count view and frame end detection
module frame_detect (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [11:0] sample_gray,
  input  wire        conv_rst_core,
  input  wire        restart,
  output reg  [11:0] sample_count,
  output reg         count_changed,
  output reg         view_valid,
  output wire        frame_next,
  output reg         frame_end
);

  wire [11:0] gray_sync;
  reg  [11:0] gray_held;
  reg         upper_parity;
  reg         held_changed;
  reg  [11:0] binary;
  reg  [2:0]  settle;
  reg  [9:0]  fill;
  wire        sample_step;
  wire        frame_full;
  integer     i;

  bus_sync #(
    .WIDTH (12)
  ) u_sample_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sample_gray),
    .q     (gray_sync)
  );

  // Delay the count by one more stage than conv_rst_core, so a pointer torn by a converter reset is never used
  // Compare this stage in Gray code and register the parity of the upper six bits with it, so that no path
  // crosses more than six XOR gates. Synthesis maps the decode as a chain whatever form it is written in, and the
  // chain of twelve had no setup margin.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gray_held    <= 12'd0;
      upper_parity <= 1'b0;
      held_changed <= 1'b0;
    end else begin
      held_changed <= (gray_sync != gray_held);
      if (gray_sync != gray_held) begin
        gray_held    <= gray_sync;
        upper_parity <= ^gray_sync[11:6];
      end
    end
  end

  // Decode Gray to binary
  always @(*) begin
    binary[11] = gray_held[11];
    for (i = 10; i >= 6; i = i - 1) begin
      binary[i] = binary[i + 1] ^ gray_held[i];
    end
    binary[5] = upper_parity ^ gray_held[5];
    for (i = 4; i >= 0; i = i - 1) begin
      binary[i] = binary[i + 1] ^ gray_held[i];
    end
  end

  // Load the count only after a change, so that its clock stops between samples
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count  <= 12'd0;
      count_changed <= 1'b0;
    end else begin
      count_changed <= held_changed;
      if (held_changed) begin
        sample_count <= binary;
      end
    end
  end

  // Start the view once the synchronizer and both count stages hold post-reset values
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle     <= 3'd0;
      view_valid <= 1'b0;
    end else if (conv_rst_core) begin
      settle     <= 3'd0;
      view_valid <= 1'b0;
    end else if (settle != 3'd7) begin
      settle     <= settle + 3'd1;
      view_valid <= 1'b0;
    end else begin
      view_valid <= 1'b1;
    end
  end

  assign sample_step = view_valid & count_changed;
  assign frame_full  = fill[9] | (fill == 10'd511);

  // Count samples up to one frame
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 10'd0;
    end else if (!view_valid || restart) begin
      fill <= 10'd0;
    end else if (sample_step && !fill[9]) begin
      fill <= fill + 10'd1;
    end
  end

  // Flag the frame end
  assign frame_next = sample_step & ~restart & frame_full & (sample_count[7:0] == 8'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_end <= 1'b0;
    end else begin
      frame_end <= frame_next;
    end
  end

endmodule
