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
detailed route                     markers 41,045, 17,166 and 16,551 after
                                   iterations 0 to 2 (release-10: 36,453, 13,228,
                                   12,191)
=================================  ===============================================

The scratch global route of trial E's tree, run to read its worst paths,
ended at -1.0 ps and +3.7 ps after the repair. Its worst setup paths run
from ``u_ingress.skid_valid`` to ``u_ingress.cfg_weight`` through a chain
of BUFx3 fanout buffers of 10 to 20 loads each, and to the candidate slots
and ``dirty`` flops, each within 1 ps of zero.
