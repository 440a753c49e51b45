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

State at the landing
--------------------

The run was in its early stages when this record was written; the
session's time does not allow it to reach sign-off before the landing.
There is no sign-off verdict for release-17, and release 1.3 is not made.
