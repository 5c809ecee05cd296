source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set design $::env(DESIGN_NAME)

# The top's LEF leaves the keep-out open below the supply layers, which holds only if the
# layout has nothing of the block there.
set block [ord::get_db_block]
lassign [lmap value $::env(HANDOFF_WINDOW) {ord::microns_to_dbu $value}] window_left window_bottom window_right window_top
set open_layers $::env(HANDOFF_OPEN_LAYERS)
proc in_window {box} {
  global window_left window_bottom window_right window_top
  return [expr {[$box xMin] < $window_right && [$box xMax] > $window_left && [$box yMin] < $window_top && [$box yMax] > $window_bottom}]
}
set found {}
foreach inst [$block getInsts] {
  if {[in_window [$inst getBBox]]} {
    lappend found "cell [$inst getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      set open 0
      foreach layer $layers {
        if {$layer in $open_layers} {
          set open 1
        }
      }
      if {$open && [in_window $box]} {
        lappend found "[$net getName] on [join $layers /]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[in_window $shape]} {
      lappend found "wire of [$net getName]"
      break
    }
  }
}
if {[llength $found]} {
  puts stderr "handoff_views: [llength $found] shapes of the layout in the open window $::env(HANDOFF_WINDOW), first [lrange $found 0 4]"
  exit 1
}
puts "handoff_views: window $::env(HANDOFF_WINDOW) holds nothing of the block on $open_layers"

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$design.lef
