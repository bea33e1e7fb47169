// ---------------------------------------------------------------------------
// tb_axis_sink.sv : frame stream receiver and protocol checker
// ---------------------------------------------------------------------------
module tb_axis_sink (
  input  logic        clk,
  input  logic        armed,
  input  logic [1:0]  ready_mode,
  input  logic [31:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 8192;

  logic [31:0] beats [DEPTH];
  logic        lasts [DEPTH];
  int          beat_count  = 0;
  int          frame_count = 0;
  int          errors      = 0;
  longint      last_beat_ns = 0;
  longint      frame_end_ns [64];
  logic [31:0] lfsr        = 32'h1ACE_B00C;
  logic        pending     = 1'b0;
  logic [31:0] pending_data = '0;
  logic        pending_last = 1'b0;

  initial tready = 1'b0;

  // Ready modes: 0 always, 1 random, 2 held low, 3 low one cycle in four.
  // A beat offered and not taken must stay, unchanged, until taken.
  always @(negedge clk) begin
    #1;
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    case (ready_mode)
      2'd0:    tready = 1'b1;
      2'd1:    tready = lfsr[0];
      2'd2:    tready = 1'b0;
      default: tready = (lfsr[1:0] != 2'b00);
    endcase
    #1;
    if (armed) begin
      if (tvalid !== 1'b0 && tvalid !== 1'b1) begin
        $display("BENCH FAIL frame stream: m_frame_tvalid unknown at %0t", $time);
        $error("frame stream unknown");
        errors++;
      end
      if (pending && (tvalid !== 1'b1 || tdata !== pending_data || tlast !== pending_last)) begin
        $display("BENCH FAIL frame stream: beat withdrawn or changed before it was taken at %0t", $time);
        $error("frame stream protocol");
        errors++;
      end
      if (tvalid === 1'b1 && tready) begin
        if (beat_count < DEPTH) begin
          beats[beat_count] = tdata;
          lasts[beat_count] = tlast;
        end
        beat_count++;
        last_beat_ns = $time;
        if (tlast === 1'b1) begin
          frame_end_ns[frame_count % 64] = $time;
          frame_count++;
        end
        pending = 1'b0;
      end else begin
        pending      = (tvalid === 1'b1);
        pending_data = tdata;
        pending_last = tlast;
      end
    end else begin
      pending = 1'b0;
    end
  end

  task automatic clear();
    beat_count  = 0;
    frame_count = 0;
  endtask

endmodule
