// ---------------------------------------------------------------------------
// chan_mac.sv : channelizer multiply-accumulate and rounding pipeline
// ---------------------------------------------------------------------------
module chan_mac #(
  parameter bit ROTATE = 1'b1,
  parameter int SHIFT0 = 12,
  parameter int SHIFT1 = 18,
  parameter int SHIFT2 = 16,
  parameter int SHIFT3 = 16
) (
  input  logic               clk_core,
  input  logic               rst_core_n,

  // operation, stage 0
  input  logic               op_valid,
  input  logic               op_first,
  input  logic               op_last,
  input  logic [2:0]         op_mode0,
  input  logic [2:0]         op_mode1,
  input  logic               op_result0,
  input  logic               op_result1,
  input  logic               op_narrow,
  input  logic [1:0]         op_shift,
  input  logic [8:0]         op_addr0,
  input  logic [8:0]         op_addr1,

  // coefficient parts, stage 1; without ROTATE coef_h is the coefficient
  input  logic signed [15:0] coef_h,
  input  logic signed [15:0] coef_trig,

  // memory read data, captured at stage 2
  input  logic [31:0]        sram_rdata,

  // rounded result
  output logic               res_valid,
  output logic               res_narrow,
  output logic [8:0]         res_addr,
  output logic [15:0]        res_i,
  output logic [15:0]        res_q,

  output logic               busy
);

  localparam int ACC_BITS = 36;

  // mode 0 adds nothing
  localparam logic [2:0] MODE_PLUS   = 3'd1;
  localparam logic [2:0] MODE_MINUS  = 3'd2;
  localparam logic [2:0] MODE_JPLUS  = 3'd3;
  localparam logic [2:0] MODE_JMINUS = 3'd4;

  // ---------------------------------------------------------------------------
  // Control pipeline
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic       first;
    logic       last;
    logic [2:0] mode0;
    logic [2:0] mode1;
    logic       result0;
    logic       result1;
    logic       narrow;
    logic [1:0] shift;
    logic [8:0] addr0;
    logic [8:0] addr1;
  } control_t;

  control_t control_in;
  control_t control [1:8];
  logic     valid   [1:8];

  assign control_in.first   = op_first;
  assign control_in.last    = op_last;
  assign control_in.mode0   = op_mode0;
  assign control_in.mode1   = op_mode1;
  assign control_in.result0 = op_result0;
  assign control_in.result1 = op_result1;
  assign control_in.narrow  = op_narrow;
  assign control_in.shift   = op_shift;
  assign control_in.addr0   = op_addr0;
  assign control_in.addr1   = op_addr1;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int s = 1; s <= 8; s++) begin
        valid[s] <= 1'b0;
      end
    end else begin
      valid[1] <= op_valid;
      for (int s = 2; s <= 8; s++) begin
        valid[s] <= valid[s-1];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    control[1] <= control_in;
    for (int s = 2; s <= 8; s++) begin
      control[s] <= control[s-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient rotation, stages 2 to 4
  // ---------------------------------------------------------------------------
  // Every 16 x 16 product is built from byte products in three stages: the
  // four byte products, then the sum of the two cross products beside the
  // joined outer ones, then the final add. This keeps each stage to one short
  // carry chain.
  logic signed [15:0] coef;
  logic        [31:0] read_data;
  logic        [31:0] data_delay;
  logic        [31:0] data;

  always_ff @(posedge clk_core) begin
    read_data <= sram_rdata;
  end

  always_ff @(posedge clk_core) begin
    data_delay <= read_data;
    data       <= data_delay;
  end

  if (ROTATE) begin : g_rotate
    logic signed [15:0] coef_high_high;
    logic signed [16:0] coef_high_low;
    logic signed [16:0] coef_low_high;
    logic        [15:0] coef_low_low;
    logic signed [17:0] coef_middle;
    logic        [31:0] coef_outer;
    // the low 14 bits and the two top bits fall away in the rounding shift
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [31:0] coef_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk_core) begin
      coef_high_high <= $signed(coef_h[15:8]) * $signed(coef_trig[15:8]);
      coef_high_low  <= $signed(coef_h[15:8]) * $signed({1'b0, coef_trig[7:0]});
      coef_low_high  <= $signed({1'b0, coef_h[7:0]}) * $signed(coef_trig[15:8]);
      coef_low_low   <= coef_h[7:0] * coef_trig[7:0];
    end

    // The rounding constant 2^13 enters the cross sum as 2^5.
    always_ff @(posedge clk_core) begin
      coef_middle <= 18'(coef_high_low) + 18'(coef_low_high) + 18'sd32;
      coef_outer  <= {coef_high_high, coef_low_low};
    end

    assign coef_sum = $signed(coef_outer) + (32'(coef_middle) <<< 8);

    always_ff @(posedge clk_core) begin
      coef <= coef_sum[29:14];
    end
  end else begin : g_table
    logic signed [15:0] coef_delay [2:3];
    // the table already holds the rotated coefficient
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [15:0] coef_unused;
    /* verilator lint_on UNUSEDSIGNAL */

    assign coef_unused = coef_trig;

    always_ff @(posedge clk_core) begin
      coef_delay[2] <= coef_h;
      coef_delay[3] <= coef_delay[2];
      coef          <= coef_delay[3];
    end
  end

  // ---------------------------------------------------------------------------
  // Data products, stages 5 to 7
  // ---------------------------------------------------------------------------
  // index 0 is I, 1 is Q
  logic signed [15:0] high_high [2];
  logic signed [16:0] high_low  [2];
  logic signed [16:0] low_high  [2];
  logic        [15:0] low_low   [2];
  logic signed [17:0] middle    [2];
  logic        [31:0] outer     [2];
  logic signed [31:0] product   [2];
  logic signed [31:0] prod_i;
  logic signed [31:0] prod_q;

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < 2; c++) begin
      high_high[c] <= $signed(coef[15:8]) * $signed(data[16*c+8 +: 8]);
      high_low[c]  <= $signed(coef[15:8]) * $signed({1'b0, data[16*c +: 8]});
      low_high[c]  <= $signed({1'b0, coef[7:0]}) * $signed(data[16*c+8 +: 8]);
      low_low[c]   <= coef[7:0] * data[16*c +: 8];
    end
  end

  // The sequencers never mix terms with and without the factor j in one
  // operation, so both accumulators share the I/Q swap of jP. It is made here
  // to keep it off the accumulator path.
  logic swap;

  assign swap = (control[5].mode0 == MODE_JPLUS) | (control[5].mode0 == MODE_JMINUS)
              | (control[5].mode1 == MODE_JPLUS) | (control[5].mode1 == MODE_JMINUS);

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < 2; c++) begin
      if (swap) begin
        middle[c] <= 18'(high_low[1-c]) + 18'(low_high[1-c]);
        outer[c]  <= {high_high[1-c], low_low[1-c]};
      end else begin
        middle[c] <= 18'(high_low[c]) + 18'(low_high[c]);
        outer[c]  <= {high_high[c], low_low[c]};
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < 2; c++) begin
      product[c] <= $signed(outer[c]) + (32'(middle[c]) <<< 8);
    end
  end

  assign prod_i = product[0];
  assign prod_q = product[1];

  // ---------------------------------------------------------------------------
  // Accumulators, stage 8
  // ---------------------------------------------------------------------------
  logic signed [ACC_BITS-1:0] acc0_i;
  logic signed [ACC_BITS-1:0] acc0_q;
  logic signed [ACC_BITS-1:0] acc1_i;
  logic signed [ACC_BITS-1:0] acc1_q;

  // Each mode is decoded a stage early into an enable and a sign per
  // component; the sign enters as the carry, so each component needs a
  // single adder.
  typedef struct packed {
    logic enable;
    logic negate_i;
    logic negate_q;
  } steer_t;

  function automatic steer_t decode (input logic [2:0] mode);
    case (mode)
      MODE_PLUS:   decode = '{enable: 1'b1, negate_i: 1'b0, negate_q: 1'b0};
      MODE_MINUS:  decode = '{enable: 1'b1, negate_i: 1'b1, negate_q: 1'b1};
      MODE_JPLUS:  decode = '{enable: 1'b1, negate_i: 1'b1, negate_q: 1'b0};
      MODE_JMINUS: decode = '{enable: 1'b1, negate_i: 1'b0, negate_q: 1'b1};
      default:     decode = '{enable: 1'b0, negate_i: 1'b0, negate_q: 1'b0};
    endcase
  endfunction

  steer_t steer0;
  steer_t steer1;

  always_ff @(posedge clk_core) begin
    steer0 <= decode(control[6].mode0);
    steer1 <= decode(control[6].mode1);
  end

  function automatic logic signed [ACC_BITS-1:0] accumulate (
    input logic signed [ACC_BITS-1:0] base,
    input logic                       enable,
    input logic                       negate,
    input logic signed [31:0]         value
  );
    logic signed [ACC_BITS-1:0] wide;
    wide = enable ? ACC_BITS'(value) : '0;
    accumulate = base + (negate ? ~wide : wide) + ACC_BITS'(negate);
  endfunction

  logic signed [ACC_BITS-1:0] base0_i;
  logic signed [ACC_BITS-1:0] base0_q;
  logic signed [ACC_BITS-1:0] base1_i;
  logic signed [ACC_BITS-1:0] base1_q;

  assign base0_i = control[7].first ? '0 : acc0_i;
  assign base0_q = control[7].first ? '0 : acc0_q;
  assign base1_i = control[7].first ? '0 : acc1_i;
  assign base1_q = control[7].first ? '0 : acc1_q;

  always_ff @(posedge clk_core) begin
    if (valid[7]) begin
      acc0_i <= accumulate(base0_i, steer0.enable, steer0.negate_i, prod_i);
      acc0_q <= accumulate(base0_q, steer0.enable, steer0.negate_q, prod_q);
      acc1_i <= accumulate(base1_i, steer1.enable, steer1.negate_i, prod_i);
      acc1_q <= accumulate(base1_q, steer1.enable, steer1.negate_q, prod_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Rounding, stages 9 and 10
  // ---------------------------------------------------------------------------
  // The first result is rounded straight from its accumulator in the cycle
  // after the last addition, the second one cycle later from a copy. Sums are
  // at least three operations long, so the copy is free again in time.
  logic                       capture;
  logic                       take0;
  logic                       take1;
  logic                       pending1;
  logic                       hold_narrow;
  logic [1:0]                 hold_shift;
  logic [8:0]                 hold_addr1;
  logic signed [ACC_BITS-1:0] hold1_i;
  logic signed [ACC_BITS-1:0] hold1_q;

  assign capture = valid[8] & control[8].last;
  assign take0   = capture & control[8].result0;
  assign take1   = pending1;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pending1 <= 1'b0;
    end else begin
      pending1 <= capture & control[8].result1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (capture) begin
      hold1_i     <= acc1_i;
      hold1_q     <= acc1_q;
      hold_narrow <= control[8].narrow;
      hold_shift  <= control[8].shift;
      hold_addr1  <= control[8].addr1;
    end
  end

  // one adder for every shift, with the half selected ahead of it
  function automatic logic signed [ACC_BITS-1:0] round_shift (
    input logic signed [ACC_BITS-1:0] value,
    input logic [1:0]                 shift
  );
    logic signed [ACC_BITS-1:0] half;
    logic signed [ACC_BITS-1:0] sum;
    case (shift)
      2'd0:    half = ACC_BITS'(1) <<< (SHIFT0 - 1);
      2'd1:    half = ACC_BITS'(1) <<< (SHIFT1 - 1);
      2'd2:    half = ACC_BITS'(1) <<< (SHIFT2 - 1);
      default: half = ACC_BITS'(1) <<< (SHIFT3 - 1);
    endcase
    sum = value + half;
    case (shift)
      2'd0:    round_shift = sum >>> SHIFT0;
      2'd1:    round_shift = sum >>> SHIFT1;
      2'd2:    round_shift = sum >>> SHIFT2;
      default: round_shift = sum >>> SHIFT3;
    endcase
  endfunction

  logic                       round_valid;
  logic                       round_narrow;
  logic [8:0]                 round_addr;
  logic signed [ACC_BITS-1:0] round_i;
  logic signed [ACC_BITS-1:0] round_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= take0 | take1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (take0) begin
      round_i      <= round_shift(acc0_i, control[8].shift);
      round_q      <= round_shift(acc0_q, control[8].shift);
      round_narrow <= control[8].narrow;
      round_addr   <= control[8].addr0;
    end else if (take1) begin
      round_i      <= round_shift(hold1_i, hold_shift);
      round_q      <= round_shift(hold1_q, hold_shift);
      round_narrow <= hold_narrow;
      round_addr   <= hold_addr1;
    end
  end

  // ---------------------------------------------------------------------------
  // Saturation, stage 10
  // ---------------------------------------------------------------------------
  function automatic logic [15:0] saturate (
    input logic signed [ACC_BITS-1:0] value,
    input logic                       narrow
  );
    if (narrow) begin
      if (value > ACC_BITS'(2047)) begin
        saturate = 16'(2047);
      end else if (value < -ACC_BITS'(2048)) begin
        saturate = 16'(-2048);
      end else begin
        saturate = value[15:0];
      end
    end else begin
      if (value > ACC_BITS'(32767)) begin
        saturate = 16'(32767);
      end else if (value < -ACC_BITS'(32768)) begin
        saturate = 16'(-32768);
      end else begin
        saturate = value[15:0];
      end
    end
  endfunction

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= round_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (round_valid) begin
      res_i      <= saturate(round_i, round_narrow);
      res_q      <= saturate(round_q, round_narrow);
      res_narrow <= round_narrow;
      res_addr   <= round_addr;
    end
  end

  // ---------------------------------------------------------------------------
  // Activity
  // ---------------------------------------------------------------------------
  assign busy = op_valid | valid[1] | valid[2] | valid[3] | valid[4] | valid[5] | valid[6]
              | valid[7] | valid[8] | pending1 | round_valid | res_valid;

endmodule
