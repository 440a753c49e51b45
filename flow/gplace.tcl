# Global placement and scan stitching

source [file join [file dirname [info script]] common.tcl]
read_slow_libs
read_db $pnr_dir/2_scan.odb
read_constraints
set_flow_rc

set block [ord::get_db_block]
set failures 0
proc fail {message} {
  puts "flow_checks: FAIL $message"
  incr ::failures
}

# Check every macro inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {([$box yMin] - [$core yMin]) % $row_height || ([$box xMin] - [$core xMin]) % $site_width} {
    fail "macro $name is off the row and site grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed"
  }
  foreach other $macros {
    set second [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$second xMin] && [$second xMax] > [$box xMin] \
        && [$box yMax] > [$second yMin] && [$second yMax] > [$box yMin]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
puts "flow_checks: [llength $macros] macros checked"

# Check every supply pin and both grids
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        incr unconnected
        if {$unconnected <= 10} {
          fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} connected]} {
    fail "check_power_grid on $net stopped: $connected"
  } elseif {!$connected} {
    fail "check_power_grid finds $net disconnected"
  }
}
puts "flow_checks: supplies checked"

# Sort the fenced cells into the two bus stages
# A flop belongs to its stage by name. Any other cell goes with the flop or
# port that drives it, and a clock gate with the flops that it clocks.
set region [$block findRegion bus_column]
set group [$block findGroup bus_column]
set fence [lindex [$region getBoundaries] 0]
set members [$group getInsts]
set stage [dict create]
foreach inst $members {
  set name [$inst getName]
  if {[regexp $bus_south_pattern $name]} {
    dict set stage $inst south
  } elseif {[regexp $bus_north_pattern $name]} {
    dict set stage $inst north
  }
}

proc driving_stage {inst} {
  global stage
  set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : ""}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {$pin eq "GCLK"} {
      if {[[$iterm getMTerm] getName] ne "GCLK"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[dict exists $stage [$load getInst]]} {
          return [dict get $stage [$load getInst]]
        }
      }
    } elseif {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      foreach bterm [$net getBTerms] {
        if {[string match rbi_* [$bterm getName]]} {
          return south
        }
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [dict exists $stage [$other getInst]]} {
          return [dict get $stage [$other getInst]]
        }
      }
    }
  }
  return ""
}

set pending $members
while {[llength $pending] > 0} {
  set left {}
  foreach inst $pending {
    if {[dict exists $stage $inst]} {
      continue
    }
    set found [driving_stage $inst]
    if {$found eq ""} {
      lappend left $inst
    } else {
      dict set stage $inst $found
    }
  }
  if {[llength $left] == [llength $pending]} {
    foreach inst $left {
      dict set stage $inst south
    }
    break
  }
  set pending $left
}

# Key each cell by the bus pin of its bit, so that a stage keeps the pin order
proc bus_bit {inst} {
  global stage
  if {[regexp {_data\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
    return $bit
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [regexp {_data\\?\[(\d+)\\?\]} [[$other getInst] getName] -> bit]} {
        return $bit
      }
    }
  }
  return -1
}

proc pin_x {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL" || [llength [$port getBPins]] == 0} {
    return ""
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Lay each stage out in columns from its end of the fence, at its stage density
set fence_width [$fence getDX]
set centre_x [expr {([$fence xMin] + [$fence xMax]) / 2}]
foreach side {south north} {
  set prefix [expr {$side eq "south" ? "rbi" : "rbo"}]
  set slots [dict create]
  set area 0
  foreach inst $members {
    if {[dict get $stage $inst] ne $side} {
      continue
    }
    set bit [bus_bit $inst]
    set x [expr {$bit < 0 ? "" : [pin_x "${prefix}_data\[$bit\]"]}]
    if {$x eq ""} {
      set x $centre_x
    }
    dict lappend slots [list $x $bit] $inst
    incr area [[$inst getMaster] getWidth]
  }
  set keys [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $slots]]]
  set slot_width [expr {double($area) / [llength $keys]}]
  set density [expr {$side eq "south" ? $bus_south_stage_density : $bus_stage_density}]
  set columns [expr {max(1, int($fence_width * $density / $slot_width))}]
  set per_column [expr {([llength $keys] + $columns - 1) / $columns}]
  set column_pitch [expr {($fence_width / $columns / $site_width) * $site_width}]
  set index 0
  foreach key $keys {
    set column [expr {$index / $per_column}]
    set row_index [expr {$index % $per_column}]
    set x [expr {[$fence xMin] + $column * $column_pitch}]
    if {$side eq "south"} {
      set y [expr {[$fence yMin] + $row_index * $row_height}]
    } else {
      set y [expr {[$fence yMax] - ($row_index + 1) * $row_height}]
    }
    foreach inst [dict get $slots $key] {
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
    }
    incr index
  }
  puts [format "flow_checks: %s bus stage of %d cells in %d columns of %d rows, %.2f um tall" \
    $side [llength [join [dict values $slots]]] $columns $per_column [to_um [expr {$per_column * $row_height}]]]
}

# Place the other cells with the column blocked
# RePlAce diverges inside a fence this narrow (GPL-0307), so the bus cells
# are fixed where the stage layout put them, the fence is detached, and a
# hard blockage keeps every other cell out of the column.
$region removeGroup $group
set blockage [odb::dbBlockage_create $block [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]]
set_placement_padding -global -left $place_padding -right $place_padding
set placement_options [list -density $place_density]
if {$place_timing_driven} {
  lappend placement_options -timing_driven
}
if {$place_routability_driven} {
  lappend placement_options -routability_driven
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
# Hold scan_en low while placement weighs nets by slack, since its 300 ps
# input delay into 10,000 SE pins would otherwise set the worst paths.
set_case_analysis 0 [get_ports scan_en]
global_placement {*}$placement_options
unset_case_analysis [get_ports scan_en]
odb::dbBlockage_destroy $blockage
$region addGroup $group
foreach inst $members {
  $inst setPlacementStatus PLACED
}
puts "flow_checks: [llength $members] bus cells placed in the fence"
report_design_area

# Stitch the chains on the placed flops
source [file join [file dirname [info script]] scan_stitch.tcl]

# Check every endpoint constrained
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
puts -nonewline $setup_report
if {[string trim $setup_report] ne ""} {
  fail "check_setup reports unconstrained or unclocked objects"
}
puts "flow_checks: timing setup checked"

if {$failures > 0} {
  error "$failures flow checks failed"
}
puts "flow_checks: all passed"
write_db $pnr_dir/3_gplace.odb
