# requantizer results of the eight columns
for {set column 0} {$column < 8} {incr column} {
  set byte {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend byte "g_column\[$column\].u_requant.result\[$bit\]\$_DFF_P_"
  }
  eco_symmetric_byte eco_requant_$column $byte [lrange $byte 0 0]
}
