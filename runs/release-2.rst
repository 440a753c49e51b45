Run release-2: make signoff from a clean checkout
=================================================

The run of release 1.0. A clone of commit 5124172 was made in a folder of
its own, with ``build/`` empty, and ``make signoff`` was started once in it
at 03:47 on 2026-12-25; nothing else was run in that clone until it ended.
The clone's stages ran at the flow's fixed thread counts (global placement
8, detailed routing 8, the rest 4), with other flow runs beside it on the
15-core machine.

Commit 5124172 differs from the flow of run release-1 in the clock-tree
and route stages only (``runs/cts-2.rst``): the leaf clock arrivals are
balanced after the tree, hold is repaired with the kit's delay cells, and
the hold repair's passes are bounded; the lighter global-routing layer
adjustments of commit 7044c0a are in it too.

A second clone of the same commit, whose placed database was the same
(the same figures, line for line), was taken through the clock tree and
routing about 25 minutes ahead, by the stage scripts run one at a time, to
see each stage before the run reached it. Its figures repeat the run's
exactly where both reached a stage; only the run's are given below.

The run was stopped by hand at 07:41 in the eighth iteration of detailed
routing, because the router's violations were falling by about 3% an
iteration (19,545, 17,788, 16,735 and 16,273 after iterations 3 to 6, about
11 minutes each) and could not reach zero within the session. It has no
routed database, sign-off verdict or views; its figures follow, from the
run's make output and stage logs.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Stage
     - Time
     - Figures (flow estimate at SS with the fitted layer RC)
   * - platform copy, synthesis
     - 4 min
     - 71,643 cells without macros, 10,234 flops, 134 clock gates
   * - floorplan, scan swap
     - 12 s
     - core 200.394 x 133.650 um, 52.0% after the swap; 10,234 flops
       swapped to SDFH
   * - global placement
     - 867 s
     - 22 chains (20 on ``clk_sch``, 2 on ``clk_dp``); the flow's checks
       passed
   * - placement
     - 206 s
     - setup 0.0 ps, hold +10.9 ps, 83,347 cells, 55.6%, SLVT 9.1%
   * - clock tree and repair
     - 3,700 s
     - ``clk_sch`` 398.9 to 482.4 ps (mean 457.2), skew 83.4 ps;
       ``clk_dp`` 237.3 to 271.7 ps, skew 34.4 ps; 2,307 balance buffers;
       setup -30.1 ps (478 endpoints, TNS -4.75 ns), hold -6.7 ps;
       99,139 cells, 62.5%, SLVT 10.2%
   * - global route
     - about 47 min with its repairs (lead clone)
     - no overflow, 1,094,275 um, 35.7% of the resources (M2 53.7%, M3
       49.2%, M4 45.1%); setup -86.7 ps and hold -6.6 ps before repair
   * - repair at global route
     -
     - ``repair_design`` added 129 buffers in 98 nets (setup -86.7 to
       -157.7 ps, the worst path now through a ``BUFx2`` fanout buffer of
       20 loads with 159 ps of slew); setup repair to -30.4 ps (550
       endpoints); hold repair of 1,021 endpoints under the margin ended
       at +11.7 ps; after legalization and the incremental global route
       -51.6 ps (TNS -14.7 ns) and +11.7 ps, no overflow
   * - detailed routing
     - about 15 minutes an iteration, 21.6 GB
     - router violations 69,089, 35,290, 34,458, 19,545, 17,788, 16,735
       and 16,273 after iterations 0 to 6; stopped in iteration 7

Detailed routing
----------------

The router's count after the first iteration is twice that of run route-2
(32,747, which routed clean after 10 iterations in 44 minutes). The lead
clone's router table after iteration 4 (17,788 violations) shows them
spread over M2 to M6, not at a few pins; the run's table after iteration
6 (16,273) has the same shape:

.. code-block:: text

   Viol/Layer      M1    M2    V2    M3    V3    M4    V4    M5    V5    M6    V6    M7
   CutSpcTbl        0     0     0     0   741     0   582     0   104     0   113     0
   EOL              0   324     0   470     0   422     0   253     0    59     0    34
   Metal Spacing    2   278     0   632     0   250     0   232     0    58     0    34
   Short            0  1164   148  1539    55  1344    48   668    31   314    30    85
   eolKeepOut       0  1335     0  1526     0  2912     0  1394     0   432     0   108

Two changes since route-2 add to the detailed router's load: the lighter
global-routing adjustments of commit 7044c0a, which let global routing
fill M2 to M4 to about half (no overflow, shorter routes, better setup),
and the higher utilization (62.5% after the tree, 58.6% routed in route-2)
from the leaf split, the balance buffers and the delay cells. Neither was
judged on its own through detailed routing before the run; the trials
that followed are below.

Trials after the run
--------------------

Two scratch routes, in folders of their own, to separate the two changes.
Each was judged by the router's count after its first iteration, which in
run route-2 was 32,747 and in run release-2 69,089.

.. list-table::
   :header-rows: 1

   * - Trial
     - Database
     - Global-routing adjustments
     - Repair at global route
     - Router violations after iteration 0
   * - B
     - clock tree of run release-1 (no balance buffers, 99,010 cells,
       60.9%)
     - the flow's (M2 0.3, M3 0.2, M4 0.1, none above)
     - none
     - 61,355 (14,796 end-of-line keep-outs and 4,752 shorts on M2)
   * - A
     - clock tree of run release-2 (99,139 cells, 62.5%)
     - release-1's (M2 0.4, M3 0.3, M4 0.2, M5 to M7 0.1)
     - the flow's
     - 54,533

Trial B shows that the balance buffers and the delay cells are not what
doubles the count: without them, and without the repair at global route,
the first iteration still leaves 61,355. In trial A the heavier
adjustments left no overflow on this database either (setup -105.7 ps at
global route against -86.7 ps with the lighter ones; after repair and the
incremental route -58.9 ps and hold +15.3 ps, against -51.6 ps and
+11.7 ps), and its first iteration left 54,533 violations, 21% fewer than
the run's. Later iterations, read while the trials ran on: trial A 24,205 after
iteration 1 (the run's 35,290, route-2's 10,286); trial B 30,381 and 29,810
after iterations 1 and 2 (the run's 35,290 and 34,458).

Neither change alone brings the count near route-2's 32,747: the heavier
adjustments take a fifth off, and the balance buffers, delay cells and
repairs a little more. The rest lies in what the current flow places in
the fixed outline (about 99,000 cells and 61% after the tree, against
92,752 cells and 58.6% routed in route-2). Both trials were left running
when this was committed; their later iterations are not recorded here.

Excerpts and picture
--------------------

``runs/release-2/global-route.txt`` is the global router's final
congestion table of the run, ``runs/release-2/drt-iteration6.txt`` the
detailed router's violation table after its iteration 6, both copied from
the run's ``route.log``. ``runs/release-2/cts.png`` is drawn by
``scripts/layout_picture.py`` from the run's clock-tree database
(``5_cts.odb``, through ``scripts/write_def.tcl``), with the colours of the
README picture: the standard cells cover the core between the memories and
the bus column almost without a gap.
