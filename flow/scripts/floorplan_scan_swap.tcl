# Synthesis maps every register to DFFHQN, whose scan twin SDFH has the
# same QN output and clock pin. Each flop is rebuilt under its own name
# with SE on scan_en; SI is joined when the chains are stitched after
# the first global placement. Reset synchroniser stages stay plain.

set block [ord::get_db_block]
set db [ord::get_db]
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan swap: no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} {
    continue
  }
  set name [$inst getName]
  set plain 0
  foreach pattern $exclude {
    if {[string match $pattern $name]} {
      set plain 1
    }
  }
  if {$plain} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan swap: no scan twin for $master_name"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
puts "scan swap: $swapped flops swapped, $kept kept plain by pattern, $left plain flops in all"
if {$left != $kept} {
  error "scan swap: [expr {$left - $kept}] flops have no scan twin"
}
