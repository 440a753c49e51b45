# Clock tree

source [file join [file dirname [info script]] common.tcl]
read_corner_libs
read_db $pnr_dir/4_place.odb
read_constraints
set_flow_rc

set block [ord::get_db_block]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* TIE* DFFL* DHL* DLL*}]
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_repair_passes 4

# Trace a clock net back through buffers to its port
proc tree_root {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# Upsize the pick's loop registers
# Their outputs fan out to the candidate stage's drop terms across the core.
# In release-7 an SDFHx1 there drove 12.3 fF with 160 ps of slew, at the start
# of the worst path. The repair leaves flops alone, as SDF* is barred to it.
set loop_master [[ord::get_db] findMaster SDFHx4_ASAP7_75t_[vt_tag [lindex $vt_names 0]]]
set loop_registers 0
foreach inst [$block getInsts] {
  if {[regexp {^u_arbiter\.(pick_slot|pick_position)} [$inst getName]] \
    && [string match SDFHx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $loop_master
    incr loop_registers
  }
}
puts "cts: $loop_registers loop registers upsized to [$loop_master getName]"
if {$loop_registers == 0} {
  error "no loop register found to upsize"
}

set clock_ports {}
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Detach the macros' clock pins
# The tree builder would put the SRAMs on a macro tree of their own and clock
# them well before the flops, so they are hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[tree_root $net] in $clock_ports} {
      lappend macro_clocks [list $iterm $net]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clocks] macro clock pins detached"

# Cap the clock slew below the sign-off limit
# The clock wire RC is the one fitted to the extracted clock nets.
set_max_transition -clock_path $clock_slew_target [all_clocks]
configure_cts_characterization -max_slew $clock_slew_target

# Build the tree
# Non-default rules are left off, because repair_timing on a tree that has
# them stops with ODB-0445. The tree builder's dummy loads are left off too:
# release-10's tree had 724 of them on the free clock.
set clock_buffer [lindex $clock_buffers 0]_ASAP7_75t_[vt_tag [lindex $vt_names 0]]
set buffer_list [lmap buffer $clock_buffers {string cat $buffer _ASAP7_75t_ [vt_tag [lindex $vt_names 0]]}]
clock_tree_synthesis -root_buf $clock_buffer -buf_list $buffer_list \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none -dont_use_dummy_load
repair_clock_nets

# Delay buffers in front of the clock gates
# The tree builder balances the gates' branches by chains of its root buffer
# in front of the gates, on the free clock. The gates are clocked later, so
# their enables have more time (runs/tree-24.rst); the chains draw clock
# power on the free clock. No further balance buffers are added.

# Join each macro clock pin to the nearest leaf of its register tree
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr flops
    }
  }
  if {$flops > 0} {
    lappend leaves [list $inst $net [tree_root $net]]
  }
}
foreach entry $macro_clocks {
  lassign $entry iterm old_net
  set root [tree_root $old_net]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf inst net leaf_root
    if {$leaf_root ne $root} {
      continue
    }
    lassign [$inst getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the $root tree for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [to_um $best_distance]]
}

# Time the built tree with scan_en held low, as in the functional mode
set ::clock_tree_built 1
read_constraints
set_case_analysis 0 [get_ports scan_en]

# Split the leaf nets whose registers lie far apart
# A queue entry's registers are spread over the core, so a leaf of its gated
# branch spanned 64 um with ten registers, and even a BUFx24 left 109 ps of
# slew at its far pins, set by the wire (runs/cts-1.rst). Each leaf net whose
# register pins, with or without its driver, span more than $clock_leaf_span
# um (half perimeter) is cut into groups by halving at the median of its
# longer side until each group fits, and each group gets a buffer at its
# centre, driven by the old net.
proc split_groups {pins} {
  if {[llength $pins] < 2} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[to_um [expr {$dx + $dy}]] <= $::clock_leaf_span} {
    return [list $pins]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] \
    [split_groups [lrange $sorted $half end]]]
}

