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
  control_t control [1:6];
  logic     valid   [1:6];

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
      for (int s = 1; s <= 6; s++) begin
        valid[s] <= 1'b0;
      end
    end else begin
      valid[1] <= op_valid;
      for (int s = 2; s <= 6; s++) begin
        valid[s] <= valid[s-1];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    control[1] <= control_in;
    for (int s = 2; s <= 6; s++) begin
      control[s] <= control[s-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient rotation, stages 2 and 3
  // ---------------------------------------------------------------------------
  logic signed [15:0] coef;
  logic        [31:0] read_data;
  logic        [31:0] data;

  always_ff @(posedge clk_core) begin
    read_data <= sram_rdata;
  end

  always_ff @(posedge clk_core) begin
    data <= read_data;
  end

  if (ROTATE) begin : g_rotate
    logic signed [24:0] coef_low;
    logic signed [24:0] coef_high;
    // the low 14 bits and the two top bits fall away in the rounding shift
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [31:0] coef_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk_core) begin
      coef_low  <= coef_h * $signed({1'b0, coef_trig[7:0]});
      coef_high <= coef_h * $signed(coef_trig[15:8]);
    end

    assign coef_sum = (32'(coef_high) <<< 8) + 32'(coef_low) + 32'sd8192;

    always_ff @(posedge clk_core) begin
      coef <= coef_sum[29:14];
    end
  end else begin : g_table
    logic signed [15:0] coef_delay;
    // the table already holds the rotated coefficient
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [15:0] coef_unused;
    /* verilator lint_on UNUSEDSIGNAL */

    assign coef_unused = coef_trig;

    always_ff @(posedge clk_core) begin
      coef_delay <= coef_h;
    end

    always_ff @(posedge clk_core) begin
      coef <= coef_delay;
    end
  end

  // ---------------------------------------------------------------------------
  // Data products, stages 4 and 5
  // ---------------------------------------------------------------------------
  logic signed [24:0] prod_i_low;
  logic signed [24:0] prod_i_high;
  logic signed [24:0] prod_q_low;
  logic signed [24:0] prod_q_high;
  logic signed [31:0] prod_i;
  logic signed [31:0] prod_q;

  always_ff @(posedge clk_core) begin
    prod_i_low  <= coef * $signed({1'b0, data[7:0]});
    prod_i_high <= coef * $signed(data[15:8]);
    prod_q_low  <= coef * $signed({1'b0, data[23:16]});
    prod_q_high <= coef * $signed(data[31:24]);
  end

  always_ff @(posedge clk_core) begin
    prod_i <= (32'(prod_i_high) <<< 8) + 32'(prod_i_low);
    prod_q <= (32'(prod_q_high) <<< 8) + 32'(prod_q_low);
  end

  // ---------------------------------------------------------------------------
  // Accumulators, stage 6
  // ---------------------------------------------------------------------------
  logic signed [ACC_BITS-1:0] acc0_i;
  logic signed [ACC_BITS-1:0] acc0_q;
  logic signed [ACC_BITS-1:0] acc1_i;
  logic signed [ACC_BITS-1:0] acc1_q;

  // Each mode is decoded a stage early into an enable, an I/Q swap and a
  // sign per component; the sign enters as the carry, so each component
  // needs a single adder.
  typedef struct packed {
    logic enable;
    logic swap;
    logic negate_i;
    logic negate_q;
  } steer_t;

  function automatic steer_t decode (input logic [2:0] mode);
    case (mode)
      MODE_PLUS:   decode = '{enable: 1'b1, swap: 1'b0, negate_i: 1'b0, negate_q: 1'b0};
      MODE_MINUS:  decode = '{enable: 1'b1, swap: 1'b0, negate_i: 1'b1, negate_q: 1'b1};
      MODE_JPLUS:  decode = '{enable: 1'b1, swap: 1'b1, negate_i: 1'b1, negate_q: 1'b0};
      MODE_JMINUS: decode = '{enable: 1'b1, swap: 1'b1, negate_i: 1'b0, negate_q: 1'b1};
      default:     decode = '{enable: 1'b0, swap: 1'b0, negate_i: 1'b0, negate_q: 1'b0};
    endcase
  endfunction

  steer_t steer0;
  steer_t steer1;

  always_ff @(posedge clk_core) begin
    steer0 <= decode(control[4].mode0);
    steer1 <= decode(control[4].mode1);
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
  logic signed [31:0]         term0_i;
  logic signed [31:0]         term0_q;
  logic signed [31:0]         term1_i;
  logic signed [31:0]         term1_q;

  assign base0_i = control[5].first ? '0 : acc0_i;
  assign base0_q = control[5].first ? '0 : acc0_q;
  assign base1_i = control[5].first ? '0 : acc1_i;
  assign base1_q = control[5].first ? '0 : acc1_q;
  assign term0_i = steer0.swap ? prod_q : prod_i;
  assign term0_q = steer0.swap ? prod_i : prod_q;
  assign term1_i = steer1.swap ? prod_q : prod_i;
  assign term1_q = steer1.swap ? prod_i : prod_q;

  always_ff @(posedge clk_core) begin
    if (valid[5]) begin
      acc0_i <= accumulate(base0_i, steer0.enable, steer0.negate_i, term0_i);
      acc0_q <= accumulate(base0_q, steer0.enable, steer0.negate_q, term0_q);
      acc1_i <= accumulate(base1_i, steer1.enable, steer1.negate_i, term1_i);
      acc1_q <= accumulate(base1_q, steer1.enable, steer1.negate_q, term1_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Rounding, stages 7 and 8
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

  assign capture = valid[6] & control[6].last;
  assign take0   = capture & control[6].result0;
  assign take1   = pending1;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pending1 <= 1'b0;
    end else begin
      pending1 <= capture & control[6].result1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (capture) begin
      hold1_i     <= acc1_i;
      hold1_q     <= acc1_q;
      hold_narrow <= control[6].narrow;
      hold_shift  <= control[6].shift;
      hold_addr1  <= control[6].addr1;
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
      round_i      <= round_shift(acc0_i, control[6].shift);
      round_q      <= round_shift(acc0_q, control[6].shift);
      round_narrow <= control[6].narrow;
      round_addr   <= control[6].addr0;
    end else if (take1) begin
      round_i      <= round_shift(hold1_i, hold_shift);
      round_q      <= round_shift(hold1_q, hold_shift);
      round_narrow <= hold_narrow;
      round_addr   <= hold_addr1;
    end
  end

  // ---------------------------------------------------------------------------
  // Saturation, stage 8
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
              | pending1 | round_valid | res_valid;

endmodule
