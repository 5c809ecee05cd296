# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# Standard cells take the usual rails and M5 and M6 straps, which stop at
# the partitions. M7 straps run over everything and reach the partitions'
# M6 supply pins, and the M8 and M9 mesh carries the supply across the die.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 repeats every 2.7 um, so that it crosses each of the partitions' M6
# supply pins four times as often as at first. The partitions' pins
# dropped 2.1% with M7 every 10.8 um (run 034) and 1.7% every 5.4 um
# (run 048).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 2.7 -offset 2.0
# The mesh covers 30% of M8 and M9 for each rail. At 1.6 um straps every
# 21.6 um, the first routed top dropped 3.7% away from the keep-out with
# the chip's bumps at 43.2 um, and M9 alone has 0.4 ohm a square. The
# pitch divides the bump pitch, so that every bump lands on the same
# straps. Straps of 1 um and wider need 1 um of spacing.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays between M6 and M7, and between M8 and M9, break the
# kit's cut spacing. These pitches keep them legal.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions
define_pdn_grid -name partition -voltage_domains CORE -macro -cells aspp_branch -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeram7_64x256} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
