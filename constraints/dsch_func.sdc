# Cochineal-DSCH functional mode

source /opt/signoff/sdc.tcl

# The sign-off modes hold scan_en by case analysis. The flow leaves it free,
# so that the shift paths get hold repair with the functional ones.
set signoff_mode [info exists ::env(SIGNOFF_MODE)]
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
# No path runs between clk_sch and clk_dp by construction (separate
# registers, resets and scan chains), so the clocks get no groups. A path
# that appears between them is then timed and shows up as a failure.
create_clock -name clk_sch -period 1111 [get_ports clk_sch]
create_clock -name clk_dp -period 1250 [get_ports clk_dp]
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
if {$signoff_mode} {
  # Hold scan_en low, since this mode times capture and not shift
  set_case_analysis 0 [get_ports scan_en]
}

# Request link, west
set outside [at_mean_arrival clk_sch]
set req_inputs [get_ports {req_valid req_data*}]
set_input_delay {*}$outside -max 500 $req_inputs
set_input_delay {*}$outside -min 0 $req_inputs
set_output_delay {*}$outside -max 500 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# Header fill, west
set_input_delay {*}$outside -max 445 [get_ports hfl_*]
set_input_delay {*}$outside -min 0 [get_ports hfl_*]

# Command port, east
set_input_delay {*}$outside -max 555 [get_ports cmd_ready]
set_input_delay {*}$outside -min 0 [get_ports cmd_ready]
set_output_delay {*}$outside -max 555 [get_ports {cmd_valid cmd_data*}]
set_output_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_data*}]

# Bank state, east
set_input_delay {*}$outside -max 555 [get_ports bst_*]
set_input_delay {*}$outside -min 0 [get_ports bst_*]

# Slack status, north
set_input_delay {*}$outside -max 610 [get_ports slk_*]
set_input_delay {*}$outside -min 0 [get_ports slk_*]

# Scan ports of clk_sch, south
set_input_delay {*}$outside -max 300 $scan_in_sch
set_input_delay {*}$outside -min 0 $scan_in_sch
set_output_delay {*}$outside -max 300 $scan_out_sch
set_output_delay {*}$outside -min 0 $scan_out_sch
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Read-return bus, south in and north out
set outside [at_mean_arrival clk_dp]
set_input_delay {*}$outside -max 500 [get_ports rbi_*]
set_input_delay {*}$outside -min 0 [get_ports rbi_*]
set_output_delay {*}$outside -max 500 [get_ports rbo_*]
set_output_delay {*}$outside -min 0 [get_ports rbo_*]

# Scan ports of clk_dp, south
set_input_delay {*}$outside -max 300 $scan_in_dp
set_input_delay {*}$outside -min 0 $scan_in_dp
set_output_delay {*}$outside -max 300 $scan_out_dp
set_output_delay {*}$outside -min 0 $scan_out_dp
set_input_delay {*}$outside -max 300 -add_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]

set scan_en_loads [llength [get_pins -quiet -of_objects [get_nets -quiet scan_en]]]
if {!$signoff_mode && $scan_en_loads > 0} {
  # Time scan_en only against the domain of each scan enable pin. It feeds
  # both domains once the chains are stitched, and the periods of 1111 and
  # 1250 ps would otherwise leave 1 ps between the nearest edges.
  set_false_path -from [get_clocks clk_dp] -through [get_ports scan_en] -to [get_clocks clk_sch]
  set_false_path -from [get_clocks clk_sch] -through [get_ports scan_en] -to [get_clocks clk_dp]
}

# Asynchronous resets, south
# Each reset is sampled only by the first stage of its own two-flop
# synchronizer, so the path is bounded to keep that flop near the pin, and
# hold is not checked because the second stage resolves a late change.
set_input_delay -clock clk_sch 0 [get_ports rst_sch_n]
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_sch_n]
set_false_path -hold -from [get_ports rst_sch_n]
set_input_delay -clock clk_dp 0 [get_ports rst_dp_n]
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_dp_n]
set_false_path -hold -from [get_ports rst_dp_n]
