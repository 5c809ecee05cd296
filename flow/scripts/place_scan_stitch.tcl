# Scan chains are stitched on the global placement, with the ports in
# place. Each chain is a loop that leaves its scan_in port and returns to
# its scan_out port, both fixed on the south edge within
# SCAN_PORT_REGION, as is scan_en at the middle of that stretch. The
# flops are cut into SCAN_CHAINS sectors of equal count around that
# middle, west to east like the ports. A chain runs outward through the
# west half of its sector and back through the east half, one clock net's
# registers after another, and starts and ends on the flops nearest its
# two ports.

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]
lassign $::env(SCAN_PORT_REGION) region_left region_right
set most_per_chain 500
set ring_width 8.0
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
if {$buffer_master eq "NULL"} {
  error "scan stitch: no BUFx4f_ASAP7_75t_R"
}

proc find_port {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "scan stitch: no port $name"
  }
  return $port
}

proc distance {x y point} {
  lassign $point px py
  expr {hypot($x - $px, $y - $py)}
}

# ports
# Each chain's scan_in and scan_out stand side by side, scan_in to the
# west, with the pairs spread evenly over the stretch.
set die [$block getDieArea]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set pair_pitch [expr {double($region_right - $region_left) / $chain_count}]
set port_layer $::env(IO_PLACER_V)
set port_positions {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set index [expr {$first_port + $chain}]
  set in_x [expr {$region_left + ($chain + 0.25) * $pair_pitch}]
  set out_x [expr {$region_left + ($chain + 0.75) * $pair_pitch}]
  find_port "scan_in\[$index\]"
  find_port "scan_out\[$index\]"
  place_pin -pin_name "scan_in\[$index\]" -layer $port_layer -location [list $in_x $die_bottom] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$index\]" -layer $port_layer -location [list $out_x $die_bottom] -force_to_die_boundary
  lappend port_positions [list [list $in_x $die_bottom] [list $out_x $die_bottom]]
}
set centre_x [expr {($region_left + $region_right) / 2.0}]
place_pin -pin_name scan_en -layer $port_layer -location [list $centre_x $die_bottom] -force_to_die_boundary

# sectors
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set angle [expr {atan2($y - $die_bottom, $x - $centre_x)}]
  set radius [expr {hypot($x - $centre_x, $y - $die_bottom)}]
  lappend flops [list $angle $radius $x $y $inst]
}
set total [llength $flops]
if {$total == 0} {
  error "scan stitch: no scan flops"
}
set flops [lsort -real -decreasing -index 0 $flops]

# $members sorted by ring, and along each ring in alternate directions
proc ring_order {members ring_width outward} {
  set keyed {}
  foreach member $members {
    set ring [expr {int([lindex $member 1] / $ring_width)}]
    set along [expr {$ring % 2 ? -[lindex $member 0] : [lindex $member 0]}]
    lappend keyed [list $ring $along $member]
  }
  set keyed [lsort -real -index 1 $keyed]
  set direction [expr {$outward ? "-increasing" : "-decreasing"}]
  set keyed [lsort -integer $direction -index 0 $keyed]
  lmap item $keyed {lindex $item 2}
}

# $members in groups of one clock net, each group in ring order, and the
# groups in the ring order of their centres
# Neighbours in a chain then mostly share a clock gate, and the shift
# path between them sees little skew. Ordered by place alone, the top's
# chains crossed between gated and free registers at about every third
# link, and hold repair put 2,539 buffers on the shift paths (run 078).
proc clock_group_order {members ring_width outward} {
  set groups [dict create]
  foreach member $members {
    set net [[[lindex $member 4] findITerm CLK] getNet]
    set key [expr {$net eq "NULL" ? "" : [$net getName]}]
    dict lappend groups $key $member
  }
  set centres {}
  dict for {key group} $groups {
    set count [llength $group]
    set angle [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 0}]] / $count}]
    set radius [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / $count}]
    lappend centres [list $angle $radius 0 0 $key]
  }
  set order {}
  foreach centre [ring_order $centres $ring_width $outward] {
    lappend order {*}[ring_order [dict get $groups [lindex $centre 4]] $ring_width $outward]
  }
  return $order
}

# chains
set start 0
set lengths {}
set port_wire 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set members [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  lappend lengths $length
  lassign [lindex $port_positions $chain] in_point out_point

  set half [expr {$length / 2}]
  set order [concat [clock_group_order [lrange $members 0 [expr {$half - 1}]] $ring_width 1] \
    [clock_group_order [lrange $members $half end] $ring_width 0]]

  set first [lindex [lsort -real -index 0 [lmap member $order {list [distance [lindex $member 2] [lindex $member 3] $in_point] $member}]] 0 1]
  set order [lsearch -all -inline -not -exact $order $first]
  set last [lindex [lsort -real -index 0 [lmap member $order {list [distance [lindex $member 2] [lindex $member 3] $out_point] $member}]] 0 1]
  set order [concat [list $first] [lsearch -all -inline -not -exact $order $last] [list $last]]
  set port_wire [expr {max($port_wire, [distance [lindex $first 2] [lindex $first 3] $in_point], [distance [lindex $last 2] [lindex $last 3] $out_point])}]

  set index [expr {$first_port + $chain}]
  set previous [[find_port "scan_in\[$index\]"] getNet]
  foreach member $order {
    set inst [lindex $member 4]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low: the tie cell goes, and a buffer beside the
  # last flop drives the port, so that the long wire to the south edge
  # does not load the flop's own net.
  set out_port [find_port "scan_out\[$index\]"]
  set tied [$out_port getNet]
  if {$tied ne "NULL"} {
    foreach pin [$tied getITerms] {
      set driver [$pin getInst]
      $pin disconnect
      if {[llength [lsearch -all -not -inline [lmap term [$driver getITerms] {$term getNet}] NULL]] == 0} {
        odb::dbInst_destroy $driver
      }
    }
    $out_port disconnect
    odb::dbNet_destroy $tied
  }
  set last_inst [lindex $last 4]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out_net_$index"]
  [$buffer findITerm Y] connect $port_net
  $out_port connect $port_net
  $buffer setLocation {*}[$last_inst getLocation]
  $buffer setPlacementStatus PLACED
}

global_connect

puts "scan stitch: $total flops in $chain_count chains of [lsort -integer -unique $lengths], ports $first_port to [expr {$first_port + $chain_count - 1}]"
puts "scan stitch: farthest end flop [format %.1f $port_wire] um from its port"
if {[tcl::mathfunc::max {*}$lengths] > $most_per_chain} {
  utl::warn FLW 900 "scan chains exceed $most_per_chain flops"
}
