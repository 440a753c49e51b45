# Reroute the nets that the detailed router's last markers name
#
# Sourced by the route stage when detailed routing ends with markers. The
# router can settle on a few markers that its later iterations no longer
# move: run release-3 held one short between a signal net and a VDD shape
# on M3 from iteration 32 on (runs/release-3.rst). Each round
# destroys the wires of the signal nets that the markers name, and from the
# second round on those of the cells around the markers too, so that the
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

# The boxes of a marker report: {layer x0 y0 x1 y1} in um
proc marker_boxes {report} {
  set boxes {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
        -> x0 y0 x1 y1 layer]} {
      lappend boxes [list $layer $x0 $y0 $x1 $y1]
    } elseif {[string match "*bbox*" $line]} {
      close $channel
      error "route repair: unread marker box in $report: $line"
    }
  }
  close $channel
  return $boxes
}

# The signal nets of the cells within reach um of any marker box
proc nets_near_markers {boxes reach} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set names {}
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    set left [expr {round(($x0 - $reach) * $units)}]
    set bottom [expr {round(($y0 - $reach) * $units)}]
    set right [expr {round(($x1 + $reach) * $units)}]
    set top [expr {round(($y1 + $reach) * $units)}]
    foreach inst [$block getInsts] {
      set bbox [$inst getBBox]
      if {[$bbox xMax] < $left || [$bbox xMin] > $right || [$bbox yMax] < $bottom || [$bbox yMin] > $top} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
          continue
        }
        if {[$net getName] ni $names} {
          lappend names [$net getName]
        }
      }
    }
  }
  return $names
}

# Reroute the nets of the markers, in up to $rounds rounds. The first round
# reroutes the nets that the markers name; each later round also reroutes
# every signal net of the cells within 2 um more of a marker, so that the
# router may take other tracks around it. In run release-4 the one marker
# left, a short of _043459_ to a VDD via stack on M3 between its two pins,
# came back when the net alone was rerouted (runs/release-4.rst). A repair
# taken up by hand may start at a later round.
proc reroute_marker_nets {report rounds threads end_iteration {first_round 1}} {
  global pnr_dir
  set block [ord::get_db_block]
  set markers [count_markers $report]
  for {set round $first_round} {$round <= $rounds && $markers > 0} {incr round} {
    set names [marker_signal_nets $report]
    if {[llength $names] == 0} {
      error "route repair: $markers markers name no signal net"
    }
    set reach [expr {2.0 * ($round - 1)}]
    if {$reach > 0} {
      foreach name [nets_near_markers [marker_boxes $report] $reach] {
        if {$name ni $names} {
          lappend names $name
        }
      }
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
    puts "route: repair round $round, $markers markers, rerouting [llength $names] nets within\
      $reach um: [join [lrange $names 0 9] {, }][expr {[llength $names] > 10 ? " ..." : ""}]"
    set report $pnr_dir/route_drc_repair$round.rpt
    set_thread_count $threads
    detailed_route -output_drc $report -droute_end_iter $end_iteration -verbose 1
    set_thread_count 4
    set markers [count_markers $report]
    puts "route: repair round $round left $markers markers"
  }
  return $report
}
