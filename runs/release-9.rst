Release-9: release 1.2, clock power recovery
============================================

Run release-9 is ``make signoff`` in a clean clone of commit eb96c7b, with no
``build/`` at the start and the locked limit files in place, in one
invocation with no step by hand, from 15:43 to 18:25 on 2026-12-26 (2 h 42
min) on this machine (15 cores, 47 GB). Beside it ran the scratch trials of
``runs/scratch-9.rst`` (to 16:38) and the CI run of eb96c7b (16:40 to
17:03).

Its one failed item was the pending row of the ``power_mw`` goal, which the
layout met: sign-off asks for a row under which nothing fails to be
removed. Commit 3997149 removed it and carries release-9's figure in the
``clock_power_mw`` row; ``make signoff`` then ran again in the same clone,
checked out at 3997149, from 18:30 to 18:50. Make rebuilt nothing of the
layout: synthesis, the layout stages and the views were up to date, and
only the power feed points' check and the sign-off step ran.

What changed against release-8
------------------------------

Release-8 (``runs/release-8.rst``) ran the flow of commit f8db11d and was
stopped in the route stage's marker repair. Commit eb96c7b adds three
changes, each read from release-8's databases first
(``runs/scratch-9.rst``):

* The M5 straps stand 0.096 um apart at an offset of 0.297 um, so that the
  M3 landing of every supply via stack is centred on an M3 track (trial
  pads-9). Release-8's last marker was an M3 spacing of 15 nm beside such a
  landing, 3 nm off its track.
* The hold guard gives each load of a net that it closes to the repair,
  which misses hold and has 100 ps of setup room, a buffer of its own
  first (trial guard-9).
* A reroute round of the marker repair that leaves the same markers goes
  on to the move rounds (trial rr-9).

The RTL is that of releases 1.1 and 1.2 alike (commit 9ea7c7a); synthesis,
the tree stage, the global-route estimate and the ECO margins are those of
f8db11d (``runs/cts-8.rst``, ``runs/gap-8.rst``).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Stage
     - Time
     - Result (flow's figures; ``runs/release-9/route.txt``, ``runs/release-9/eco.txt``)
   * - synthesis
     - about 3 min
     - 70,545 cells, 361 clock gates
   * - global placement
     - 873 s
     - 
   * - placement
     - 56 s
     - 76,742 cells, 53.5%, hold +7.4 ps
   * - clock tree
     - 1,363 s
     - setup -1.3 ps (4 endpoints), hold -20.3 ps, 89,260 cells; ``clk_sch`` insertion 410.9 to 489.2 ps (skew 78.3 ps) at SS with placement parasitics
   * - global and detailed route
     - 4,267 s in all
     - -65.0 ps at SS before the repair, -27.1 ps after it (TNS -317.7 ps); hold -20.3 ps before and -6.1 ps after; no overflow. The router ended with no marker after 15 iterations (51 min 42 s); no repair round ran
   * - ECO
     - 1,183 s
     - routed and extracted: setup -27.4 ps at SS (7 endpoints), hold -12.6 ps at SS and -6.7 ps at FF. 92 cells swapped to SLVT: setup +8.0 ps. 43 hold cells routed with no marker: hold +14.9 ps at SS, +8.0 ps at FF
   * - fill, extraction, GDS
     - 187 s
     - 90,017 cells, SLVT 6.3%, 60.0%
   * - views
     - 262 s
     - built and checked
   * - sign-off
     - 18:03 to 18:25
     - ``SIGNOFF FAIL``: 26 passed; failed: goals (the stale ``power_mw`` row only)

The hold guard split no load in this run: after the tree its first round
took out no cell, so no net was closed. The tree stage's hold repair ended
its four passes at -13.1 ps, and -20.3 ps after the placement, and the
global-route repair took it to -6.1 ps.

Sign-off
--------

``signoff`` 1.6d, ``signoff run signoff/dsch.toml --record``. First run
(commit eb96c7b): ``SIGNOFF FAIL dsch (not signed off): 26 passed; failed:
goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
record``. The goals check failed on two items: the ``power_mw`` row, under
which nothing failed, and ``clock_power_mw`` 5.4484 (at most 4.7), which
stood on the pending list. Second run (commit 3997149): ``SIGNOFF OPEN dsch (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``; the one open item is ``clock_power_mw`` 5.4484 mW (at most 4.7), on the pending list. The own checks passed (``runs/release-9/signoff.txt``).

=====================================  =====================  =====================
Figure                                 release-9 (1.2)        release-7 (1.1)
=====================================  =====================  =====================
``clk_sch`` setup at SS                +8.0 ps                +5.8 ps
hold at FF                             +5.8 ps                +5.1 ps
hold at SS, TT                         +12.6, +9.7 ps         +13.0, +10.3 ps
power at TT, sustained workload        53.37 mW               55.60 mW
of it memories                         40.23 mW               40.2 mW
clock                                  5.45 mW                6.31 mW
flops                                  3.86 mW                5.20 mW
logic                                  3.83 mW                3.86 mW
leakage                                1.09 mW                1.10 mW
worst slew at SS                       317.1 ps (of 320)      310.8 ps
clock-pin slew at TT (sign-off)        32.1 ps (of 60)        40.5 ps
port skew at SS, ``clk_sch``           28.4 ps (of 55.6)      22.8 ps
port skew at SS, ``clk_dp``            37.9 ps (of 62.5)      20.6 ps
IR drop ``VDD``, ``VSS``               1.34%, 1.83%           1.34%, 1.83%
placed cells (sign-off)                86,522                 86,390
SLVT share (own check)                 6.52%                  7.80%
routing, DRC, LVS                      0 markers, passed      0 markers, passed
=====================================  =====================  =====================

The worst setup path at SS runs from ``u_size_pred.stage3_data[94]`` to
``u_queue.conflict_sum[2]``, where release-7's ran from the pick's loop
register; the worst hold at FF is the input ``cmd_ready`` to
``u_issue.head_valid``. The flow's view of both is in
``runs/release-9/worst-path.txt``.

The own checks passed: scan shift (22 chains, 10,196 flops), SLVT share
(6.52% of 86,522 cells), four-state simulation, floorplan (13,641
checks).

Clock tree and clock power
--------------------------

``make clock-report`` on the extracted final database
(``runs/release-9/clock-report.txt``):

===========  ===============================  ===============================
``clk_sch``  release-9 (1.2)                  release-7 (1.1)
===========  ===============================  ===============================
SS           392.8 to 497.3 ps, mean 438.0,   363.3 to 440.8 ps, mean 411.7,
             skew 104.5 ps                    skew 77.5 ps
TT           297.0 to 363.1 ps, skew 66.1 ps  270.6 to 329.8 ps, skew 59.2 ps
FF           239.2 to 289.9 ps, skew 50.7 ps
===========  ===============================  ===============================

The tree is later and wider than release 1.1's: the gated branches are now
delayed behind their gates, and 7,540 of the 9,648 flops of ``clk_sch``
sit behind one of the 361 gates, so a gate's delay lies on most of their
clock paths. Port budgets follow the mean arrival, so port skew
(28.4 ps) is what chip integration sees.

``make clock-power`` on the sign-off run's power table
(``runs/release-9/clock-power.txt``, picture ``runs/release-9/gated.png``):

=============================  ===============  ===============
clock cells (mW at TT)         release-9        release-7
=============================  ===============  ===============
tree builder's buffers         1,793  3.632     1,101  3.584
leaf balance buffers           2,464  0.712     2,641  1.690
tree builder's delay buffers   55     0.519     65     0.543
leaf split buffers             1,195  0.320     1,194  0.320
clock gates                    361    0.140     133    0.057
tree builder's dummy loads     724    0.125     476    0.114
all                            6,592  5.448     5,610  6.309
=============================  ===============  ===============

On ``clk_sch``, the free branch holds 974 clock cells (4.389 mW) and 2,108
flops (2.451 mW), against 1,033 cells (5.142 mW) and 3,393 flops
(3.861 mW) in release-7. The gated branches hold 5,564 cells (0.751 mW)
and 7,540 flops (0.849 mW), clocked in 5.2% of cycles.

Of the free flops, 1,058 are the candidate stage's (all of it: 1.205 mW of
flops, 0.469 mW of clock cells), 375 the queue entries', 343 the
arbiter's and 317 the header pipeline's. 2,075 of the 2,108 change in
under 10% of cycles (2.39 mW of flop power). They are of two kinds:

* registers that the RTL loads in every cycle, with no enable: the
  candidate's position, burst, class and flag registers (their bits change
  in 0.1 to 2.3% of cycles) and the arbiter's 224 headroom bits (0.11%);
