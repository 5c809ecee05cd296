# bank pin registers at their pins
# Each bank's word, enable, write and data registers drive one SRAM pin
# each, and global placement leaves them between the pin and the queue or
# issue logic that feeds them, up to 50 um along the pair's channel. They
# are moved into the channel, level with their pins, so that the wire to
# the SRAM is a micron long and the long wire has the cycle before it.
# The west bank of a pair takes the channel's west half, the east bank its
# east half. Detailed placement legalises them there.
if {![info exists ::env(PLACE_PIN_REGISTERS)] || !$::env(PLACE_PIN_REGISTERS)} {
  return
}
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(u_tap_fetch\.g_bank\[[0-9]+\]\.u_bank\.)(pin_(data|word|enable|write))(\[([0-9]+)\])?} $name -> prefix register kind - bit]} {
    continue
  }
  if {[$inst isFixed]} {
    continue
  }
  set sram [$block findInst [string map {[ \\[ ] \\]} "${prefix}u_sram.u_macro"]]
  if {$sram eq "NULL"} {
    set sram [$block findInst "${prefix}u_sram.u_macro"]
  }
  if {$sram eq "NULL"} {
    error "pin registers: no SRAM for $name"
  }
  set pin_name [dict get {data wd_in word addr_in enable ce_in write we_in} $kind]
  if {$bit ne ""} {
    append pin_name "\[$bit\]"
  }
  set iterm [$sram findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "pin registers: no pin $pin_name on [$sram getName]"
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} {
    error "pin registers: pin $pin_name of [$sram getName] has no shape"
  }
  set box [$sram getBBox]
  set cell [$inst getBBox]
  set side [expr {[$sram getOrient] eq "MY" ? 1 : -1}]
  set x [expr {$pin_x + $side * ([ord::microns_to_dbu 1.5] + ($side < 0 ? [$cell getDX] : 0))}]
  $inst setLocation $x [expr {$pin_y - [$cell getDY] / 2}]
  incr moved
}
puts "pin registers: $moved moved beside their SRAM pins"
