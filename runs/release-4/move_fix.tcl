# Record of run release-4 (runs/release-4.rst), not part of the flow.
# Scratch repair of release-4's last router marker, run by hand with
#   FIX_SHIFT=0.432 FIX_INST=_101865_ \
#   FIX_EXTRA_PINS='u_queue.g_entry\[73\].row\[5\]$_DFF_P_/D' \
#   FLOW_DIR=<checkout>/flow PNR_DIR=<folder of 6_route_unrepaired.odb> OUT=<scratch> \
#   openroad -no_init -exit -threads 6 move_fix.tcl
# on the database that the route stage saved before its repair. It moves
# the driver of the shorted net east, legalizes it with every other cell
# locked, destroys the wires of its nets and of the net of the pin that had
# stopped a new session's router with DRT-1231, and routes again.
source $::env(FLOW_DIR)/common.tcl
read_db $::env(PNR_DIR)/6_route_unrepaired.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set shift [expr {round($::env(FIX_SHIFT) * $units)}]
set name $::env(FIX_INST)
set moved [$block findInst $name]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + $shift}] $y
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
lassign [$moved getLocation] nx ny
puts "fix: $name from [expr {$x/double($units)}] [expr {$y/double($units)}] to [expr {$nx/double($units)}] [expr {$ny/double($units)}]"
set names {}
foreach iterm [$moved getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    lappend names [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
foreach pin_name [split $::env(FIX_EXTRA_PINS)] {
  lassign [split $pin_name /] inst_name term
  set iterm [[$block findInst $inst_name] findITerm $term]
  set net [$iterm getNet]
  lappend names [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "fix: rerouting $names"
set_thread_count 6
detailed_route -output_drc $::env(OUT)/fix_drc.rpt -droute_end_iter 40 -verbose 1
source $::env(FLOW_DIR)/route_repair.tcl
set markers [count_markers $::env(OUT)/fix_drc.rpt]
puts "fix: $markers markers"
set antenna_violations [check_antennas -report_file $::env(OUT)/fix_antennas.rpt]
puts "fix: $antenna_violations antenna violations"
write_db $::env(OUT)/6_route_moved.odb
