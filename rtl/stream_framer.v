// Host stream framing
module stream_framer (
  input  wire        host_clk,
  input  wire        host_rst_n,
  input  wire        core_rst_host,
  input  wire        core_live_host,
  input  wire [31:0] s_axis_tdata,
  input  wire        s_axis_tvalid,
  input  wire        s_axis_tlast,
  output wire        s_axis_tready,
  output reg  [31:0] m_axis_tdata,
  output reg         m_axis_tvalid,
  output reg         m_axis_tlast,
  input  wire        m_axis_tready,
  output wire        input_write,
  output wire [32:0] input_data,
  input  wire        input_ready,
  input  wire        output_valid,
  input  wire [32:0] output_data,
  output wire        output_take
);

  localparam [31:0] CUT_MARKER = 32'hC0DEDEAD;

  reg  input_open;
  reg  input_discard;
  reg  output_open;
  reg  output_cut;
  wire input_accept;
  wire output_transfer;
  wire output_open_next;
  wire output_free;

  // Pass input words to the FIFO
  // s_axis_tready is low from the fall of core_rst_n, before the FIFO's clear reaches the host side, so every word that
  // the host sees taken is counted in the packet record below.
  assign s_axis_tready = input_ready & core_live_host;
  assign input_accept  = s_axis_tvalid & s_axis_tready;
  assign input_write   = input_accept & ~input_discard;
  assign input_data    = {s_axis_tlast, s_axis_tdata};

  // Track the input packet, and drop the rest of a packet that a core reset cut
  always @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      input_open    <= 1'b0;
      input_discard <= 1'b0;
    end else begin
      if (input_accept) begin
        input_open <= ~s_axis_tlast;
      end
      if (input_accept && s_axis_tlast) begin
        input_discard <= 1'b0;
      end else if (core_rst_host && input_open) begin
        input_discard <= 1'b1;
      end
    end
  end

  // Load the output register
  assign output_transfer  = m_axis_tvalid & m_axis_tready;
  assign output_open_next = output_transfer ? ~m_axis_tlast : output_open;
  assign output_free      = ~m_axis_tvalid | m_axis_tready;
  assign output_take      = output_free & output_valid & ~output_cut & ~core_rst_host;

  // Withdraw the presented word on a core reset, and close a packet that it cut with the marker afterwards
  always @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= 32'd0;
      m_axis_tlast  <= 1'b0;
      output_open   <= 1'b0;
      output_cut    <= 1'b0;
    end else begin
      output_open <= output_open_next;
      if (core_rst_host) begin
        m_axis_tvalid <= 1'b0;
        output_cut    <= output_open_next;
      end else if (output_cut) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata  <= CUT_MARKER;
        m_axis_tlast  <= 1'b1;
        output_cut    <= 1'b0;
      end else if (output_free) begin
        m_axis_tvalid <= output_valid;
        if (output_valid) begin
          m_axis_tdata <= output_data[31:0];
          m_axis_tlast <= output_data[32];
        end
      end
    end
  end

endmodule
