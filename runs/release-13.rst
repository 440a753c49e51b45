Release-13 to release-16: release runs stopped for a later ECO commit
=====================================================================

Run release-13 was ``make signoff`` in a clean clone of commit ca1400a
(the route stage's new layer derating, ``runs/route-3.rst``), with no
``build/`` at the start, the locked limit files in place and the lock
folder beside the clone. It started at 11:53 on 2026-12-27, in one
invocation, beside trials R1 and R2 of ``runs/route-3.rst`` and a CI run.

=================================  ===============================================
Stage                              Figures
=================================  ===============================================
global placement, 1,215 s          all flow checks passed
placement, 115 s                   setup -0.1 ps (one endpoint), hold +8.0 ps,
                                   78,382 cells, 54.1% (as release-12)
clock tree, 3,384 s                ``clk_sch`` 370.6 to 478.4 ps (skew 107.8
                                   ps), setup 0.0 ps, hold +0.2 ps, 92,113
                                   cells, 61.3% (as release-12)
global route                       no overflow; -68.6 ps and -11.6 ps before the
                                   repair, TNS -3,648.3 ps: the figures of trial
                                   R1, which ran the same route stage on
                                   release-12's tree database
detailed route                     45,706 markers after iteration 0, as R1;
                                   stopped by hand in iteration 1 at 14:08
=================================  ===============================================

Why it was stopped
------------------

The run repeated trial R1 figure for figure up to the point where it was
stopped, as the flow runs each stage at a fixed thread count. R1 had by
then run on through the ECO stage and finish (``make signoff`` in its
copy, with the stamps of the stages before the ECO refreshed by hand), and
its finish stage read, on the extracted routed wires:

- hold at FF -31.1 ps, TT -24.8 ps, SS -11.9 ps, all of it on ``clk_sch``;
  the ECO had put one BUFx2 in front of each of the 131 endpoints under
  its 8 ps margin, about 12 ps each at FF, against misses of up to 41.0 ps;
- 9 pins at SS over the 320 ps slew limit (up to 349.9 ps), the loads of
  two fanout nets whose drivers the ECO had swapped to SLVT;
- setup of ``clk_sch`` at SS +5.2 ps, under release 1.2's +8.0 ps.

Sign-off would then have failed on hold and slew, and the ECO stage
needed changing (``runs/route-3.rst``), so the run was stopped to free the
machine for the run of the changed commit. Its clone holds the databases
through the tree stage.

Release-14 to release-16
------------------------

Each was ``make signoff`` in a clean clone with the lock beside it, and
each was stopped by hand before the route stage, when a later commit
changed the ECO stage that the run would have reached:

==========  =======  =======  ==========================================
Run         Commit   Started  Stopped, and why
==========  =======  =======  ==========================================
release-14  c8c1dfb  14:08    14:21 in global placement: 985398b added
                              the slew upsizing (R1 left 9 pins over
                              320 ps at SS)
release-14  985398b  14:21    15:07 in the tree stage: 3f1fac0 added the
(again)                       port register moves (R1's reset
                              synchronizer stood 59.3 ps from the mean)
release-15  3f1fac0  15:07    15:21 in global placement: 41cc157 raised
                              the ECO's setup margin to 12 ps and added
                              a third hold round
release-16  41cc157  15:21    15:50 in the tree stage: 0eafce1 leaves an
                              emptied leaf buffer as a dummy load (trial
                              R1P, ``runs/route-3.rst``)
==========  =======  =======  ==========================================

Release-17, a clean clone of 0eafce1 with the lock beside it, started at
15:50 (``runs/release-17.rst``).
