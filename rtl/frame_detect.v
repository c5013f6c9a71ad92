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
  reg  [11:0] count_decoded;
  reg  [2:0]  settle;
  reg  [9:0]  fill;
  reg  [11:0] binary;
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

  // Decode Gray to binary
  always @(*) begin
    binary[11] = gray_sync[11];
    for (i = 10; i >= 0; i = i - 1) begin
      binary[i] = binary[i + 1] ^ gray_sync[i];
    end
  end

  // Delay the count by one more stage than conv_rst_core, so a pointer torn by a converter reset is never used
  // Load each stage only when its input differs, so that its clock stops between samples.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_decoded <= 12'd0;
    end else if (binary != count_decoded) begin
      count_decoded <= binary;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count  <= 12'd0;
      count_changed <= 1'b0;
    end else begin
      count_changed <= (count_decoded != sample_count);
      if (count_decoded != sample_count) begin
        sample_count <= count_decoded;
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
