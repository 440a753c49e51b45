# Timing ECO on the routed database

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir route_repair.tcl]

# The marker repair's move rounds (flow/route_repair.tcl) move, for each
# marker, the cell with a pin of its nets nearest to it, and reroute that
# cell's signal nets. Run release-29's ECO, and run release-30's again,
# moved the clock-tree buffer delaybuf_181_clk_sch in their first move
# round; its clock input net, delaynet_180_clk_sch, kept its wire to the
# old place, and the router stopped with DRT-0206 ("1 pin not visited").
# In this stage the move rounds leave the cells of the clock tree, those
# with a pin on a clock net, where they are.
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
      set clock 0
      foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
      if {$clock} {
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
# Router sessions
# Every detailed router run of this stage runs in an OpenROAD session of
# its own on a written database. A second router run in one session kept
# the cells where the first had seen them: in run release-30, a move round
# of the marker repair in the stage's session moved nine cells by 8 sites,
# and its router left the same 26 markers at the same places, while the
# same move in a new session on the written database ended with none.
# This stage therefore writes its database once a hold round's delay cells
# are placed and globally routed, and runs the router, and each move round
# of the marker repair, in a session of its own (ECO_ROUTE_STEP 0 routes,
# 1 to 4 move), each on the database that the one before wrote. The next
# hold round, or the rest of the stage, then goes on in a new session on
# the routed database (ECO_RESUME_DB, ECO_RESUME_ROUND).
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
if {[info exists ::env(ECO_ROUTE_STEP)]} {
  read_db $::env(ECO_ROUTE_IN)
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set step $::env(ECO_ROUTE_STEP)
  set round $::env(ECO_ROUTE_ROUND)
  if {$step == 0} {
    # Bounded to 40 iterations like the route stage, whose run release-3
    # hung in its 53rd. The router can stop with DRT-1231 on a pin without
    # an access point; the nets of the pins that it names are then rerouted
    # too, up to three times (flow/route_repair.tcl).
    set report $pnr_dir/eco_drc.rpt
    detailed_route_retry $report $route_threads 40 $pnr_dir/eco_route.log
  } else {
    # One move round of the marker repair (flow/route_repair.tcl): the
    # cell next to each marker moves by 8 sites east in step 1, 8 west in
    # step 2, 16 east in step 3 and 16 west in step 4, and only the nets
    # that the markers name and those of the moved cells are rerouted. In
    # run release-30 the router left 26 markers at the same places from its
    # iteration 3 to 40, and rerouting the 18 nets that they name, or every
    # signal net of the cells within 2 um of them (1,328 nets), left the
    # same 26. A move round that also rerouted every net within 6 um
    # (6,685 nets) stood at 105 markers after 12 iterations.
    set report [reroute_marker_nets $::env(ECO_ROUTE_REPORT) 1 $route_threads 40 [expr {$step + 1}] $step eco_$round]
  }
  write_db $::env(ECO_ROUTE_OUT)
  puts "eco_route: [count_markers $report] markers in $report"
  exit 0
}

# Run this script in a new session with the given environment. The lines
# of the stage's own report in its log are copied to this one, and its log
# is returned.
proc eco_session {name settings} {
  set log $::pnr_dir/eco_session_$name.log
  dict for {key value} $settings {
    set ::env($key) $value
  }
  set status [catch {exec openroad -no_init -exit -threads 4 [file join $::flow_dir eco.tcl] > $log 2>@1} message]
  dict for {key value} $settings {
    unset ::env($key)
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  foreach line [split $text \n] {
    if {[regexp {^(eco|route|eco_route): } $line]} {
      puts $line
    }
  }
  if {$status} {
    error "the session $name stopped ($message), see $log"
  }
  return $text
}

# Route the placed database of a hold round in a new session, repair the
# markers left in up to four move rounds, each in a new session, and
# return the routed database
proc eco_route_sessions {round placed} {
  set db $::pnr_dir/7_eco_routed_$round.odb
  set text [eco_session route_$round [dict create ECO_ROUTE_STEP 0 ECO_ROUTE_ROUND $round \
    ECO_ROUTE_IN $placed ECO_ROUTE_OUT $db]]
  if {![regexp {eco_route: (\d+) markers in (\S+)} $text -> markers report]} {
    error "the router session of round $round reported no marker count"
  }
  if {$markers > 0} {
    puts "eco: round $round, $markers router violations before the marker repair"
  }
  for {set step 1} {$step <= 4 && $markers > 0} {incr step} {
    set out $::pnr_dir/7_eco_repair_${round}_$step.odb
    set text [eco_session repair_${round}_$step [dict create ECO_ROUTE_STEP $step ECO_ROUTE_ROUND $round \
      ECO_ROUTE_IN $db ECO_ROUTE_OUT $out ECO_ROUTE_REPORT $report]]
    if {![regexp {eco_route: (\d+) markers in (\S+)} $text -> markers report]} {
      error "the repair session $step of round $round reported no marker count"
    }
    set db $out
  }
  if {$markers > 0} {
    error "the ECO route of round $round left $markers violations after the marker repair"
  }
  return $db
}

read_corner_libs
set resume [info exists ::env(ECO_RESUME_DB)]
if {$resume} {
  read_db $::env(ECO_RESUME_DB)
} else {
  read_db $pnr_dir/6_route.odb
}
set ::clock_tree_built 1
read_constraints
set_case_analysis 0 [get_ports scan_en]

set block [ord::get_db_block]

# Time the routed wires with extracted parasitics
# The extraction runs on a written database in a session of its own
# (flow/eco_extract.tcl), since extract_parasitics drops the router's
# patches from the wires in memory, and this stage writes its database.
proc extract_and_read {db spef} {
  set ::env(ECO_EXTRACT_DB) $db
  set ::env(ECO_EXTRACT_SPEF) $spef
  file delete -force $spef
  exec openroad -no_init -exit -threads 4 [file join $::flow_dir eco_extract.tcl] \
    > $::pnr_dir/eco_extract.log 2>@1
  if {![file exists $spef]} {
    error "the extraction of $db wrote no $spef, see $::pnr_dir/eco_extract.log"
  }
  foreach corner $::timing_corners {
    read_spef -corner $corner $spef
  }
}

proc report_eco {label} {
  foreach corner $::timing_corners {
    set setup [get_property [lindex [find_timing_paths -scenes $corner -path_delay max -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -scenes $corner -path_delay min -sort_by_slack] 0] slack]
    set failing [llength [find_timing_paths -scenes $corner -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]]
    puts [format "eco: %-22s %-7s setup WNS %7.1f ps (%d endpoints), hold WNS %6.1f ps" \
      $label $corner $setup $failing $hold]
  }
}

if {!$resume} {
  extract_and_read $pnr_dir/6_route.odb $pnr_dir/eco_routed.spef
  report_eco "routed, extracted"
}

# Swap the cells of failing setup paths to SLVT
# A Vt swap keeps the footprint and the pins, so no wire changes and the
# extracted parasitics stay valid. repair_timing cannot run here: it rebuilds
# nets from global routes that the router has left behind (RSZ-0074), and
# crashed when it removed buffers (runs/route-2.rst).
proc slvt_twin {master} {
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

if {!$resume} {
  set swapped 0
  for {set round 1} {$round <= $eco_vt_rounds} {incr round} {
    set candidates [dict create]
    foreach path [find_timing_paths -scenes slow -path_delay max -group_path_count $eco_vt_paths \
        -endpoint_path_count 1 -slack_max $eco_setup_margin] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [clock_cell $inst]} {
          continue
        }
        set twin [slvt_twin [[$inst getMaster] getName]]
        if {$twin ne ""} {
          dict set candidates [$inst getName] $twin
        }
      }
    }
    if {[dict size $candidates] == 0} {
      break
    }
    dict for {name twin} $candidates {
      replace_cell [get_cells $name] $twin
    }
    incr swapped [dict size $candidates]
    report_eco "Vt swap round $round"
  }
  puts "eco: $swapped cells swapped to SLVT"
}

