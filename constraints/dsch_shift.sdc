# Cochineal-DSCH scan shift mode

source /opt/signoff/sdc.tcl

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Scan chains of clk_dp come last in scan_in and scan_out
set scan_chains [llength [get_ports scan_in*]]
set scan_chains_dp 2
set scan_in_sch {}
set scan_out_sch {}
set scan_in_dp {}
set scan_out_dp {}
foreach way {in out} {
  foreach port [get_ports scan_${way}*] {
    regexp {\[([0-9]+)\]} [get_full_name $port] -> chain
    if {$chain < $scan_chains - $scan_chains_dp} {
      lappend scan_${way}_sch $port
    } else {
      lappend scan_${way}_dp $port
    }
  }
}

# Clocks
# Both clocks shift at 100 MHz from the tester. No path runs between them
# by construction, because every chain stays in one domain.
create_clock -name clk_sch -period 10000 [get_ports clk_sch]
create_clock -name clk_dp -period 10000 [get_ports clk_dp]
set_clock_uncertainty -setup 33 [get_clocks clk_sch]
set_clock_uncertainty -setup 38 [get_clocks clk_dp]
set_clock_uncertainty -hold 8 [get_clocks {clk_sch clk_dp}]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach macro {fakeram7_256x34 fakeram_256x64 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Scan enable
# Hold scan_en high, since this mode times the shift paths
set_case_analysis 1 [get_ports scan_en]

# Ports of clk_sch
set outside [at_mean_arrival clk_sch]
set sch_inputs [get_ports {req_valid req_data* hfl_* cmd_ready bst_* slk_*}]
set sch_outputs [get_ports {req_ready cmd_valid cmd_data*}]
set_input_delay {*}$outside -max 3000 [concat $sch_inputs $scan_in_sch]
set_input_delay {*}$outside -min 0 [concat $sch_inputs $scan_in_sch]
set_output_delay {*}$outside -max 3000 [concat $sch_outputs $scan_out_sch]
set_output_delay {*}$outside -min 0 [concat $sch_outputs $scan_out_sch]

# Ports of clk_dp
set outside [at_mean_arrival clk_dp]
set_input_delay {*}$outside -max 3000 [concat [get_ports rbi_*] $scan_in_dp]
set_input_delay {*}$outside -min 0 [concat [get_ports rbi_*] $scan_in_dp]
set_output_delay {*}$outside -max 3000 [concat [get_ports rbo_*] $scan_out_dp]
set_output_delay {*}$outside -min 0 [concat [get_ports rbo_*] $scan_out_dp]

# Asynchronous resets
# Each reset is sampled only by the first stage of its own two-flop
# synchronizer, so the path is bounded to keep that flop near the pin, and
# hold is not checked because the second stage resolves a late change.
set_input_delay -clock clk_sch 0 [get_ports rst_sch_n]
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_sch_n]
set_false_path -hold -from [get_ports rst_sch_n]
set_input_delay -clock clk_dp 0 [get_ports rst_dp_n]
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_dp_n]
set_false_path -hold -from [get_ports rst_dp_n]
