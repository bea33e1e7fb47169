`verilator_config
// kit cell stand-ins share one file
lint_off -rule DECLFILENAME -file "*/clk_cells.sv"
