// ---------------------------------------------------------------------------
// det_watch.sv : unknown values at one partition's ports
// ---------------------------------------------------------------------------
module det_watch #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  int          phase,
  input  logic        smp_valid,
  input  logic [43:0] smp_word,
  input  logic [4:0]  controls,
  input  logic        hit_valid,
  input  logic [51:0] hit_word
);
  timeunit 1ns;
  timeprecision 1ps;

  int slot_samples = 0;
  int hits         = 0;
  int faults       = 0;

  function automatic void unknown(string name, string value);
    if (faults < 10)
      $error("u_det%0d %s unknown (%s) %s at %0t", INDEX, name, value,
             phase == 1 ? "in reset" : "after reset", $time);
    faults++;
  endfunction

  // A slot sample that is unknown while its valid is high carries
  // unwritten delay-line words.
  always @(posedge clk) begin
    if (phase != 0) begin
      if ($isunknown(smp_valid))
        unknown("smp_valid", $sformatf("%b", smp_valid));
      if (smp_valid === 1'b1) begin
        if ($isunknown(smp_word))
          unknown("slot sample", $sformatf("%h", smp_word));
        else if (phase == 2)
          slot_samples++;
      end
      if ($isunknown(controls))
        unknown("hit, rdy, pg or cfg control", $sformatf("%b", controls));
      if (hit_valid === 1'b1) begin
        hits++;
        if ($isunknown(hit_word))
          unknown("hit record", $sformatf("%h", hit_word));
      end
    end
  end

endmodule
