// ---------------------------------------------------------------------------
// chan_out.sv : slot sample merge onto the four partition buses
// ---------------------------------------------------------------------------
module chan_out (
  input  logic        clk_core,
  input  logic        rst_core_n,

  // chan_a slot samples
  input  logic        a_valid,
  input  logic [3:0]  a_slot,
  input  logic [1:0]  a_part,
  input  logic [11:0] a_i,
  input  logic [11:0] a_q,
  input  logic [15:0] a_index,

  // chan_b slot samples
  input  logic        b_valid,
  input  logic [3:0]  b_slot,
  input  logic [1:0]  b_part,
  input  logic [11:0] b_i,
  input  logic [11:0] b_q,
  input  logic [15:0] b_index,

  // partition buses, partition k in bits [k*W +: W]
  output logic [3:0]  smp_valid,
  output logic [15:0] smp_slot,
  output logic [47:0] smp_i,
  output logic [47:0] smp_q,
  output logic [63:0] smp_index
);

  localparam int SAMPLE_BITS = 44;
  localparam logic [3:0] GAP = 4'd15;

  logic [SAMPLE_BITS-1:0] a_sample;
  logic [SAMPLE_BITS-1:0] b_sample;

  assign a_sample = {a_slot, a_i, a_q, a_index};
  assign b_sample = {b_slot, b_i, b_q, b_index};

  // ---------------------------------------------------------------------------
  // One holding register per source and partition, which drives the bus
  // ---------------------------------------------------------------------------
  // Each source sends a partition at most one sample per 144 cycles and a
  // held sample leaves within 32 cycles, so a holding register is not loaded
  // again before its sample has left. The bus shows the register of the
  // source sent last, and its data may change while smp_valid is low.
  for (genvar k = 0; k < 4; k++) begin : g_part
    logic                   a_full;
    logic                   b_full;
    logic [SAMPLE_BITS-1:0] a_held;
    logic [SAMPLE_BITS-1:0] b_held;
    logic [3:0]             gap;
    logic                   send_a;
    logic                   send_b;
    logic                   a_arrive;
    logic                   b_arrive;
    logic                   from_b;
    logic [SAMPLE_BITS-1:0] sent;

    assign a_arrive = a_valid & (a_part == 2'(k));
    assign b_arrive = b_valid & (b_part == 2'(k));
    assign send_a   = (gap == 4'd0) & a_full;
    assign send_b   = (gap == 4'd0) & b_full & ~a_full;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        a_full <= 1'b0;
        b_full <= 1'b0;
        gap    <= '0;
      end else begin
        if (a_arrive) begin
          a_full <= 1'b1;
        end else if (send_a) begin
          a_full <= 1'b0;
        end
        if (b_arrive) begin
          b_full <= 1'b1;
        end else if (send_b) begin
          b_full <= 1'b0;
        end
        if (send_a || send_b) begin
          gap <= GAP;
        end else if (gap != 4'd0) begin
          gap <= gap - 4'd1;
        end
      end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        a_held <= '0;
        b_held <= '0;
      end else begin
        if (a_arrive) begin
          a_held <= a_sample;
        end
        if (b_arrive) begin
          b_held <= b_sample;
        end
      end
    end

    // bus valid and source select
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        smp_valid[k] <= 1'b0;
        from_b       <= 1'b0;
      end else begin
        smp_valid[k] <= send_a | send_b;
        if (send_a || send_b) begin
          from_b <= send_b;
        end
      end
    end

    assign sent = from_b ? b_held : a_held;

    assign smp_slot[4*k +: 4]    = sent[43:40];
    assign smp_i[12*k +: 12]     = sent[39:28];
    assign smp_q[12*k +: 12]     = sent[27:16];
    assign smp_index[16*k +: 16] = sent[15:0];
  end

endmodule
