// ---------------------------------------------------------------------------
// det_cordic.sv : three-stage vectoring CORDIC, phase and magnitude
// ---------------------------------------------------------------------------
module det_cordic (
  input  logic               clk_core,
  input  logic               rst_core_n,

  input  logic               in_valid,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,

  output logic               out_valid,
  output logic [7:0]         out_phase,
  output logic [12:0]        out_magnitude
);

  localparam logic [11:0] ANGLE_TABLE [8] = '{
    12'd512, 12'd302, 12'd160, 12'd81, 12'd41, 12'd20, 12'd10, 12'd5
  };

  typedef struct packed {
    logic signed [13:0] x;
    logic signed [13:0] y;
    logic        [11:0] angle;
  } vector_t;

  function automatic vector_t rotate(vector_t v, int step);
    vector_t r;
    if (v.y >= 0) begin
      r.x     = v.x + (v.y >>> step);
      r.y     = v.y - (v.x >>> step);
      r.angle = v.angle + ANGLE_TABLE[step];
    end else begin
      r.x     = v.x - (v.y >>> step);
      r.y     = v.y + (v.x >>> step);
      r.angle = v.angle - ANGLE_TABLE[step];
    end
    return r;
  endfunction

  // stage 1: half-plane fold, steps 0 and 1
  // The angle starts at 8 so that taking bits [11:4] rounds the phase.
  vector_t fold;
  vector_t stage1_d;
  vector_t stage1_q;
  logic    stage1_valid;

  always_comb begin
    if (in_i < 0) begin
      fold.x     = -14'(in_i);
      fold.y     = -14'(in_q);
      fold.angle = 12'd2056;
    end else begin
      fold.x     = 14'(in_i);
      fold.y     = 14'(in_q);
      fold.angle = 12'd8;
    end
    stage1_d = rotate(rotate(fold, 0), 1);
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage1_valid <= 1'b0;
      stage1_q     <= '0;
    end else begin
      stage1_valid <= in_valid;
      if (in_valid) begin
        stage1_q <= stage1_d;
      end
    end
  end

  // stage 2: steps 2 to 4
  vector_t stage2_d;
  vector_t stage2_q;
  logic    stage2_valid;

  always_comb begin
    stage2_d = rotate(rotate(rotate(stage1_q, 2), 3), 4);
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage2_valid <= 1'b0;
      stage2_q     <= '0;
    end else begin
      stage2_valid <= stage1_valid;
      if (stage1_valid) begin
        stage2_q <= stage2_d;
      end
    end
  end

  // stage 3: steps 5 to 7, rounded phase
  // The last y and the angle's fraction bits are not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  vector_t stage3_d;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    stage3_d = rotate(rotate(rotate(stage2_q, 5), 6), 7);
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_valid     <= 1'b0;
      out_phase     <= '0;
      out_magnitude <= '0;
    end else begin
      out_valid <= stage2_valid;
      if (stage2_valid) begin
        out_phase     <= stage3_d.angle[11:4];
        out_magnitude <= stage3_d.x[12:0];
      end
    end
  end

endmodule
