# Global and detailed routing

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] bus_fence.tcl]
read_corner_libs
read_db $pnr_dir/5_cts.odb
set ::clock_tree_built 1
read_constraints
set_case_analysis 0 [get_ports scan_en]
set_flow_rc

# Take the platform's capacitance on M2 and M3
# The fitted values read 142 fF low over the 407 nets of the 50 worst paths
# of release-7, where the global-route estimate read -2.7 ps and the routed
# extraction -47.1 ps (runs/gap-8.rst). The resistances stay as fitted.
set_layer_rc -layer M2 -resistance 5.00690e-02 -capacitance 1.84542e-01
set_layer_rc -layer M3 -resistance 3.34502e-02 -capacitance 1.53955e-01

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* TIE* DFFL* DHL* DLL*}]
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Check that the macro pins lie on their routing tracks
# A pin between tracks has no access point, and the router then stops with
# DRT-0255 some ten minutes in, so the stage stops here instead.
set block [ord::get_db_block]
set off_track [macro_pins_off_track route]
if {$off_track > 0} {
  error "$off_track macro pins lie between routing tracks, so the macros must be placed on the track grid"
}
puts "route: every macro pin lies on its routing tracks"

# Move the clock-tree stage's hold buffers of the bus into the bus column
# The repeaters up to y 25 um, the height of the south bus stage, are padded
# (flow/bus_fence.tcl).
set bus_pad_top 25.0
centre_bus_repeaters route [fence_bus_repeaters route]
pad_bus_repeaters route $bus_pad_top
detailed_placement
check_placement -verbose

# Sum the overflows of a congestion report of the global router. The router
# writes no report when it leaves no congestion.
proc global_overflow {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report r]
  set total 0
  set regions 0
  set counted 0
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr regions
    } elseif {[regexp {comment:.*overflow:\s*(\d+)} $line -> value]} {
      incr total $value
      incr counted
    }
  }
  close $channel
  if {$counted != $regions} {
    error "$report: $regions congestion regions, but $counted overflow figures"
  }
  return $total
}

# Keep signals on M2 to M7 and clocks on M4 to M7
set clock_bottom_layer M4
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_bottom_layer-$max_routing_layer

# Derate the lower layers more than the upper ones
# Pin access crowds M2 and M3, so global routing is pushed to spend M4 to M7,
# which the stock 0.25 on every layer leaves nearly empty.
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally, the critical nets first and on low-resistance layers
# Without priority, congestion detours doubled the length of some critical
# two-pin nets and setup fell from -17 to -206 ps. An overflow that is left
# after the extra iterations stops the stage.
set route_options {-critical_nets_percentage 10 -resistance_aware}
#
# A few overflows at the pin edges are left to the detailed router, whose
# violation check at the end of this stage stands: in the release run, 5
# overflows in one column of global-routing cells behind the west request
# pins, on M4 and M6, stopped the stage after 30 extra iterations. More than
# $max_global_overflow stop it.
set max_global_overflow 20
file delete -force $pnr_dir/route_congestion.rpt
global_route -congestion_iterations 30 -congestion_report_file $pnr_dir/route_congestion.rpt -verbose \
  -allow_congestion {*}$route_options
set overflow [global_overflow $pnr_dir/route_congestion.rpt]
puts "route: $overflow overflows after global routing"
if {$overflow > $max_global_overflow} {
  error "global routing left $overflow overflows, more than $max_global_overflow"
}

# Report timing on the global routes
estimate_parasitics -global_routing
puts "route: at global route"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair slew, capacitance and fanout on the global routes
# The weakest buffer is barred, as in placement (flow/place.tcl).
set_max_fanout $max_fanout [current_design]
set_dont_use [get_lib_cells $repair_barred_buffers]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length \
  -max_utilization $max_repair_utilization
unset_dont_use [get_lib_cells $repair_barred_buffers]

# Repair setup and hold on the global routes
# Hold is repaired with scan_en free, as after the tree, so that the shift
# paths keep their margin too.
# The repair is bounded to 400 iterations. After the tree of the release
# placement (1,286 violating endpoints), 5% of them unbounded ran for over
# 15 minutes with no progress line, while 400 iterations took 419 s at four
# threads and brought the worst slack from -117.1 to -43.2 ps, ending with
# the Vt swaps of the critical paths (runs/cts-1.rst).
repair_timing -setup -setup_margin $setup_slack_margin -max_utilization $max_repair_utilization \
  -repair_tns $repair_tns_percent -max_iterations 400