# Swap the drivers of nets over the slew limit to SLVT
# In run eco-5 the 9 pins over the 320 ps limit at SS were the sinks of one
# net, net17718, 20 sinks over 61 um behind an LVT BUFx2 (fanout17740);
# its SLVT twin took the worst of them from 343.4 to 314.4 ps on the same
# parasitics (scratch, runs/eco-5.rst). A swap keeps the wires, as above.
# The pins come from report_check_types, whose every line is read: a line
# that is neither a header nor a violation stops the stage.
proc slew_violators {corner} {
  tee -quiet -variable text [list report_check_types -max_slew -violators -corner $corner]
  return [slew_report_pins $text]
}

proc slew_report_pins {text} {
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*Slew*Slack" $line] ||
        [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      error "eco: unread line of the slew report: $line"
    }
    lappend pins $pin
  }
  return $pins
}

proc swap_slew_drivers {corners} {
  set block [ord::get_db_block]
  set swapped {}
  foreach corner $corners {
    foreach name [slew_violators $corner] {
      set pin [get_pins $name]
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [clock_cell $inst] || [$inst getName] in $swapped} {
          continue
        }
        set twin [slvt_twin [[$inst getMaster] getName]]
        if {$twin ne ""} {
          replace_cell [get_cells [$inst getName]] $twin
          lappend swapped [$inst getName]
        }
      }
    }
  }
  return $swapped
}

