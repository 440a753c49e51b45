# Synthesis summary at the slow corner

set platform $::env(PLATFORM_DIR)
set netlist $::env(SYNTH_NETLIST)
set sdc $::env(SYNTH_SDC)
set macros {fakeram7_256x34 fakeram_256x64 fakeregfile_128x64}

# Read the slow corner of the Vt flavours in use, then the macros
puts "synth_report: reading Liberty from $platform"
foreach vt $::env(ASAP7_USE_VT) {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set libs [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    if {[llength $libs] != 1} {
      error "expected one slow-corner $family Liberty for $vt in $platform, found [llength $libs]"
    }
    read_liberty [lindex $libs 0]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Link the netlist and read the functional constraints
puts "synth_report: reading $netlist"
read_verilog $netlist
link_design dsch
read_sdc $sdc

# Count cells by kind
set counts [dict create cells 0 flops 0 clock_gates 0 macros 0 buffers 0 ties 0 slvt 0]
set area [dict create cells 0.0 macros 0.0]
foreach instance [get_cells *] {
  set cell [get_property $instance ref_name]
  set cell_area [get_property [get_lib_cells */$cell] area]
  if {$cell in $macros} {
    dict incr counts macros
    dict set area macros [expr {[dict get $area macros] + $cell_area}]
    continue
  }
  dict incr counts cells
  dict set area cells [expr {[dict get $area cells] + $cell_area}]
  switch -glob $cell {
    DFF* - SDF* { dict incr counts flops }
    ICG* { dict incr counts clock_gates }
    BUF* - INV* - HB* { dict incr counts buffers }
    TIE* { dict incr counts ties }
  }
  if {[string match *_SL $cell]} {
    dict incr counts slvt
  }
}

# Count flops in each clock domain
set domains {}
foreach clock {clk_sch clk_dp} {
  set flops 0
  foreach instance [all_registers -clock $clock -edge_triggered] {
    if {[string match DFF* [get_property $instance ref_name]]} {
      incr flops
    }
  }
  dict set domains $clock $flops
}

puts "synth_report: results"
puts [format "cells (without macros)     %8d" [dict get $counts cells]]
puts [format "  flops                    %8d" [dict get $counts flops]]
puts [format "  clock gates              %8d" [dict get $counts clock_gates]]
puts [format "  buffers and inverters    %8d" [dict get $counts buffers]]
puts [format "  tie cells                %8d" [dict get $counts ties]]
puts [format "  SLVT cells               %8d (%.1f%%)" [dict get $counts slvt] \
  [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
puts [format "macros                     %8d" [dict get $counts macros]]
puts [format "cell area                  %10.1f um2" [dict get $area cells]]
puts [format "macro area                 %10.1f um2" [dict get $area macros]]
dict for {clock flops} $domains {
  puts [format "flops on %-17s %8d (%d chains of 540 at most)" $clock $flops \
    [expr {($flops + 539) / 540}]]
}
set unclocked [expr {[dict get $counts flops] - [tcl::mathop::+ {*}[dict values $domains]]}]
puts [format "flops on no clock          %8d" $unclocked]

# Report the worst paths with ideal clocks and no wires
puts "synth_report: worst paths"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach clock {clk_sch clk_dp} {
  report_checks -path_delay max -to [get_clocks $clock] -group_path_count 3 \
    -endpoint_path_count 1 -format end
  report_checks -path_delay max -to [get_clocks $clock] -fields {slew cap fanout} -digits 1
}
report_checks -path_delay min -group_path_count 3 -format end
puts "setup violating endpoints [sta::endpoint_violation_count max]"
puts "hold violating endpoints [sta::endpoint_violation_count min]"
check_setup -verbose
