// ---------------------------------------------------------------------------
// fifo_write.sv : write side of the 169 stream FIFO
// ---------------------------------------------------------------------------
module fifo_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_read_n,

  // 169 stream
  input  logic [23:0] s169_tdata,
  input  logic        s169_tvalid,
  output logic        s169_tready,

  // storage and write pointer
  output logic [3:0][23:0] words,
  output logic [2:0]  wr_gray,

  // handshake flags
  output logic        wr_ready,
  output logic        wr_saw,

  // from the read side
  input  logic [2:0]  rd_gray,
  input  logic        rd_ready,
  input  logic        rd_saw,
  input  logic        rd_open
);

  logic [2:0] rd_gray_sync;
  logic       rd_ready_sync;
  logic       rd_saw_sync;
  logic       rd_open_sync;
  logic       peer_rst_n;
  logic       wr_hold;
  logic       wr_run;
  logic       full;
  logic       push;
  logic [2:0] wr_bin;
  logic [2:0] wr_bin_next;

  // read side state
  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_gray_sync
    sync_2ff u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (rd_gray[bit_index]),
      .q     (rd_gray_sync[bit_index])
    );
  end

  // The read side's reset clears its ready and open flags here at once,
  // so that s169_tready falls with it.
  assign peer_rst_n = rst_n & rst_read_n;

  sync_2ff u_ready_sync (
    .clk   (clk),
    .rst_n (peer_rst_n),
    .d     (rd_ready),
    .q     (rd_ready_sync)
  );

  sync_2ff u_saw_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rd_saw),
    .q     (rd_saw_sync)
  );

  sync_2ff u_open_sync (
    .clk   (clk),
    .rst_n (peer_rst_n),
    .d     (rd_open),
    .q     (rd_open_sync)
  );

  // clear handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ready <= 1'b0;
    end else if (rd_saw_sync) begin
      wr_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_hold <= 1'b1;
      wr_saw  <= 1'b0;
    end else begin
      wr_hold <= ~rd_ready_sync;
      wr_saw  <= wr_hold;
    end
  end

  // Ready falls in the very cycle in which the read side's clear arrives,
  // without waiting for rd_open to follow.
  assign wr_run      = wr_ready & rd_ready_sync & ~wr_hold;
  assign full        = (wr_gray == {~rd_gray_sync[2:1], rd_gray_sync[0]});
  assign s169_tready = wr_run & rd_open_sync & ~full;
  assign push        = s169_tvalid & s169_tready;
  assign wr_bin_next = wr_bin + 3'd1;

  // write pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_bin  <= 3'd0;
      wr_gray <= 3'd0;
    end else if (!rd_ready_sync) begin
      wr_bin  <= 3'd0;
      wr_gray <= 3'd0;
    end else if (push) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      words[wr_bin[1:0]] <= s169_tdata;
    end
  end

endmodule
