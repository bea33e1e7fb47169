# ---------------------------------------------------------------------------
# min_phase_bad_chain.sdc : rising edge 50 ps late inside the root chain
# ---------------------------------------------------------------------------
# One wire of the clk_core root chain is given 50 ps for a rising edge alone,
# which is over the 40 ps duty budget of the chain.
set pin [get_pins core_delay_10/A]
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
set_assigned_delay -net -rise -from $driver -to $pin 0.05
