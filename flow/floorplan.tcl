# Floorplan

source [file join [file dirname [info script]] common.tcl]
read_lefs
read_slow_libs
read_verilog $::env(SYNTH_NETLIST)
link_design dsch

# Take out the mapper's buffers
# ABC buffers its fanout trees without positions, 7,872 buffers in the netlist
# of e71d6c8. Placement's own repair buffers the nets again where the placed
# loads need it.
remove_buffers

set db [ord::get_db]
set block [ord::get_db_block]
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# Sum cell, scan and macro areas from the netlist
set cell_area 0.0
set macro_area 0.0
set scan_delta 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no scan flop for [$master getName]"
    }
    set scan_area [expr {[to_um [$scan_master getWidth]] * [to_um [$scan_master getHeight]]}]
    set scan_delta [expr {$scan_delta + $scan_area - $area}]
    incr flop_count
  }
}

# Snap a length in microns to a grid in database units
proc snap {value grid} {
  return [expr {round([um $value] / double($grid)) * $grid}]
}

proc snap_down {value grid} {
  return [expr {($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

# Find every macro of the plan by master and wrapper name
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set matched 0
  foreach entry $macro_plan {
    lassign $entry wrapper master edge orient order
    if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])$wrapper\[./\]" [$inst getName]]} {
      if {[dict exists $macros $wrapper]} {
        error "two macros match $wrapper"
      }
      dict set macros $wrapper $inst
      set matched 1
    }
  }
  if {!$matched} {
    error "macro [$inst getName] ([[$inst getMaster] getName]) is not in the plan"
  }
}
foreach entry $macro_plan {
  if {![dict exists $macros [lindex $entry 0]]} {
    error "no macro found for [lindex $entry 0]"
  }
}

# Place the outline, macros, rows and taps for one core size
proc build_core {core_width core_height} {
  global block site_width row_height macros macro_plan macro_channel macro_halo die_margin
  set margin [snap $die_margin $row_height]
  set core_x0 $margin
  set core_y0 $margin
  set core_x1 [expr {$core_x0 + $core_width}]
  set core_y1 [expr {$core_y0 + $core_height}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [to_um [expr {$core_x1 + $margin}]] [to_um [expr {$core_y1 + $margin}]]] \
    -core_area [list [to_um $core_x0] [to_um $core_y0] [to_um $core_x1] [to_um $core_y1]]

  set channel [um $macro_channel]
  set next_x [dict create south $core_x0 north $core_x0]
  foreach entry [lsort -index 4 -integer $macro_plan] {
    lassign $entry wrapper master edge orient order
    set inst [dict get $macros $wrapper]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    switch $edge {
      south - north {
        set x [dict get $next_x $edge]
        dict set next_x $edge [expr {$core_x0 + [snap_up [expr {$x + $width + $channel - $core_x0}] $site_width]}]
      }
      southeast - northeast {
        set x [expr {$core_x0 + [snap_down [expr {$core_x1 - $width - $core_x0}] $site_width]}]
      }
    }
    if {$edge in {south southeast}} {
      set y $core_y0
    } else {
      set y [expr {$core_y0 + [snap_down [expr {$core_y1 - $height - $core_y0}] [um $::macro_y_grid]]}]
    }
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set halo [um $macro_halo]
    $inst setHalo $halo $halo $halo $halo 0
  }

  tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_[vt_tag [lindex $::vt_names 0]] \
    -endcap_master TAPCELL_ASAP7_75t_[vt_tag [lindex $::vt_names 0]] \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
}

proc tap_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
      set master [$inst getMaster]
      set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
  }
  return $area
}

proc clear_core {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
      odb::dbInst_destroy $inst
    }
  }
  foreach row [$block getRows] {
    odb::dbRow_destroy $row
  }
}

# Build the fixed outline
# The outline was fixed at RTL freeze (see the floorplan document, section
# Outline): the core is no longer sized from the netlist. The derivation
# below is printed against it, so that a grown netlist shows its utilization.
set needed_area [expr {$cell_area + $scan_delta + $macro_area}]
set core_width [um $core_width_um]
set core_height [um $core_height_um]
if {$core_width % $site_width != 0 || $core_height % $row_height != 0} {
  error "the fixed core $core_width_um x $core_height_um um is off the site or row grid"
}
build_core $core_width $core_height
set taps [tap_area]

set core_um2 [expr {[to_um $core_width] * [to_um $core_height]}]
puts "Outline derivation"
puts [format "  flip-flops to swap        %8d" $flop_count]
puts [format "  standard cells            %10.1f um2" $cell_area]
puts [format "  scan flop delta           %10.1f um2" $scan_delta]
puts [format "  macros                    %10.1f um2" $macro_area]
puts [format "  taps                      %10.1f um2" $taps]
puts [format "  starting utilization at freeze %6.3f" $target_utilization]
puts [format "  core                      %10.3f x %.3f um (%.1f um2, aspect %.3f)" \
  [to_um $core_width] [to_um $core_height] $core_um2 [expr {double($core_width) / $core_height}]]
