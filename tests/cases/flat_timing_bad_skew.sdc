# ---------------------------------------------------------------------------
# flat_timing_bad_skew.sdc : u_det3 clocked about 1 ns late
# ---------------------------------------------------------------------------
# The first clock buffer inside u_det3 is given 1.2 ns, so that every sink
# of that partition arrives about 1 ns after the others.
set root [get_pins -of_objects [get_nets u_det3/clk_core] -filter "direction == input"]
set buffer [get_cells -of_objects $root]
set_assigned_delay -cell -from $root -to [get_pins -of_objects $buffer -filter "direction == output"] 1.2
