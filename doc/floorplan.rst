Cochineal-DSCH floorplan
========================

The block is a flat rectangle of about 3:2, wider than tall, with the
header-cache macros in two rows in the west half, the payload macros in the
east corners and a column free of macros at the centre for the read-return
bus. Requests enter on the west edge, cross the queue and candidate logic in
the middle and leave as commands on the east edge. The bus runs from the
south edge to the north edge through the column and crosses that flow at
right angles.

The floorplan is built by ``flow/floorplan.tcl`` and ``flow/pdn.tcl`` from the
synthesized netlist (``make floorplan``). Every size, position and pin region
below is computed in those scripts from the netlist, the LEF views and the
settings in ``flow/settings.tcl``. Nothing is placed by hand. Objects are
found by query: macros by master and wrapper instance name, the bus stages
by the name pattern of ``dsch_readbus`` and by the clock gates that clock
only them, and ports by name pattern.

Outline
-------

The core was sized for 52% utilization after the scan swap, counting
standard cells, tap cells and macros over the core. Until RTL freeze the
floorplan script summed the LEF area of every cell in the netlist, added the
area that the swap of each ``DFFHQNx*`` to the ``SDFHx*`` of the same drive
adds, and added the macros. It then built the outline once, measured the tap
cells that the platform's tap rule inserts, and built it again with them
included. The width is
``sqrt(1.5 A)`` and the height ``W / 1.5``, snapped to the site width
(0.054 um) and the row height (0.27 um). The die adds 2.16 um (8 rows) on
every side for the pins.

The figures of the frozen netlist at ``QUEUE_DEPTH`` = 96, as
``flow/floorplan.tcl`` printed them into ``build/pnr/floorplan.log`` in run
route-2, are these:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Flip-flops to swap
     - 10,234
   * - Standard cells
     - 9,333.3 um2
   * - Scan flop area added by the swap
     - 746.1 um2
   * - Macros
     - 3,745.8 um2
   * - Tap cells
     - 101.9 um2
   * - Core
     - 200.394 x 133.650 um (26,782.7 um2, aspect 1.499)
   * - Utilization after the swap
     - 52.00%
   * - Die
     - 204.714 x 137.970 um

The standard-cell area is about 30% above the estimate of the plan, so the
core is larger than the 176 x 118 um that the plan gave.

The outline was fixed at RTL freeze (22bd719) with the netlist of that
commit, and the floorplan no longer sizes the core. ``flow/settings.tcl``
holds the core of run route-2 as constants, 200.394 x 133.650 um (3,711
sites by 495 rows, 26,782.7 um2), and the die adds the same 2.16 um on
every side, 204.714 x 137.970 um (28,244.4 um2, within the specification's
28,245 um2). The floorplan stage still prints the derivation above against
the fixed core, so that a netlist that grows after an RTL change shows its
new utilization there. The outline is not moved for it.

Macros
------

Every macro is flush with the core edges that it touches, on the site grid,
and fixed. The north macros stand on a grid of 2.16 um from the core's
lower edge (``macro_y_grid`` in ``flow/settings.tcl``, the least common
multiple of the row height and the M4 track pitch), so that their M4 pins
stay on the tracks, and flush on the north edge means a gap to the core
edge of less than that grid: 0.93 um for the 42 um macros and 0.69 um for
the 33.6 um ones. Flush on the east edge means a gap of less than one site
(0.010 um). The macros'
pins are all on the west edge in R0, so the header macros are mirrored (MY)
to face their pins east, towards the way select. A channel of 10 um east of
each header macro, and west of each payload macro, is left for pin access
and hold buffers.

