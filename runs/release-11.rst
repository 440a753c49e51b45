Release-11: release 1.3's run, from a clean checkout of commit 5cbc434
======================================================================

Run release-11 is ``make signoff`` in a clean clone of commit 5cbc434,
with no ``build/`` at the start, the locked limit files in place and the
lock folder beside the clone, so that sign-off's lock check compares them
(``signoff lock`` in the clone: ``LOCK PASS``, 0 of 28 locked files
missing or changed). It started at 02:07 on 2026-12-27, in one invocation
with no step by hand, on this machine (15 cores, 47 GB). Beside it ran the
CI run of the same commit at the lowest priority (02:07 to 02:30) and, from
03:25 to 03:45, a scratch global route of trial E's tree for its worst
paths.

A first start at commit f1766c5 (01:38) was stopped in its tree stage at
02:06, because CI of that commit failed its floorplan check on the new
netlist's utilization, which commit 5cbc434 lists (``runs/enables-1.rst``).

Stages
------

The flow's own figures, at SS with the fitted layer RC, are estimates and
no sign-off.

=================================  ===============================================
Stage                              Figures
=================================  ===============================================
synthesis                          74,126 cells, 665 clock gates, as ee9c569's
floorplan                          utilization 53.31% after the swap (listed)
global placement, 1,072 s          all flow checks passed
placement, 62 s                    setup 0.0 ps, hold +10.3 ps, 79,869 cells, 54.6%
clock tree, 1,768 s                trial E's to the figure: ``clk_sch`` 368.5 to
                                   476.2 ps (skew 107.7 ps), setup +1.6 ps, hold
                                   +2.2 ps, 93,510 cells, 61.7%
global route                       no overflow; -65.1 ps and -7.6 ps before the
                                   repair, -0.6 ps and +6.5 ps after it and the
                                   incremental route (release-10: -27.1 and -6.1)
route, 5,377 s                     router markers 41,045, 17,166, 16,551, 3,419,
                                   2,007, 1,119, 759, 592, 481, 282, 89, 52, 48, 48,
                                   1, 1 and 0 after iterations 0 to 16 (release-10:
                                   0 after 14); no repair round; 0 antenna
                                   violations
ECO, 1,857 s                       routed and extracted: setup -18.1 ps at SS (21
                                   endpoints), hold +1.5 ps at FF; 355 cells
                                   swapped to SLVT in two rounds, no slew driver
                                   swapped, 27 hold cells routed with no marker;
                                   after: setup +9.0 ps at SS, hold +8.1 ps at FF,
                                   93,930 cells, SLVT 6.8% (release-10: -27.4 ps
                                   before, 92 cells swapped, 43 hold cells)
=================================  ===============================================

Verdict
-------

``signoff`` 1.6d, ``signoff run signoff/dsch.toml --record`` (05:10 to
05:33): ``SIGNOFF FAIL dsch (not signed off): 26 passed; failed: lock;
open: goals; not applicable: frozen, antenna, rebuilt, levels, faults,
record`` (``runs/release-11/signoff.txt``).

* Lock, failed: ``1 pending rows are not on the locked list:
  floorplan-utilization``. The locked pending list holds ``dsch:*`` only,
  and a locked list lets the project add only ``tool:`` rows, while the
  specification puts an own script's miss under a key without a colon.
  This is the first run with the lock beside the clone, so the first in
  which sign-off compared it.
* Goals, open: ``clock_power_mw`` 4.7004 mW against at most 4.7, on the
  pending list: 0.35 uW over the goal. ``power_mw`` 50.87 mW (goal 54.0).
* Every other check passed: setup +9.031 ps at SS, hold +8.092 ps at FF,
  worst data slew 294.6 ps at SS (against 320), clock slew 34.5 ps, clock
  skew 94.3 ps, port skew 33.3 ps, IR drop 1.82%, 0 DRC violations,
  90,435 placed cells, and the bench's figures (1.0 command per cycle, hit
  to queue 6 cycles, bus latency 2). Mutants passed with the five
  survivors that CI shows (README, weak points).

Against release 1.2
-------------------

=============================  ===================  ===================
Figure                         Release-11           Release-9 and 10
=============================  ===================  ===================
power                          50.87 mW             53.37 mW
clock                          4.700 mW             5.448 mW
flops (sequential)             2.099 mW             3.863 mW
logic, leakage                 3.834, 1.113 mW      3.826, 1.089 mW
free branch of ``clk_sch``     3.352 mW, 332 flops  4.389 mW, 2,108 flops
gated branches of ``clk_sch``  1.052 mW             0.751 mW
``clk_dp``                     0.296 mW             0.308 mW
tree builder's buffers         2,677, 3.843 mW      1,793, 3.632 mW
balance buffers                3,103, 0.271 mW      2,464, 0.712 mW
clock gates                    665, 0.266 mW        361, 0.140 mW
split buffers                  1,283, 0.231 mW      1,195, 0.320 mW
delay buffers                  13, 0.090 mW         55, 0.519 mW
dummy loads                    none                 724, 0.125 mW
setup at SS, hold at FF        +9.0, +8.1 ps        +8.0, +5.8 ps
worst data slew at SS          294.6 ps             317.1 ps
=============================  ===================  ===================

The tree-stage estimate foresaw this: ``runs/enables-1.rst`` put sign-off's
figure at 4.6 to 4.7 mW, and it came to 3.352 mW on the free branch
(estimate 3.36) and 1.052 mW on the gated branches (estimate 0.9 to 1.04).
What is left is the trunk that carries the clock to 663 gates and 332
free flops over the whole core (the tree builder's buffers, 3.84 mW), and
the busy gates' branches. The 64 ``dirty`` flops, free and spread with
the slots, are a fifth of the free flops.

The own checks passed, with the utilization open as listed: scan shift
(22 chains, 10,324 flops on the final netlist), SLVT share (6,411 of
90,435 cells, 7.09%), four-state simulation, floorplan (13,769 checks, 0
failed, 1 open). ``make signoff`` ended at 05:36 (3 h 29 min) with ``signoff:
FAIL in the sign-off command``. ``make clock-report`` after it, in the same
clone, at the register and memory clock pins on the extracted final
database:

::

    clock_report: slow    clk_sch   9785 pins, insertion 351.2 to 452.8 ps (mean 379.7), skew 101.6 ps, worst pin slew 47.9 ps
    clock_report: typical clk_sch   9785 pins, insertion 260.7 to 337.9 ps (mean 279.5), skew 77.1 ps, worst pin slew 34.5 ps
    clock_report: fast    clk_sch   9785 pins, insertion 209.9 to 274.2 ps (mean 223.7), skew 64.3 ps, worst pin slew 28.9 ps
    clock_report: slow    clk_dp     548 pins, insertion 232.7 to 265.2 ps (mean 245.0), skew 32.5 ps, worst pin slew 27.6 ps

Against release 1.2 (392.8 to 497.3 ps, skew 104.5 ps at SS) the tree is
earlier by about 40 ps, since the delay chains above the gates are gone,
and no wider.

The scratch global route of trial E's tree, run to read its worst paths,
ended at -1.0 ps and +3.7 ps after the repair. Its worst setup paths run
from ``u_ingress.skid_valid`` to ``u_ingress.cfg_weight`` through a chain
of BUFx3 fanout buffers of 10 to 20 loads each, and to the candidate slots
and ``dirty`` flops, each within 1 ps of zero.