if {!$resume} {
  set slew_swapped [swap_slew_drivers $timing_corners]
  set slew_left 0
  foreach corner $timing_corners {
    incr slew_left [llength [slew_violators $corner]]
  }
  puts "eco: [llength $slew_swapped] drivers of nets over the slew limit swapped to SLVT\
    ([join [lrange $slew_swapped 0 9] {, }]), $slew_left pins over the limit after"
  if {[llength $slew_swapped] > 0} {
    report_eco "slew swap"
  }
}

# Upsize the drivers of nets still over the slew limit
# In trial R1 of runs/route-3.rst, 9 pins at SS stayed over the 320 ps
# limit after the swap (up to 349.9 ps), the loads of two nets of 12 and 13
# fanout buffers whose global routes had grown longer around the derated
# band: an SLVT INVx1 and an SLVT BUFx3. A driver still over the limit
# takes the next larger drive of its own function and Vt, up to three steps,
# each judged on the same extracted wires. A larger cell changes the
# footprint, so these cells are placed again and their nets routed again
# with the first round of hold cells below.
proc larger_master {master} {
  if {![regexp {^([A-Za-z0-9]+?)x([0-9]+)f?_(ASAP7_75t_[A-Z]+)$} $master -> base size suffix]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp {^([A-Za-z0-9]+?)x([0-9]+)f?_(ASAP7_75t_[A-Z]+)$} [$candidate getName] -> other other_size other_suffix] &&
          $other eq $base && $other_suffix eq $suffix && $other_size > $size &&
          ($best eq "" || $other_size < $best_size)} {
        set best [$candidate getName]
        set best_size $other_size
      }
    }
  }
  return $best
}

set eco_resized {}
for {set step 1} {$step <= 3 && !$resume} {incr step} {
  set changed {}
  foreach corner $timing_corners {
    foreach name [slew_violators $corner] {
      foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [clock_cell $inst] || [$inst getName] in $changed} {
          continue
        }
        set bigger [larger_master [[$inst getMaster] getName]]
        if {$bigger ne ""} {
          replace_cell [get_cells [$inst getName]] $bigger
          lappend changed [$inst getName]
          if {[$inst getName] ni $eco_resized} {
            lappend eco_resized [$inst getName]
          }
        }
      }
    }
  }
  if {[llength $changed] == 0} {
    break
  }
}
if {!$resume} {
  set slew_left 0
  foreach corner $timing_corners {
    incr slew_left [llength [slew_violators $corner]]
  }
  puts "eco: [llength $eco_resized] drivers of nets over the slew limit upsized\
    ([join [lrange $eco_resized 0 9] {, }]), $slew_left pins over the limit after"
  if {[llength $eco_resized] > 0} {
    report_eco "slew upsizing"
  }
}

# Keep the swapped database
if {!$resume} {
  write_db $pnr_dir/7_eco.odb
}

