# scan_mode buffers
# Case analysis holds scan_mode constant in the functional constraints, so
# the stock design repair leaves its net alone, and at 0.786 ns it broke
# the slew limit in run 030. Here the nets of ports under case analysis
# are repaired too.
source $::env(LAYOUT_HOOKS)
repair_case_port_nets
