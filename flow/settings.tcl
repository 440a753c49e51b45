# Place and route settings

# libraries
set vt_names {LVT SLVT}
if {[info exists ::env(ASAP7_USE_VT)] && [string trim $::env(ASAP7_USE_VT)] ne ""} {
  set vt_names $::env(ASAP7_USE_VT)
}
set macro_masters {fakeram7_256x34 fakeram_256x64 fakeregfile_128x64}

# floorplan
set target_utilization 0.52
set aspect_ratio 1.5
set die_margin 2.16
set macro_channel 10.0
set macro_halo 2.0
# Macro y offsets from the core's lower edge are multiples of this grid, the
# least common multiple of the row height (0.27 um) and the M4 track pitch
# (0.048 um), so that every M4 pin that is on a track at the lower edge stays
# on one in the north row.
set macro_y_grid 2.16
set bus_column_width 12.0
set bus_column_clearance 8.0

# Each macro is found by master and by the name of its wrapper instance.
# Fields: wrapper, master, edge, orientation, order along the edge.
set macro_plan {
  {u_tag fakeram7_256x34 south MY 0}
  {u_hd0 fakeram_256x64 south MY 1}
  {u_hd1 fakeram_256x64 south MY 2}
  {u_hd2 fakeram_256x64 north MY 0}
  {u_hd3 fakeram_256x64 north MY 1}
  {u_pl0 fakeregfile_128x64 southeast R0 0}
  {u_pl1 fakeregfile_128x64 northeast R0 0}
}

# bus stages in the centre fence
set readbus_pattern {^u_readbus[./]}
set bus_south_pattern {[./]south_}
set bus_north_pattern {[./](north_|rbo_)}
set bus_stage_density 0.7

# pins by edge
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pins_west {req_* hfl_*}
set pins_east {cmd_* bst_*}
set pins_north_bus {rbo_*}
set pins_north {slk_*}
set pins_south_bus {rbi_*}
set pins_south_clock_dp {clk_dp rst_dp_n}
set pins_south {clk_sch rst_sch_n scan_en scan_in* scan_out*}

# power grid
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.300}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.544 10.8 2.0}
set m8_strap {1.6 1.6 21.6 4.0}
set m9_strap {1.6 1.6 21.6 4.0}
set macro_m5_strap {0.12 0.072 2.7 1.0}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# scan
set scan_chain_limit 500
set scan_band_height 5.4

# global placement
set place_density 0.62
set place_padding 1
set place_timing_driven 1
set place_routability_driven 1
set routing_adjustment 0.25

# placement repair
set setup_slack_margin 0
set max_repair_utilization 80
set slvt_limit_pct 35

# clock tree
set clock_wire_layer M5
set clock_slew_limit 60
set clock_buffers {BUFx12f BUFx8 BUFx6f BUFx4f}
set clock_cluster_size 20
set clock_cluster_diameter 30
set hold_slack_margin 10

# routing
set min_routing_layer M2
set max_routing_layer M7
