set_cmd_units -time ps -capacitance fF

# clock arrival helper
# Sign-off sources its helper before this file. Elsewhere SIGNOFF_HOME names the folder that holds
# sdc.tcl, or the signoff command on PATH leads to it.
if {[info commands at_mean_arrival] eq ""} {
    if {[info exists ::env(SIGNOFF_HOME)]} {
        set signoff_home $::env(SIGNOFF_HOME)
    } elseif {[info commands auto_execok] ne "" && [llength [auto_execok signoff]]} {
        set program [lindex [auto_execok signoff] 0]
        while {[file type $program] eq "link"} {
            set program [file join [file dirname $program] [file readlink $program]]
        }
        set signoff_home [file dirname [file dirname [file normalize $program]]]
    } else {
        error "set SIGNOFF_HOME to the folder of the sign-off helper sdc.tcl"
    }
    source [file join $signoff_home sdc.tcl]
}

# core clock
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays take twice the derate.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# test mode
# Scan shift holds scan_mode and scan_en high: every clock gate is open and every scan flop takes
# its scan input.
set_case_analysis 1 [get_ports scan_mode]

# Scan capture (SCAN_CAPTURE) leaves scan_en free, so that its paths into every scan flop and clock
# gate are timed at the shift period. No other mode times them.
if {![info exists ::env(SCAN_CAPTURE)]} {
    set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# port budgets count from the registers' mean clock arrival
set core_outside [at_mean_arrival core_clk]
set port_budget [expr {0.4 * $shift_period}]

# every port
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$core_outside -max $port_budget $shift_inputs
set_input_delay {*}$core_outside -min 0 $shift_inputs
set_output_delay {*}$core_outside -max $port_budget [all_outputs]
set_output_delay {*}$core_outside -min 0 [all_outputs]
