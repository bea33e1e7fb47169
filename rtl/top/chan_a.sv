// ---------------------------------------------------------------------------
// chan_a.sv : R2 channelizer, ten channels of four sub-bands
// ---------------------------------------------------------------------------
module chan_a
  import chan_a_coef_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_mode,

  // 868 stream samples
  input  logic        x_valid,
  input  logic [11:0] x_i,
  input  logic [11:0] x_q,
  output logic        x_ready,

  // slot samples
  output logic        out_valid,
  output logic [3:0]  out_slot,
  output logic [1:0]  out_part,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic [15:0] out_index
);

  localparam logic [6:0] RAW_LAST = 7'd111;

  // ---------------------------------------------------------------------------
  // Delay line clearing
  // ---------------------------------------------------------------------------
  logic       clearing;
  logic [7:0] clear_addr;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      clearing   <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Input sample holding and counting
  // ---------------------------------------------------------------------------
  logic        input_pending;
  logic [31:0] input_word;
  logic [6:0]  write_slot;
  logic [4:0]  written;
  logic        input_write;
  logic        result_write;
  logic        block_start;
  logic        seq_idle;
  logic [6:0]  newest;

  assign x_ready     = ~clearing & ~input_pending & (written < 5'd16);
  assign block_start = seq_idle & (written == 5'd16);
  assign newest      = (write_slot == 7'd0) ? RAW_LAST : write_slot - 7'd1;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      input_pending <= 1'b0;
      write_slot    <= '0;
      written       <= '0;
    end else begin
      if (x_valid && x_ready) begin
        input_pending <= 1'b1;
      end else if (input_write) begin
        input_pending <= 1'b0;
      end
      if (input_write) begin
        write_slot <= (write_slot == RAW_LAST) ? 7'd0 : write_slot + 7'd1;
      end
      if (block_start) begin
        written <= '0;
      end else if (input_write) begin
        written <= written + 5'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (x_valid && x_ready) begin
      input_word <= {{4{x_q[11]}}, x_q, {4{x_i[11]}}, x_i};
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer, tables and arithmetic
  // ---------------------------------------------------------------------------
  logic        op_valid;
  logic [8:0]  op_read_addr;
  logic [1:0]  op_tap_set;
  logic [6:0]  op_tap;
  logic [4:0]  op_phase;
  logic        op_first;
  logic        op_last;
  logic [2:0]  op_mode0;
  logic [2:0]  op_mode1;
  logic        op_result0;
  logic        op_result1;
  logic        op_narrow;
  logic [1:0]  op_shift;
  logic [8:0]  op_addr0;
  logic [8:0]  op_addr1;
  logic        engine_busy;
  logic [15:0] index;

  logic signed [15:0] coef;
  logic [31:0]        a_rdata;

  // port B only writes
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]        b_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        res_valid;
  logic        res_narrow;
  logic [8:0]  res_addr;
  logic [15:0] res_i;
  logic [15:0] res_q;

  chan_a_seq u_seq (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .start        (block_start),
    .newest       (newest),
    .idle         (seq_idle),
    .index        (index),
    .engine_busy  (engine_busy),
    .op_valid     (op_valid),
    .op_read_addr (op_read_addr),
    .op_tap_set   (op_tap_set),
    .op_tap       (op_tap),
    .op_phase     (op_phase),
    .op_first     (op_first),
    .op_last      (op_last),
    .op_mode0     (op_mode0),
    .op_mode1     (op_mode1),
    .op_result0   (op_result0),
    .op_result1   (op_result1),
    .op_narrow    (op_narrow),
    .op_shift     (op_shift),
    .op_addr0     (op_addr0),
    .op_addr1     (op_addr1)
  );

  chan_a_rom u_rom (
    .clk_core  (clk_core),
    .tap_set   (op_tap_set),
    .tap       (op_tap),
    .phase     (op_phase),
    .coef      (coef)
  );

  chan_mac #(
    .ROTATE (1'b0),
    .SHIFT0 (A_SHIFT_V),
    .SHIFT1 (A_SHIFT_U),
    .SHIFT2 (A_SHIFT_Y),
    .SHIFT3 (A_SHIFT_Z)
  ) u_mac (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .op_valid   (op_valid),
    .op_first   (op_first),
    .op_last    (op_last),
    .op_mode0   (op_mode0),
    .op_mode1   (op_mode1),
    .op_result0 (op_result0),
    .op_result1 (op_result1),
    .op_narrow  (op_narrow),
    .op_shift   (op_shift),
    .op_addr0   (op_addr0),
    .op_addr1   (op_addr1),
    .coef_h     (coef),
    .coef_trig  (16'sd0),
    .sram_rdata (a_rdata),
    .res_valid  (res_valid),
    .res_narrow (res_narrow),
    .res_addr   (res_addr),
    .res_i      (res_i),
    .res_q      (res_q),
    .busy       (engine_busy)
  );

  // ---------------------------------------------------------------------------
  // Memory ports
  // ---------------------------------------------------------------------------
  // Port A reads for the engine, port B writes results and input samples.
  // Results win port B; an input sample waits at most two cycles.
  logic       a_en;
  logic       a_we;
  logic [8:0] a_addr;
  logic       b_en;
  logic       b_we;
  logic [8:0] b_addr;
  logic [31:0] b_wdata;

  assign result_write = res_valid & ~res_narrow;
  assign input_write  = input_pending & ~clearing & ~result_write;

  assign a_en   = clearing | op_valid;
  assign a_we   = clearing;
  assign a_addr = clearing ? {1'b0, clear_addr} : op_read_addr;

  assign b_en    = clearing | result_write | input_write;
  assign b_we    = 1'b1;
  assign b_addr  = clearing ? {1'b1, clear_addr} : (result_write ? res_addr : {2'b00, write_slot});
  assign b_wdata = clearing ? 32'd0 : (result_write ? {res_q, res_i} : input_word);

  sram_2p_512x32 u_sram (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .a_en      (a_en),
    .a_we      (a_we),
    .a_addr    (a_addr),
    .a_wdata   (32'd0),
    .a_rdata   (a_rdata),
    .b_en      (b_en),
    .b_we      (b_we),
    .b_addr    (b_addr),
    .b_wdata   (b_wdata),
    .b_rdata   (b_rdata)
  );

  // ---------------------------------------------------------------------------
  // Slot samples
  // ---------------------------------------------------------------------------
  assign out_valid = res_valid & res_narrow;
  assign out_slot  = res_addr[5:2];
  assign out_part  = res_addr[1:0];
  assign out_i     = res_i[11:0];
  assign out_q     = res_q[11:0];
  assign out_index = index;

endmodule