# Move late or early port registers to a leaf nearer the ports' mean
# Sign-off holds every register on a port path within 5% of the period of
# the mean clock arrival of all the clock's registers, at every corner. In trial R1 of
# runs/route-3.rst the reset synchronizer of clk_sch stood 59.3 ps after
# that mean at SS (limit 55.6): its leaf buffer hangs at the far end of a
# 229 um trunk net, and the tree stage's estimate already had it there
# (411.9 ps at SS against 411.6 ps extracted). A port register further than
# the limit less a margin from the mean is moved to another leaf clock net
# of the same gate (the nearest clock gate up its tree, or none) whose
# registers arrive nearest the mean, within a reach of the register; the
# two leaf nets are routed again with the first hold round. The reach
# stops at 60 um: the estimate is the new leaf's registers' arrival, without
# the wire to the moved register, and in run release-31 a late register
# moved within 90 um, u_queue.g_entry[71].bank[2] (50.6 ps after the mean
# at SS, its new leaf's registers 40.0 ps), ended 70.2 ps after it at
# sign-off with a clock slew of 61.1 ps at TT, over both limits. The two
# early registers moved within 60 um ended nearer the mean than estimated.
set port_skew_share 0.05
set port_skew_margin 15
set port_leaf_reach {30 60}

proc clock_gate_key {pin} {
  # The nearest clock gate up the tree from a register's clock pin
  set net [$pin getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return root
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return root
    }
    set net [$input getNet]
  }
  return root
}

proc register_clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# The signed distance of latencies {corner ps} from the means {corner ps},
# at the corner where it is largest
proc offset_from_mean {times means} {
  set offset 0.0
  dict for {corner time} $times {
    if {[dict exists $means $corner] && abs($time - [dict get $means $corner]) > abs($offset)} {
      set offset [expr {$time - [dict get $means $corner]}]
    }
  }
  return $offset
}

