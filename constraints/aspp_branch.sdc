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

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays take twice the derate.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# test mode
# Functional timing holds scan_mode low, as the top does.
set_case_analysis 0 [get_ports scan_mode]

# Sign-off holds scan_en low in this mode through SCAN_EN_VALUE. The flow leaves it free, so that the
# shift paths through the scan muxes are timed and repaired for hold at the functional clock.
if {[info exists ::env(SCAN_EN_VALUE)]} {
    set_case_analysis $::env(SCAN_EN_VALUE) [get_ports scan_en]
} elseif {![info exists ::env(TIMING_MODEL)]} {
    # scan_en itself switches only between shift and capture at the shift rate, and the capture
    # mode times it against 10 ns. The flow keeps its hold check and leaves its setup to that mode.
    # The timing views keep its setup arcs, so that the top's capture mode times it.
    set_false_path -setup -from [get_ports scan_en]
}

# drivers and loads
# Inside the top every input is driven by a repeater or a clock buffer, and every output sees the
# input of a repeater that the top places at the pin. Timing views are written without driving
# cells, which the model would otherwise count into every arc.
if {![info exists ::env(TIMING_MODEL)]} {
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports core_clk]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 10 [all_outputs]

# port budgets count from the registers' mean clock arrival
# Every port is registered on both sides. The budget is the time outside the partition: about 60 ps
# of clock to output or setup at the top's register, the top's buffered wire at about 100 ps per
# 100 um at the slow corner, and its 5% derate, about doubled for the top's detours and repeaters.
set core_outside [at_mean_arrival core_clk]

# tap input
# From the crossbar register under the centre of the band to a lower partition's pins is about
# 150 um, about 220 ps. The partition keeps 429 ps for its tap register.
set tap_inputs [get_ports tap_*]
set_input_delay {*}$core_outside -max 450 $tap_inputs
set_input_delay {*}$core_outside -min 0 $tap_inputs

# weight input
# The weight distributor sits beside the crossbar, so the wire is the same 150 um.
set weight_inputs [get_ports wgt_* -filter "direction == input"]
set_input_delay {*}$core_outside -max 450 $weight_inputs
set_input_delay {*}$core_outside -min 0 $weight_inputs
set_output_delay {*}$core_outside -max 450 [get_ports wgt_ready]
set_output_delay {*}$core_outside -min 0 [get_ports wgt_ready]

# job settings, sequencer handshakes and reset
# The job control, the address generators and the reset stage sit in the band too.
set control_inputs [get_ports {cfg_* seq_* core_rst_n} -filter "direction == input"]
set control_outputs [get_ports seq_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 450 $control_inputs
set_input_delay {*}$core_outside -min 0 $control_inputs
set_output_delay {*}$core_outside -max 450 $control_outputs
set_output_delay {*}$core_outside -min 0 $control_outputs

# results output
# The packer sits at the east end of the band, about 280 um from the pins of u_branch2, which is
# about 350 ps.
set result_inputs [get_ports out_* -filter "direction == input"]
set result_outputs [get_ports out_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 500 $result_inputs
set_input_delay {*}$core_outside -min 0 $result_inputs
set_output_delay {*}$core_outside -max 500 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# scan ports
# Chains run to the top's scan ports on the south edge, no farther than the band.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -max 450 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 450 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
