# Floorplan and scan check

set db_file $::env(CHECK_DB)
set settings_file $::env(CHECK_SETTINGS)
set config_file $::env(CHECK_CONFIG)
puts "check_floorplan: $db_file against $settings_file and $config_file"
source $settings_file
read_db $db_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set checks 0

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

proc expect {condition message} {
  incr ::checks
  if {![uplevel 1 [list expr $condition]]} {
    puts "check_floorplan: FAIL $message"
    incr ::failures
  }
}

set core [$block getCoreArea]
set die [$block getDieArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

# Utilization and aspect ratio
# Utilization is the floorplan's, read from the scan-swapped database beside
# the placed one, because placement repair adds buffers after the core is sized.
set floorplan_file [file join [file dirname $db_file] 2_scan.odb]
if {![file exists $floorplan_file]} {
  puts "check_floorplan: FAIL no floorplan database $floorplan_file"
  exit 1
}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set area 0.0
foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([to_um [$core dx]] * [to_um [$core dy]])}]
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "check_floorplan: utilization %.2f %% at the floorplan, core %.3f x %.3f um, aspect %.3f" \
  $utilization [to_um [$core dx]] [to_um [$core dy]] $aspect]

# Hold the core to the outline fixed at RTL freeze
# The freeze netlist gave this core at the starting utilization of the
# settings. An RTL change after the freeze leaves the outline as it is, so the
# utilization of today's netlist is printed against the freeze's, not judged.
expect {abs([to_um [$core dx]] - $core_width_um) < 0.001 && abs([to_um [$core dy]] - $core_height_um) < 0.001} \
  [format "core %.3f x %.3f um is not the outline fixed at freeze, %.3f x %.3f um" \
    [to_um [$core dx]] [to_um [$core dy]] $core_width_um $core_height_um]
puts [format "check_floorplan: outline of the freeze netlist at %.0f %% utilization" [expr {100.0 * $target_utilization}]]
expect {abs($aspect - $aspect_ratio) <= 0.02} [format "aspect ratio %.3f is not %.2f" $aspect $aspect_ratio]

