Flow figures by stage of the release runs
=========================================

The table gives the flow's own figures (SS, fitted layer RC, ``scan_en`` at 0
for setup) of runs release-1 to release-4, release-6, release-7 and release-9 and of the
scratch runs cts-4 and grt-4 (``runs/release-1.rst`` to
``runs/release-7.rst``). They are estimates and no sign-off. Release-1 and
release-2 placed the same database; release-2 adds the leaf balance after the
tree and hold repair with the kit's delay cells (``runs/cts-2.rst``).
Release-4 routed release-3's tree. Release-6 is the clean-clone run of commit
c4bee48 (``runs/release-6.rst``). Cts-4 and grt-4 ran the clock-tree stage of
commit a4965f3 (memory leaves balanced by their registers, hold guard) on
release-3's placement, and its global route, and went no further.

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 20 18

   * - Stage
     - Setup ``clk_sch``
     - Hold
     - Clock tree
     - Cells, utilization
   * - placement (both runs)
     - 0.0 ps, none failing
     - +10.9 ps
     - ideal
     - 83,347, 55.6%, SLVT 9.1%, 1,207 port buffers
   * - clock tree, after repair, release-1 (commit b2a2061)
     - -40.1 ps, 968 endpoints, TNS -15.7 ns
     - -73.6 ps
     - ``clk_sch`` 354.2 to 482.4 ps, skew 128.2 ps; worst clock-pin slew 60.0 ps (estimate at SS)
     - 99,010, 60.9%, SLVT 11.2%
   * - clock tree, after repair, release-2 (commit 5124172)
     - -30.1 ps, 478 endpoints, TNS -4.75 ns
     - -6.7 ps
     - ``clk_sch`` 398.9 to 482.4 ps, skew 83.4 ps; ``clk_dp`` 237.3 to 271.7 ps, skew 34.4 ps; worst clock-pin slew 60.0 ps (estimate at SS)
     - 99,139, 62.5%, SLVT 10.2%
   * - global route before repair, release-1
     - -219.9 ps, TNS -113.9 ns
     - -95.2 ps
     -
     - 5 overflows
   * - global route before repair, release-2
     - -86.7 ps, TNS -26.4 ns
     - -6.6 ps
     -
     - no overflow
   * - global route after repair, legalization and incremental routing, release-2
     - -51.6 ps, TNS -14.7 ns
     - +11.7 ps
     -
     - no overflow
   * - detailed routing, release-2
     - router violations 69,089, 35,290, 34,458, 19,545, 17,788, 16,735, 16,273 after iterations 0 to 6 (11 to 17 minutes each, 21.6 GB); stopped by hand, not converging
     -
     -
     -
   * - placement, release-3 (commit acdad9b, pins spread)
     - 0.0 ps, none failing
     - +10.3 ps
     - ideal
     - 82,261, 55.2%, SLVT 9.3%, 1,207 port buffers
   * - clock tree, after repair, release-3 (hold margin 10 ps)
     - -92.0 ps, 719 endpoints, TNS -12.0 ns (``cmd_ready`` into ``u_issue.cmd_data``)
     - -25.1 ps
     - ``clk_sch`` 359.2 to 486.8 ps, skew 127.5 ps, p1 to p99 396.2 to 469.0 ps
     - 93,949, 60.8%, SLVT 10.6%
   * - global route after repair, legalization and incremental routing, release-3
     - -126.3 ps, TNS -42.0 ns (``cmd_ready`` into ``u_issue.cmd_data``, behind a delay cell of the hold repair; -78.6 ps before that repair)
     - -5.6 ps
     -
     - no overflow
   * - detailed routing, release-3
     - router violations 56,874, 22,499, 22,038, 5,838, 3,191 after iterations 0 to 4, 109 after 14, 1 from 32 to 53 (2.5 minutes an iteration and more at the end, 17.7 GB)
     -
     -
     -
   * - detailed routing, release-4 (commit 3e3a967, 40 iterations)
     - the same markers as release-3 to iteration 40 (2 h 13 min, 19.6 GB peak); the one short came back in the repair round
     -
     -
     -
   * - routed and extracted, ECO stage, release-4
     - -123.7 ps, 1,247 endpoints; -105.6 ps, 685 endpoints after 4,329 cells to SLVT
     - -4.3 ps at FF; the 29 hold cells not added (the ECO route crashed)
     -
     -
   * - clock tree, after repair, cts-4
     - -26.4 ps, 279 endpoints, TNS -2.2 ns (pick into the wait counts)
     - -25.1 ps
     - ``clk_sch`` 359.2 to 486.8 ps, skew 127.5 ps
     - 93,927, 60.7%, SLVT 10.6%
   * - global route after repair, legalization and incremental routing, grt-4
     - -36.4 ps, TNS -8.7 ns
     - -3.0 ps
     -
     - no overflow
   * - placement to global route, release-6 (clean clone of c4bee48)
     - the same as cts-4 and grt-4 to the last figure: -26.4 ps after the tree, -36.4 ps after repair at global route
     - -25.1 ps after the tree, -3.0 ps at global route
     - ``clk_sch`` 359.2 to 486.8 ps, skew 127.5 ps
     - 82,261 placed, 93,927 after the tree; no overflow
   * - detailed routing, release-6
     - router markers 56,917, 23,071, 6,426 after iterations 0, 1 and 3, 76 after 14, 1 from 22 to 26, 0 after 27 (1 h 40 min, 21.0 GB peak); no repair round
     -
     -
     -
   * - routed and extracted, ECO stage, release-6
     - -83.5 ps, 1,015 endpoints; -76.4 ps after 3,497 cells to SLVT; -75.0 ps, 587 endpoints after 21 hold cells
     - +5.1 ps at FF
     -
     - 94,542, 61.0%
   * - placement, release-7 (clean clone of 9ea7c7a, the release register)
     - 0.0 ps, none failing
     - +7.3 ps
     - ideal
     - 78,181, 53.8%, SLVT 7.5%
   * - clock tree, after repair, release-7
     - -40.6 ps after the tree; met after repair
     - -3.5 ps
     - ``clk_sch`` 373.5 to 468.0 ps, skew 94.5 ps (estimate at SS)
     - 89,327, 59.1%, SLVT 7.0%
   * - global route, release-7
     - -40.3 ps before repair; -2.7 ps, TNS -15 ps after
     - -0.2 ps
     -
     - no overflow
   * - detailed routing, release-7
     - router markers 44,712, 14,858, 2,423 after iterations 0, 1 and 3, 92 after 10, 0 after 14 (54 min, 19.3 GB peak); no repair round
     -
     -
     -
   * - routed and extracted, ECO stage, release-7
     - -47.1 ps, 75 endpoints; +5.8 ps after 459 cells to SLVT; +5.8 ps after 13 hold cells
     - +5.1 ps at FF
     -
     - 89,885, 59.3%
   * - placement, release-9 (clean clone of eb96c7b, release 1.2)
     - 0.0 ps, none failing
     - +7.4 ps
     - ideal
     - 76,742, 53.5%, SLVT 6.9%
   * - clock tree, after repair, release-9
     - -1.3 ps, 4 endpoints
     - -20.3 ps
     - ``clk_sch`` 410.9 to 489.2 ps, skew 78.3 ps (estimate at SS)
     - 89,260, 59.7%, SLVT 6.2%
   * - global route, release-9
     - -65.0 ps before repair; -27.1 ps, TNS -318 ps after
     - -20.3 ps before, -6.1 ps after
     -
     - no overflow
   * - detailed routing, release-9
     - router markers 44,453, 13,796, 2,031 after iterations 0, 1 and 3, 45 after 10, 0 after 14 (52 min, 18.3 GB peak); no repair round
     -
     -
     -
   * - routed and extracted, ECO stage, release-9
     - -27.4 ps, 7 endpoints; +8.0 ps after 92 cells to SLVT; +8.0 ps after 43 hold cells
     - -6.7 ps at FF before, +8.0 ps at FF after
     -
     - 90,017, 60.0%, SLVT 6.3%

