# Place and route settings

# libraries
set vt_names {LVT SLVT}
if {[info exists ::env(ASAP7_USE_VT)] && [string trim $::env(ASAP7_USE_VT)] ne ""} {
  set vt_names $::env(ASAP7_USE_VT)
}
set macro_masters {fakeram7_256x34 fakeram_256x64 fakeregfile_128x64}

# floorplan
# The outline is fixed since RTL freeze: the core that the netlist of
# QUEUE_DEPTH 96 gave at 52% starting utilization and aspect 1.5, and the die
# with the pin margin on every side. The floorplan document, section Outline,
# keeps the derivation.
set target_utilization 0.52
set aspect_ratio 1.5
set core_width_um 200.394
set core_height_um 133.650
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
# The south stage stands at a lower density, so that the route stage's hold
# buffers on the rbi_ inputs and the via stacks from the south pins find room
# at the column's south end.
set bus_south_stage_density 0.45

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
# The M5 pair spacing and offset centre the M3 landing of each via stack
# from the M2 rails on an M3 track (0.009 + k * 0.036 um): at 0.072 and
# 0.300 the landings stood 3 and 15 nm off their tracks, and the router's
# last markers in runs release-3, release-4 and release-8 lay on M3 beside
# them (floorplan document, section Power grid).
set m5_strap {0.12 0.096 5.4 0.297}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.544 10.8 2.0}
# M8 allows 2 um at most, and straps of 1 um and wider need 1 um spacing.
# The pitch is a sixth of the bump pitch, so every pad covers two straps of
# its net (floorplan document, section Power grid).
set m8_strap {2.0 1.6 7.2 3.8}
set m9_strap {2.0 1.6 7.2 3.8}
set macro_m5_strap {0.12 0.072 2.7 1.0}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# scan
# A chain holds at most 540 flops, so the 22 scan ports hold 11,880.
# Ports left over after each domain's minimum go to clk_sch.
set scan_chain_limit 540
set scan_band_height 5.4

# global placement
set place_density 0.62
set place_padding 1
set place_timing_driven 1
set place_routability_driven 1
set routing_adjustment 0.25

# placement repair
# Slew and capacitance are repaired with a margin for the extracted wires,
# which carry more coupling than the estimates (runs/rc-1.rst).
set port_buffer_cell BUFx4f_ASAP7_75t_L
set slew_margin 20
set cap_margin 10
# Long and wide nets are split, because their extracted delay runs furthest
# above the estimates (runs/rc-1.rst).
set max_fanout 20
set repair_barred_buffers {BUFx2_ASAP7_75t_*}
set max_wire_length 100
set setup_slack_margin 0
set max_repair_utilization 80
# Share of the violating endpoints that setup repair works on after the
# clock tree and at global route, in percent; the worst path is always
# repaired. With every endpoint (the default), the clock-tree repair of
# 1,188 endpoints printed no progress line in an hour, and the flow's own
# description of the setting gives 5 for run time.
set repair_tns_percent 5
set slvt_limit_pct 35

# clock tree
# Sign-off allows 60 ps at the clock pins at TT on extracted wires. The tree
# is built to a target at SS that leaves room for the SS to TT ratio of the
# buffers (about 1.3) and for the extracted clock wires (floorplan document,
# section Clock tree).
set clock_slew_limit 60
set clock_slew_target 40
set clock_buffers {BUFx12f BUFx8 BUFx6f BUFx4f}
set clock_buffer_sizes {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
set clock_cluster_size 20
# Clusters of 15 um were meant to keep leaves within the span below, since
# at 30 um release-10's leaves needed 1,195 split buffers. They did not: the
# trials of runs/enables-1.rst split 438 leaves with 1,283 buffers at 15 um
# and 445 with 1,290 at 30 um. The release kept the value of its trials.
set clock_cluster_diameter 15
# Largest half perimeter of a leaf clock net's register pins, in um
set clock_leaf_span 30
# Hold is repaired to 10 ps above the constraints' own 8 ps of hold
# uncertainty, at every corner. At 25 ps, run release-2's tree stage found
# 10,954 endpoints under the margin (TNS -57.1 ns, 5.2 ps each on average)
# and added 10,709 delay cells, 7,717 of them on scan inputs; they held a
# quarter of the cells in the crowded pin regions where the detailed router
# did not converge (runs/release-3.rst). The ECO stage repairs what sign-off's
# extraction still finds below 5 ps.
set hold_slack_margin 10
# Runs of the hold repair at most, each after taking out the delay cells of
# the one before that landed on setup-critical nets (flow/hold_guard.tcl)
set hold_guard_rounds 3

# routing
set min_routing_layer M2
set max_routing_layer M7
# Global-routing derating per layer. On the clock-tree database of run
# release-1, {M2 0.4 M3 0.3 M4 0.2 M5 0.1 M6 0.1 M7 0.1} left 5 overflows
# after 30 extra iterations (819 s), 1,174,929 um of wire and -219.9 ps of
# setup; {M2 0.3 M3 0.2 M4 0.1} and none above left none after 8 (426 s),
# 1,088,165 um and -107.7 ps (runs/release-1.rst), and were kept from then
# on. On the tree database of run release-12 they filled M2 to 52.9%
# and M4 to 46.6% but M6 to 29.2% and M7 to 7.4%, and the detailed router
# then kept 242 of its 245 markers of iteration 15 on M2 and M4, the
# horizontal layers, in one band east of the bus column (x 108 to 136 um,
# y 44 to 60 um) that long horizontal nets cross; it fell by only 5 to 25%
# an iteration, at 8 to 32 minutes each (runs/release-12.rst). M2 carries
# the cells' pin access, and on M4 the end-of-line keep-out of every short
# segment and via landing takes room that a track count does not show, so
# both are derated further here: on the same database M6 then took 39.5%,
# M4 51.8% and M2 55.9% of their smaller capacity, with no overflow after
# global routing and 2% more wire (run route-3, runs/route-3.rst).
set routing_layer_adjustments {M2 0.4 M3 0.2 M4 0.3 M5 0.0 M6 0.0 M7 0.0}

# timing ECO on the routed database
# The margins cover the small difference between this extraction, read at
# every corner in one session, and sign-off's, one corner at a time. At 5 ps
# each, release-7 signed off at +5.8 ps of setup and +5.1 ps of hold; they
# are raised so that a release keeps at least those. In trial R1 of
# runs/route-3.rst the ECO session read +9.3 ps of setup at SS where
# sign-off, one corner at a time, read +5.2 ps on the same path
# (u_queue.release_row[5]), so the setup margin is raised to 12 ps for
# release 1.2's +8.0 ps.
set eco_vt_rounds 2
set eco_vt_paths 3000
set eco_setup_margin 12
set eco_hold_margin 8
