// ---------------------------------------------------------------------------
// chan_history_check.sv : read-after-write distance of a channelizer SRAM
// ---------------------------------------------------------------------------
module chan_history_check #(
  parameter string NAME      = "chan",
  parameter int    LINE_BASE = 112,
  parameter int    RING_BASE = 144,
  parameter int    SCRATCH   = 384,
  parameter int    LINE_GAP  = 1,
  parameter int    RING_GAP  = 1
) (
  input logic       clk_core,
  input logic       rst_core_n,

  // sequencer operations
  input logic       op_valid,
  input logic       op_last,
  input logic       op_narrow,
  input logic       op_result0,
  input logic       op_result1,
  input logic [8:0] op_addr0,
  input logic [8:0] op_addr1,

  // memory ports
  input logic       a_en,
  input logic       a_we,
  input logic [8:0] a_addr,
  input logic       b_en,
  input logic       b_we,
  input logic [8:0] b_addr,
  input logic       result_write,

  // cycles by which the bench moves every result write later
  input int         write_late
);

  localparam int WORDS = 512;

  // regions: input samples, first filter line, second line, scratch
  function automatic int region (input logic [8:0] address);
    if (int'(address) < LINE_BASE) return 0;
    if (int'(address) < RING_BASE) return 1;
    if (int'(address) < SCRATCH) return 2;
    return 3;
  endfunction

  function automatic int least_gap (input int where);
    case (where)
      1:       return LINE_GAP;
      2:       return RING_GAP;
      default: return 1;
    endcase
  endfunction

  longint cycle = 0;
  bit     pending [WORDS];
  longint written [WORDS];
  longint closest [4];
  int     reads [4];
  int     faults = 0;

  initial begin
    for (int w = 0; w < WORDS; w++) written[w] = -(1 << 20);
    for (int r = 0; r < 4; r++) closest[r] = 1 << 30;
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  // A result is pending from the issue of its last operation until port B
  // writes it. A read of a pending word, or one in the cycle of its write,
  // takes the old word. A read less than the region's gap after the write
  // breaks the distance that the schedule was built on.
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int w = 0; w < WORDS; w++) pending[w] = 1'b0;
    end else begin

      // reads
      if (a_en && !a_we) begin
        int     where;
        longint gap;
        where = region(a_addr);
        gap   = cycle - written[a_addr];
        reads[where]++;
        if (!pending[a_addr] && gap < closest[where]) closest[where] = gap;
        assert (!pending[a_addr] && gap > 0) else begin
          faults++;
          $error("%s: word %0d read at cycle %0d while its result is in the pipeline", NAME, a_addr, cycle);
        end
        assert (pending[a_addr] || gap <= 0 || gap >= longint'(least_gap(where))) else begin
          faults++;
          $error("%s: word %0d read at cycle %0d, %0d cycles after its write (at least %0d)", NAME, a_addr,
                 cycle, gap, least_gap(where));
        end
      end

      // results issued
      if (op_valid && op_last && !op_narrow) begin
        if (op_result0) pending[op_addr0] = 1'b1;
        if (op_result1) pending[op_addr1] = 1'b1;
      end

      // writes
      if (a_en && a_we) written[a_addr] = cycle;
      if (b_en && b_we) begin
        pending[b_addr] = 1'b0;
        written[b_addr] = result_write ? cycle + longint'(write_late) : cycle;
      end
    end
  end

  function automatic string figures ();
    string text;
    string names [4] = '{"input", "line", "ring", "scratch"};
    text = $sformatf("%s reads after their writes, fewest cycles:", NAME);
    for (int r = 0; r < 4; r++)
      if (reads[r] > 0) text = {text, $sformatf(" %s %0d (%0d reads)", names[r], closest[r], reads[r])};
    return text;
  endfunction

endmodule
