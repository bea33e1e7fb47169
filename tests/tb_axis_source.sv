// ---------------------------------------------------------------------------
// tb_axis_source.sv : sample stream driver at a fixed sample rate
// ---------------------------------------------------------------------------
module tb_axis_source (
  input  logic        clk,
  input  logic        enable,
  input  logic [15:0] interval,
  input  logic [23:0] next_data,
  output logic [31:0] accepted,
  output logic [23:0] tdata,
  output logic        tvalid,
  input  logic        tready
);
  timeunit 1ns;
  timeprecision 1ps;

  int   since_offer = 0;
  logic transfer    = 1'b0;
  logic load        = 1'b0;

  initial begin
    accepted = '0;
    tdata    = '0;
    tvalid   = 1'b0;
  end

  // Drive 1 ns after the falling edge and read tready 1 ns later. An offer
  // stays up with its data until it is taken, also through a reset, and
  // the next one follows interval cycles after the last offer, so a held
  // beat and the next come close together.
  always @(negedge clk) begin
    #1;
    if (transfer) begin
      accepted = accepted + 1;
      tvalid   = 1'b0;
    end
    since_offer++;
    load = 1'b0;
    if (!tvalid && enable && since_offer >= interval) begin
      tvalid      = 1'b1;
      since_offer = 0;
      load        = 1'b1;
    end

    // next_data follows the new count only after this process yields
    #0.5;
    if (load)
      tdata = next_data;
    #0.5;
    transfer = tvalid && (tready === 1'b1);
  end

  // offers in the first cycle after a reset need the data at once
  always @(next_data) begin
    if (!tvalid)
      tdata = next_data;
  end

endmodule