proc split_clock_leaves {buffer} {
  set block [ord::get_db_block]
  set nets 0
  set added 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        set driver $iterm
      }
    }
    if {$net eq "NULL"} {
      continue
    }
    # Only register and macro clock pins are grouped; buffers, clock gates
    # and the tree builder's dummy loads stay on the old net
    set pins {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set master [[$load getInst] getMaster]
      if {!([string match SDFH* [$master getName]] || [$master isBlock])} {
        continue
      }
      lassign [$load getAvgXY] found x y
      lappend pins [list "[[$load getInst] getName]/[[$load getMTerm] getName]" $x $y]
    }
    if {[llength $pins] == 0} {
      continue
    }
    set groups [split_groups $pins]
    # A single group also gets its buffer when the driver lies far from it
    if {[llength $groups] < 2} {
      lassign [$driver getAvgXY] found x y
      set xs [concat $x [lmap pin $pins {lindex $pin 1}]]
      set ys [concat $y [lmap pin $pins {lindex $pin 2}]]
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {[to_um $span] <= $::clock_leaf_span} {
        continue
      }
    }
    incr nets
    foreach group $groups {
      set xs [lmap pin $group {lindex $pin 1}]
      set ys [lmap pin $group {lindex $pin 2}]
      set x [to_um [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]]
      set y [to_um [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]]
      # get_pins is given one name at a time, since a list of escaped
      # names finds nothing
      set load_pins {}
      foreach pin $group {
        lappend load_pins {*}[get_pins [lindex $pin 0]]
      }
      if {[llength $load_pins] != [llength $group]} {
        error "cts: found [llength $load_pins] of the [llength $group] pins of a group of [$net getName]"
      }
      insert_buffer -buffer_cell $buffer -net [$net getName] \
        -load_pins $load_pins -location [list $x $y] \
        -buffer_name clkbuf_split_$added -net_name clknet_split_$added
      incr added
    }
  }
  puts "cts: $nets leaf nets over $::clock_leaf_span um split or rebuffered, $added buffers added"
}

estimate_parasitics -placement
split_clock_leaves [lindex $clock_buffer_sizes 0]_ASAP7_75t_[vt_tag [lindex $vt_names 0]]

# Upsize the clock buffers whose loads see more than the target slew
# The tree builder sizes its buffers for skew, not for slew, and left gated
# branches at up to 124 ps with the fitted clock wire (runs/rc-1.rst).
set clock_sizes [lmap buffer $clock_buffer_sizes {string cat $buffer _ASAP7_75t_ [vt_tag [lindex $vt_names 0]]}]
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set upsized 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set size [lsearch -exact $clock_sizes $master]
    if {![string match clkbuf_* [$inst getName]] || $size < 0 || $size == [llength $clock_sizes] - 1} {
      continue
    }
    set worst 0.0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          set worst [expr {max($worst, [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max])}]
        }
      }
    }
    if {$worst > $clock_slew_target} {
      replace_cell [get_cells [$inst getName]] [lindex $clock_sizes [expr {$size + 1}]]
      incr upsized
    }
  }
  puts "cts: round $round, $upsized clock buffers upsized"
  if {$upsized == 0} {
    break
  }
}

# Legalize the tree
# The reach is wider than the default of 500 sites, which left three
# issue-stage flops unplaced in run release-23.
estimate_parasitics -placement
detailed_placement -max_displacement {2000 200}
estimate_parasitics -placement
puts "cts: after the tree"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Report insertion delay and skew of each clock at its register pins
set clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    lappend clock_pins [get_pins "[$inst getName]/CLK"]
  }
}
foreach entry $macro_clocks {
  set iterm [lindex $entry 0]
  lappend clock_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
foreach clock {clk_sch clk_dp} {
  set arrivals {}
  foreach pin $clock_pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq $clock} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "cts: %-8s %6d register pins, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
    $clock [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

report_clock_slew cts $clock_pins

# Reorder the scan chains by clock arrival
# The stitch links registers by location, so a shift path often runs from an
# early clock branch into a late one. In release-20, 4,400 of the tree
# stage's 6,109 hold cells went on scan inputs, and legalizing them took the
# candidate's paths from -37.3 to -194.1 ps (runs/release-21.rst). Inside
# each window of $scan_window registers along a chain, the registers are
# sorted by falling fast-corner clock arrival, which keeps the links a few
# microns long. Each chain keeps its members and its first and last register,
# as the stitch listed them.
set scan_window 16

proc scan_next {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[string match BUF* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return NULL
}

proc fast_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]
}

# Take out buffers that drive nothing, up their input nets
proc remove_idle_buffers {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads > 0 || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

set chain_count 0
set relinked 0
set late_before 0
set late_after 0
set idle_buffers 0
foreach port [lsort [lmap bterm [$block getBTerms] {expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}}]] {
  set members {}
  set inst [scan_next [[$block findBTerm $port] getNet]]
  while {$inst ne "NULL"} {
    if {[llength $members] > 2000} {
      error "cts: the chain from $port does not end"
    }
    lappend members $inst
    set inst [scan_next [[$inst findITerm QN] getNet]]
  }
  if {[llength $members] < 3} {
    error "cts: the chain from $port has [llength $members] registers"
  }
  set order [list [lindex $members 0]]
  set inner [lrange $members 1 end-1]
  for {set start 0} {$start < [llength $inner]} {incr start $scan_window} {
    set keyed {}
    foreach inst [lrange $inner $start [expr {$start + $scan_window - 1}]] {
      lappend keyed [list [fast_arrival $inst] $inst]
    }
    lappend order {*}[lmap item [lsort -real -decreasing -index 0 $keyed] {lindex $item 1}]
  }
  lappend order [lindex $members end]
  for {set index 1} {$index < [llength $members]} {incr index} {
    set arrival [fast_arrival [lindex $members $index]]
    if {$arrival > [fast_arrival [lindex $members [expr {$index - 1}]]]} {
      incr late_before
    }
    if {[fast_arrival [lindex $order $index]] > [fast_arrival [lindex $order [expr {$index - 1}]]]} {
      incr late_after
    }
  }

  # Link each register to its new predecessor's output
  set old_nets {}
  for {set index 1} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index]
    set source [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    if {$old eq $source} {
      continue
    }
    $scan_input disconnect
    $scan_input connect $source
    lappend old_nets $old
    incr relinked
  }
  foreach net $old_nets {
    incr idle_buffers [remove_idle_buffers $net]
  }
  if {[scan_next [[$block findBTerm $port] getNet]] ne [lindex $order 0]} {
    error "cts: the chain from $port lost its first register"
  }
  incr chain_count
}
puts "cts: $chain_count scan chains reordered in windows of $scan_window, $relinked scan inputs relinked,\
  $idle_buffers idle buffers taken out"
