# scan_mode buffers
# Case analysis holds scan_mode constant in the functional constraints. The
# stock design repair leaves such a net alone, and the placement estimate
# gives it no wire at all: with release 1.1's pin place on the south edge,
# the top's net of 430 um to the control logic in the north-west read 0 fF
# and 25 ps of slew here, and 610 ps at sign-off (run 100). Design repair
# therefore runs once more with the case analysis lifted, and puts it back
# afterwards. Repair on the nets of ports under case analysis follows.
source $::env(LAYOUT_HOOKS)
set case_ports [get_ports scan_mode]
unset_case_analysis $case_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $case_ports
estimate_parasitics -placement
repair_case_port_nets