proc move_port_registers {} {
  global block port_skew_share port_skew_margin port_leaf_reach
  set dbu [$block getDbUnitsPerMicron]
  set moved_nets {}
  set clock_ports {}
  foreach clock [get_clocks *] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  # Registers on port paths: through logic from an input to a register's
  # D or SI pin, or from a register to an output, walked on the netlist.
  # The port under case analysis (scan_en) is left out, as the functional
  # mode leaves it; the scan data ports stay in, since the functional mode
  # still times scan_in to the first SI pin of each chain and the last
  # register of each chain to scan_out, and so counts those registers
  # among the port registers whose clock arrivals are held to the mean.
  set registers [dict create]
  set seen [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports ||
        [$bterm getName] eq "scan_en"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend queue [list forward $net]
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      lappend queue [list backward $net]
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item way net
    if {[dict exists $seen "$way [$net getName]"]} {
      continue
    }
    dict set seen "$way [$net getName]" 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      set sequential [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]
      if {$way eq "forward" && [$iterm isInputSignal]} {
        if {$sequential} {
          if {[[$iterm getMTerm] getName] in {D SI}} {
            dict set registers [$inst getName] 1
          }
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [list forward [$out getNet]]
          }
        }
      } elseif {$way eq "backward" && [$iterm isOutputSignal]} {
        if {$sequential} {
          dict set registers [$inst getName] 1
          continue
        }
        foreach in [$inst getITerms] {
          if {[$in isInputSignal] && [$in getNet] ne "NULL" && [[$in getNet] getSigType] eq "SIGNAL"} {
            lappend queue [list backward [$in getNet]]
          }
        }
      }
    }
  }
  # Clock arrivals as sign-off counts them for its port skew ('signoff
  # help timing'; the helpers of the file that the SDC sources for its port
  # budgets): each register's latency is midway between its early and late
  # arrival at each corner, and the mean is that of every register of the
  # clock, macros aside, not of the port registers alone. In run release-30
  # the late arrivals of the port registers alone put the mean at 432.2 ps
  # at SS where sign-off's was 419.9 ps, and read the early chain end
  # u_size_pred.stage3_data[115] 26 ps later than sign-off did.
  set macros [::clock_arrival::macros]
  set all [::clock_arrival::latencies $macros]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set limit [expr {$port_skew_share * [get_property $clock period]}]
    if {![dict exists $all $name]} {
      continue
    }
    # {register clock pin name {corner ps}} and {corner ps}
    set latency [dict create]
    set sums [dict create]
    set counts [dict create]
    dict for {pin corners} [dict get $all $name] {
      set ps [dict map {corner time} $corners {sta::time_sta_ui $time}]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      dict set latency [[$iterm getInst] getName] $ps
      dict for {corner time} $ps {
        dict incr counts $corner
        dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
      }
    }
    set means [dict map {corner sum} $sums {expr {$sum / [dict get $counts $corner]}}]
    set rows {}
    foreach reg [dict keys $registers] {
      set inst [$block findInst $reg]
      if {$inst eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set ck [register_clock_pin $inst]
      if {$ck eq "" || ![dict exists $latency [$inst getName]]} {
        continue
      }
      lappend rows [list $inst $ck [offset_from_mean [dict get $latency [$inst getName]] $means]]
    }
    if {[llength $rows] == 0} {
      continue
    }
    set worst 0.0
    foreach row $rows {
      set worst [expr {max($worst, abs([lindex $row 2]))}]
    }
    puts [format "eco: %s, %d port registers, mean arrival of its %d registers %s, worst port register %.1f ps from it (limit %.1f)" \
      $name [llength $rows] [dict size $latency] \
      [join [lmap {corner time} $means {format "%.1f ps at %s" $time $corner}] ", "] $worst $limit]
    foreach row $rows {
      lassign $row inst ck offset
      if {abs($offset) <= $limit - $port_skew_margin} {
        continue
      }
      # Candidate leaves: clock nets that drive register clock pins of the
      # same gate within reach
      set key [clock_gate_key $ck]
      lassign [$ck getAvgXY] ok x y
      set best ""
      set best_gap [expr {abs($offset)}]
      # The reach widens in steps until a leaf qualifies
      foreach reach $port_leaf_reach {
      if {$best ne "" && $best_gap <= $limit - $port_skew_margin} {
        break
      }
      foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || $net eq [$ck getNet]} {
          continue
        }
        set sinks {}
        set near 0
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
          }
          if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]] ||
              ![dict exists $latency [[$iterm getInst] getName]]} {
            set sinks {}
            break
          }
          lappend sinks $iterm
          lassign [$iterm getAvgXY] ok2 x2 y2
          if {abs($x2 - $x) + abs($y2 - $y) <= $reach * $dbu} {
            set near 1
          }
        }
        if {$driver eq "" || [llength $sinks] == 0 || !$near || [clock_gate_key [lindex $sinks 0]] ne $key} {
          continue
        }
        # The leaf's registers' mean latency at each corner
        set leaf [dict create]
        foreach sink $sinks {
          dict for {corner time} [dict get $latency [[$sink getInst] getName]] {
            dict set leaf $corner [expr {([dict exists $leaf $corner] ? [dict get $leaf $corner] : 0.0) + $time / [llength $sinks]}]
          }
        }
        set gap [expr {abs([offset_from_mean $leaf $means])}]
        if {$gap < $best_gap} {
          set best $net
          set best_gap $gap
        }
      }
      }
      if {$best eq "" || $best_gap > $limit - $port_skew_margin} {
        puts [format "eco: %s stays %.1f ps from the mean: no leaf of its gate within %d um arrives nearer" \
          [$inst getName] $offset [lindex $port_leaf_reach end]]
        continue
      }
      set old [$ck getNet]
      $ck disconnect
      $ck connect $best
      foreach net [list $old $best] {
        if {$net ni $moved_nets} {
          lappend moved_nets $net
        }
      }
      puts [format "eco: %s moved from %s to %s, %.1f ps from the mean before, its new leaf's registers %.1f, within %d um" \
        [$inst getName] [$old getName] [$best getName] $offset $best_gap $reach]
    }
  }
  # A leaf buffer left without a register stays where it is, as a dummy
  # load of its trunk net like those of the tree builder, with its output
  # unconnected: taking it out reroutes the trunk net, which in a trial on
  # R1 moved the arrivals under clknet_2_2_0_clk_sch_regs by up to 34 ps
  # and left -45.9 ps of hold at FF after the round (runs/route-3.rst).
  set kept {}
  foreach net $moved_nets {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || [llength [$net getBTerms]] > 0} {
      lappend kept $net
      continue
    }
    puts "eco: [[$driver getInst] getName] drives no register after the moves and stays as a dummy load"
    $driver disconnect
    odb::dbNet_destroy $net
  }
  return $kept
}

