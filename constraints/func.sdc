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
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# control clock
# The control clock gate passes every second core_clk pulse, so ctl_clk rises with core edges 1 and
# 5 and falls with edge 2. It is defined on the gate's output pin because sign-off reads the layout flat.
set ctl_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_ctl_gate*]
if {[llength $ctl_gate] != 1} {
    error "expected one control clock gate, found [llength $ctl_gate]"
}
create_generated_clock -name ctl_clk -source [get_ports core_clk] -master_clock core_clk -edges {1 2 5} \
    [get_pins -of_objects $ctl_gate -filter "direction == output"]
set_clock_uncertainty -setup 30 [get_clocks ctl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctl_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays take twice the derate.
set typical_only [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# test mode
# Functional timing holds scan_mode low. Raised, it opens the control clock gate and bypasses the
# reset synchronisers. An exception on scan_mode, the bypass's select, made synthesis build the
# bypass glitch-free, with a redundant term that carries the raw reset past the synchroniser
# (run 047), so scan_mode takes none.
set_case_analysis 0 [get_ports scan_mode]

# Sign-off holds scan_en low in this mode through SCAN_EN_VALUE. The flow leaves it free, so that the
# shift paths through the scan muxes are timed and repaired for hold at the functional clock.
if {[info exists ::env(SCAN_EN_VALUE)]} {
    set_case_analysis $::env(SCAN_EN_VALUE) [get_ports scan_en]
} elseif {![info exists ::env(TIMING_MODEL)]} {
    # scan_en itself switches only between shift and capture at the shift rate, and the capture
    # mode times it against 10 ns. The flow keeps its hold check and leaves its setup to that mode.
    # The timing views keep its setup arcs.
    set_false_path -setup -from [get_ports scan_en]
}

# drivers and loads
# Timing views are written without driving cells, which the model would otherwise count into every
# arc.
if {![info exists ::env(TIMING_MODEL)]} {
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports core_clk]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 10 [all_outputs]

# port budgets count from the registers' mean clock arrival
set core_outside [at_mean_arrival core_clk]
set ctl_outside [at_mean_arrival ctl_clk]

# tile and weight streams
set stream_inputs [get_ports {tile_* wgt_*} -filter "direction == input"]
set stream_outputs [get_ports {tile_* wgt_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 410 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 410 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# results stream
set result_inputs [get_ports res_* -filter "direction == input"]
set result_outputs [get_ports res_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 365 $result_inputs
set_input_delay {*}$core_outside -min 0 $result_inputs
set_output_delay {*}$core_outside -max 365 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# control interface
set control_inputs [get_ports csr_* -filter "direction == input"]
set control_outputs [get_ports csr_* -filter "direction == output"]
set_input_delay {*}$ctl_outside -max 900 $control_inputs
set_input_delay {*}$ctl_outside -min 0 $control_inputs
set_output_delay {*}$ctl_outside -max 900 $control_outputs
set_output_delay {*}$ctl_outside -min 0 $control_outputs

# clock phase and scan ports
set other_inputs [get_ports {ctl_phase scan_mode scan_en scan_in*}]
set_input_delay {*}$core_outside -max 410 $other_inputs
set_input_delay {*}$core_outside -min 0 $other_inputs
set_output_delay {*}$core_outside -max 365 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# resets
# Both resets are asynchronous and pass a two-stage synchroniser, on both edges, in every clock that
# they reach. An ordinary input budget bounds the wire to the first stages. Cut from their clock by
# an exception, they would make synthesis build the scan bypass glitch-free, with a redundant term
# that carries the raw reset past the synchronisers.
set reset_inputs [get_ports {core_rst_n ctl_rst_n}]
set_input_delay {*}$core_outside -max 410 $reset_inputs
set_input_delay {*}$core_outside -min 0 $reset_inputs