* registers whose every bit has an enable of its own, so that each gated
  group would hold one flop, under the floor of three: the header cache's
  256 victim bits (0.01%), and the queue's per-entry ``valid``,
  ``row_hit`` and ``entry_free`` flags (96 each, about 0.2%).

Neither synthesis nor the tree can gate either kind as the RTL stands.
The trunk that clocks every unit ("shared", 262 cells) draws 1.943 mW.

What limits the clock goal
--------------------------

Clock power is 5.45 mW against the goal of 4.7 mW (13.6% below release
1.1, against the 25% asked). The three attempts of ``runs/cts-8.rst`` are
in this run: more registers gated in synthesis, balance by branch, and the
gates' branches delayed behind the gates. Together they took 0.86 mW of
clock and 1.34 mW of flops. The leaf balance buffers fell from 1.69 to
0.71 mW. The tree builder's buffers did not fall (3.63 mW): it now drives
361 gates and builds a tree below each.

What is left on the free branch is the candidate stage (0.47 mW of
clock cells), the arbiter, the one-bit enable groups, and the trunk.
Gating the candidate's 1,058 flops and the headroom needs enables in the
RTL: the stage recomputes its picks from the queue in every cycle.
Enables that load a register only when its new value differs cost a
comparison per register group. Gating the one-bit groups needs the RTL to
share an enable among bits, for example a victim word of several sets
written together. Neither saving has been estimated, and neither RTL
change was made: each needs a review, the Rumur models, the bench and the
mutants.

Records
-------

* ``runs/release-9/route.txt``: stage times and the flow's figures of each
  stage, the router's markers by iteration
* ``runs/release-9/eco.txt``: the ECO stage's report
* ``runs/release-9/worst-path.txt``: the flow's worst setup path at SS and
  hold path at FF on the ECO database
* ``runs/release-9/clock-report.txt``, ``runs/release-9/clock-power.txt``,
  ``runs/release-9/gated.png``
* ``runs/release-9/signoff.txt``: the sign-off verdicts of both runs
* ``doc/layout.png``: the final database (``make final-picture``)
