# ---------------------------------------------------------------------------
# flat_timing_bad_lead.sdc : clk_core_out about 1 ns late at its pin
# ---------------------------------------------------------------------------
# The buffer that drives the clk_core_out pin is given 1.2 ns, so that the
# pin lags the north port registers by about 1 ns.
# The pin's net may also reach an antenna diode, which has no output.
set driver [get_pins -of_objects [get_nets -of_objects [get_ports clk_core_out]] -filter "direction == output"]
set buffer [get_cells -of_objects $driver]
set_assigned_delay -cell -from [get_pins -of_objects $buffer -filter "direction == input"] -to $driver 1.2
