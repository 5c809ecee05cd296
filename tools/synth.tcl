# gatesyn script, run from tools/tools.mk with its settings in the environment

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top [setting SYNTH_TOP]
set output [setting SYNTH_OUTPUT]
set reports [setting SYNTH_REPORTS]
file mkdir $reports [file dirname $output]

# libraries
# Standard cells first, since the first library sets the time unit (ps).
foreach library [setting SYNTH_LIBS] {
  read_liberty $library
}
read_lef [setting SYNTH_TECH_LEF]
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}
set_dont_use [setting SYNTH_DONT_USE]
set_thread_count [setting NUM_CORES 8]

# register and netlist rules
# Registers pair by name with the RTL, so that the sign-off RTL check and
# equivalence find every one of them, and no register holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator .
set_tie_cells -per_port

# hierarchy
foreach module [setting SYNTH_KEEP_MODULES] {
  set_keep_hierarchy $module
}

# design
set rtl_options [list -top $top -language 1364-2005]
foreach box [setting SYNTH_BLACKBOXES] {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}[setting SYNTH_RTL]
link_design $top
read_sdc -read_dir [setting SIGNOFF_HOME] [setting SYNTH_SDC]

# The clock gates are instantiated by hand. A gate whose enable is a
# constant in the netlist would otherwise be removed with its clock.
set clock_gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# The revision field's tie cells are instantiated by hand as well. Kept,
# each bit reads its own tie cell's net, with no constant folded into the
# read logic, and the open cell of each pair stays for a metal-only change.
set revision_cells [get_cells -quiet -hierarchical *u_revision.*]
if {[llength $revision_cells] > 0} {
  set_dont_touch $revision_cells
}

synthesize -effort [setting SYNTH_EFFORT medium] -stages $reports/stages

report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_design_area > $reports/area.txt
report_checks -path_count 20 > $reports/paths.txt
report_wns > $reports/wns.txt
write_netlist $output