Run times of make signoff
-------------------------

From a clean clone of commit 3feae5c, run release-32 (release 1.3) took
3 h 45 min to its GDS: about 5 minutes to synthesis and the floorplan,
20 for global placement, 1.5 for placement, 28.5 for the clock tree, 99
for routing (the router ended after iteration 29 at eight threads), 68
for the ECO (its routing in sessions of their own, 26 markers cleared by
one move round, and a second hold round) and 3 for fill and GDS. Its
checkout was pulled forward during the run, so its views step ran the ECO
stage (57 minutes) and finish again before the views (about 8 minutes),
the sign-off run (about 23) and the own checks (``runs/release-32.rst``).

From a clean clone of commit 145a77b, run release-10 (release 1.2 rebuilt)
took 2 h 26 min: about 3 minutes to synthesis, 12.5 for global placement,
1 for placement, 21 for the clock tree, 65 for routing, 18.5 for the ECO,
3 for fill and GDS, 4.5 for the views, 16 for the sign-off run and 2 for
the own checks. Its flow figures at every stage equal release-9's below
(``runs/release-10.rst``).

From a clean clone, run release-9 (release 1.2) took 2 h 42 min: about 3
minutes to synthesis, 15 for global placement, 1 for placement, 23 for the
clock tree with its repairs, 71 for routing (52 of them in the router, 18.3
GB peak at eight threads), 20 for the ECO, about 3 for fill and GDS, 4 for
the views, 22 for the sign-off run and the own checks
(``runs/release-9.rst``).

From a clean clone, run release-7 took 2 h 38 min: 4 minutes to synthesis, 13
for global placement, 1 for placement, 19 for the clock tree with its repairs,
72 for routing (54 of them in the router, 19.3 GB peak at eight threads), 21
for the ECO, about 12 for fill, GDS and views, 17 for the sign-off run and 3
for the own checks (``runs/release-7.rst``). Run release-6, the RTL before the
release register, took 4 h 03 min, 136 minutes of it in routing
(``runs/release-6.rst``). Run release-2 took 4 minutes for synthesis, 14 for
global placement, 3 for placement, 62 for the clock tree with its repairs,
about 47 for global routing with its repairs, and about 15 for each
detailed-routing iteration (``runs/release-2.rst``).
