// ---------------------------------------------------------------------------
// det_pick.sv : best hypothesis, threshold, replacement and hit record
// ---------------------------------------------------------------------------
module det_pick
  import tralee_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic                 clk_core,
  input  logic                 rst_core_n,

  // metrics from the correlator
  input  logic                 metric_valid,
  input  logic [1:0]           metric_issue,
  input  logic                 metric_last,
  input  logic [LANES/4-1:0]   metric_group_valid,
  input  logic [LANES*5-1:0]   metric,

  // sample context, held by the history
  input  logic [3:0]           window_slot,
  input  logic                 window_narrow,
  input  logic [15:0]          window_index,
  input  logic [7:0]           window_level,

  // configuration and pool
  input  logic [15:0]          threshold,
  input  logic [SLOTS-1:0]     cand_busy,
  input  logic [SLOTS-1:0]     cand_locked,

  // replay posts
  input  logic                 replay_valid,
  input  logic [3:0]           replay_slot,
  input  logic [15:0]          replay_index,
  input  logic [15:0]          replay_metric,
  input  logic [7:0]           replay_offset,
  input  logic [7:0]           replay_rssi,

  // hits
  output logic                 hit_valid,
  output logic [3:0]           hit_slot,
  output logic [15:0]          hit_index,
  output logic [15:0]          hit_metric,
  output logic [7:0]           hit_offset,
  output logic [7:0]           hit_rssi,
  output logic                 hit_replay,
  output logic                 hit_count_event,

  // candidate start, to the pool and the front
  output logic                 start_valid,
  output logic [3:0]           start_slot,
  output logic [1:0]           start_phase,
  output logic [7:0]           start_offset
);

  // ===========================================================================
  // Best metric of one issue, with its first and last lane
  // ===========================================================================
  logic       node_valid [64];
  logic [4:0] node_max   [64];
  logic [5:0] node_first [64];
  logic [5:0] node_last  [64];

  always_comb begin
    for (int n = 0; n < 64; n++) begin
      if (n < LANES) begin
        node_valid[n] = metric_group_valid[n / 4];
        node_max[n]   = metric[5*n +: 5];
      end else begin
        node_valid[n] = 1'b0;
        node_max[n]   = '0;
      end
      node_first[n] = 6'(n);
      node_last[n]  = 6'(n);
    end
    for (int step = 1; step < 64; step = step * 2) begin
      for (int n = 0; n < 64; n = n + 2 * step) begin
        if (node_valid[n+step] && (!node_valid[n] || node_max[n+step] > node_max[n])) begin
          node_valid[n] = 1'b1;
          node_max[n]   = node_max[n+step];
          node_first[n] = node_first[n+step];
          node_last[n]  = node_last[n+step];
        end else if (node_valid[n+step] && node_max[n+step] == node_max[n]) begin
          node_last[n]  = node_last[n+step];
        end
      end
    end
  end

  // ===========================================================================
  // Bin profile: the best metric of each bin over its timing phases
  // ===========================================================================
  // The mass of one issue is registered, and the last issue's mass is added
  // to the sum of the others in the decide cycle, so the hit leaves in the
  // same cycle as before.
  localparam int MASS_BITS = $clog2(LANES / 4 * 24 + 1);

  logic [4:0]           phase_low  [LANES/4];
  logic [4:0]           phase_high [LANES/4];
  logic [4:0]           bin_best   [LANES/4];
  logic [MASS_BITS-1:0] issue_mass;

  // best of phases 0 and 1, of 2 and 3, then of both pairs
  always_comb begin
    issue_mass = '0;
    for (int g = 0; g < LANES / 4; g++) begin
      phase_low[g]  = (metric[5*(4*g+1) +: 5] > metric[5*(4*g) +: 5])
                    ? metric[5*(4*g+1) +: 5] : metric[5*(4*g) +: 5];
      phase_high[g] = (metric[5*(4*g+3) +: 5] > metric[5*(4*g+2) +: 5])
                    ? metric[5*(4*g+3) +: 5] : metric[5*(4*g+2) +: 5];
      bin_best[g]   = (phase_high[g] > phase_low[g]) ? phase_high[g] : phase_low[g];
      if (metric_group_valid[g]) begin
        issue_mass = issue_mass + MASS_BITS'(bin_best[g]);
      end
    end
  end

  logic [MASS_BITS-1:0] mass_issue;
  logic                 mass_valid;
  logic                 mass_first;
  logic [9:0]           mass_sum;
  logic [9:0]           best_mass;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mass_issue <= '0;
      mass_valid <= 1'b0;
      mass_first <= 1'b0;
      mass_sum   <= '0;
    end else begin
      mass_valid <= metric_valid;
      if (metric_valid) begin
        mass_issue <= issue_mass;
        mass_first <= (metric_issue == 2'd0);
      end
      if (mass_valid) begin
        mass_sum <= best_mass;
      end
    end
  end

  assign best_mass = (mass_first ? 10'd0 : mass_sum) + 10'(mass_issue);

  // hypothesis numbers
  logic [6:0] issue_first;
  logic [4:0] issue_last_bin;

  assign issue_first    = 7'(int'(metric_issue) * LANES + int'(node_first[0]));
  assign issue_last_bin = 5'((int'(metric_issue) * LANES + int'(node_last[0])) / 4);

  // ===========================================================================
  // Best over the issues of one sample
  // ===========================================================================
  logic [4:0] best_metric;
  logic [6:0] best_first;
  logic [4:0] best_last_bin;
  logic       decide;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      best_metric   <= '0;
      best_first    <= '0;
      best_last_bin <= '0;
      decide        <= 1'b0;
    end else begin
      decide <= metric_valid && metric_last;
      if (metric_valid) begin
        if (metric_issue == 2'd0 || node_max[0] > best_metric) begin
          best_metric   <= node_max[0];
          best_first    <= issue_first;
          best_last_bin <= issue_last_bin;
        end else if (node_max[0] == best_metric) begin
          best_last_bin <= issue_last_bin;
        end
      end
    end
  end

  // ===========================================================================
  // Threshold and replacement
  // ===========================================================================
  logic [4:0]        cand_metric [SLOTS];
  logic              busy;
  logic              locked;
  logic              accept;
  logic [5:0]        bin_sum;
  logic signed [7:0] offset_bins;
  logic [7:0]        offset;
  logic [6:0]        offset_size;
  logic [9:0]        mass_above;
  logic [6:0]        rank;
  logic [15:0]       merge_metric;

  always_comb begin
    busy        = cand_busy[window_slot];
    locked      = cand_locked[window_slot];
    accept      = decide && (16'(best_metric) >= threshold)
                  && (!busy || (!locked && best_metric > cand_metric[window_slot]));
    bin_sum     = 6'(best_first[6:2]) + 6'(best_last_bin);
    offset_bins = signed'({2'b00, bin_sum}) - 8'sd23;
    if (window_narrow) begin
      offset = offset_bins;
    end else begin
      offset = offset_bins <<< 2;
    end

    // Of two hits with equal M the one nearer its sub-band centre compares
    // larger, so the scheduler's merge keeps the sub-band that holds the
    // whole signal. R2 offsets are drawn toward 0 near the sub-band edge, so
    // R2 hits are ranked by the mass of the bin profile above chance.
    if (offset[7]) begin
      offset_size = 7'(-offset);
    end else begin
      offset_size = 7'(offset);
    end
    mass_above = (best_mass > 10'd288) ? best_mass - 10'd288 : 10'd0;
    if (window_narrow) begin
      rank = 7'd127 - offset_size;
    end else if (mass_above[9:1] > 9'd127) begin
      rank = 7'd127;
    end else begin
      rank = mass_above[7:1];
    end
    merge_metric = {3'd0, best_metric, 1'b0, rank};
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        cand_metric[s] <= '0;
      end
    end else if (accept) begin
      cand_metric[window_slot] <= best_metric;
    end
  end

  // ===========================================================================
  // Hit record, replay posts queued behind a detected hit
  // ===========================================================================
  logic        pending;
  logic [3:0]  pending_slot;
  logic [15:0] pending_index;
  logic [15:0] pending_metric;
  logic [7:0]  pending_offset;
  logic [7:0]  pending_rssi;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hit_valid      <= 1'b0;
      hit_slot       <= '0;
      hit_index      <= '0;
      hit_metric     <= '0;
      hit_offset     <= '0;
      hit_rssi       <= '0;
      hit_replay     <= 1'b0;
      pending        <= 1'b0;
      pending_slot   <= '0;
      pending_index  <= '0;
      pending_metric <= '0;
      pending_offset <= '0;
      pending_rssi   <= '0;
    end else begin
      hit_valid <= accept || pending || replay_valid;
      if (accept) begin
        hit_slot   <= window_slot;
        hit_index  <= window_index;
        hit_metric <= merge_metric;
        hit_offset <= offset;
        hit_rssi   <= window_level;
        hit_replay <= 1'b0;
      end else if (pending) begin
        hit_slot   <= pending_slot;
        hit_index  <= pending_index;
        hit_metric <= pending_metric;
        hit_offset <= pending_offset;
        hit_rssi   <= pending_rssi;
        hit_replay <= 1'b1;
      end else if (replay_valid) begin
        hit_slot   <= replay_slot;
        hit_index  <= replay_index;
        hit_metric <= replay_metric;
        hit_offset <= replay_offset;
        hit_rssi   <= replay_rssi;
        hit_replay <= 1'b1;
      end
      pending <= replay_valid && (accept || pending);
      if (replay_valid && (accept || pending)) begin
        pending_slot   <= replay_slot;
        pending_index  <= replay_index;
        pending_metric <= replay_metric;
        pending_offset <= replay_offset;
        pending_rssi   <= replay_rssi;
      end
    end
  end

  assign hit_count_event = hit_valid;

  // ===========================================================================
  // Candidate start
  // ===========================================================================
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      start_valid  <= 1'b0;
      start_slot   <= '0;
      start_phase  <= '0;
      start_offset <= '0;
    end else begin
      start_valid <= accept;
      if (accept) begin
        start_slot   <= window_slot;
        start_phase  <= best_first[1:0];
        start_offset <= offset;
      end
    end
  end

endmodule
