lassign $argv platform output
if {$platform eq "" || $output eq ""} {
  puts stderr "usage: kit.tcl PLATFORM_DIR OUTPUT_DIR"
  exit 2
}
if {![file isdirectory $platform]} {
  puts stderr "kit: no platform folder $platform"
  exit 1
}

proc fail {message} {
  puts stderr "kit: $message"
  exit 1
}

proc need {path} {
  if {![file exists $path]} {
    fail "missing $path"
  }
  return $path
}

# platform variables
# Only the templates and bars are read, with continuation lines joined.
set handle [open $platform/config.mk]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle

set templates [dict create]
set platform_dont_use {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*export\s+(\w+_NLDM_LIB_FILES_T)\s*=\s*(.*)$} $line -> name value]} {
    dict set templates $name [string trim $value]
  }
  if {[regexp {^\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$} $line -> value]} {
    lappend platform_dont_use {*}[string trim $value]
  }
}
foreach name {WC_NLDM_LIB_FILES_T TC_NLDM_LIB_FILES_T BC_NLDM_LIB_FILES_T} {
  if {![dict exists $templates $name]} {
    fail "platform config.mk has no $name"
  }
}
if {$platform_dont_use eq ""} {
  fail "platform config.mk has no DONT_USE_CELLS"
}

# threshold voltages
# LVT comes first because it gives the flops and the clock buffers.
set vt_list {LVT RVT SLVT}
set vt_tag {LVT L RVT R SLVT SL}

# standard cell libraries per corner
set lib_dir $platform/lib/NLDM
set corners {SLOW WC TYPICAL TC FAST BC}
set libraries [dict create]
foreach {corner key} $corners {
  set files {}
  foreach vt $vt_list {
    set tag [string map {VT ""} $vt]
    foreach template [dict get $templates ${key}_NLDM_LIB_FILES_T] {
      set path [string map [list {$(LIB_DIR)} $lib_dir PLACEHOLDER $tag] $template]
      lappend files [need $path]
    }
  }
  dict set libraries $corner $files
}

# cell views
set cell_lefs {}
set cell_gds {}
foreach vt $vt_list {
  set tag [dict get $vt_tag $vt]
  lappend cell_lefs [need $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef]
  lappend cell_gds [need $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds]
}
set tech_lef [need $platform/lef/asap7_tech_1x_201209.lef]

# memories
# The kit ships one typical view of each, which stands in every corner.
set macros {fakeram7_256x32 fakeram_256x128 fakeram7_64x256}
foreach macro $macros {
  need $platform/lef/$macro.lef
  need $platform/lib/NLDM/$macro.lib
}

# dont-use list
# The platform's bars stay. Flops without a scan twin (DFFHQx4, the
# falling-edge and asynchronous ones), the falling-edge scan flops and the
# latches are barred too, so that every flop the flow makes can be swapped
# for SDFH.
set dont_use $platform_dont_use
lappend dont_use DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQNx*_ASAP7_75t_* \
  DFFASRHQNx1_ASAP7_75t_* SDFL*_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*

# every bar must name a cell of the kit
set cell_names {}
foreach file [dict get $libraries SLOW] {
  if {[string match *.gz $file]} {
    set handle [open "|gzip -dc $file"]
  } else {
    set handle [open $file]
  }
  foreach {all cell} [regexp -all -inline {cell\s*\(\s*"?(\w+)"?\s*\)} [read $handle]] {
    lappend cell_names $cell
  }
  close $handle
}
foreach pattern $dont_use {
  if {[lsearch -glob $cell_names $pattern] < 0} {
    fail "dont-use pattern $pattern names no cell"
  }
}

# routing layers
# Partitions keep M1 to M6, with their supply pins on M6. The top routes
# to M7 and keeps M8 and M9 for its supply mesh.
set layers {
  KIT_MIN_ROUTING_LAYER M2
  KIT_MIN_CLK_ROUTING_LAYER M4
  KIT_PARTITION_MAX_ROUTING_LAYER M6
  KIT_PARTITION_SUPPLY_LAYER M6
  KIT_TOP_MAX_ROUTING_LAYER M7
  KIT_TOP_SUPPLY_LAYERS {M8 M9}
}

# write kit.mk
file mkdir $output
set temporary $output/kit.mk.new
set handle [open $temporary w]
puts $handle "KIT_PLATFORM_DIR = $platform"
puts $handle "KIT_VT_LIST = $vt_list"
puts $handle "KIT_TECH_LEF = $tech_lef"
puts $handle "KIT_CELL_LEFS = $cell_lefs"
puts $handle "KIT_CELL_GDS = $cell_gds"
foreach corner {SLOW TYPICAL FAST} {
  puts $handle "KIT_${corner}_LIB_FILES = [dict get $libraries $corner]"
}
foreach macro $macros {
  puts $handle "KIT_LEF_$macro = $platform/lef/$macro.lef"
  puts $handle "KIT_LIB_$macro = $platform/lib/NLDM/$macro.lib"
}
puts $handle "KIT_DONT_USE_CELLS = $dont_use"
foreach {name value} $layers {
  puts $handle "$name = $value"
}
close $handle
file rename -force $temporary $output/kit.mk
puts "kit: wrote $output/kit.mk ([llength [dict get $libraries SLOW]] libraries a corner, [llength $dont_use] bars)"