The positions below are lower-left corners in die coordinates, printed by
``scripts/floorplan_table.tcl`` (``make floorplan-report``) from the scan
database (``2_scan.odb``) of run release-1, whose floorplan stage is that
of the current flow. The floorplan fixes the macros, and no later stage
moves them.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - x (um)
     - y (um)
     - Orientation
     - Reason
   * - ``u_tag.u_macro``
     - ``fakeram7_256x34``
     - 2.160
     - 2.160
     - MY
     - First in the south row, at the west corner, next to the request pins
       that address it.
   * - ``u_hd0.u_macro``
     - ``fakeram_256x64``
     - 21.114
     - 2.160
     - MY
     - South row, one channel east of ``u_tag``. Way 0, bits 63:0.
   * - ``u_hd1.u_macro``
     - ``fakeram_256x64``
     - 47.844
     - 2.160
     - MY
     - South row, one channel east of ``u_hd0``. Way 1, bits 63:0. With its
       channel the row ends at 74.564 um, 21.3 um before the bus column.
   * - ``u_hd2.u_macro``
     - ``fakeram_256x64``
     - 2.160
     - 92.880
     - MY
     - North row at the west corner, above ``u_tag`` and ``u_hd0``. Way 0,
       bits 127:64.
   * - ``u_hd3.u_macro``
     - ``fakeram_256x64``
     - 28.890
     - 92.880
     - MY
     - North row, one channel east of ``u_hd2``. Way 1, bits 127:64.
   * - ``u_pl0.u_macro``
     - ``fakeregfile_128x64``
     - 194.184
     - 2.160
     - R0
     - South-east corner, pins west towards the issue stage and the
       command pins. Payload bits 63:0.
   * - ``u_pl1.u_macro``
     - ``fakeregfile_128x64``
     - 194.184
     - 101.520
     - R0
     - North-east corner, pins west. Payload bits 127:64.

The two rows start at the west corners, so the ingress and fill registers
sit in the band between them at the west edge (48.72 um tall here), and the
south row ends well before the bus column.

Keep-outs
---------

Each macro has a halo of 2 um. The tap step cuts the rows 2 um from every
macro edge, so no cell can be placed in the halo. Each pin channel carries a
soft placement blockage over the macro's height, so global placement leaves
it free and the legalizer and repair can still use it for buffers. Every row
segment, including the 5.94 um segments in the channels between macros, gets
a tap cell at both ends from the platform's tap rule (``TAPCELL_ASAP7_75t_L``
for LVT, at 25 um), so no row lacks a tap.

Bus column
----------

A column 12.096 um wide (95.904 um to 108.000 um) at the centre of the core
holds no macro. Both read-bus stages, their clock gates, the valid logic of
``dsch_readbus`` and the inverters and buffers that connect only bus cells and
bus ports are fenced in it by an exclusive region (1,092 cells at depth 96
in run release-28b).
The ``rbi_`` pins are placed on the south edge under the column and the
``rbo_`` pins on the north edge over it, on M5 and M7, so the bus routes
vertically on those layers.

The whole column stays exclusive, so the queue and candidate logic crosses it
only in wires. The stage-to-stage wires run the full height of the column,
and their repeaters need rows along it. The cost is the unused part of the
column (about 1,400 um2, 5% of the core), which raises the density of the
other logic by about two and a half points.

RePlAce diverges inside a fence this narrow (GPL-0307), so the bus stages are
placed by ``flow/gplace.tcl`` before global placement. Flops are sorted into
the south and north stage by register name, a clock gate goes with the flops
that it clocks, and any other fenced cell with the cell that drives it. Each
stage is ordered by the position of its bit's pin and laid out in columns
from its own end of the fence, filling 45% of the row width in the south
stage and 70% in the north one (``bus_south_stage_density`` and
``bus_stage_density`` in ``flow/settings.tcl``), so that the route stage's
hold buffers on the ``rbi_`` inputs find room at the column's south end.
In run release-28b:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Columns x rows
     - Height (um)
   * - South, next to the ``rbi_`` pins
     - 546 (flops and the inverters after them)
     - 3 x 91
     - 24.57
   * - North, next to the ``rbo_`` pins
     - 546
     - 5 x 55
     - 14.85