puts [format "  utilization after swap    %10.2f %%" \
  [expr {100.0 * ($cell_area + $scan_delta + $macro_area + $taps) / $core_um2}]]
set die [$block getDieArea]
puts [format "  die                       %10.3f x %.3f um" [to_um [$die dx]] [to_um [$die dy]]]

# Tracks as the platform makes them
source [platform_file openRoad/make_tracks.tcl]

# Stop on a macro pin between routing tracks
set off_track [macro_pins_off_track floorplan]
if {$off_track > 0} {
  error "$off_track macro pins lie between routing tracks"
}
puts "floorplan: every macro pin lies on its routing tracks"

# Geometry used below
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set centre [expr {($core_x0 + $core_x1) / 2}]
set column_x0 [expr {$core_x0 + [snap_down [expr {$centre - [um $bus_column_width] / 2 - $core_x0}] $site_width]}]
set column_x1 [expr {$core_x0 + [snap_up [expr {$centre + [um $bus_column_width] / 2 - $core_x0}] $site_width]}]
puts [format "  bus column                %10.3f to %.3f um" [to_um $column_x0] [to_um $column_x1]]

# Check the south row against the bus column
set south_end $core_x0
foreach entry $macro_plan {
  lassign $entry wrapper master edge
  if {$edge eq "south"} {
    set box [[dict get $macros $wrapper] getBBox]
    set south_end [expr {max($south_end, [$box xMax] + [um $macro_channel])}]
  }
}
puts [format "  south row ends            %10.3f um, %.3f um before the column" \
  [to_um $south_end] [to_um [expr {$column_x0 - $south_end}]]]
if {$column_x0 - $south_end < [um $bus_column_clearance]} {
  error "south macro row ends too close to the bus column"
}

# Block the pin channels softly
foreach entry $macro_plan {
  lassign $entry wrapper master edge
  set box [[dict get $macros $wrapper] getBBox]
  if {$edge in {south north}} {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + [um $macro_channel]}]
  } else {
    set x0 [expr {[$box xMin] - [um $macro_channel]}]
    set x1 [$box xMin]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
}

# Fence the bus stages in the column
set readbus_cells {}
foreach inst [$block getInsts] {
  if {[regexp $readbus_pattern [$inst getName]]} {
    lappend readbus_cells $inst
  }
}
if {[llength $readbus_cells] == 0} {
  error "no cell matches the bus pattern $readbus_pattern"
}

# Add the clock gates that clock only bus stage flops
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in $readbus_cells} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $loads] > 0 && [llength [lmap load $loads {expr {$load in $readbus_cells ? [continue] : $load}}]] == 0} {
    lappend readbus_cells $inst
  }
}
# Add the inverters and buffers that join bus cells and bus ports only
# The QN-only flops leave an inverter on every bit between the stages.
proc bus_port {net} {
  foreach bterm [$net getBTerms] {
    if {[regexp {^rb[io]_} [$bterm getName]]} {
      return 1
    }
  }
  return 0
}

proc joins_bus_only {inst members} {
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0 && ![bus_port $net]} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && ![dict exists $members [$other getInst]]} {
        return 0
      }
    }
  }
  return 1
}

set members [dict create]
foreach inst $readbus_cells {
  dict set members $inst 1
}
set added 1
while {$added} {
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $members $inst] && [joins_bus_only $inst $members]} {
      dict set members $inst 1
      lappend readbus_cells $inst
      incr added
    }
  }
}

set region [odb::dbRegion_create $block bus_column]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $column_x0 $core_y0 $column_x1 $core_y1
set group [odb::dbGroup_create $region bus_column]
foreach inst $readbus_cells {
  $group addInst $inst
}
puts "  bus stage cells in fence  [llength $readbus_cells]"