puts "cts: shift paths into a later clock arrival, $late_before before and $late_after after"
estimate_parasitics -placement

# Repair setup, then hold with scan_en free so that shift paths get it too
# The repair is bounded to 400 iterations. After the tree of the release
# placement (1,286 violating endpoints), 5% of them unbounded ran for over
# 15 minutes with no progress line, while 400 iterations took 419 s at four
# threads and brought the worst slack from -117.1 to -43.2 ps, ending with
# the Vt swaps of the critical paths (runs/cts-1.rst).
repair_timing -setup -setup_margin $setup_slack_margin -max_utilization $max_repair_utilization \
  -repair_tns $repair_tns_percent -max_iterations 400
# Hold is repaired with the kit's delay cells (HB1xp67 to HB4xp67), which the
# cell list above bars with every xp cell. From the same tree, with BUFx2
# alone the repair stood at -74.4 ps and -15.2 ns of TNS after 8,780
# iterations; with the delay cells at -34.8 ps and -0.56 ns (runs/cts-2.rst).
# Each pass visits every failing endpoint once; four passes bound the time.
# Delay cells that land on setup-critical nets are moved further down their
# paths (flow/hold_guard.tcl).
# Repair hold on functional paths to the flow's margin, then on shift paths
# to $scan_hold_margin
# A shift path is a few microns of wire from QN to SI, whose delay moves
# little from the estimate to extraction. Release-7 lost at most 5 ps of
# hold from the tree stage to sign-off. At the margin of 10 ps, 35% of the
# links whose clocks arrived within 5 ps of each other got a delay cell in
# release-20. The kit's scan flops check SI hold with scan_en low as well,
# so the shift paths are set apart by disabling the SI checks for the first
# repair. A hold exception to the 11,172 SI pins had not updated timing
# after 15 minutes.
set scan_hold_margin 6
proc repair_hold_by_mode {} {
  global hold_delay_cells hold_slack_margin scan_hold_margin setup_slack_margin max_repair_utilization \
    hold_repair_passes hold_guard_rounds
  set scan_cells [get_lib_cells */SDFH*]
  unset_dont_use [get_lib_cells $hold_delay_cells]
  unset_case_analysis [get_ports scan_en]
  set_disable_timing -from CLK -to SI $scan_cells
  hold_repair_guarded $hold_slack_margin $setup_slack_margin $max_repair_utilization \
    $hold_repair_passes $hold_guard_rounds
  unset_disable_timing -from CLK -to SI $scan_cells
  hold_repair_guarded $scan_hold_margin $setup_slack_margin $max_repair_utilization \
    $hold_repair_passes $hold_guard_rounds
  set_dont_use [get_lib_cells $hold_delay_cells]
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement -max_displacement {2000 200}
  optimize_mirroring
  estimate_parasitics -placement
}
repair_hold_by_mode
puts "cts: after hold repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup again on the legalized placement
# Legalizing the hold cells moved logic by up to 32 um in release-20, after
# the setup repair had run, and its worst path lost 157 ps. Hold is then
# repaired again for what the sizing took.
repair_timing -setup -setup_margin $setup_slack_margin -max_utilization $max_repair_utilization \
  -repair_tns $repair_tns_percent -max_iterations 400
repair_hold_by_mode
check_placement -verbose
puts "cts: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

report_endpoints cts
report_clock_slew cts $clock_pins
port_buffers cts
set slvt_pct [report_summary cts]

write_db $pnr_dir/5_cts.odb

# Hold the SLVT share to its limit
if {$slvt_pct > $slvt_limit_pct} {
  error [format "SLVT share %.1f %% is over the limit of %.0f %%" $slvt_pct $slvt_limit_pct]
}
