// ---------------------------------------------------------------------------
// det_front.sv : discriminator, matched filter, chip clock and tracking
// ---------------------------------------------------------------------------
module det_front
  import tralee_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_core_n,

  // slot samples
  input  logic                 smp_valid,
  input  logic [3:0]           smp_slot,
  input  logic [11:0]          smp_i,
  input  logic [11:0]          smp_q,
  input  logic [15:0]          smp_index,

  // slot state from configuration and pool
  input  logic [SLOTS-1:0]     slot_enable,
  input  logic [SLOTS-1:0]     cand_busy,
  input  logic [SLOTS-1:0]     cand_locked,

  // restart after a hit
  input  logic                 start_valid,
  input  logic [3:0]           start_slot,
  input  logic [1:0]           start_phase,
  input  logic [7:0]           start_offset,

  // chip values to the history
  output logic                 chip_valid,
  output logic                 chip_strobe,
  output logic [3:0]           chip_slot,
  output logic [3:0]           chip_value,
  output logic                 chip_search,
  output logic [15:0]          chip_index,
  output logic [7:0]           chip_level,

  // soft symbols to the pool
  output logic                 sym_valid,
  output logic [3:0]           sym_slot,
  output logic [3:0]           sym_value,

  // levels
  output logic [SLOTS*8-1:0]   slot_level
);

  localparam int FIRST_N_SLOT = R2_CHANNELS;

  // ===========================================================================
  // Per-slot state
  // ===========================================================================
  logic [7:0]         prev_phase  [SLOTS];
  logic signed [7:0]  stored      [R2_CHANNELS];
  logic signed [8:0]  disc1       [SLOTS];
  logic signed [8:0]  disc2       [SLOTS];
  logic signed [8:0]  disc3       [SLOTS];
  logic [4:0]         chip_phase  [SLOTS];
  logic [10:0]        level       [SLOTS];
  logic signed [16:0] freq        [SLOTS];
  logic signed [12:0] first_chip  [SLOTS];
  logic [SLOTS-1:0]   collecting;
  logic [SLOTS-1:0]   parity;
  logic [SLOTS-1:0]   prev_sign;
  logic [SLOTS-1:0]   mid_sign;
  logic [SLOTS-1:0]   mid_valid;

  // ===========================================================================
  // Input register
  // ===========================================================================
  logic        in_valid;
  logic [3:0]  in_slot;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic [15:0] in_index;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_valid <= 1'b0;
      in_slot  <= '0;
      in_i     <= '0;
      in_q     <= '0;
      in_index <= '0;
    end else begin
      in_valid <= smp_valid;
      if (smp_valid) begin
        in_slot  <= smp_slot;
        in_i     <= smp_i;
        in_q     <= smp_q;
        in_index <= smp_index;
      end
    end
  end

  // ===========================================================================
  // Phase and magnitude
  // ===========================================================================
  logic        phase_valid;
  logic [7:0]  phase;
  logic [12:0] magnitude;

  det_cordic u_cordic (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .in_valid      (in_valid),
    .in_i          (in_i),
    .in_q          (in_q),
    .out_valid     (phase_valid),
    .out_phase     (phase),
    .out_magnitude (magnitude)
  );

  // slot and index ride along the three CORDIC stages
  logic [3:0]  ride_slot  [3];
  logic [15:0] ride_index [3];
  logic [2:0]  ride_valid;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ride_valid <= '0;
      for (int n = 0; n < 3; n++) begin
        ride_slot[n]  <= '0;
        ride_index[n] <= '0;
      end
    end else begin
      ride_valid <= {ride_valid[1:0], in_valid};
      if (in_valid) begin
        ride_slot[0]  <= in_slot;
        ride_index[0] <= in_index;
      end
      for (int n = 1; n < 3; n++) begin
        if (ride_valid[n-1]) begin
          ride_slot[n]  <= ride_slot[n-1];
          ride_index[n] <= ride_index[n-1];
        end
      end
    end
  end

  logic [3:0]  d_slot;
  logic [15:0] d_index;
  logic        d_valid;
  logic        d_narrow;
  logic        d_detect;

  assign d_valid  = phase_valid;
  assign d_slot   = ride_slot[2];
  assign d_index  = ride_index[2];
  assign d_narrow = (d_slot >= 4'(FIRST_N_SLOT));
  assign d_detect = d_valid && (d_narrow || d_index[0]);

  // ===========================================================================
  // Discriminator, matched filter, chip clock, level
  // ===========================================================================
  logic signed [7:0]  difference;
  logic signed [7:0]  pair_first;
  logic signed [8:0]  disc;
  logic signed [10:0] matched;
  logic signed [11:0] matched_rounded;
  logic signed [6:0]  chip_wide;
  logic        [5:0]  phase_sum;
  logic        [4:0]  phase_next;
  logic               strobe;
  logic               middle;
  logic signed [11:0] freq_rounded;
  logic signed [12:0] corrected;

  always_comb begin
    // An R2 slot adds the difference stored by the even sample of its pair.
    difference = 8'(phase - prev_phase[d_slot]);
    if (d_narrow) begin
      pair_first = '0;
    end else begin
      pair_first = stored[d_slot];
    end
    disc    = 9'(pair_first) + 9'(difference);
    matched = 11'(disc) + 11'(disc1[d_slot]) + 11'(disc2[d_slot]) + 11'(disc3[d_slot]);

    // chip value, rounded and clamped to 4 bits
    if (d_narrow) begin
      matched_rounded = 12'(matched) + 12'sd8;
      chip_wide       = 7'(matched_rounded >>> 4);
    end else begin
      matched_rounded = 12'(matched) + 12'sd32;
      chip_wide       = 7'(matched_rounded >>> 6);
    end
    if (chip_wide > 7'sd7) begin
      chip_value = 4'd7;
    end else if (chip_wide < -7'sd8) begin
      chip_value = 4'b1000;
    end else begin
      chip_value = chip_wide[3:0];
    end

    // chip clock
    phase_sum = 6'(chip_phase[d_slot]) + 6'd6;
    strobe    = (phase_sum >= 6'd25);
    if (strobe) begin
      phase_next = 5'(phase_sum - 6'd25);
    end else begin
      phase_next = phase_sum[4:0];
    end
    middle = !strobe && (chip_phase[d_slot] < 5'd13) && (phase_sum >= 6'd13);

    // frequency correction
    freq_rounded = 12'((18'(freq[d_slot]) + 18'sd16) >>> 5);
    corrected    = 13'(matched) - 13'(freq_rounded);
  end

  // level of one sample
  logic [3:0]  exponent;
  logic [3:0]  mantissa;
  logic [7:0]  sample_level;
  logic signed [11:0] level_diff;
  logic signed [11:0] level_step;
  logic [10:0] level_next;

  always_comb begin
    exponent = '0;
    for (int b = 1; b < 13; b++) begin
      if (magnitude >= (13'd1 << b)) begin
        exponent = 4'(b);
      end
    end
    if (exponent >= 4'd4) begin
      mantissa = 4'(magnitude >> (exponent - 4'd4));
    end else begin
      mantissa = 4'(magnitude << (4'd4 - exponent));
    end
    if (magnitude == '0) begin
      sample_level = '0;
    end else begin
      sample_level = {exponent, mantissa};
    end
    level_diff = signed'({1'b0, sample_level, 3'b000}) - signed'({1'b0, level[d_slot]});
    level_step = level_diff >>> 3;
    level_next = 11'(signed'({1'b0, level[d_slot]}) + level_step);
  end

  assign chip_valid  = d_detect && (strobe || middle);
  assign chip_strobe = strobe;
  assign chip_slot   = d_slot;
  assign chip_index  = d_index;
  assign chip_level  = level_next[10:3];
  assign chip_search = slot_enable[d_slot] && !(cand_busy[d_slot] && cand_locked[d_slot]);

  // ===========================================================================
  // Tracking stage register
  // ===========================================================================
  logic               e_valid;
  logic [3:0]         e_slot;
  logic               e_narrow;
  logic               e_strobe;
  logic               e_middle;
  logic signed [12:0] e_corrected;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      e_valid     <= 1'b0;
      e_slot      <= '0;
      e_narrow    <= 1'b0;
      e_strobe    <= 1'b0;
      e_middle    <= 1'b0;
      e_corrected <= '0;
    end else begin
      e_valid <= d_detect;
      if (d_detect) begin
        e_slot      <= d_slot;
        e_narrow    <= d_narrow;
        e_strobe    <= strobe;
        e_middle    <= middle;
        e_corrected <= corrected;
      end
    end
  end

  // ===========================================================================
  // Tracking loops and soft symbols
  // ===========================================================================
  logic               e_sign;
  logic               e_run;
  logic               e_stop;
  logic               e_adjust;
  logic               e_advance;
  logic [4:0]         e_phase_adjusted;
  logic signed [12:0] e_nominal;
  logic signed [13:0] e_error_wide;
  logic signed [8:0]  e_error;
  logic signed [16:0] e_freq_next;
  logic signed [13:0] e_pair;
  logic signed [13:0] e_round;
  logic signed [7:0]  e_soft_wide;
  logic [3:0]         e_soft;
  logic               e_emit;

  always_comb begin
    e_sign  = !e_corrected[12];
    e_run   = e_valid && collecting[e_slot] && cand_busy[e_slot];
    e_stop  = e_valid && collecting[e_slot] && !cand_busy[e_slot];

    // timing: one step per chip transition, held at 0
    e_adjust  = e_run && e_strobe && mid_valid[e_slot] && (e_sign != prev_sign[e_slot]);
    e_advance = (mid_sign[e_slot] == e_sign);
    if (!e_adjust) begin
      e_phase_adjusted = chip_phase[e_slot];
    end else if (e_advance) begin
      e_phase_adjusted = chip_phase[e_slot] + 5'd1;
    end else if (chip_phase[e_slot] == '0) begin
      e_phase_adjusted = '0;
    end else begin
      e_phase_adjusted = chip_phase[e_slot] - 5'd1;
    end

    // frequency: decision-directed error against the nominal chip level
    if (e_narrow) begin
      e_nominal = 13'sd123;
    end else begin
      e_nominal = 13'sd307;
    end
    if (e_sign) begin
      e_error_wide = 14'(e_corrected) - 14'(e_nominal);
    end else begin
      e_error_wide = 14'(e_corrected) + 14'(e_nominal);
    end
    if (e_error_wide > 14'sd255) begin
      e_error = 9'sd255;
    end else if (e_error_wide < -14'sd256) begin
      e_error = -9'sd256;
    end else begin
      e_error = 9'(e_error_wide);
    end
    // No clamp is needed: the error pulls the estimate back once (F + 16) >> 5
    // passes 1016 + 307, so F stays within +/-43,000.
    e_freq_next = freq[e_slot] + 17'(e_error);

    // soft symbol: N chips alone, R2 chip pairs
    if (e_narrow) begin
      e_pair  = 14'(e_corrected);
      e_round = e_pair + 14'sd16;
      e_soft_wide = 8'(e_round >>> 5);
    end else begin
      e_pair  = 14'(first_chip[e_slot]) - 14'(e_corrected);
      e_round = e_pair + 14'sd64;
      e_soft_wide = 8'(e_round >>> 7);
    end
    if (e_soft_wide > 8'sd7) begin
      e_soft = 4'd7;
    end else if (e_soft_wide < -8'sd8) begin
      e_soft = 4'b1000;
    end else begin
      e_soft = e_soft_wide[3:0];
    end
    e_emit = e_run && e_strobe && (e_narrow || parity[e_slot]);
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sym_valid <= 1'b0;
      sym_slot  <= '0;
      sym_value <= '0;
    end else begin
      sym_valid <= e_emit;
      if (e_emit) begin
        sym_slot  <= e_slot;
        sym_value <= e_soft;
      end
    end
  end

  // ===========================================================================
  // State update: sample stage, tracking stage, restart
  // ===========================================================================
  // The three writers never meet on one slot: a restart lands at most 13 cycles
  // after its sample and the slot's next sample is at least 16 cycles later.
  logic [4:0]         start_phase_next;
  logic signed [16:0] start_freq;

  always_comb begin
    case (start_phase)
      2'd0:    start_phase_next = chip_phase[start_slot];
      2'd1:    start_phase_next = chip_phase[start_slot] + 5'd6;
      2'd2:    start_phase_next = chip_phase[start_slot] + 5'd13;
      default: start_phase_next = chip_phase[start_slot] + 5'd19;
    endcase
    start_freq = {start_offset[7], start_offset[7], start_offset, 7'b0000000};
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int s = 0; s < R2_CHANNELS; s++) begin
        stored[s] <= '0;
      end
      for (int s = 0; s < SLOTS; s++) begin
        prev_phase[s] <= '0;
        disc1[s]      <= '0;
        disc2[s]      <= '0;
        disc3[s]      <= '0;
        chip_phase[s] <= '0;
        level[s]      <= '0;
        freq[s]       <= '0;
        first_chip[s] <= '0;
      end
      collecting <= '0;
      parity     <= '0;
      prev_sign  <= '0;
      mid_sign   <= '0;
      mid_valid  <= '0;
    end else begin
      // even sample of an R2 pair
      for (int s = 0; s < R2_CHANNELS; s++) begin
        if (d_valid && !d_index[0] && d_slot == 4'(s)) begin
          stored[s] <= difference;
        end
      end

      for (int s = 0; s < SLOTS; s++) begin

        // sample stage
        if (d_valid && d_slot == 4'(s)) begin
          prev_phase[s] <= phase;
        end
        if (d_detect && d_slot == 4'(s)) begin
          disc1[s]      <= disc;
          disc2[s]      <= disc1[s];
          disc3[s]      <= disc2[s];
          chip_phase[s] <= phase_next;
          level[s]      <= level_next;
        end

        // tracking stage
        if (e_stop && e_slot == 4'(s)) begin
          collecting[s] <= 1'b0;
        end
        if (e_run && e_slot == 4'(s)) begin
          if (e_middle) begin
            mid_sign[s]  <= e_sign;
            mid_valid[s] <= 1'b1;
          end
          if (e_strobe) begin
            chip_phase[s] <= e_phase_adjusted;
            mid_valid[s]  <= 1'b0;
            prev_sign[s]  <= e_sign;
            freq[s]       <= e_freq_next;
            if (!e_narrow) begin
              parity[s] <= !parity[s];
            end
            if (!e_narrow && !parity[s]) begin
              first_chip[s] <= e_corrected;
            end
          end
        end

        // restart after a hit
        if (start_valid && start_slot == 4'(s)) begin
          collecting[s] <= 1'b1;
          parity[s]     <= 1'b0;
          chip_phase[s] <= start_phase_next;
          freq[s]       <= start_freq;
          prev_sign[s]  <= (s >= FIRST_N_SLOT);
          mid_valid[s]  <= 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Levels
  // ===========================================================================
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_level[8*s +: 8] = level[s][10:3];
    end
  end

endmodule
