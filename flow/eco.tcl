# Timing ECO on the routed database

source [file join [file dirname [info script]] common.tcl]
read_corner_libs
read_db $pnr_dir/6_route.odb
set ::clock_tree_built 1
read_constraints
set_case_analysis 0 [get_ports scan_en]
source [platform_file setRC.tcl]

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* TIE* DFFL* DHL* DLL*}]
set block [ord::get_db_block]

# Time the routed wires with extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [platform_file rcx_patterns.rules]
write_spef $pnr_dir/eco_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/eco_routed.spef
}
puts "eco: routed, extracted"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Record every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair setup, then hold with scan_en free
# The margins cover the difference between this extraction and sign-off's.
set eco_setup_margin 5
set eco_hold_margin 5
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_repair_utilization -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_repair_utilization
set_case_analysis 0 [get_ports scan_en]

# Legalize new and changed cells only
# Unchanged cells are locked around the legalizer, so that it moves nothing
# that is already routed.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Find the nets of cells that were added, resized or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [llength $changed] cells added or changed, [dict size $touched] nets to route again"

# Route the touched nets again
# Their old wires would stay as they were, pins moved or not, so they are
# removed before the incremental global route.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $pnr_dir/eco_congestion.rpt

set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
set_thread_count $route_threads
detailed_route -output_drc $pnr_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count 4

# Count the router's markers
set markers 0
set report [open $pnr_dir/eco_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $report
puts "eco: $markers router violations"

# Time the result with fresh parasitics
extract_parasitics -ext_model_file [platform_file rcx_patterns.rules]
write_spef $pnr_dir/eco_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/eco_final.spef
}
puts "eco: after the ECO, extracted"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $pnr_dir/7_eco.odb

if {$markers > 0} {
  error "the ECO route left $markers violations"
}