# Find the ports of each edge
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [get_ports -quiet $pattern]
    if {[llength $found] == 0} {
      error "no port matches $pattern"
    }
    foreach port $found {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

proc span {from to} {
  return "[format %.3f [to_um $from]]-[format %.3f [to_um $to]]"
}

set die_x1 [$die xMax]
set die_y1 [$die yMax]
set north_macro_bottom $core_y1
set south_macro_top $core_y0
set east_macro_west $core_x1
foreach entry $macro_plan {
  lassign $entry wrapper master edge
  set box [[dict get $macros $wrapper] getBBox]
  switch $edge {
    south { set south_macro_top [expr {max($south_macro_top, [$box yMax])}] }
    north { set north_macro_bottom [expr {min($north_macro_bottom, [$box yMin])}] }
  }
  if {$edge in {southeast northeast}} {
    set east_macro_west [expr {min($east_macro_west, [$box xMin])}]
  }
}
set pl_south_top $core_y0
set pl_north_bottom $core_y1
foreach entry $macro_plan {
  lassign $entry wrapper master edge
  set box [[dict get $macros $wrapper] getBBox]
  if {$edge eq "southeast"} { set pl_south_top [$box yMax] }
  if {$edge eq "northeast"} { set pl_north_bottom [$box yMin] }
}
set gap [um $macro_halo]
set clock_width [um 3.0]

# Place the pins by edge
set west_from [expr {$south_macro_top + $gap}]
set west_to [expr {$north_macro_bottom - $gap}]
set east_from [expr {$pl_south_top + $gap}]
set east_to [expr {$pl_north_bottom - $gap}]
set north_from [expr {$column_x1 + $gap}]
set north_to [expr {$east_macro_west - $gap}]
set_io_pin_constraint -pin_names [ports $pins_west] -region left:[span $west_from $west_to]
set_io_pin_constraint -pin_names [ports $pins_east] -region right:[span $east_from $east_to]
set_io_pin_constraint -pin_names [ports $pins_north_bus] -region top:[span $column_x0 $column_x1]
set_io_pin_constraint -pin_names [ports $pins_north] -region top:[span $north_from $north_to]
set_io_pin_constraint -pin_names [ports $pins_south_bus] -region bottom:[span $column_x0 $column_x1]
set_io_pin_constraint -pin_names [ports $pins_south_clock_dp] \
  -region bottom:[span [expr {$column_x0 - $clock_width}] $column_x0]
set_io_pin_constraint -pin_names [ports $pins_south] \
  -region bottom:[span $column_x1 [expr {$east_macro_west - [um $macro_channel]}]]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 1 -min_distance_in_tracks

# Spread the west, east and north data pins evenly over their regions.
# place_pins runs before any cell is placed and takes every cell to sit at
# the centre of the die, so it packs each group at the point of its region
# nearest the centre: run release-2 had the 283 west pins in 9.6 um of a
# 44.7 um band and the 192 slk_ pins in 5.5 um of 81.8 um, and the port
# buffers and their hold cells under them held nearly all of the detailed
# router's violations (runs/release-3.rst). The order along the edge that
# place_pins chose is kept; pins alternate between the edge's two layers and
# each lands on a routing track of its layer. The bus pins already fill the
# width of the column and stay as placed.
proc nearest_track {grid position} {
  set best ""
  foreach track $grid {
    if {$best eq "" || abs($track - $position) < abs($best - $position)} {
      set best $track
    }
  }
  return $best
}

proc spread_pins {names edge from to layers} {
  global block
  set horizontal [expr {$edge in {west east}}]
  set pins {}
  array set size {}
  foreach name $names {
    set bpin [lindex [[$block findBTerm $name] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set size($layer) [list [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
    set along [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    lappend pins [list $name $along]
  }
  foreach layer $layers {
    if {![info exists size($layer)]} {
      error "spread_pins: place_pins put no $edge pin on $layer, so its pin size is unknown"
    }
    set grid_of($layer) [expr {$horizontal ? \
      [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY] : \
      [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]}]
  }
  set count [llength $pins]
  set pitch [expr {double($to - $from) / $count}]
  set index 0
  array set taken {}
  foreach pin [lsort -integer -index 1 $pins] {
    set name [lindex $pin 0]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [nearest_track $grid_of($layer) [expr {round($from + ($index + 0.5) * $pitch)}]]
    if {$along < $from || $along > $to || [info exists taken($layer,$along)]} {
      error "spread_pins: $name has no free $layer track at [to_um $along] um"
    }
    set taken($layer,$along) 1
    lassign $size($layer) width height
    switch $edge {
      west { set x [expr {$width / 2}]; set y $along }
      east { set x [expr {[[$block getDieArea] xMax] - $width / 2}]; set y $along }
      north { set x $along; set y [expr {[[$block getDieArea] yMax] - $height / 2}] }
    }
    place_pin -pin_name $name -layer $layer -location [list [to_um $x] [to_um $y]] \
      -pin_size [list [to_um $width] [to_um $height]] -force_to_die_boundary
    incr index
  }
  # Each pin must now sit on its track inside the region
  foreach pin $pins {
    set name [lindex $pin 0]
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set along [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    if {$along ni $grid_of($layer) || $along < $from || $along > $to} {
      error "spread_pins: $name lies off the $layer tracks or outside its region at [to_um $along] um"
    }
  }
  puts [format "  %-5s pins spread          %4d pins, %.3f um apart, %.3f to %.3f um" \
    $edge $count [to_um $pitch] [to_um $from] [to_um $to]]
}

suppress_message PPL 70
spread_pins [ports $pins_west] west $west_from $west_to $pin_layers_horizontal
spread_pins [ports $pins_east] east $east_from $east_to $pin_layers_horizontal
spread_pins [ports $pins_north] north $north_from $north_to $pin_layers_vertical

# Build the power grid
source [file join [file dirname [info script]] pdn.tcl]

write_db $pnr_dir/1_floorplan.odb
