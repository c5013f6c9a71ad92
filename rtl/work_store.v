// Work store and its port mux
module work_store (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [1:0]  work_owner,
  input  wire        fio_work_en,
  input  wire        fio_work_we,
  input  wire [8:0]  fio_work_addr,
  input  wire [63:0] fio_work_wdata,
  input  wire        fft_work_en,
  input  wire        fft_work_we,
  input  wire [8:0]  fft_work_addr,
  input  wire [63:0] fft_work_wdata,
  input  wire        mac_work_en,
  input  wire        mac_work_we,
  input  wire [8:0]  mac_work_addr,
  input  wire [63:0] mac_work_wdata,
  output wire [63:0] work_rdata
);

  wire        store_en;
  wire        store_we;
  wire [8:0]  store_addr;
  wire [63:0] store_wdata;

  // pass the owner's request, and none for owner 3
  assign store_en = (work_owner == 2'd0) ? fio_work_en
                  : (work_owner == 2'd1) ? fft_work_en
                  : (work_owner == 2'd2) & mac_work_en;
  assign store_we = work_owner[1] ? mac_work_we : work_owner[0] ? fft_work_we : fio_work_we;
  assign store_addr = work_owner[1] ? mac_work_addr : work_owner[0] ? fft_work_addr : fio_work_addr;
  assign store_wdata = work_owner[1] ? mac_work_wdata : work_owner[0] ? fft_work_wdata : fio_work_wdata;

  sram_1p #(.DEPTH(512), .WIDTH(64)) u_work (
    .clk   (clk),
    .rst_n (rst_n),
    .en    (store_en),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (store_wdata),
    .rdata (work_rdata)
  );

endmodule