The bus cells are fixed during global placement, the fence is detached, and
a hard placement blockage over the column keeps every other cell out. After
global placement the blockage is removed, the fence restored and the bus
cells released, so that the placement stage legalizes them inside the fence.
Repair buffers join no group, so before each legalization the placement
stage adds to the fence every buffer or inverter that connects only fenced
cells and bus ports.

The route stage does the same for the tree stage's hold buffers on the
``rbi_`` inputs (274 in run release-29). Left to the legalizer, they would
stand at the column's edge nearest to where they were placed outside it, so
each is first moved to the mean of the fenced pins and bus ports that it
connects. Every fenced buffer, inverter and delay cell below y 25 um is then
padded by two sites on each side, because the 273 ``rbi_`` pins bring their
nets down from M5 and M7 into this part of the column, where the supply via
stacks also stand. On release-29's tree database, the fullest 5 um bin of
the column's south end holds 84% cell area after these steps, against 97%
without them.

Pins
----

Pins are placed by ``place_pins`` inside the regions below, on M4 and M6 on
the west and east edges and on M5 and M7 on the north and south edges.
``place_pins`` runs before any cell is placed and takes every cell to sit at
the centre of the die, so it packs each group at the point of its region
nearest the centre. The floorplan stage then spreads the west, east and
``slk_`` pins evenly over their regions, in the order ``place_pins`` gave
them, alternating between the edge's two layers, each on a track of its
layer (0.158 um apart on the west edge, 0.420 um on the east and 0.424 um on
the north). The bus pins already fill the column's width and stay as placed.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Region
   * - ``req_*``, ``hfl_*``
     - west
     - The band between the macro rows, 2 um clear of each row
   * - ``cmd_*``, ``bst_*``
     - east
     - Between the payload macros, 2 um clear of each
   * - ``slk_*``
     - north
     - From 2 um east of the bus column to 2 um west of ``u_pl1``
   * - ``rbo_*``
     - north
     - Over the bus column
   * - ``rbi_*``
     - south
     - Under the bus column
   * - ``clk_dp``, ``rst_dp_n``
     - south
     - The 3 um just west of the bus column
   * - ``clk_sch``, ``rst_sch_n``, ``scan_en``, ``scan_in*``, ``scan_out*``
     - south
     - From the bus column to one channel west of ``u_pl0``

Power grid
----------

