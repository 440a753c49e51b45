read_db $::env(DB)
set block [ord::get_db_block]
set u [$block getDbUnitsPerMicron]
puts "core [[$block getCoreArea] xMin] die [[$block getDieArea] xMin]"
foreach nn {VDD VSS} {
  set hist [dict create]
  set n 0
  foreach sw [[$block findNet $nn] getSWires] {
    foreach b [$sw getWires] {
      if {[$b isVia]} continue
      if {[[$b getTechLayer] getName] ne "M3"} continue
      set c [expr {([$b xMin] + [$b xMax]) / 2}]
      set w [expr {[$b xMax] - [$b xMin]}]
      set off [expr {($c - 9) % 36}]
      dict incr hist "off$off w$w"
      incr n
    }
  }
  puts "$nn M3 shapes $n: $hist"
}
exit
