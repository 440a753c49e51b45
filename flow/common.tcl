# Common setup of the place and route stages

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir hold_guard.tcl]

set platform_dir $::env(PNR_PLATFORM_DIR)
set pnr_dir $::env(PNR_DIR)

proc platform_file {pattern} {
  set files [glob -nocomplain [file join $::platform_dir $pattern]]
  if {[llength $files] != 1} {
    error "expected one file for $pattern in $::platform_dir, found [llength $files]"
  }
  return [lindex $files 0]
}

proc vt_tag {vt} {
  return [string map {LVT L SLVT SL RVT R} $vt]
}

proc read_lefs {} {
  read_lef [platform_file lef/asap7_tech_1x_201209.lef]
  foreach vt $::vt_names {
    read_lef [platform_file lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef]
  }
  foreach macro $::macro_masters {
    read_lef [platform_file lef/$macro.lef]
  }
}

# Read the slow corner only, since every stage here repairs and reports setup at SS.
proc read_slow_libs {} {
  source [platform_file liberty_suppressions.tcl]
  foreach vt $::vt_names {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [platform_file lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
  }
  foreach macro $::macro_masters {
    read_liberty [platform_file lib/NLDM/$macro.lib*]
  }
}

# Read the slow, typical and fast corners for repair after the clock tree.
# Sign-off judges hold at TT as well as FF, and clock slew at TT. The macros
# have a typical view only, which every corner takes.
set timing_corners {slow typical fast}
proc read_corner_libs {} {
  define_corners {*}$::timing_corners
  source [platform_file liberty_suppressions.tcl]
  foreach corner $::timing_corners tag {SS TT FF} {
    foreach vt $::vt_names {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty -corner $corner [platform_file lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
      }
    }
    foreach macro $::macro_masters {
      read_liberty -corner $corner [platform_file lib/NLDM/$macro.lib*]
    }
  }
}

# Set the layer and wire RC fitted to the sign-off extraction
# The platform's values understate the extracted capacitance of M6 and M7 by
# a third and more, and the via resistance of long nets (runs/rc-1.rst).
proc set_flow_rc {} {
  source [file join $::flow_dir dsch_rc.tcl]
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Read every SDC so that a pattern matching nothing stops the stage.
proc read_constraints {} {
  foreach sdc $::env(PNR_SDC) {
    sta::redirect_string_begin
    set status [catch {read_sdc $sdc} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$status} {
      error "reading $sdc failed: $message"
    }
    if {[regexp -line {^.*(not found|no objects|matched no).*$} $log line]} {
      error "constraint in $sdc matches nothing: $line"
    }
  }
}

# List the worst endpoints of each clock with their start and logic depth
proc report_endpoints {stage} {
  foreach clock {clk_sch clk_dp} {
    puts "$stage: worst endpoints of $clock (slack ps, cells, start, end)"
    foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 15 -endpoint_path_count 1] {
      set cells 0
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
          incr cells
        }
      }
      puts [format "$stage:   %7.1f %3d %s %s" [get_property $path slack] [expr {$cells - 1}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

# Summarize setup of each clock, hold, cells and area, and return the SLVT share
proc report_summary {stage} {
  puts "$stage: summary"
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
    puts [format "$stage: %-8s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $clock $worst $total $count]
  }
  puts [format "$stage: hold WNS %.1f ps" [worst_slack -min]]
  set block [ord::get_db_block]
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
  set slvt_pct [expr {100.0 * $slvt / $cells}]
  puts [format "$stage: cells %d (SLVT %.1f %%), cell area %.1f um2, utilization %.1f %%" \
    $cells $slvt_pct $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  return $slvt_pct
}

# Count the macro signal pins whose centres lie between the tracks of their
# layer, and print the first five with the stage name
proc macro_pins_off_track {stage} {
  set block [ord::get_db_block]
  set off_track 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
      set grid [$block findTrackGrid $layer]
      if {$grid eq "NULL"} {
        error "no tracks on [$layer getName] for [$inst getName]/[$mterm getName]"
      }
      set box [$iterm getBBox]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        lassign [$grid getGridPatternX 0] origin count step
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      set offset [expr {($centre - $origin) % $step}]
      if {$offset != 0} {
        if {$off_track < 5} {
          puts [format "%s: %s/%s is %d nm off the %s tracks" $stage [$inst getName] [$mterm getName] \
            $offset [$layer getName]]
        }
        incr off_track
      }
    }
  }
  return $off_track
}

# List the instances that buffer the signal ports, and name each connected
# signal port that meets anything other than one buffer
proc port_buffers {stage {fatal 0}} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [get_clocks *] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set buffers {}
  set unbuffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    # A hold repair may put one of the kit's delay cells (HB*) between the
    # port and its buffer; the delay cell is then the port's buffer.
    set master [[$inst getMaster] getName]
    if {[llength $iterms] == 1 && ([string match BUF* $master] || [string match HB* $master])} {
      lappend buffers [$inst getName]
    } else {
      lappend unbuffered [$bterm getName]
    }
  }
  puts "$stage: [llength $buffers] port buffers, [llength $unbuffered] signal ports without one"
  if {[llength $unbuffered] > 0} {
    set message "signal ports without a port buffer: [lrange $unbuffered 0 9]"
    if {$fatal} {
      error $message
    }
    puts "$stage: WARNING $message"
  }
  return $buffers
}

# Report the worst slew at the register and macro clock pins
# The pin property is the worst over the corners, which is the slow one.
proc report_clock_slew {stage pins} {
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $::clock_slew_target} {
      incr over
    }
  }
  puts [format "%s: clock pin slew worst %.1f ps at %s, %d of %d pins over the target of %.0f ps" \
    $stage $worst $worst_pin $over [llength $pins] $::clock_slew_target]
}
