Routing of the clock-tree database
==================================

The first routing trial (route-1) left two faults open. The north macros
stood between M4 tracks, and setup fell from -7.8 ps after the clock tree to
-154.6 ps at global route. Both are mended here, and the frozen RTL is taken
from the floorplan to the GDS.

Macros on the track grid
------------------------

The north row was snapped to the row height (0.27 um) below the core's upper
edge, which left its M4 pins up to 42 nm between tracks. ``flow/floorplan.tcl``
now places every macro at a y offset from the core's lower edge that is a
multiple of 2.16 um, the least common multiple of the row height and the M4
pitch (0.048 um). The south row's pins are on tracks at the lower edge, so
the north row's are too. The floorplan stage counts macro pins off their
tracks after the tracks are made and stops on any::

    floorplan: every macro pin lies on its routing tracks

The floorplan check now allows the north row up to 2.16 um below the core's
upper edge.

Setup loss at global route
--------------------------

The clock-tree database of cts-d96-frozen was routed globally in a scratch
session, with the macros moved onto the tracks, and the same paths were read
with placement parasitics and with global-route parasitics.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - placement estimate
     - -17.2
     - -481
     - -44.4
   * - global route, route-1 settings
     - -205.8
     - -88,080
     - -124.1

The clock tree hardly moved (the worst path's launch edge arrived at 386 ps
with the estimate and 391 ps at global route). The data paths did. Over the
1,158 nets of the 200 worst paths, the capacitance rose by 24% in total, with
a median of 15% and a tenth of the nets over 41%. The worst were two-pin
nets, which the router had taken round congested bins::

    CMP _047870_   pl  13.64 gr  30.24 hpwl  76.2 pins 2
    CMP _060904_   pl   5.12 gr  20.49 hpwl  27.7 pins 2

The route needed ten extra iterations to remove overflow under the layer
adjustments of route-1 (0.5, 0.4 and 0.3 on M2 to M4, 0.2 above), and those
iterations detoured critical and non-critical nets alike. Two global routes
of the same database compared the fix:

.. list-table::
   :header-rows: 1

   * - Layer adjustments, options
     - Extra iterations
     - Wire length (mm)
     - Setup WNS / TNS (ps)
     - Failing endpoints
   * - 0.5, 0.4, 0.3, 0.2, with critical nets first and resistance-aware
     - 10
     - 1,073
     - -28.1 / -5,133
     - 562
   * - 0.4, 0.3, 0.2, 0.1, with critical nets first and resistance-aware
     - 5
     - 1,026
     - -24.0 / -2,939
     - 428

``flow/route.tcl`` now routes the worst 10% of nets first
(``-critical_nets_percentage 10``) and prefers low-resistance layers for them
(``-resistance_aware``), with the lighter adjustments of the second row, in
the first global route and in the incremental one after repair.

Floorplan to GDS
----------------

``make gds`` then ran every stage of the frozen RTL (commit 22bd719) in one
pass, at 4 threads and 8 for detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - floorplan, scan
     - 11
     - macro pins on their tracks, 10,234 flops swapped, 134 clock gates on ``scan_en``
   * - global placement
     - 643
     - 22 chains stitched, flow checks passed
   * - placement
     - 71
     - no failing setup endpoint on either clock, hold -10.4 ps, 79,332 cells, 54.1%
   * - clock tree
     - 1,023
     - ``clk_sch`` insertion 310 to 420 ps (skew 110 ps), ``clk_dp`` 189 to 229 ps (skew 39 ps); no failing setup endpoint after repair, hold -0.9 ps; 92,276 cells, 58.4%
   * - routing
     - 4,029
     - global route -21.1 ps setup, -19.0 ps hold, no overflow; after repair -29.4 ps and +1.4 ps; detailed route 0 violations after 10 iterations (44 minutes, peak 18.4 GB)
   * - fill and extraction
     - 178
     - 356,483 fill cells, 92,752 other cells (SLVT 8.3%), 58.6% without fill
   * - GDS
     - about 180
     - 177 cells, the three macros as empty cells

Detailed routing converged as in route-1 (32,747, 10,286, 9,957, 434, 76,
35, 11, 9, 9 and 0 violations), with 871 mm of signal wire (M2 97, M3 161,
M4 192, M5 102, M6 184, M7 134 mm, none on M1, M8 or M9) and 1,272,613 vias.
``check_antennas`` reported no violation, which shows nothing on ASAP7,
whose technology LEF has no antenna rules.

Extracted timing
----------------

With the parasitics that OpenRCX extracts from the routed wires, setup of
``clk_sch`` at the slow corner falls far below the global-route figure::

    finish: slow clk_sch  setup WNS   -226.8  TNS  -146158.6  hold WNS     -1.3
    finish: slow clk_dp   setup WNS    481.2  TNS        0.0  hold WNS     31.7
    finish: fast clk_sch  setup WNS    211.3  TNS        0.0  hold WNS    -12.1
    finish: fast clk_dp   setup WNS    593.6  TNS        0.0  hold WNS      8.1

The worst path runs from ``u_arbiter.pick_valid`` to the wait count of a
queue entry, the select-and-charge loop that the plan names as the clock's
limit. Its largest step is one net, driven by a BUFx24 and fanning out to
the queue entries. The same net reads very differently with the two kinds
of parasitics:

.. list-table::
   :header-rows: 1

   * - Parasitics of ``net12381``
     - Wire capacitance (fF)
     - Worst load on the worst path through the net
     - Slew there (ps)
     - Wire delay to it (ps)
   * - global route, platform layer RC
     - 37.9
     - ``_073488_/B``
     - 163.2
     - 53.5
   * - extracted
     - 56.2
     - ``_102103_/A2``
     - 457.4
     - 152.1

The extracted net has 242 resistors adding to 9.7 kohm, the largest about
200 ohm each. The layer and via resistances that the flow's repair stages
use (the platform's layer RC, 17 ohm a via on V1 to V3) therefore understate
the routed delay of long, branched nets by a wide margin, and no stage
before extraction saw these paths as failing. This is the cause to remove
next: the repair stages need layer and via resistances that agree with the
extraction (or a setup margin derived from the difference), so that
placement, the clock tree and global routing repair the paths that the
extraction finds. A timing ECO on the routed database (``flow/eco.tcl``: repair with the
extracted parasitics, legalization of changed cells only, and an
incremental route of the touched nets) was tried on a scratch copy and did
not get through. ``repair_timing`` crashed with signal 11 at its first move
with buffer removal allowed. Without it, it stopped with RSZ-0074::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_arbiter.pick_index\[1\]$_DFF_P_/QN' and net '_009025_' at grid (121695, 86925): found route to 1 pins, expected 2

since it rebuilds each net from the global routes, which detailed routing
has left behind. A repair by Vt swaps alone, which keeps every footprint
and needs no new wire, stopped at once, because ``-sequence`` refused the
move name that RSZ-0100 prints::

    terminate called after throwing an instance of 'std::invalid_argument'
      what():  Invalid move type: VTSwapSpeed

The ECO is therefore not a stage of ``make``.
