// Table port master
module table_master (
  input  wire        clk,
  input  wire        core_rst_n,
  input  wire        issue,
  input  wire        issue_write,
  input  wire [2:0]  issue_select,
  output reg         table_req,
  output reg         table_we,
  output reg  [2:0]  table_sel,
  input  wire        table_ack,
  input  wire [63:0] table_rdata,
  output reg         ack_seen,
  output reg  [63:0] line_data
);

  reg  ack_last;
  wire completed;

  // Take only a rising acknowledge, because an acknowledge register on a stopped mac_clk can stay high
  assign completed = table_req & table_ack & ~ack_last;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_last <= 1'b0;
    end else begin
      ack_last <= table_ack;
    end
  end

  // Hold the request until its acknowledge
  // Only core reset drops an open request, so an issued line is always finished.
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_req   <= 1'b0;
      table_we    <= 1'b0;
      table_sel   <= 3'd0;
      ack_seen    <= 1'b0;
    end else if (issue) begin
      table_req   <= 1'b1;
      table_we    <= issue_write;
      table_sel   <= issue_select;
      ack_seen    <= 1'b0;
    end else if (completed) begin
      table_req <= 1'b0;
      ack_seen  <= 1'b1;
    end
  end

  // Capture read data in the acknowledge cycle
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      line_data <= 64'd0;
    end else if (completed && !table_we) begin
      line_data <= table_rdata;
    end
  end

endmodule
