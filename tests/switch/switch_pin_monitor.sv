// ---------------------------------------------------------------------------
// switch_pin_monitor.sv : clock phases and source changes at one pin
// ---------------------------------------------------------------------------
module switch_pin_monitor #(
  parameter string NAME      = "pin",
  parameter real   LIMIT_NS  = 4.3,
  parameter real   PERIOD_HS = 8.680,
  parameter real   PERIOD_LS = 13.020
) (
  input logic       clock,
  input logic       armed,
  input logic [1:0] state
);
  timeunit 1ns;
  timeprecision 1ps;

  // Bench states: steady wide, steady nonly, switching to nonly, switching
  // to wide. A phase counts in the state that holds when it ends.
  localparam int STATES = 4;

  realtime min_high [STATES];
  realtime min_low  [STATES];
  int      highs    [STATES];
  int      lows     [STATES];
  int      short_phases = 0;
  int      unknowns     = 0;
  int      to_ls        = 0;
  int      to_hs        = 0;
  int      source       = 0;
  realtime last_rise    = -1.0;
  realtime last_fall    = -1.0;
  realtime last_period  = 0.0;

  initial
    for (int s = 0; s < STATES; s++) begin
      min_high[s] = 1.0e9;
      min_low[s]  = 1.0e9;
      highs[s]    = 0;
      lows[s]     = 0;
    end

  task automatic short_phase(input string level, input realtime width);
    short_phases++;
    if (short_phases <= 10)
      $display("BENCH FAIL %s: %s phase of %0.4f ns at %0.3f ns", NAME, level, width, $realtime);
  endtask

  // Source from the rise-to-rise interval; a stretched interval in a
  // switch belongs to neither.
  function automatic int period_source(input realtime period);
    if (period > PERIOD_HS - 0.3 && period < PERIOD_HS + 0.3)
      return 1;
    if (period > PERIOD_LS - 0.4 && period < PERIOD_LS + 0.4)
      return 2;
    return 0;
  endfunction

  always @(clock) begin
    if (!armed) begin
      last_rise = -1.0;
      last_fall = -1.0;
    end else if (clock === 1'b1) begin
      if (last_fall >= 0.0) begin
        lows[state]++;
        if ($realtime - last_fall < min_low[state])
          min_low[state] = $realtime - last_fall;
        if ($realtime - last_fall < LIMIT_NS)
          short_phase("low", $realtime - last_fall);
      end
      if (last_rise >= 0.0) begin
        int now_source;
        last_period = $realtime - last_rise;
        now_source = period_source(last_period);
        if (now_source != 0) begin
          if (source == 1 && now_source == 2)
            to_ls++;
          if (source == 2 && now_source == 1)
            to_hs++;
          source = now_source;
        end
      end
      last_rise = $realtime;
    end else if (clock === 1'b0) begin
      if (last_rise >= 0.0) begin
        highs[state]++;
        if ($realtime - last_rise < min_high[state])
          min_high[state] = $realtime - last_rise;
        if ($realtime - last_rise < LIMIT_NS)
          short_phase("high", $realtime - last_rise);
      end
      last_fall = $realtime;
    end else begin
      unknowns++;
      if (unknowns <= 10)
        $display("BENCH FAIL %s: clock unknown at %0.3f ns", NAME, $realtime);
    end
  end

  function automatic string state_name(input int s);
    case (s)
      0:       return "wide";
      1:       return "nonly";
      2:       return "to_nonly";
      default: return "to_wide";
    endcase
  endfunction

  function automatic string figure(input realtime value);
    if (value > 1.0e8)
      return "       -";
    return $sformatf("%8.4f", value);
  endfunction

  function automatic string pad(input string text, input int width);
    string padded;
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  task automatic report();
    for (int s = 0; s < STATES; s++)
      $display("phase  %s %s %s %s %7d %7d", pad(NAME, 13), pad(state_name(s), 9), figure(min_high[s]),
               figure(min_low[s]), highs[s], lows[s]);
  endtask

endmodule
