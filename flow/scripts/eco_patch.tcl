# symmetric INT8 bound as a gate patch
# Release 1.1 gives -127 where 1.0 gave -128, so a byte of 8'h80 on its
# way into a register becomes 8'h81. Only bit 0 changes: it is set when
# bit 7 is set and bits 1 to 6 are clear. Two NOR3 gates and an AO31 gate
# compute that from the byte's register inputs, and the new net feeds
# bit 0's register inputs in place of the old one.

proc eco_register_input {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name"
  }
  set iterm [$inst findITerm D]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: $name/D is not connected"
  }
  return [list $inst $iterm $net]
}

proc eco_connect_supply {inst} {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER"} {
      $iterm connect [$block findNet $::env(ECO_POWER_NET)]
    } elseif {$type eq "GROUND"} {
      $iterm connect [$block findNet $::env(ECO_GROUND_NET)]
    }
  }
}

proc eco_make_gate {master_name name x y pins} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  eco_connect_supply $inst
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $name
  return $inst
}

# $name prefix of the new cells and net, $byte the eight registers of the
# byte from bit 0 up, $targets the registers whose bit 0 takes the new net
proc eco_symmetric_byte {name byte targets} {
  set block [ord::get_db_block]
  set bits {}
  set x 0
  set y 0
  foreach register $byte {
    lassign [eco_register_input $register] inst iterm net
    lappend bits $net
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x / 8}]
    set y [expr {$y + $inst_y / 8}]
  }

  set low [odb::dbNet_create $block ${name}_low]
  set high [odb::dbNet_create $block ${name}_high]
  set bound [odb::dbNet_create $block ${name}_bit0]
  lappend ::eco_nets ${name}_low ${name}_high ${name}_bit0

  eco_make_gate $::env(ECO_NOR3) ${name}_nor_low $x $y [list A [lindex $bits 1] B [lindex $bits 2] C [lindex $bits 3] Y $low]
  eco_make_gate $::env(ECO_NOR3) ${name}_nor_high $x $y [list A [lindex $bits 4] B [lindex $bits 5] C [lindex $bits 6] Y $high]
  eco_make_gate $::env(ECO_AO31) ${name}_bound $x $y [list A1 [lindex $bits 7] A2 $low A3 $high B [lindex $bits 0] Y $bound]

  foreach register $targets {
    lassign [eco_register_input $register] inst iterm net
    lappend ::eco_nets [$net getName]
    $iterm disconnect
    $iterm connect $bound
  }
}
