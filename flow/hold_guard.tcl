# Hold repair that keeps its delay cells off setup-critical nets
#
# repair_timing -hold puts a delay cell where it fixes the most endpoints at
# once, which can be the net of an input port or a shared gate that also
# starts setup-critical paths. In the global-route repair of run
# release-3's clock-tree database (run grt-diag, runs/release-4.rst), the
# hold of u_issue.head_valid (-3.6 ps at FF, two gates behind cmd_ready) was
# fixed by an HB4xp67 at the output of cmd_ready's port buffer. That net also
# feeds the 96 u_issue.cmd_data registers, whose setup slack went from
# +23.0 ps to -120.6 ps at SS: the cell adds 126 ps there. With this guard
# (run grt-guard) setup ended that step at -79.2 ps instead of -126.3 ps.
#
# hold_repair_guarded runs the repair, then takes out each delay cell that it
# added whose output lies on a path with less setup slack than the margin,
# marks the net that the cell was inserted on as don't-touch, and repairs
# hold again, so the repair has to fix those endpoints further down their
# own paths. The repair runs $rounds times at most; the cells of the last
# run stay, and the don't-touch marks are cleared at the end.
#
# A closed net's own loads that miss hold but have setup room, such as a
# scan input on a setup-critical register's output, would then have no
# place left for a delay cell: in run release-8 u_queue.alloc_index[6] fed
# the scan input of u_queue.g_entry[77].row_hit (setup slack 907 ps) and
# setup-critical logic; its net was closed after the first round, and that
# scan input stayed at -11.3 ps of hold after the tree and -18.8 ps at
# global route. Before a net is closed, each such load gets a buffer of its
# own (hold_split_loads), whose output net stays open to the repair.

# Give each load pin of the net that misses hold by the margin, and whose
# setup slack is at least $hold_split_setup_room ps over the setup margin
# (room for the buffer and the delay cells that the repair adds behind it),
# a buffer of its own; return the number of buffers
proc hold_split_loads {net hold_margin setup_margin} {
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {[string is double -strict $hold] && $hold < $hold_margin
        && (![string is double -strict $setup] || $setup >= $setup_margin + $::hold_split_setup_room)} {
      lappend loads $pin
    }
  }
  foreach pin $loads {
    set index [incr ::hold_split_index]
    insert_buffer -buffer_cell $::hold_split_cell -load_pins $pin \
      -buffer_name hold_split_$index -net_name hold_split_net_$index
    puts "hold guard: [get_full_name $pin] (hold [format %.1f [get_property $pin slack_min]] ps)\
      split off [get_full_name $net] by hold_split_$index"
  }
  return [llength $loads]
}
set hold_split_index 0
set hold_split_cell BUFx2_ASAP7_75t_L
set hold_split_setup_room 100

proc hold_new_instances {before} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  return $added
}

proc hold_instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# The worst setup slack of the paths through an instance's output, in ps
proc hold_cell_setup_slack {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      return [get_property $pin slack_max]
    }
  }
  error "hold guard: [$inst getName] has no output pin"
}

# The driver of the net on the input side of a one-input cell: an instance
# pin or a port, by name, since the net itself may take the output net's
# name when the cell is taken out
proc hold_cell_input_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        return [list pin [[$other getInst] getName]/[[$other getMTerm] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    error "hold guard: the input net of [$inst getName] has no driver"
  }
  error "hold guard: [$inst getName] has no input pin"
}

proc hold_driver_net {driver} {
  lassign $driver kind name
  if {$kind eq "pin"} {
    return [get_nets -of_objects [get_pins $name]]
  }
  return [get_nets -of_objects [get_ports $name]]
}

# Repeat the hold repair until hold clears the margin, a pass adds no cell,
# or $max_passes passes have run
# One call of repair_timing -hold counts its -max_passes in endpoint visits,
# so with thousands of failing endpoints it makes a single pass: the tree
# stage of release-10 ended at -20.3 ps at FF, and one more call on that
# database took hold to +6.4 ps with 275 cells and no setup change.
proc hold_repair_passes {hold_margin max_utilization max_passes} {
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set cells [llength [[ord::get_db_block] getInsts]]
    repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization \
      -max_passes $max_passes -verbose
    set added [expr {[llength [[ord::get_db_block] getInsts]] - $cells}]
    set worst [sta::worst_slack -min]
    puts [format "hold guard: pass %d, %d cells added, worst hold %.1f ps" $pass $added $worst]
    if {$added == 0 || $worst >= $hold_margin} {
      break
    }
  }
}

proc hold_repair_guarded {hold_margin setup_margin max_utilization max_passes rounds} {
  set guarded {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set before [hold_instance_names]
    hold_repair_passes $hold_margin $max_utilization $max_passes
    set added [hold_new_instances $before]
    set critical {}
    set drivers {}
    foreach inst $added {
      set slack [hold_cell_setup_slack $inst]
      if {[string is double -strict $slack] && $slack < $setup_margin} {
        lappend critical [$inst getName]
        set driver [hold_cell_input_driver $inst]
        if {$driver ni $drivers} {
          lappend drivers $driver
        }
      }
    }
    puts "hold guard: round $round, [llength $added] cells added,\
      [llength $critical] on paths under $setup_margin ps of setup slack"
    if {[llength $critical] == 0 || $round == $rounds} {
      break
    }
    # A driver that is itself a cell to take out leaves with it; the first
    # kept driver upstream is the one recorded for that chain.
    set kept {}
    foreach driver $drivers {
      lassign $driver kind name
      if {$kind eq "pin" && [lindex [split $name /] 0] in $critical} {
        continue
      }
      lappend kept $driver
    }
    set drivers $kept
    # remove_buffers with no instance strips every buffer of the design, the
    # clock tree too, so the names are checked first
    if {[llength [get_cells $critical]] != [llength $critical]} {
      error "hold guard: found [llength [get_cells $critical]] of the [llength $critical] cells to take out"
    }
    remove_buffers {*}$critical
    set names {}
    set split 0
    foreach driver $drivers {
      set net [hold_driver_net $driver]
      incr split [hold_split_loads $net $hold_margin $setup_margin]
      set_dont_touch $net
      lappend guarded $net
      lappend names [get_full_name $net]
    }
    puts "hold guard: took out [llength $critical] cells and closed [llength $names] nets to\
      the repair: [join [lrange $names 0 9] {, }][expr {[llength $names] > 10 ? " ..." : ""}];\
      $split loads split off them"
  }
  foreach net $guarded {
    unset_dont_touch $net
  }
  return [llength $guarded]
}