# Delay the endpoints that still miss hold
# In rounds (at most three): each round puts a chain of delay cells in front of every data
# pin under the hold margin, places the new cells with the rest locked,
# routes only their nets again and extracts the whole block anew. Hold is
# checked with scan_en free, as in the repair stages, so that the shift
# paths are covered too.
#
# One BUFx2 an endpoint, as this stage first put in, gives some 12 ps at
# FF. In trial R1 of runs/route-3.rst the routed extraction read -41.0 ps
# of hold at FF on the bank_open registers, whose leaf clock buffer sits
# behind a 229 um trunk net, and 131 such cells left -31.1 ps. Each chain
# is therefore sized to the endpoint's own miss: the cells come from the
# kit's delay cells, each with its delay at FF and SS estimated from the
# Liberty tables (10 ps input slew, 0.72 fF load), the smallest that covers
# what is left at FF first, while the SS estimates of the chain stay inside
# the endpoint's setup slack less the ECO's setup margin. After each cell
# the endpoint is timed again, with the new nets unextracted, and the chain
# ends once the endpoint meets the hold margin at every corner.
set eco_hold_cells {
  HB1xp67_ASAP7_75t_L 12.5 22.1
  HB2xp67_ASAP7_75t_L 18.2 32.3
  HB3xp67_ASAP7_75t_L 24.5 43.6
  HB4xp67_ASAP7_75t_L 31.6 56.1
}
set eco_hold_chain_max 4
# Shift paths (the SI pins of the scan flops) take the smaller margin of the
# tree and route stages (flow/cts.tcl, flow/route.tcl), functional paths the
# ECO's margin. At the ECO's margin for both, run release-29 found 190
# endpoints under it on the extracted routed database, 170 of them SI pins
# between 0 and 8 ps that the route stage had left above its 6 ps; their
# 190 delay cells left 89 router markers. At 6 ps, 40 SI pins and 15
# functional pins stood under their margins on the same database
# (runs/release-30.rst).
set eco_scan_hold_margin 6
# In trial R1, a second round of 10 cells left one endpoint at +4.0 ps at FF
# under the 8 ps margin, so a third round may run.
set eco_hold_rounds 3

