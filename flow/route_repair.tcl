# Reroute the nets that the detailed router's last markers name
#
# Sourced by the route stage when detailed routing ends with markers, and
# by the ECO stage for its router run. The router can settle on a few
# markers that its later iterations no longer move: run release-3 held one
# short between a signal net and a VDD shape on M3 from iteration 32 on
# (runs/release-3.rst). Each round destroys the wires of the signal nets
# that the markers name, from the second round on those of the cells
# around the markers too, and in the last rounds it moves a cell next to
# each marker, so that the router lays them again on the routed design;
# then it reads the markers again. Markers that name only supply nets have
# no net to reroute and stop the stage.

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

# Destroy the wires of the named nets
proc destroy_net_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route repair: net $name is not in the design"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# The instance with a pin of the given nets nearest to a marker box, other
# than a macro or a fixed cell
proc nearest_marker_instance {box names} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign $box layer x0 y0 x1 y1
  set cx [expr {($x0 + $x1) / 2.0 * $units}]
  set cy [expr {($y0 + $y1) / 2.0 * $units}]
  set best NULL
  set best_distance 0
  foreach name $names {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        continue
      }
      set bbox [$iterm getBBox]
      set dx [expr {max([$bbox xMin] - $cx, $cx - [$bbox xMax], 0)}]
      set dy [expr {max([$bbox yMin] - $cy, $cy - [$bbox yMax], 0)}]
      set distance [expr {hypot($dx, $dy)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  return $best
}

# Move the given instances by $sites placement sites, legalize them with
# every other cell held, and return the names of their signal nets
# A fixed stand-in of each instance's master holds its old place while the
# placer legalizes: in scratch run rr-9 on release-8's routed database,
# where the cells around u_readbus.south_data[44] stand close, the placer
# put the cell back where it stood, and the move round changed nothing; a
# placement blockage there did not keep it out either. A cell that still
# does not move stops the stage.
proc move_marker_instances {insts sites} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $insts} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set stand_ins {}
  set old {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set stand_in [odb::dbInst_create $block [$inst getMaster] route_repair_stand_in_[llength $stand_ins]]
    $stand_in setOrient [$inst getOrient]
    $stand_in setLocation $x $y
    $stand_in setPlacementStatus FIRM
    lappend stand_ins $stand_in
    lappend old [list $x $y]
    $inst setLocation [expr {$x + $sites * $site_width}] $y
  }
  detailed_placement
  foreach stand_in $stand_ins {
    odb::dbInst_destroy $stand_in
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set names {}
  foreach inst $insts place $old {
    if {[$inst getLocation] eq $place} {
      error "route repair: [$inst getName] stayed at its place"
    }
    lassign [$inst getLocation] x y
    puts "route: moved [$inst getName] to [expr {$x / double([$block getDbUnitsPerMicron])}]\
      [expr {$y / double([$block getDbUnitsPerMicron])}]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getName] ni $names} {
        lappend names [$net getName]
      }
    }
  }
  return $names
}

# The signal nets of the pins named instance/terminal
proc pin_nets {pins} {
  set block [ord::get_db_block]
  set names {}
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "route repair: pin $pin of no instance in the design"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "route repair: pin $pin is not connected"
    }
    set name [[$iterm getNet] getName]
    if {$name ni $names} {
      lappend names $name
    }
  }
  return $names
}