# As after the tree, hold takes the kit's delay cells. At global route each
# inserted cell is routed again incrementally, and in release-1 the repair
# of 4,973 endpoints with BUFx2 ran for over 50 minutes without a pass line;
# two passes bound it here.
# Delay cells that land on setup-critical nets are moved further down their
# paths (flow/hold_guard.tcl).
# Functional paths take the hold margin, and shift paths the tree stage's
# smaller margin (flow/cts.tcl)
set scan_hold_margin 6
set scan_cells [get_lib_cells */SDFH*]
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells $hold_delay_cells]
set_disable_timing -from CLK -to SI $scan_cells
hold_repair_guarded $hold_slack_margin $setup_slack_margin $max_repair_utilization 2 $hold_guard_rounds
unset_disable_timing -from CLK -to SI $scan_cells
hold_repair_guarded $scan_hold_margin $setup_slack_margin $max_repair_utilization 2 $hold_guard_rounds
set_dont_use [get_lib_cells $hold_delay_cells]
set_case_analysis 0 [get_ports scan_en]

# Legalize the repair and route the nets that it changed
global_route -start_incremental
centre_bus_repeaters route [fence_bus_repeaters route]
pad_bus_repeaters route $bus_pad_top
detailed_placement
file delete -force $pnr_dir/route_congestion_repair.rpt
global_route -end_incremental {*}$route_options -congestion_report_file $pnr_dir/route_congestion_repair.rpt \
  -allow_congestion
set overflow [global_overflow $pnr_dir/route_congestion_repair.rpt]
puts "route: $overflow overflows after the repair's global routing"
if {$overflow > $max_global_overflow} {
  error "global routing after the repair left $overflow overflows, more than $max_global_overflow"
}
check_placement -verbose
estimate_parasitics -global_routing
puts "route: after repair at global route"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
port_buffers route

# Repair antennas on the global routes
# The ASAP7 technology LEF has no antenna rules and the kit no diode cell, so
# the repair, and its check of every global route, run only when a routing
# layer carries a rule.
set antenna_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer hasDefaultAntennaRule]} {
    lappend antenna_layers [$layer getName]
  }
}
puts "route: antenna rules on [llength $antenna_layers] routing layers"
if {[llength $antenna_layers] > 0} {
  repair_antennas -iterations 5 -jumper_only
  check_placement -verbose
}

# Route in detail
# The router stops after 40 iterations, and the repair below reroutes the
# nets of the markers left. In run release-3 the markers fell to one by
# iteration 32 and stayed one to iteration 53; iterations 41 to 50 took
# 24 minutes and changed nothing, and iteration 53 had not ended after more
# than 30 minutes when the session stopped it (runs/release-3.rst).
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
set route_end_iteration 40
set_thread_count $route_threads
detailed_route -output_drc $pnr_dir/route_drc.rpt -output_maze $pnr_dir/route_maze.log \
  -droute_end_iter $route_end_iteration -drc_report_iter_step 5 -verbose 1
set_thread_count 4

# Save the routed database before the repair, so that a failed repair can
# be taken up again from here
write_db $pnr_dir/6_route_unrepaired.odb

# Reroute the nets of any markers left: three rounds that reroute the nets
# around them, then four that also move the cell nearest to each, each
# router run taking up DRT-1231 (flow/route_repair.tcl)
source [file join [file dirname [info script]] route_repair.tcl]
set drc_report [reroute_marker_nets $pnr_dir/route_drc.rpt 3 $route_threads $route_end_iteration 1 4]

# Check antennas and connectivity on the routed wires
set antenna_violations [check_antennas -report_file $pnr_dir/route_antennas.rpt]
puts "route: $antenna_violations antenna violations after detailed routing"

# Count the router's markers
set markers [count_markers $drc_report]
puts "route: $markers router violations"

# Stop on markers or antennas left by the router. The database is then
# written under another name, so that make does not take the stage as done.
if {$markers > 0 || $antenna_violations > 0} {
  write_db $pnr_dir/6_route_markers.odb
  error "detailed routing left $markers violations and $antenna_violations antenna violations"
}
write_db $pnr_dir/6_route.odb
