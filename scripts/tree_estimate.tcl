# Free-branch clock power of a placed tree
#
# Sums, at TT with placement parasitics, the power of the buffers and clock
# gates that the tree table of scripts/clock_tree.tcl puts on the free branch
# of clk_sch, which are clocked in every cycle. The free flops are counted
# only, since their power here takes the default data activity. A tree is
# judged by this figure before routing, as in runs/cts-8.rst:
#
#   ESTIMATE_DB=build/pnr/5_cts.odb ESTIMATE_TABLE=tree.tsv PNR_DIR=build/pnr \
#     PNR_PLATFORM_DIR=build/platform/asap7 PNR_SDC=constraints/dsch_func.sdc \
#     SYNTH_NETLIST=unused ASAP7_USE_VT="LVT SLVT" \
#     openroad -no_init -exit scripts/tree_estimate.tcl

source [file join [file dirname [info script]] .. flow common.tcl]
foreach file [list $::env(ESTIMATE_DB) $::env(ESTIMATE_TABLE)] {
  if {![file isfile $file]} {
    error "tree_estimate: missing input $file"
  }
}
read_corner_libs
read_db $::env(ESTIMATE_DB)
set ::clock_tree_built 1
read_constraints
set_case_analysis 0 [get_ports scan_en]
set_flow_rc
estimate_parasitics -placement
set corner [sta::find_scene typical]
if {$corner eq "NULL" || $corner eq ""} {
  error "tree_estimate: no typical corner"
}

# Sum the free cells of clk_sch by role
set table [open $::env(ESTIMATE_TABLE)]
gets $table header
if {$header ne "instance\tmaster\trole\tclock\tgate\tparent\tdepth\tx_um\ty_um"} {
  error "tree_estimate: unexpected table header: $header"
}
set total 0.0
set gated_cells 0
foreach role {buffer gate flop macro} {
  set count($role) 0
  set power($role) 0.0
}
set kinds {clkbuf_balance_ "balance buffers" clkbuf_split_ "split buffers" delaybuf_ "delay buffers" \
  clkload "dummy loads" "" "tree builder's buffers"}
foreach {prefix kind} $kinds {
  set kind_count($kind) 0
  set kind_power($kind) 0.0
}
while {[gets $table line] >= 0} {
  lassign [split $line \t] name master role clock gate
  if {$clock ne "clk_sch"} {
    continue
  }
  if {$gate ne "free"} {
    incr gated_cells
    continue
  }
  set inst [sta::find_instance $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "tree_estimate: no instance $name"
  }
  set cell_power [lindex [sta::instance_power $inst $corner] 3]
  incr count($role)
  set power($role) [expr {$power($role) + $cell_power}]
  if {$role in {buffer gate}} {
    set total [expr {$total + $cell_power}]
  }
  if {$role eq "buffer"} {
    foreach {prefix kind} $kinds {
      if {[string match ${prefix}* $name]} {
        incr kind_count($kind)
        set kind_power($kind) [expr {$kind_power($kind) + $cell_power}]
        break
      }
    }
  }
}
close $table
foreach {prefix kind} $kinds {
  puts [format "tree_estimate: free %-22s %6d cells %8.3f mW" $kind $kind_count($kind) [expr {$kind_power($kind) * 1e3}]]
}
puts [format "tree_estimate: free %-22s %6d cells %8.3f mW" "clock gates" $count(gate) [expr {$power(gate) * 1e3}]]
puts [format "tree_estimate: free flops %d, free macros %d, cells behind gates %d" \
  $count(flop) $count(macro) $gated_cells]
puts [format "tree_estimate: free clock cells of clk_sch %.3f mW" [expr {$total * 1e3}]]
