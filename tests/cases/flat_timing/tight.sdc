set_cmd_units -time ps -capacitance fF

# The partition's worst path takes about 870 ps, so a 600 ps clock must fail.
create_clock -name core_clk -period 600 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
