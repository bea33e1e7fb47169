// ---------------------------------------------------------------------------
// in169.sv : 169 MHz stream input, FIFO from clk_ls to clk_core
// ---------------------------------------------------------------------------
module in169 (
  input  logic        clk_ls,
  input  logic        rst_ls_n,
  input  logic        rst_core_ls_n,
  input  logic        clk_core,
  input  logic        rst_core_n,

  // 169 stream
  input  logic [23:0] s169_tdata,
  input  logic        s169_tvalid,
  output logic        s169_tready,

  // samples to the channelizer
  output logic        x_valid,
  output logic [11:0] x_i,
  output logic [11:0] x_q,
  input  logic        x_ready
);

  logic [3:0][23:0] words;
  logic [2:0]  wr_gray;
  logic        wr_ready;
  logic        wr_saw;
  logic [2:0]  rd_gray;
  logic        rd_ready;
  logic        rd_saw;
  logic        rd_open;

  fifo_write u_write (
    .clk         (clk_ls),
    .rst_n       (rst_ls_n),
    .rst_read_n  (rst_core_ls_n),
    .s169_tdata  (s169_tdata),
    .s169_tvalid (s169_tvalid),
    .s169_tready (s169_tready),
    .words       (words),
    .wr_gray     (wr_gray),
    .wr_ready    (wr_ready),
    .wr_saw      (wr_saw),
    .rd_gray     (rd_gray),
    .rd_ready    (rd_ready),
    .rd_saw      (rd_saw),
    .rd_open     (rd_open)
  );

  fifo_read u_read (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .words    (words),
    .wr_gray  (wr_gray),
    .wr_ready (wr_ready),
    .wr_saw   (wr_saw),
    .rd_gray  (rd_gray),
    .rd_ready (rd_ready),
    .rd_saw   (rd_saw),
    .rd_open  (rd_open),
    .x_valid  (x_valid),
    .x_i      (x_i),
    .x_q      (x_q),
    .x_ready  (x_ready)
  );

endmodule
