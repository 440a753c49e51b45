# Placement repair and legalization

source [file join [file dirname [info script]] common.tcl]
read_slow_libs
read_db $pnr_dir/3_gplace.odb
read_constraints
source [platform_file setRC.tcl]

set block [ord::get_db_block]

# Keep repair to plain logic cells
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* TIE* DFFL* DHL* DLL*}]

# Repair slew, capacitance and fanout, scan_en included
estimate_parasitics -placement
repair_design -max_utilization $max_repair_utilization

# Hold scan_en low for setup repair. Sign-off times capture with scan_en at 0
# and shift at 10 ns, so only the shift paths' hold, after the tree, needs it free.
set_case_analysis 0 [get_ports scan_en]

# Repair setup at SS
repair_timing -setup -setup_margin $setup_slack_margin -max_utilization $max_repair_utilization -sequence "unbuffer,sizeup,swap,buffer,vt_swap"

puts "place: before legalization"
report_worst_slack -max -digits 1

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report the worst paths of each clock
foreach clock {clk_sch clk_dp} {
  puts "place: worst setup paths of $clock"
  report_checks -path_delay max -path_group $clock -group_path_count 3 -fields {slew cap fanout} -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Summarize timing, area and cells
puts "place: summary"
foreach clock {clk_sch clk_dp} {
  set worst 0.0
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr count
  }
  puts [format "place: %-8s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $clock $worst $total $count]
}
set cells 0
set cell_area 0.0
set slvt 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
puts [format "place: cells %d (SLVT %.1f %%), cell area %.1f um2, utilization %.1f %%" \
  $cells [expr {100.0 * $slvt / $cells}] $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

write_db $pnr_dir/4_place.odb
