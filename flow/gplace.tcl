# Global placement and scan stitching

source [file join [file dirname [info script]] common.tcl]
read_slow_libs
read_db $pnr_dir/2_scan.odb
read_constraints
source [platform_file setRC.tcl]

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

# Place the cells with the bus fence detached.
# RePlAce diverges in the narrow fence (GPL-0307) and counts the soft
# blockages as fixed area inside it, so the bus cells are pulled into the
# column afterwards and legalized there in the placement stage.
set region [$block findRegion bus_column]
set group [$block findGroup bus_column]
$region removeGroup $group
global_placement -density $place_density
$region addGroup $group
set fence [lindex [$region getBoundaries] 0]
foreach inst [$group getInsts] {
  set box [$inst getBBox]
  set x [expr {min(max([$box xMin], [$fence xMin]), [$fence xMax] - [$box getDX])}]
  $inst setLocation $x [$box yMin]
}
puts "flow_checks: [llength [$group getInsts]] bus cells moved into the fence"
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