# Macros in their plan positions, facing as planned
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
expect {[llength $macros] == [llength $macro_plan]} "[llength $macros] macros for [llength $macro_plan] in the plan"
set channel [um $macro_channel]
set row_end [dict create south [$core xMin] north [$core xMin]]
foreach entry [lsort -index 4 -integer $macro_plan] {
  lassign $entry wrapper master edge orient order
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])$wrapper\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  expect {[llength $found] == 1} "[llength $found] macros found for $wrapper"
  if {[llength $found] != 1} {
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  expect {[$inst getOrient] eq $orient} "$wrapper is [$inst getOrient], not $orient"

  # Signal pins face east for the header macros and west for the payload
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
  }
  set pins_mean [expr {([tcl::mathop::+ {*}$pin_x]) / double([llength $pin_x])}]
  set facing [expr {$pins_mean > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
  set wanted [expr {$edge in {south north} ? "east" : "west"}]
  expect {$facing eq $wanted} "$wrapper pins face $facing, not $wanted"

  # Flush with its core edges, channels between the row members
  if {$edge in {south southeast}} {
    expect {[$box yMin] == [$core yMin]} "$wrapper is not flush with the south core edge"
  } else {
    expect {[$core yMax] - [$box yMax] < [um $macro_y_grid]} "$wrapper is not flush with the north core edge"
  }
  if {$edge in {south north}} {
    set previous_end [dict get $row_end $edge]
    if {$order == 0} {
      expect {[$box xMin] == [$core xMin]} "$wrapper is not flush with the west core edge"
    } else {
      set gap [expr {[$box xMin] - $previous_end}]
      expect {$gap >= $channel && $gap < $channel + $site_width} \
        [format "%s stands %.3f um east of its neighbour, not %.1f um" $wrapper [to_um $gap] $macro_channel]
    }
    dict set row_end $edge [$box xMax]
  } else {
    expect {[$core xMax] - [$box xMax] < $site_width} "$wrapper is not flush with the east core edge"
  }
  expect {([$box xMin] - [$core xMin]) % $site_width == 0 && ([$box yMin] - [$core yMin]) % $row_height == 0} \
    "$wrapper is off the site and row grid"

  # Keep-outs: halo and a soft blockage over the pin channel
  set halo [$inst getHalo]
  expect {$halo ne "NULL" && [$halo xMin] >= [um $macro_halo] && [$halo xMax] >= [um $macro_halo]} \
    "$wrapper has no halo of $macro_halo um"
  set channel_x [expr {$wanted eq "east" ? [$box xMax] + $channel / 2 : [$box xMin] - $channel / 2}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    if {[$blockage isSoft] && [$blocked xMin] <= $channel_x && $channel_x <= [$blocked xMax] \
        && [$blocked yMin] <= [$box yMin] && [$blocked yMax] >= [$box yMax]} {
      set covered 1
    }
  }
  expect {$covered} "the pin channel of $wrapper has no soft blockage"
  puts [format "check_floorplan: %-6s %-18s %-3s at (%.3f, %.3f) pins %s" $wrapper $master \
    [$inst getOrient] [to_um [$box xMin]] [to_um [$box yMin]] $facing]
}

# Bus column free of macros, south row clear of it, bus stages fenced
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set column_x0 [expr {$centre - [um $bus_column_width] / 2}]
set column_x1 [expr {$centre + [um $bus_column_width] / 2}]
foreach inst $macros {
  set box [$inst getBBox]
  expect {[$box xMax] <= $column_x0 || [$box xMin] >= $column_x1} "macro [$inst getName] lies in the bus column"
}
set south_row_end [expr {[dict get $row_end south] + $channel}]
expect {$column_x0 - $south_row_end >= [um $bus_column_clearance]} \
  [format "south row with its channel ends %.3f um before the bus column" [to_um [expr {$column_x0 - $south_row_end}]]]
set region [$block findRegion bus_column]
expect {$region ne "NULL"} "no bus_column fence"
if {$region ne "NULL"} {
  set fence [lindex [$region getBoundaries] 0]
  expect {[$region getRegionType] eq "EXCLUSIVE"} "the bus fence is not exclusive"
  expect {abs([$fence xMin] - $column_x0) < $site_width && abs([$fence xMax] - $column_x1) < $site_width} \
    "the bus fence is not the centre column"
  set column_x0 [$fence xMin]
  set column_x1 [$fence xMax]
  set fenced 0
  set outside 0
  foreach inst [$block getInsts] {
    if {[regexp $readbus_pattern [$inst getName]]} {
      incr fenced
      set box [$inst getBBox]
      if {[$inst getGroup] eq "NULL" || [$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax]} {
        incr outside
      }
    }
  }
  expect {$fenced > 0 && $outside == 0} "$outside of $fenced bus stage cells lie outside the fence"
  puts "check_floorplan: $fenced bus stage cells in the column, $outside outside"
}

# Pins on their edges and layers
proc pin_side {bpin} {
  set box [lindex [$bpin getBoxes] 0]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} { return [list west [[$box getTechLayer] getName] $box] }
  if {[$box xMax] == [$die xMax]} { return [list east [[$box getTechLayer] getName] $box] }
  if {[$box yMin] == [$die yMin]} { return [list south [[$box getTechLayer] getName] $box] }
  if {[$box yMax] == [$die yMax]} { return [list north [[$box getTechLayer] getName] $box] }
  return [list inside [[$box getTechLayer] getName] $box]
}
set pin_groups [list \
  west $pins_west $pin_layers_horizontal 0 \
  east $pins_east $pin_layers_horizontal 0 \
  north $pins_north $pin_layers_vertical 0 \
  north $pins_north_bus $pin_layers_vertical 1 \
  south $pins_south_bus $pin_layers_vertical 1 \
  south $pins_south_clock_dp $pin_layers_vertical 0 \
  south $pins_south $pin_layers_vertical 0]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < $column_x0} {
    if {[$box yMin] == [$core yMin]} {
      set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
      set band_top [expr {min($band_top, [$box yMin])}]
    }
  }
}
set counted 0
foreach {edge patterns layers in_column} $pin_groups {
  foreach pattern $patterns {
    set matched 0
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr matched
      incr counted
      set bpins [$bterm getBPins]
      if {[llength $bpins] == 0} {
        expect 0 "port [$bterm getName] has no pin"
        continue
      }
      lassign [pin_side [lindex $bpins 0]] side layer box
      expect {$side eq $edge} "port [$bterm getName] is on the $side edge, not $edge"
      expect {$layer in $layers} "port [$bterm getName] is on $layer, not on $layers"
      if {$in_column} {
        set pin_centre [expr {([$box xMin] + [$box xMax]) / 2}]
        expect {$pin_centre >= $column_x0 && $pin_centre <= $column_x1} "port [$bterm getName] is not at the bus column"
      }
      if {$edge eq "west"} {
        expect {[$box yMin] >= $band_bottom && [$box yMax] <= $band_top} \
          "port [$bterm getName] is not in the band between the macro rows"
      }
    }
    expect {$matched > 0} "no port matches $pattern"
  }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
