// ---------------------------------------------------------------------------
// chan_a_rom.sv : chan_a coefficient lookup
// ---------------------------------------------------------------------------
module chan_a_rom
  import chan_a_coef_pkg::*;
(
  input  logic               clk_core,
  input  logic [1:0]         tap_set,
  input  logic [6:0]         tap,
  input  logic [4:0]         phase,
  output logic signed [15:0] coef
);

  localparam logic [1:0] SET_STAGE1 = 2'd0;
  localparam logic [1:0] SET_STAGE2 = 2'd1;

  // stage-1 taps are symmetric, so only the first half is stored
  logic [5:0] fold1;

  assign fold1 = 6'((tap < 7'd48) ? tap : 7'd95 - tap);

  // cosine from its quarter wave
  logic [1:0]         quadrant;
  logic [3:0]         offset;
  logic [3:0]         mirror;
  logic signed [15:0] quarter_value;
  logic signed [15:0] trig_value;

  assign quadrant = phase[4:3];
  assign offset   = {1'b0, phase[2:0]};
  assign mirror   = 4'd8 - offset;

  always_comb begin
    case (quadrant)
      2'd0:    quarter_value = cos_a(offset);
      2'd1:    quarter_value = cos_a(mirror);
      2'd2:    quarter_value = cos_a(offset);
      default: quarter_value = cos_a(mirror);
    endcase
    trig_value = (quadrant == 2'd1 || quadrant == 2'd2) ? -quarter_value : quarter_value;
  end

  // Stage-2 taps are stored already rotated, since 125 values cost less
  // than a multiplier.
  logic signed [15:0] value;

  always_comb begin
    case (tap_set)
      SET_STAGE1: value = tap_a1(fold1);
      SET_STAGE2: value = tap_a2_rotated(tap[5:0], phase);
      default:    value = trig_value;
    endcase
  end

  always_ff @(posedge clk_core) begin
    coef <= value;
  end

endmodule
