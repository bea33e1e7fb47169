// ---------------------------------------------------------------------------
// vit_forward.sv : branch metrics, path metrics and decision words
// ---------------------------------------------------------------------------
module vit_forward (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        job_waiting,
  input  logic        job_header,
  input  logic [10:0] job_last_step,
  input  logic        job_parity,
  output logic        job_start,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  output logic        word_free,

  output logic        decision_write,
  output logic [7:0]  decision_address,
  output logic [31:0] decision_data,

  output logic        trace_valid,
  output logic [1:0]  trace_kind,
  output logic [10:0] trace_step,
  output logic [6:0]  trace_slot,
  output logic        trace_direction,
  output logic [7:0]  trace_length,
  output logic        trace_parity,
  input  logic        trace_accept
);

  localparam logic [1:0] TRACE_REGULAR = 2'd0;
  localparam logic [1:0] TRACE_FINAL   = 2'd1;
  localparam logic [1:0] TRACE_HEADER  = 2'd2;

  localparam logic [8:0] METRIC_INIT = 9'd64;

  // code bits of old state 2j with input 0
  function automatic logic [1:0] label(input int j);
    logic [6:0] register_bits;
    register_bits = 7'(2 * j);
    return {^(register_bits & 7'o171), ^(register_bits & 7'o133)};
  endfunction

  // ------------------------------------------------------------------------
  // Symbol words
  // ------------------------------------------------------------------------
  logic [63:0] next_word;
  logic        next_valid;
  logic [55:0] word_rest;
  logic [2:0]  pairs_left;
  logic [7:0]  pair;

  assign pair      = (pairs_left != 3'd0) ? word_rest[7:0] : next_word[7:0];
  assign word_free = ~next_valid;

  // ------------------------------------------------------------------------
  // Step control
  // ------------------------------------------------------------------------
  logic        running;
  logic        bm_valid;
  logic        phase;
  logic        header;
  logic        parity;
  logic        direction;
  logic [10:0] step;
  logic [10:0] last_step;
  logic [6:0]  slot;
  logic [10:0] decoded_to;

  logic pair_ready;
  logic step_end;
  logic load_free;
  logic more_steps;
  logic continue_job;
  logic start_job;
  logic load;

  assign pair_ready   = (pairs_left != 3'd0) | next_valid;
  assign step_end     = bm_valid & phase;
  assign load_free    = ~bm_valid | phase;
  assign more_steps   = running & (step != last_step);
  assign continue_job = load_free & more_steps & pair_ready;
  assign start_job    = load_free & ~more_steps & job_waiting & pair_ready;
  assign load         = continue_job | start_job;
  assign job_start    = start_job;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      next_valid <= 1'b0;
      pairs_left <= 3'd0;
    end else begin
      if (word_valid) begin
        next_valid <= 1'b1;
      end else if (load && pairs_left == 3'd0) begin
        next_valid <= 1'b0;
      end
      if (load) begin
        pairs_left <= pairs_left - 3'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (word_valid) begin
      next_word <= word_data;
    end
    if (load) begin
      word_rest <= (pairs_left != 3'd0) ? {8'd0, word_rest[55:8]} : next_word[63:8];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      running    <= 1'b0;
      bm_valid   <= 1'b0;
      phase      <= 1'b0;
      header     <= 1'b0;
      parity     <= 1'b0;
      direction  <= 1'b0;
      step       <= 11'd0;
      last_step  <= 11'd0;
      slot       <= 7'd0;
    end else begin
      phase <= bm_valid & ~phase;

      if (load) begin
        bm_valid <= 1'b1;
      end else if (step_end) begin
        bm_valid <= 1'b0;
      end

      // A new job starts on the last slot of the previous one and walks the
      // ring the other way, behind that job's traceback.
      if (start_job) begin
        running    <= 1'b1;
        header     <= job_header;
        parity     <= job_parity;
        direction  <= ~direction;
        step       <= 11'd0;
        last_step  <= job_last_step;
      end else if (continue_job) begin
          step       <= step + 11'd1;
        slot       <= direction ? slot - 7'd1 : slot + 7'd1;
      end else if (step_end && step == last_step) begin
        running <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Branch metrics
  // ------------------------------------------------------------------------
  // delta holds half of BM(not L) - BM(L), which is always even.
  // The second cycle of a step uses label L xor 2 wherever the first used L,
  // because old states j and j+16 differ only in the bit that 0o171 taps.
  // The registers swap those labels after the first cycle, so each
  // butterfly reads fixed registers.
  logic [3:0] offset_first;
  logic [3:0] offset_second;
  logic       search_step;
  logic [4:0] bm_next [4];
  logic [4:0] bm      [4];
  logic [4:0] delta   [4];

  assign offset_first  = {~pair[3], pair[2:0]};
  assign offset_second = {~pair[7], pair[6:4]};

  // Steps 122 to 127 of a header trial run with zero branch metrics. Each
  // state then keeps the better of its two predecessors, so after six such
  // steps the traceback from state 0 reaches the best state of step 122.
  assign search_step = header & ~start_job & (step >= 11'd121);

  always_comb begin
    for (int code = 0; code < 4; code++) begin
      bm_next[code] = {1'b0, code[1] ? ~offset_first  : offset_first}
                    + {1'b0, code[0] ? ~offset_second : offset_second};
    end
  end

  always_ff @(posedge clk_core) begin
    if (load) begin
      for (int code = 0; code < 4; code++) begin
        bm[code]    <= search_step ? 5'd0 : bm_next[code];
        delta[code] <= search_step ? 5'd0 : 5'd15 - bm_next[code];
      end
    end else if (bm_valid && !phase) begin
      for (int code = 0; code < 4; code++) begin
        bm[code]    <= bm[code ^ 2];
        delta[code] <= delta[code ^ 2];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Path metrics and butterflies
  // ------------------------------------------------------------------------
  // Butterfly b always reads current[2b] and current[2b+1]. In the first
  // cycle of a step current holds the metrics of states 0 to 31 and next
  // those of states 32 to 63. The first cycle moves next into current and
  // parks its results in next; the second cycle puts states 0 to 31 into
  // current and 32 to 63 into next. A new job loads the start metrics.
  logic [8:0]  current [32];
  logic [8:0]  next    [32];
  logic [8:0]  metric_low  [16];
  logic [8:0]  metric_high [16];
  logic [15:0] decision_low;
  logic [15:0] decision_high;

  for (genvar b = 0; b < 16; b++) begin : g_butterfly
    localparam logic [1:0] CODE = label(b);

    vit_butterfly u_butterfly (
      .metric_even   (current[2 * b]),
      .metric_odd    (current[2 * b + 1]),
      .bm_same       (bm[CODE]),
      .bm_other      (bm[~CODE]),
      .delta_same    (delta[CODE]),
      .delta_other   (delta[~CODE]),
      .metric_low    (metric_low[b]),
      .metric_high   (metric_high[b]),
      .decision_low  (decision_low[b]),
      .decision_high (decision_high[b])
    );

    always_ff @(posedge clk_core) begin
      if (start_job) begin
        current[b]      <= (b == 0) ? 9'd0 : METRIC_INIT;
        current[16 + b] <= METRIC_INIT;
        next[b]         <= METRIC_INIT;
        next[16 + b]    <= METRIC_INIT;
      end else if (bm_valid) begin
        current[b]      <= next[b];
        current[16 + b] <= phase ? metric_low[b] : next[16 + b];
        next[b]         <= phase ? next[16 + b] : metric_low[b];
        next[16 + b]    <= metric_high[b];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Decision words
  // ------------------------------------------------------------------------
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      decision_write <= 1'b0;
    end else begin
      decision_write <= bm_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (bm_valid) begin
      decision_address <= {slot, phase};
      decision_data    <= {decision_high, decision_low};
    end
  end

  // ------------------------------------------------------------------------
  // Traceback requests
  // ------------------------------------------------------------------------
  logic        final_step;
  logic        regular_step;
  logic [11:0] step_ahead;

  assign step_ahead   = {1'b0, step} + 12'd32;
  assign final_step   = step == last_step;
  assign regular_step = ~header & (step[4:0] == 5'd31) & (step >= 11'd63)
                      & (step_ahead <= {1'b0, last_step});

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      trace_valid     <= 1'b0;
      trace_kind      <= TRACE_REGULAR;
      trace_step      <= 11'd0;
      trace_slot      <= 7'd0;
      trace_direction <= 1'b0;
      trace_length    <= 8'd0;
      trace_parity    <= 1'b0;
      decoded_to      <= 11'd0;
    end else begin
      if (trace_accept) begin
        trace_valid <= 1'b0;
      end
      if (start_job) begin
        decoded_to <= 11'd0;
      end
      if (step_end && (final_step || regular_step)) begin
        trace_valid     <= 1'b1;
        trace_step      <= step;
        trace_slot      <= slot;
        trace_direction <= direction;
        trace_parity    <= parity;
        if (header) begin
          trace_kind   <= TRACE_HEADER;
          trace_length <= 8'd128;
        end else if (final_step) begin
          trace_kind   <= TRACE_FINAL;
          trace_length <= 8'(last_step - decoded_to + 11'd1);
        end else begin
          trace_kind   <= TRACE_REGULAR;
          trace_length <= 8'd64;
          decoded_to   <= step - 11'd31;
        end
      end
    end
  end

endmodule