# Route in detail on a routed design, taking up DRT-1231
# A router run on a routed design can stop with DRT-1231, a pin without an
# access point, on a net that it was not given: in run release-4 a new
# session's router stopped so at u_queue.g_entry[73].row[5]/D. The wires of
# the nets of the pins that the log names are then destroyed too, and the
# router runs again in the same session, up to $tries times: in scratch
# run rr-1 on release-4's routed database the second run routed the
# round with no marker left (runs/scratch-6.rst). Any other error, or
# DRT-1231 without a pin in the log, stops the stage.
proc detailed_route_retry {report threads end_iteration log {tries 3}} {
  for {set try 1} {1} {incr try} {
    set_thread_count $threads
    set code [catch {tee -file $log [list detailed_route -output_drc $report \
      -droute_end_iter $end_iteration -verbose 1]} message]
    set_thread_count 4
    if {$code == 0} {
      return
    }
    if {![string match "*DRT-1231*" $message] || $try >= $tries} {
      error "detailed route stopped on try $try of $tries: $message"
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    set pins {}
    foreach {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      error "route repair: DRT-1231 without a pin in $log"
    }
    set names [pin_nets $pins]
    puts "route: DRT-1231 on try $try at [join $pins {, }]; rerouting [join $names {, }] too"
    destroy_net_wires $names
  }
}

# Reroute the nets of the markers, in up to $rounds rounds, then up to
# $move_rounds rounds that also move cells. The first round reroutes the
# nets that the markers name; each later round also every signal net of the
# cells within 2 um more of a marker, so that the router may take other
# tracks around it. In run release-4 the one marker left, a short of
# _043459_ to a VDD via stack on M3 between its two pins, came back when the
# net alone was rerouted (runs/release-4.rst), and went with the second
# round's 179 nets in scratch run rr-1. Each move round moves, for each
# marker, the cell with the pin of its nets nearest to it, by 8 sites east
# in the first such round, 8 west in the second, then 16 east and 16 west,
# and reroutes that cell's nets with the rest: moving the short's driver
# 0.432 um (8 sites) east cleared release-4's marker
# (runs/release-4/move_fix.tcl). A repair taken
# up by hand may start at a later round. A reroute round that leaves the
# same markers at the same places goes straight on to the move rounds: in
# run release-8 the first round laid net8679 again beside the same VSS via
# stack on M3, and the second round's 193 nets took 28 minutes without
# ending (runs/release-8.rst).
proc reroute_marker_nets {report rounds threads end_iteration {first_round 1} {move_rounds 2} {prefix route}} {
  global pnr_dir
  set markers [count_markers $report]
  set last [expr {$rounds + $move_rounds}]
  for {set round $first_round} {$round <= $last && $markers > 0} {incr round} {
    set names [marker_signal_nets $report]
    if {[llength $names] == 0} {
      error "route repair: $markers markers name no signal net"
    }
    set boxes [marker_boxes $report]
    set reach [expr {2.0 * (min($round, $rounds) - 1)}]
    if {$reach > 0} {
      foreach name [nets_near_markers $boxes $reach] {
        if {$name ni $names} {
          lappend names $name
        }
      }
    }
    if {$round > $rounds} {
      set insts {}
      foreach box $boxes {
        set inst [nearest_marker_instance $box [marker_signal_nets $report]]
        if {$inst ne "NULL" && $inst ni $insts} {
          lappend insts $inst
        }
      }
      if {[llength $insts] == 0} {
        error "route repair: no movable cell next to the $markers markers"
      }
      set step [expr {$round - $rounds}]
      set sites [expr {($step + 1) / 2 * ($step % 2 ? 8 : -8)}]
      foreach name [move_marker_instances $insts $sites] {
        if {$name ni $names} {
          lappend names $name
        }
      }
    }
    destroy_net_wires $names
    puts "route: repair round $round, $markers markers, rerouting [llength $names] nets within\
      $reach um: [join [lrange $names 0 9] {, }][expr {[llength $names] > 10 ? " ..." : ""}]"
    set report $pnr_dir/${prefix}_drc_repair$round.rpt
    detailed_route_retry $report $threads $end_iteration $pnr_dir/${prefix}_repair$round.log
    set markers [count_markers $report]
    puts "route: repair round $round left $markers markers"
    if {$round < $rounds && $markers > 0 && [lsort -unique [marker_boxes $report]] eq [lsort -unique $boxes]} {
      puts "route: repair round $round left the markers where they were; the move rounds follow"
      set round $rounds
    }
  }
  return $report
}
