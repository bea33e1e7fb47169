# ---------------------------------------------------------------------------
# flat_timing_bad_west.sdc : clk_ls stage about 1.5 ns late
# ---------------------------------------------------------------------------
# The buffer behind the clk_ls pin is given 1.6 ns, which moves the 169
# stream's port registers past 5.1 ns of insertion.
# The pin's net also reaches an antenna diode, which has no output.
set root [get_pins -of_objects [get_nets -of_objects [get_ports clk_ls]] -filter "direction == input && name == A"]
set buffer [get_cells -of_objects $root -filter "ref_name =~ sg13g2_buf_*"]
set root [get_pins -of_objects $buffer -filter "direction == input"]
set_assigned_delay -cell -from $root -to [get_pins -of_objects $buffer -filter "direction == output"] 1.6