proc endpoint_slack {name delay} {
  set worst ""
  foreach corner $::timing_corners {
    set path [lindex [find_timing_paths -scenes $corner -path_delay $delay -to [get_pins $name]] 0]
    if {$path eq ""} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The hold margin of an endpoint: the shift margin on a scan flop's SI pin
proc hold_margin_of {name} {
  if {[string match */SI $name]} {
    return $::eco_scan_hold_margin
  }
  return $::eco_hold_margin
}

# The endpoints under their hold margins at any corner
proc hold_pins_under {} {
  set margin [expr {max($::eco_hold_margin, $::eco_scan_hold_margin)}]
  set pins {}
  foreach corner $::timing_corners {
    foreach path [find_timing_paths -scenes $corner -path_delay min -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {![get_property $pin is_port] && $name ni $pins &&
          [get_property $path slack] < [hold_margin_of $name]} {
        lappend pins $name
      }
    }
  }
  return $pins
}

# Choose the next delay cell of an endpoint's chain, or none when the chain
# would take the setup slack under the margin
proc next_hold_cell {need setup_room} {
  set choice ""
  foreach {cell fast slow} $::eco_hold_cells {
    if {$slow > $setup_room} {
      break
    }
    set choice $cell
    if {$fast >= $need} {
      break
    }
  }
  return $choice
}

proc eco_hold_round {round} {
  global block eco_hold_margin eco_setup_margin eco_hold_chain_max pnr_dir flow_dir
  global min_routing_layer max_routing_layer routing_layer_adjustments
  set hold_pins [hold_pins_under]
  set scan_pins [llength [lsearch -all $hold_pins */SI]]
  puts "eco: round $round, [llength $hold_pins] endpoints under their hold margins\
    ([expr {[llength $hold_pins] - $scan_pins}] under $eco_hold_margin ps, $scan_pins SI pins under $::eco_scan_hold_margin ps)"
  # The cells that the slew step upsized are placed and routed with the
  # first round
  set resized $::eco_resized
  set ::eco_resized {}
  if {[llength $hold_pins] == 0 && [llength $resized] == 0 && $round > 1} {
    return 0
  }

  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  foreach {layer adjustment} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  # The port registers are moved in the first round, so that their clock
  # nets are routed with its cells
  set clock_nets {}
  if {$round == 1} {
    set clock_nets [move_port_registers]
  }
  # insert_buffer appends a number to the names it is given, so the new
  # cells are found by comparison with the cells before.
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set index 0
  set short 0
  set stopped 0
  foreach name $hold_pins {
    set cells 0
    while {1} {
      set hold [endpoint_slack $name min]
      set setup [endpoint_slack $name max]
      set margin [hold_margin_of $name]
      if {$hold eq "" || $hold >= $margin} {
        break
      }
      if {$cells >= $eco_hold_chain_max} {
        incr short
        break
      }
      set cell [next_hold_cell [expr {$margin - $hold}] [expr {$setup - $eco_setup_margin}]]
      if {$cell eq ""} {
        incr stopped
        break
      }
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
        -buffer_name eco_hold_${round}_$index -net_name eco_hold_net_${round}_$index
      incr index
      incr cells
    }
  }
  puts "eco: round $round, $index delay cells; $short endpoints still under the margin after\
    $eco_hold_chain_max cells, $stopped held back by their setup slack"

  set added {}
  set touched [dict create]
  foreach name $resized {
    dict unset before $name
  }
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    lappend added $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net $clock_nets {
    dict set touched [$net getName] $net
  }
  if {[llength $added] == 0 && [llength $clock_nets] == 0} {
    global_route -end_incremental
    return 0
  }

  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  # The new delay cells are legalized with two free sites on each side, so
  # that their pins have room for the router's access among the locked
  # cells. In run release-29, the 40 of the router's 89 markers that lay
  # outside the bus column stood around the new delay cells.
  set delay_cells [lsearch -all -inline [lmap inst $added {$inst getName}] eco_hold_*]
  if {[llength $delay_cells] > 0} {
    set_placement_padding -instances [get_cells $delay_cells] -left 2 -right 2
  }
  remove_fillers
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  # Route the touched nets again
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # Route the round in sessions of its own, then go on in a new session on
  # the routed database (see Router sessions above)
  global_route -end_incremental -congestion_report_file $pnr_dir/eco_congestion.rpt
  write_db $pnr_dir/7_eco_placed_$round.odb
  puts "eco: round $round, [expr {[llength $added] - [llength $resized]}] delay cells added,\
    [llength $resized] upsized cells placed and [llength $clock_nets] clock nets changed"
  set routed [eco_route_sessions $round $pnr_dir/7_eco_placed_$round.odb]
  puts "eco: round $round routed with no router violation; the stage goes on in a new session"
  eco_session resume_$round [dict create ECO_RESUME_DB $routed ECO_RESUME_ROUND $round]
  exit 0
}

# The end of a hold round, on its routed database
proc eco_round_end {round} {
  global pnr_dir
  write_db $pnr_dir/7_eco.odb
  extract_and_read $pnr_dir/7_eco.odb $pnr_dir/eco_final.spef
  report_eco "hold round $round"
}

unset_case_analysis [get_ports scan_en]
set eco_hold_masters [lmap {cell fast slow} $eco_hold_cells {set cell}]
unset_dont_use [get_lib_cells $eco_hold_masters]
set first_round 1
if {$resume} {
  eco_round_end $::env(ECO_RESUME_ROUND)
  set first_round [expr {$::env(ECO_RESUME_ROUND) + 1}]
}
for {set round $first_round} {$round <= $eco_hold_rounds} {incr round} {
  if {[eco_hold_round $round] == 0} {
    break
  }
}
set left [llength [hold_pins_under]]
puts "eco: $left endpoints under their hold margins after the hold rounds"
set_dont_use [get_lib_cells $eco_hold_masters]
set_case_analysis 0 [get_ports scan_en]

report_eco "after the ECO"
report_check_types -max_slew -max_capacitance -max_fanout -violators
port_buffers eco
set slvt_pct [report_summary eco]

write_db $pnr_dir/7_eco.odb

if {$slvt_pct > $slvt_limit_pct} {
  error [format "SLVT share %.1f %% is over the limit of %.0f %%" $slvt_pct $slvt_limit_pct]
}
