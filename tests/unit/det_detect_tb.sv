// ---------------------------------------------------------------------------
// det_detect_tb.sv : detection datapath against the reference model
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module det_detect_tb;
  import tralee_pkg::*;

  parameter int LANES = 32;

  localparam int GROUPS      = LANES / 4;
  localparam int HIT_LATENCY = 8 + (24 + GROUPS - 1) / GROUPS;
  localparam int SYM_LATENCY = 6;

  // ===========================================================================
  // Clock, reset and the units
  // ===========================================================================
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;

  always #4.34 clk_core = ~clk_core;

  logic               smp_valid = 1'b0;
  logic [3:0]         smp_slot = '0;
  logic [11:0]        smp_i = '0;
  logic [11:0]        smp_q = '0;
  logic [15:0]        smp_index = '0;
  logic [SLOTS-1:0]   slot_enable = '1;
  logic [SLOTS-1:0]   cand_busy = '0;
  logic [SLOTS-1:0]   cand_locked = '0;
  logic [15:0]        threshold = 16'd22;
  logic               replay_valid = 1'b0;
  logic [3:0]         replay_slot = '0;

  logic               start_valid;
  logic [3:0]         start_slot;
  logic [1:0]         start_phase;
  logic [7:0]         start_offset;
  logic               chip_valid;
  logic               chip_strobe;
  logic [3:0]         chip_slot;
  logic [3:0]         chip_value;
  logic               chip_search;
  logic [15:0]        chip_index;
  logic [7:0]         chip_level;
  logic               sym_valid;
  logic [3:0]         sym_slot;
  logic [3:0]         sym_value;
  logic [SLOTS*8-1:0] slot_level;
  logic               window_valid;
  logic [195:0]       window;
  logic [3:0]         window_slot;
  logic               window_narrow;
  logic [15:0]        window_index;
  logic [7:0]         window_level;
  logic               metric_valid;
  logic [1:0]         metric_issue;
  logic               metric_last;
  logic [GROUPS-1:0]  metric_group_valid;
  logic [LANES*5-1:0] metric;
  logic               hit_valid;
  logic [3:0]         hit_slot;
  logic [15:0]        hit_index;
  logic [15:0]        hit_metric;
  logic [7:0]         hit_offset;
  logic [7:0]         hit_rssi;
  logic               hit_replay;
  logic               hit_count_event;

  det_front u_front (.*);
  det_hist  u_hist  (.*);

  det_corr #(.LANES(LANES)) u_corr (.*);

  det_pick #(.LANES(LANES)) u_pick (
    .*,
    .replay_index  (16'h1234),
    .replay_metric (16'hbeef),
    .replay_offset (8'h5a),
    .replay_rssi   (8'hc3)
  );

  // ===========================================================================
  // Expectations
  // ===========================================================================
  typedef struct {
    logic [3:0]  slot;
    logic [15:0] index;
    logic [15:0] metric;
    logic [7:0]  offset;
    logic [7:0]  rssi;
    logic        replay;
  } hit_t;

  hit_t       hit_at_sample [int];
  logic [7:0] sym_at_sample [int];
  logic [7:0] level_at_end  [SLOTS];
  hit_t       hit_at_cycle  [longint];
  logic [7:0] sym_at_cycle  [longint];

  longint cycle = 0;
  int     errors = 0;
  int     hits_seen = 0;
  int     replays_seen = 0;
  int     symbols_seen = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // ===========================================================================
  // Output checks
  // ===========================================================================
  always @(posedge clk_core) begin
    if (rst_core_n) begin
      if ($isunknown({hit_valid, sym_valid, start_valid, hit_count_event})) begin
        $display("ERROR cycle %0d: unknown control output", cycle);
        errors++;
      end
      if (hit_valid) begin
        if (!hit_at_cycle.exists(cycle)) begin
          $display("ERROR cycle %0d: unexpected hit slot %0d index %h metric %0d", cycle, hit_slot, hit_index, hit_metric);
          errors++;
        end else begin
          hit_t want;
          want = hit_at_cycle[cycle];
          if (hit_slot != want.slot || hit_index != want.index || hit_metric != want.metric
              || hit_offset != want.offset || hit_rssi != want.rssi || hit_replay != want.replay) begin
            $display("ERROR cycle %0d: hit %h %h %h %h %h %b, expected %h %h %h %h %h %b", cycle,
                     hit_slot, hit_index, hit_metric, hit_offset, hit_rssi, hit_replay,
                     want.slot, want.index, want.metric, want.offset, want.rssi, want.replay);
            errors++;
          end
          if (hit_count_event !== 1'b1) begin
            $display("ERROR cycle %0d: no hit count event", cycle);
            errors++;
          end
          if (want.replay) begin
            replays_seen++;
          end else begin
            hits_seen++;
          end
          hit_at_cycle.delete(cycle);
        end
      end else if (hit_at_cycle.exists(cycle)) begin
        $display("ERROR cycle %0d: missing hit for slot %0d", cycle, hit_at_cycle[cycle].slot);
        errors++;
        hit_at_cycle.delete(cycle);
      end
      if (start_valid !== (hit_valid && !hit_replay)) begin
        $display("ERROR cycle %0d: start_valid does not follow the hit", cycle);
        errors++;
      end
      if (sym_valid) begin
        if (!sym_at_cycle.exists(cycle)) begin
          $display("ERROR cycle %0d: unexpected symbol slot %0d value %0d", cycle, sym_slot, sym_value);
          errors++;
        end else begin
          if ({sym_slot, sym_value} != sym_at_cycle[cycle]) begin
            $display("ERROR cycle %0d: symbol %h, expected %h", cycle, {sym_slot, sym_value}, sym_at_cycle[cycle]);
            errors++;
          end
          symbols_seen++;
          sym_at_cycle.delete(cycle);
        end
      end else if (sym_at_cycle.exists(cycle)) begin
        $display("ERROR cycle %0d: missing symbol", cycle);
        errors++;
        sym_at_cycle.delete(cycle);
      end
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================
  string  case_name;
  int     file;
  int     fields;
  string  line;
  int     count;
  int     number;
  int     slot;
  int     value_i;
  int     value_q;
  int     index;
  int     busy;
  int     locked;
  int     gap;
  int     replay;
  int     expected_hits;
  int     expected_replays;
  int     expected_symbols;
  hit_t   entry;
  string  kind;
  int     values [8];

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk_core);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "build/det_detect/bursts";
    end

    // expectations
    file = $fopen({case_name, ".expect"}, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s.expect", case_name);
      $finish;
    end
    expected_hits = 0;
    expected_symbols = 0;
    while (!$feof(file)) begin
      count = $fgets(line, file);
      if (count == 0 || line.substr(0, 0) == "#") begin
        continue;
      end
      kind = line.substr(0, 0);
      if (kind == "h") begin
        fields = $sscanf(line.substr(2, line.len() - 1), "%h %h %h %h %h %h %h",
                         values[0], values[1], values[2], values[3], values[4], values[5], values[6]);
        entry.slot   = 4'(values[1]);
        entry.index  = 16'(values[2]);
        entry.metric = 16'(values[3]);
        entry.offset = 8'(values[4]);
        entry.rssi   = 8'(values[5]);
        entry.replay = 1'b0;
        hit_at_sample[values[0]] = entry;
        expected_hits++;
      end else if (kind == "l") begin
        fields = $sscanf(line.substr(2, line.len() - 1), "%h %h", values[0], values[1]);
        level_at_end[values[0]] = 8'(values[1]);
      end else if (kind == "s") begin
        fields = $sscanf(line.substr(2, line.len() - 1), "%h %h %h", values[0], values[1], values[2]);
        sym_at_sample[values[0]] = {4'(values[1]), 4'(values[2])};
        expected_symbols++;
      end
    end
    $fclose(file);

    // samples
    file = $fopen({case_name, ".samples"}, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s.samples", case_name);
      $finish;
    end
    count = $fgets(line, file);
    count = $fgets(line, file);
    fields = $sscanf(line, "%h %h", values[0], values[1]);
    threshold   = 16'(values[0]);
    slot_enable = 16'(values[1]);

    wait_cycles(4);
    rst_core_n = 1'b1;
    wait_cycles(3);

    number = 0;
    expected_replays = 0;
    while (!$feof(file)) begin
      count = $fgets(line, file);
      if (count == 0) begin
        break;
      end
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h", slot, value_i, value_q, index, busy, locked, gap, replay);
      smp_valid   = 1'b1;
      smp_slot    = 4'(slot);
      smp_i       = 12'(value_i);
      smp_q       = 12'(value_q);
      smp_index   = 16'(index);
      cand_busy   = busy != 0 ? (16'd1 << slot) : 16'd0;
      cand_locked = locked != 0 ? (16'd1 << slot) : 16'd0;

      // the sample is taken at the rising edge that reads this cycle number
      if (hit_at_sample.exists(number)) begin
        hit_at_cycle[cycle + HIT_LATENCY] = hit_at_sample[number];
      end
      if (sym_at_sample.exists(number)) begin
        sym_at_cycle[cycle + SYM_LATENCY] = sym_at_sample[number];
      end
      if (replay != 0) begin
        entry.slot   = 4'(slot ^ 5);
        entry.index  = 16'h1234;
        entry.metric = 16'hbeef;
        entry.offset = 8'h5a;
        entry.rssi   = 8'hc3;
        entry.replay = 1'b1;
        if (hit_at_sample.exists(number)) begin
          hit_at_cycle[cycle + 1 + HIT_LATENCY] = entry;
        end else begin
          hit_at_cycle[cycle + HIT_LATENCY] = entry;
        end
        expected_replays++;
      end

      wait_cycles(1);
      smp_valid = 1'b0;
      for (int n = 1; n < gap; n++) begin
        if (replay != 0 && n == HIT_LATENCY - 1) begin
          replay_valid = 1'b1;
          replay_slot  = 4'(slot ^ 5);
        end else begin
          replay_valid = 1'b0;
        end
        wait_cycles(1);
      end
      replay_valid = 1'b0;
      number++;
    end
    $fclose(file);
    wait_cycles(40);

    for (int s = 0; s < SLOTS; s++) begin
      if (slot_level[8*s +: 8] != level_at_end[s]) begin
        $display("ERROR slot %0d level %0d, expected %0d", s, slot_level[8*s +: 8], level_at_end[s]);
        errors++;
      end
    end
    if (hit_at_cycle.size() != 0 || sym_at_cycle.size() != 0) begin
      $display("ERROR %0d hits and %0d symbols never came", hit_at_cycle.size(), sym_at_cycle.size());
      errors++;
    end
    if (hits_seen != expected_hits || replays_seen != expected_replays || symbols_seen != expected_symbols) begin
      $display("ERROR counts: hits %0d/%0d replays %0d/%0d symbols %0d/%0d", hits_seen, expected_hits,
               replays_seen, expected_replays, symbols_seen, expected_symbols);
      errors++;
    end
    $display("LANES %0d latency %0d: %0d samples, %0d hits, %0d replays, %0d symbols", LANES, HIT_LATENCY,
             number, hits_seen, replays_seen, symbols_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