The grid is built by ``flow/pdn.tcl``. Every ``VDD`` and ``VSS`` pin of every
cell and macro is connected by ``global_connect``. M8 and M9 carry only
power, and their straps are the block's supply pins. Signals route on M2 to
M7.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pair spacing (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 
     - 0.54
     - Rails on the rows
   * - M5
     - vertical
     - 0.12
     - 0.096
     - 5.4
     - Straps; each via stack from M2 centred on an M3 track
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - Straps, as the platform's grid
   * - M7
     - vertical
     - 0.544
     - 0.544
     - 10.8
     - Straps joining M6 to M8
   * - M8
     - horizontal
     - 2.0
     - 1.6
     - 7.2
     - Mesh and supply pins
   * - M9
     - vertical
     - 2.0
     - 1.6
     - 7.2
     - Mesh and supply pins
   * - M5 over macros
     - vertical
     - 0.12
     - 0.072
     - 2.7
     - Macro grid joined to the macros' M4 pins and to M6

The M5 straps stand 0.096 um apart, at an offset of 0.297 um, so that
the M3 landing of every via stack from the M2 rails to M5 (0.09 um wide)
is centred on an M3 track, and the second track on either side keeps the
0.018 um spacing. At the platform's 0.072 um and 0.3 um, the ``VSS``
landings stood 3 nm off their track and the ``VDD`` landings 15 nm, so
that a wire on the next free track came 15 nm or 3 nm from the landing. The
router's last markers in runs release-3, release-4 and release-8 were all
on M3 against such a via stack.

The vias from M6 to M7 are cut at a pitch of 0.078 um and those from M8 to M9
at 0.114 um, because the default arrays of the grid generator break the
deck's cut spacing there.

The block is fed from the flip-chip bumps above it, so the grid must carry
each bump's current sideways to the cells and memories that lie between
bumps of its net. M1 and M2 rails, M5 and M6 straps and M7 straps at
10.8 um carry it down to the cells. M5 straps over each memory join its M4
supply pins. The M8 and M9 mesh spreads the current from the bumps, and its
straps are the block's supply pins.

The mesh is sized from the current of the sustained workload. At the
typical corner the block draws 53.9 mW, which is 77 mA at 0.7 V on each
rail, and 92 mA with 20% margin. The memories draw 25 mA of it, and each
payload memory in the east corners draws 2.86 mA. The bump array has 8
``VDD`` and 7 ``VSS`` bumps, so a ``VSS`` bump carries about 11 mA. The
checkerboard puts ``VDD`` on all four corner bumps, so the payload memories
lie 50 to 62 um from the nearest ``VSS`` bump. That path sets the width of
the mesh.

The sheet resistance of one net's straps on one layer is 0.401 ohm/sq times
pitch over width. You cannot make an M8 strap wider than 2 um, and straps of
1 um and wider need 1 um spacing, so the pitch is the parameter to change.
The pitch must divide the bump pitch of 43.2 um, so that every pad stays
centred on a strap pair. The grid uses 2.0 um straps, 1.6 um apart, at a
pitch of 7.2 um on both layers:

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps
     - Sheet resistance per net
     - Straps under a pad
     - ``VDD`` drop
     - ``VSS`` drop
   * - 1.6 um at 21.6 um (run full-1)
     - 5.41 ohm/sq
     - 1
     - 3.14% (22.0 mV)
     - 4.32% (30.3 mV)
   * - 2.0 um at 10.8 um (trial w108-1)
     - 2.17 ohm/sq
     - 1
     - 1.96% (13.7 mV)
     - 2.78% (19.4 mV)
   * - 2.0 um at 7.2 um (trial w72-1)
     - 1.44 ohm/sq
     - 2
     - 1.34% (9.4 mV)
     - 1.84% (12.9 mV)

The trials rebuilt only the M8 and M9 mesh on the routed database of run
full-1 and were judged by the sign-off power and IR checks alone. The worst
point of every row is a payload memory. Of the 12.9 mV at ``u_pl0``, about
4 mV lies between the cells next to it and its pins, in its M5 straps, the
two-cut vias to M6 and the single M7 strap of each net over the memory
column. The memory grid is left at 0.12 um M5 straps every 2.7 um, because
the rail meets the specification's 2.5% with 4.6 mV to spare. The memory
figures are estimates, because the memories' power is assumed.

Note that the 7.2 um pitch also taps every M7 strap three times as often as
before. The wider straps and the denser V7 and V8 arrays are checked by the
DRC of the full sign-off run, which the trials did not include.

Scan chains
-----------

After the floorplan, ``flow/scan_swap.tcl`` replaces every ``DFFHQNx*`` by the
``SDFHx*`` of the same drive under the same instance name, and joins its SE
and the SE of every clock gate to ``scan_en``. ``SDFHx*`` has only QN, so
each stage of a chain inverts.

After global placement, ``flow/scan_stitch.tcl`` traces every flop's clock
back through the clock gates to ``clk_sch`` or ``clk_dp``, orders each domain
along horizontal bands 5.4 um tall, in alternating directions, and cuts the
order into chains of equal length. Each domain gets at least ``ceil(flops /
540)`` chains, every one of the 22 scan ports carries a chain, and the ports
left over go to the domain with the longest chains. The two flops of
each reset synchronizer are found from the reset port and put first in the
domain's first chain, so no chain ends on a synchronizer's first stage.
``scan_in[i]`` drives the first SI, each QN drives the next SI, and the last QN
drives ``scan_out[i]`` through a buffer placed beside the last flop, so that
the route to the south edge does not load a functional net. The tie-low
driver of ``scan_out[i]`` is removed. The ``clk_sch``
chains come first in the port index and the ``clk_dp`` chains last. The chain
list is written to ``build/pnr/scan_chains.txt`` (chain, domain, length,
first and last flop) for the shift simulation.

.. list-table::
   :header-rows: 1

   * - Domain
     - Flops
     - Chains
     - Length
   * - ``clk_sch``
     - 9,872
     - 20
     - 493 to 494
   * - ``clk_dp``
     - 548
     - 2
     - 274

The flop counts are those of synthesis at commit 660dd5d. The stitch stops
when the two domains need more chains than the 22 scan inputs and outputs
(``SCAN_CHAINS`` = 22) hold.

Once the clock tree is built, ``flow/cts.tcl`` reorders each chain inside
windows of 16 flops by falling clock arrival at the fast corner, so that a
shift path rarely runs into a later clock branch. A chain keeps its flops and
its first and last flop, so the chain list stays valid. Hold is then repaired
to 10 ps on functional paths and to 6 ps on shift paths, at the tree and at
global route. A shift path is a few microns of wire from QN to SI, and the
scan flops' CLK to SI checks are disabled for the functional repair, since
the kit's SDFH cells check SI hold whatever ``scan_en`` is. In run
release-22 this took the tree stage's hold cells from 6,268 to 4,208
(``runs/release-21.rst``).

Placement
---------

Global placement (``flow/gplace.tcl``) is timing-driven and
routability-driven, at a target density of 0.62 with one site of padding on
each side of every cell. It holds ``scan_en`` at 0, because the 300 ps input
delay into 10,000 SE pins would otherwise set the worst paths that the
timing-driven passes weigh. Those passes keep their repair buffers and
resizing (about 3% of cell area), so utilization after global placement is
above the floorplan's 52%.

The placement stage (``flow/place.tcl``) repairs slew and capacitance, which
buffers ``scan_en``, then repairs setup at the slow corner with ``scan_en``
held at 0, legalizes, repairs setup again on the legal positions and
legalizes once more. You can read the worst endpoints of each clock, with
their start point and logic depth, and the summary below at the end of
``build/pnr/place.log``. The figures below are those of run place-d96-1,
printed by ``flow/place.tcl``, with ideal clocks and placement parasitics
at the slow corner. The congestion figures come from a global route of
that placement, run outside the flow on M2 to M7 with the platform's
adjustment of 0.25.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``clk_sch`` worst slack before legalization
     - +0.1 ps
   * - ``clk_sch`` worst slack after legalization
     - -4.8 ps
   * - ``clk_sch`` worst slack after the second repair
     - +1.8 ps
   * - ``clk_dp`` worst slack
     - +465.4 ps
   * - Largest legalization move
     - 15.6 um
   * - Cells (SLVT share)
     - 77,297 (9.8%)
   * - Utilization after placement
     - 53.9%
   * - Global-route overflow
     - 0 on every layer, 37.8% of the resources used

Checks
------

The global placement stage (``make ci-flow``) stops when a macro lies outside
the core, overlaps another or is off the manufacturing, site or row grid,
when a supply pin is not on its net or ``check_power_grid`` fails on
``VDD`` or ``VSS``, when a constraint matches nothing, and when
``check_setup`` finds an unconstrained endpoint or an unclocked register.

``make ci-floorplan`` runs ``scripts/check_floorplan.tcl`` on the placed
database and the flow settings. It fails unless the core is the outline
fixed at RTL freeze (the core that the freeze netlist gave at 52% starting
utilization), the aspect ratio is within 0.02 of 1.5, every macro stands in
its planned position and orientation with its pins facing as stated, the bus
column holds no macro and the south row ends at least 8 um before it, every
bus stage cell lies in the fence, every port is on its edge and layers, each
macro has its halo and channel blockage, every chain runs from
``scan_in[i]`` to ``scan_out[i]`` (through its output buffer) within 540 flops and one clock domain
without ending on a synchronizer's first stage, and no signal routing layer
in the settings lies above M7. ``make test-floorplan-check`` runs it on the
settings in ``tests/cases/floorplan_signal_m8.tcl``, which route signals on
M8, and passes only when the check refuses them.
