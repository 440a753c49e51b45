Release-17: release 1.3's run of commit 0eafce1
================================================

Run release-17 is ``make signoff`` in a clean clone of commit 0eafce1,
with no ``build/`` at the start, the locked limit files in place and the
lock folder beside the clone, so that sign-off's lock check compares
them. It started at 15:50 on 2026-12-27, in one invocation with no step
by hand, on this machine (15 cores, 47 GB), beside trial R1Q of
``runs/route-3.rst`` (the ECO stage of the same commit on R1's routed
database, at ``nice -n 10``).

Commit 0eafce1 carries release 1.3's RTL (ff5b27f), the route stage's
layer derating of ca1400a, and the ECO stage's changes of c8c1dfb,
985398b, 3f1fac0, 41cc157 and 0eafce1 (``runs/route-3.rst``). Its stages
through the tree stage are those of release-12 and release-13, which
repeated each other figure for figure, and its global and detailed
routing are those of trial R1.

Stages reached
--------------

=================================  ===============================================
Stage                              Figures
=================================  ===============================================
global placement, 736 s            all flow checks passed
placement, 61 s                    as release-12 and release-13
clock tree, 1,955 s                ``clk_sch`` 370.6 to 478.4 ps (skew 107.8
                                   ps), setup 0.0 ps, hold +0.2 ps, 92,113
                                   cells, 61.3% (as release-12 and release-13)
global route                       -20.8 ps and -9.2 ps after the repair, TNS
                                   -153.7 ps: trial R1's figures
detailed route                     running at the landing
=================================  ===============================================

State at the landing
--------------------

The run was in detailed routing when this record was written (17:05).
Detailed routing (about 70 minutes in trial R1), the ECO stage (about 50
minutes in trial R1Q), finish, views and sign-off (about 40 minutes) are
left, and the session's landing comes first. There is no sign-off verdict
for release-17, and release 1.3 is not made. Trial R1Q ran the same
commit's ECO stage on R1's routed database, which this run has repeated
figure for figure so far, and passed sign-off's slack, clocks and
electrical groups (``runs/route-3.rst``); the other groups, power and
goals among them, were not run on it.

Next step: ``make signoff`` of commit 0eafce1 (or of the commit that
lands this record, whose flow is the same) in a clean clone with the lock
beside it, in one invocation, then ``signoff run signoff/dsch.toml
--release`` with its own ``--out`` if every check passes.
