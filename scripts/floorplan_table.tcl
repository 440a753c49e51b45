# Macro position table

read_db $::env(TABLE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um at (%.3f, %.3f)" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}]]
puts ""
puts ".. list-table::"
puts "   :header-rows: 1"
puts ""
puts "   * - Instance"
puts "     - Master"
puts "     - x (um)"
puts "     - y (um)"
puts "     - Orientation"
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend rows [list [$inst getName] $inst]
  }
}
foreach row [lsort -index 0 $rows] {
  set inst [lindex $row 1]
  set box [$inst getBBox]
  puts "   * - ``[$inst getName]``"
  puts "     - ``[[$inst getMaster] getName]``"
  puts [format "     - %.3f" [expr {[$box xMin] / double($dbu)}]]
  puts [format "     - %.3f" [expr {[$box yMin] / double($dbu)}]]
  puts "     - [$inst getOrient]"
}
