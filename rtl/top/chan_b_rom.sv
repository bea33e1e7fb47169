// ---------------------------------------------------------------------------
// chan_b_rom.sv : chan_b prototype taps and cosine lookup
// ---------------------------------------------------------------------------
module chan_b_rom
  import chan_b_coef_pkg::*;
(
  input  logic               clk_core,
  input  logic [1:0]         tap_set,
  input  logic [6:0]         tap,
  input  logic [8:0]         phase,
  output logic signed [15:0] coef_h,
  output logic signed [15:0] coef_trig
);

  localparam logic [1:0] SET_STAGE1 = 2'd0;
  localparam logic [1:0] SET_STAGE2 = 2'd1;

  // taps are symmetric, so only the first half is stored
  logic [4:0]         fold1;
  logic [5:0]         fold2;
  logic signed [15:0] tap_value;

  assign fold1 = 5'((tap < 7'd24) ? tap : 7'd47 - tap);
  assign fold2 = 6'((tap < 7'd42) ? tap : 7'd83 - tap);

  always_comb begin
    case (tap_set)
      SET_STAGE1: tap_value = tap_b1(fold1);
      SET_STAGE2: tap_value = tap_b2(fold2);
      default:    tap_value = 16'sd16384;
    endcase
  end

  // cosine from its quarter wave
  logic [1:0]         quadrant;
  logic [7:0]         offset;
  logic [7:0]         mirror;
  logic signed [15:0] quarter_value;
  logic signed [15:0] trig_value;

  assign quadrant = phase[8:7];
  assign offset   = {1'b0, phase[6:0]};
  assign mirror   = 8'd128 - offset;

  always_comb begin
    case (quadrant)
      2'd0:    quarter_value = cos_b(offset);
      2'd1:    quarter_value = cos_b(mirror);
      2'd2:    quarter_value = cos_b(offset);
      default: quarter_value = cos_b(mirror);
    endcase
    trig_value = (quadrant == 2'd1 || quadrant == 2'd2) ? -quarter_value : quarter_value;
  end

  always_ff @(posedge clk_core) begin
    coef_h    <= tap_value;
    coef_trig <= trig_value;
  end

endmodule
