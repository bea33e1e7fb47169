// ---------------------------------------------------------------------------
// fifo_read.sv : read side of the 169 stream FIFO
// ---------------------------------------------------------------------------
module fifo_read (
  input  logic        clk,
  input  logic        rst_n,

  // from the write side
  input  logic [3:0][23:0] words,
  input  logic [2:0]  wr_gray,
  input  logic        wr_ready,
  input  logic        wr_saw,

  // read pointer and handshake flags
  output logic [2:0]  rd_gray,
  output logic        rd_ready,
  output logic        rd_saw,
  output logic        rd_open,

  // samples to the channelizer
  output logic        x_valid,
  output logic [11:0] x_i,
  output logic [11:0] x_q,
  input  logic        x_ready
);

  logic [2:0]  wr_gray_sync;
  logic        wr_ready_sync;
  logic        wr_saw_sync;
  logic        rd_hold;
  logic        rd_run;
  logic        empty;
  logic        out_free;
  logic        pop;
  logic [2:0]  rd_bin;
  logic [2:0]  rd_bin_next;
  logic        out_valid;
  logic [23:0] out_data;

  // write side state
  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_gray_sync
    sync_2ff u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (wr_gray[bit_index]),
      .q     (wr_gray_sync[bit_index])
    );
  end

  sync_2ff u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_ready),
    .q     (wr_ready_sync)
  );

  sync_2ff u_saw_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_saw),
    .q     (wr_saw_sync)
  );

  // clear handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ready <= 1'b0;
    end else if (wr_saw_sync) begin
      rd_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_hold <= 1'b1;
      rd_saw  <= 1'b0;
    end else begin
      rd_hold <= ~wr_ready_sync;
      rd_saw  <= rd_hold;
    end
  end

  assign rd_run      = rd_ready & ~rd_hold;
  assign empty       = (rd_gray == wr_gray_sync);
  assign out_free    = ~out_valid | x_ready;
  assign pop         = rd_run & ~empty & out_free;
  assign rd_bin_next = rd_bin + 3'd1;

  // open for the stream once the channelizer takes samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_open <= 1'b0;
    end else begin
      rd_open <= rd_run & x_ready;
    end
  end

  // read pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin  <= 3'd0;
      rd_gray <= 3'd0;
    end else if (!wr_ready_sync) begin
      rd_bin  <= 3'd0;
      rd_gray <= 3'd0;
    end else if (pop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!wr_ready_sync) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_data <= words[rd_bin[1:0]];
    end
  end

  // valid falls in the cycle that the write side's clear arrives
  assign x_valid = out_valid & wr_ready_sync;
  assign x_i     = out_data[11:0];
  assign x_q     = out_data[23:12];

endmodule