expect {$counted == $signal_ports} "$counted of $signal_ports signal ports have a stated edge"
puts "check_floorplan: $counted ports checked for edge and layer"

# Scan chains traced through the database
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

# Follow a scan net through repair buffers and inverters to its SI pins and ports
proc scan_reach {net} {
  set loads {}
  set ports {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend ports {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $inst
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $loads $ports]
}

proc scan_loads {net} {
  return [lindex [scan_reach $net] 0]
}

set flops_total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops_total
  }
}
set chained 0
set chain_domains {}
set index 0
while {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  set net [$port getNet]
  set length 0
  set domains {}
  set last NULL
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    expect {[llength $loads] == 1} "chain $index forks at net [$net getName]"
    set last [lindex $loads 0]
    incr length
    lappend domains [clock_port [[$last findITerm CLK] getNet]]
    set net [[$last findITerm QN] getNet]
    if {$length > 100000} {
      break
    }
  }
  set domains [lsort -unique $domains]
  set ends_at {}
  if {$net ne "NULL"} {
    set ends_at [lindex [scan_reach $net] 1]
  }
  expect {"scan_out\[$index\]" in $ends_at} "chain $index does not end at scan_out\[$index\]"
  expect {$length > 0 && $length <= $scan_chain_limit} "chain $index holds $length flops"
  expect {[llength $domains] == 1 && [lindex $domains 0] in {clk_sch clk_dp}} "chain $index spans clocks $domains"
  if {$last ne "NULL"} {
    set data_net [[$last findITerm D] getNet]
    set from_reset 0
    while {$data_net ne "NULL" && !$from_reset} {
      if {[lsearch -glob [lmap bterm [$data_net getBTerms] {$bterm getName}] rst_*] >= 0} {
        set from_reset 1
        break
      }
      set driver [driver_of $data_net]
      if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          set data_net [$iterm getNet]
        }
      }
    }
    expect {!$from_reset} "chain $index ends on a reset synchronizer's first stage"
  }
  dict lappend chain_domains [lindex $domains 0] $length
  incr chained $length
  incr index
}
expect {$index > 0} "no scan chain found"
expect {$chained == $flops_total} "$chained of $flops_total scan flops are in a chain"
dict for {domain lengths} $chain_domains {
  set flops [tcl::mathop::+ {*}$lengths]
  set needed [expr {($flops + $scan_chain_limit - 1) / $scan_chain_limit}]
  expect {[llength $lengths] >= $needed} "$domain has [llength $lengths] chains for $flops flops, fewer than $needed"
  puts "check_floorplan: $domain has [llength $lengths] chains of [tcl::mathop::+ {*}$lengths] flops, longest [lindex [lsort -integer $lengths] end]"
}

# Signal layers in the flow settings
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set routing_limits [list $min_routing_layer $max_routing_layer]
set config [open $config_file]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(MIN|MAX)_(CLK_)?ROUTING_LAYER\s*\??=\s*(\S+)} $line -> bound clock layer]} {
    lappend routing_limits $layer
  }
}
close $config
foreach layer $routing_limits {
  set position [lsearch $layer_order $layer]
  expect {$position >= 0 && $position <= [lsearch $layer_order M7]} "signal routing reaches $layer, above M7"
}
puts "check_floorplan: routing layers [lsort -unique $routing_limits]"

puts "check_floorplan: $checks checks, $failures failed"
if {$failures > 0} {
  puts "check_floorplan: FAIL"
  exit 1
}
puts "check_floorplan: PASS"
