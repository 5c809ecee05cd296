# Tile and weight pins share the middle of the north edge, tile pins west
# of the centre and weight pins east of it, above the bank pairs nearest
# the partitions' pins. The tile data reaches every bank and the weight
# data only the partitions, whose pins stand at the vertical channel. In
# the first routed top the weight pins spread over the whole east half,
# and the weight bus then ran back west along the strip under the banks.
# Results leave on the band's east edge, under the pool SRAM, and the
# control interface and resets enter on its west edge. Scan takes
# the south edge, where the chain stitching after global placement fixes
# the top's own chain ports and scan_en under the vertical channel.
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set middle [expr {round($die_width / 2)}]
set east_end [expr {round($die_width) - 1}]
set north_end [expr {round($die_height) - 1}]

# band, above the partitions
set band_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "aspp_branch"} {
    set band_bottom [expr {max($band_bottom, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
  }
}
if {$band_bottom == 0} {
  error "top pins: no aspp_branch instance placed"
}
set band_bottom [expr {round($band_bottom) + 1}]

# pool SRAM, at the band's east end
set pool_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set pool_bottom [expr {int(floor([ord::dbu_to_microns [[$inst getBBox] yMin]]))}]
  }
}
if {$pool_bottom == 0} {
  error "top pins: no pool SRAM placed"
}

proc ports_like {patterns} {
  set found {}
  foreach port [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$port getName]]} {
        lappend found [$port getName]
        break
      }
    }
  }
  return $found
}

set stream_span 60
set_io_pin_constraint -pin_names [ports_like tile_*] -region top:[expr {$middle - $stream_span}]-$middle
set_io_pin_constraint -pin_names [ports_like wgt_*] -region top:$middle-[expr {$middle + $stream_span}]
set_io_pin_constraint -pin_names [ports_like res_*] -region right:[expr {$band_bottom - 18}]-[expr {$pool_bottom - 1}]
set_io_pin_constraint -pin_names [ports_like {csr_* core_rst_n ctl_rst_n ctl_phase}] -region left:$band_bottom-$north_end

# The clock enters at the middle of the north edge, between the stream
# pins, so that the tree reaches the east column and the band's west end
# alike. Entering on the west edge, it reached the registers in the east
# column about 110 ps after those under the band's middle (run 044).
set_io_pin_constraint -pin_names core_clk -region top:[expr {$middle - 1}]-[expr {$middle + 1}]

# The upper partitions' chains come down the vertical channel, which is
# the only way to the south edge with room for repeaters, so their ports
# (bits 0 to 19) take the channel's west part. The top's own chains take
# its east part, from SCAN_PORT_REGION.
set upper_chain_ports {}
set other_scan_ports {}
foreach name [ports_like scan_*] {
  if {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> kind bit] && $bit < 20} {
    lappend upper_chain_ports $name
  } else {
    lappend other_scan_ports $name
  }
}
set own_left [lindex $::env(SCAN_PORT_REGION) 0]
set upper_right [expr {int(floor($own_left))}]
set_io_pin_constraint -pin_names $upper_chain_ports -region bottom:[expr {$upper_right - 5}]-$upper_right
set_io_pin_constraint -pin_names $other_scan_ports -region bottom:*
