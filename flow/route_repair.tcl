# Reroute the nets that the detailed router's last markers name
#
# Sourced by the route stage when detailed routing ends with markers. The
# router can settle on a few markers that its later iterations no longer
# move: run release-3 held one short between a signal net and a VDD shape
# on M3 from iteration 32 on (runs/release-3.rst). Each round
# destroys the wires of the signal nets that the markers name, so that the
# router lays them again on the routed design, and reads the markers again.
# Markers that name only supply nets have no net to reroute and stop the
# stage.

proc marker_signal_nets {report} {
  set names {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[string match "*srcs:*" $line]} {
      foreach name [regexp -all -inline {net:(\S+)} $line] {
        if {[string match net:* $name] || $name in {VDD VSS} || $name in $names} {
          continue
        }
        lappend names $name
      }
    }
  }
  close $channel
  return $names
}

proc count_markers {report} {
  set markers 0
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $channel
  return $markers
}

proc reroute_marker_nets {report rounds threads end_iteration} {
  global pnr_dir
  set block [ord::get_db_block]
  set markers [count_markers $report]
  for {set round 1} {$round <= $rounds && $markers > 0} {incr round} {
    set names [marker_signal_nets $report]
    if {[llength $names] == 0} {
      error "route repair: $markers markers name no signal net"
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "route repair: marker net $name is not in the design"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "route: repair round $round, $markers markers, rerouting [llength $names] nets: [join $names {, }]"
    set report $pnr_dir/route_drc_repair$round.rpt
    set_thread_count $threads
    detailed_route -output_drc $report -droute_end_iter $end_iteration -verbose 1
    set_thread_count 4
    set markers [count_markers $report]
    puts "route: repair round $round left $markers markers"
  }
  return $report
}
