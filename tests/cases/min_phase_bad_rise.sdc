# ---------------------------------------------------------------------------
# min_phase_bad_rise.sdc : rising edge at u_det2 about 0.15 ns late
# ---------------------------------------------------------------------------
# The wire into u_det2's clock pin is given 0.15 ns for a rising edge alone,
# so that its high phase falls well under 4.3 ns.
set pin [get_pins u_det2/clk_core]
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
set_assigned_delay -net -rise -from $driver -to $pin 0.15
