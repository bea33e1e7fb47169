// ---------------------------------------------------------------------------
// scan_flush.sv : flush a marked pattern through every scan chain
// ---------------------------------------------------------------------------
module scan_flush #(
  parameter int CHAINS            = 1,
  parameter int LENGTH   [CHAINS] = '{1},
  parameter int OUTPUT   [CHAINS] = '{0},
  parameter bit INVERTED [CHAINS] = '{0}
) (
  input  logic              clk,
  input  logic              start,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                errors
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MARKER_BITS = 8;
  localparam logic [MARKER_BITS-1:0] MARKER = 8'b1110_1000;

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (LENGTH[chain] > result)
        result = LENGTH[chain];
    return result;
  endfunction

  // Each chain gets 0011 repeated, with the marker two bits later than on
  // the chain before, so that two chains of equal length that trade their
  // tails are told apart.
  localparam int FILL    = 4 * ((longest() + 4) / 4);
  localparam int PATTERN = FILL + 2 * CHAINS + MARKER_BITS + FILL;
  localparam int CYCLES  = PATTERN + longest() + 1;

  function automatic logic pattern_bit(int chain, int position);
    int marker_at = FILL + 2 * chain;
    if (position < 0 || position >= PATTERN)
      return 1'b0;
    if (position >= marker_at && position < marker_at + MARKER_BITS)
      return MARKER[MARKER_BITS - 1 - (position - marker_at)];
    return ((position + chain) % 4) >= 2;
  endfunction

  // scan_in changes and scan_out is sampled on the falling edge, half a
  // shift period away from the capturing edge.
  logic [CHAINS-1:0] seen [CYCLES];
  int                measured [CHAINS];

  initial begin
    scan_in = '0;
    done    = 1'b0;
    errors  = 0;
    wait (start);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(chain, cycle);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int port      = OUTPUT[chain];
      automatic int marker_at = FILL + 2 * chain;
      automatic int wrong     = 0;
      automatic int first     = -1;

      // length from the marker
      measured[chain] = -1;
      for (int cycle = 0; cycle + MARKER_BITS <= CYCLES && measured[chain] < 0; cycle++) begin
        logic [MARKER_BITS-1:0] window;
        for (int bit_index = 0; bit_index < MARKER_BITS; bit_index++)
          window[MARKER_BITS - 1 - bit_index] = seen[cycle + bit_index][port] ^ INVERTED[chain];
        if (window === MARKER)
          measured[chain] = cycle - marker_at;
      end

      // every bit behind the flops' first contents
      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
        automatic logic expected = pattern_bit(chain, cycle - LENGTH[chain]) ^ INVERTED[chain];
        if (seen[cycle][port] !== expected) begin
          wrong++;
          if (first < 0)
            first = cycle;
        end
      end

      if (measured[chain] != LENGTH[chain] || wrong != 0) begin
        errors++;
        $error("chain %0d: length %0d measured at scan_out[%0d], %0d in the netlist, %0d wrong bits from cycle %0d",
               chain, measured[chain], port, LENGTH[chain], wrong, first);
      end
    end
    $display("scan flush: %0d chains, %0d shift cycles, %0d chains wrong", CHAINS, CYCLES, errors);
    done = 1'b1;
  end

endmodule
