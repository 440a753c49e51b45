# Placement repair and legalization

source [file join [file dirname [info script]] common.tcl]
read_slow_libs
read_db $pnr_dir/3_gplace.odb
read_constraints
set_flow_rc

set block [ord::get_db_block]

# Keep repair to plain logic cells
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* TIE* DFFL* DHL* DLL*}]

# Add repair buffers on bus nets to the bus fence
# New cells join no group, so the legalizer would otherwise move every buffer
# on the 272 stage-to-stage wires out of the column.
proc bus_port {net} {
  foreach bterm [$net getBTerms] {
    if {[regexp {^rb[io]_} [$bterm getName]]} {
      return 1
    }
  }
  return 0
}

proc absorb_bus_repeaters {} {
  set group [[ord::get_db_block] findGroup bus_column]
  set added 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set inside 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
          continue
        }
        if {[llength [$net getBTerms]] > 0 && ![bus_port $net]} {
          set inside 0
        }
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst && [[$other getInst] getGroup] ne $group} {
            set inside 0
          }
        }
      }
      if {$inside} {
        $group addInst $inst
        incr added
        set changed 1
      }
    }
  }
  puts "place: $added repair cells added to the bus fence"
}

# Buffer every signal port
# Sign-off wants a buffer between each port and the logic. The buffers are
# not marked dont_touch, since repair_design then cannot buffer the nets
# behind them (RSZ-3006). Every later stage counts them instead.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
port_buffers place 1

# Repair slew, capacitance and fanout, scan_en included
# The fanout repair chains buffers of the weakest allowed size, one per
# $max_fanout loads, and never resizes them. With BUFx2 allowed, 1,522 of
# release-9's 1,543 fanout buffers were BUFx2, and two of them, each with
# 20 loads and 150 to 164 ps of slew, set its worst path.
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
set_dont_use [get_lib_cells $repair_barred_buffers]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length \
  -max_utilization $max_repair_utilization
unset_dont_use [get_lib_cells $repair_barred_buffers]
absorb_bus_repeaters

# Hold scan_en low for setup repair. Sign-off times capture with scan_en at 0
# and shift at 10 ns, so only the shift paths' hold, after the tree, needs it free.
set_case_analysis 0 [get_ports scan_en]

# Repair setup at SS on global placement
repair_timing -setup -setup_margin $setup_slack_margin -max_utilization $max_repair_utilization
puts "place: before legalization"
report_worst_slack -max -digits 1

# Legalize
absorb_bus_repeaters
detailed_placement
estimate_parasitics -placement
puts "place: after legalization"
report_worst_slack -max -digits 1

# Repair setup again on the legal positions
repair_timing -setup -setup_margin $setup_slack_margin -max_utilization $max_repair_utilization
absorb_bus_repeaters
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report the worst paths of each clock
foreach clock {clk_sch clk_dp} {
  puts "place: worst setup paths of $clock"
  report_checks -path_delay max -path_group $clock -group_path_count 3 -fields {slew cap fanout} -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

report_endpoints place
port_buffers place 1
set slvt_pct [report_summary place]

write_db $pnr_dir/4_place.odb

# Hold the SLVT share to its limit
if {$slvt_pct > $slvt_limit_pct} {
  error [format "SLVT share %.1f %% is over the limit of %.0f %%" $slvt_pct $slvt_limit_pct]
}
