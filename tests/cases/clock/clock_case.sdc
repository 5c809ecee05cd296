create_clock -name core_clk -period 909 [get_ports clk]
