Release-12: release 1.3's second run, from a clean checkout of commit ff5b27f
=============================================================================

Run release-12 is ``make signoff`` in a clean clone of commit ff5b27f,
with no ``build/`` at the start, the locked limit files in place and the
lock folder beside the clone, so that sign-off's lock check compares them.
It started at 06:33 on 2026-12-27, in one invocation with no step by hand,
on this machine (15 cores, 47 GB). Beside it ran CI of the same commit at
``nice -n 10`` (06:34 to 07:01), a review's lockstep simulation on four
threads (about 06:37 to 06:55) and, after the tree stage, the free-branch
estimate of its tree (``make tree-estimate``'s two scripts, four threads).

Commit ff5b27f replaces the candidate slots' per-slot ``dirty`` flops by
one flag for each subset and quarter of the masters and narrows the
rotation term of the slot enable (``runs/enables-2.rst``). Its flow is
release-11's.

Stages
------

The flow's own figures, at SS with the fitted layer RC, are estimates and
no sign-off.

=================================  ===============================================
Stage                              Figures
=================================  ===============================================
synthesis                          72,761 cells, 10,276 flops, 665 clock gates
floorplan                          utilization 52.85% after the swap
global placement, 1,072 s          all flow checks passed
placement, 97 s                    setup -0.1 ps (one endpoint), hold +8.0 ps,
                                   78,382 cells, 54.1%
clock tree, 3,094 s                ``clk_sch`` 370.6 to 478.4 ps (skew 107.8
                                   ps), three delay buffers taken out in front
                                   of the free registers, balance converged in
                                   eight rounds (3,210 buffers); setup 0.0 ps,
                                   hold +0.2 ps, 92,113 cells, 61.3%;
                                   free-branch estimate 3.733 mW (trial E of
                                   release-11's flow: 3.835 mW)
global route                       no overflow; -63.2 ps and -6.5 ps before the
                                   repair, -11.2 ps and +3.6 ps after it
                                   (release-11: -65.1 and -7.6 before, -0.6 and
                                   +6.5 after)
route (running at the landing)     router markers 50,919, 19,733, 19,411, 5,126,
                                   3,052, 2,450, 1,725, 1,535, 1,233, 930, 676,
                                   521, 382, 302, 263, 245 and 226 after
                                   iterations 0 to 16 (release-11: 89 after
                                   iteration 10, 0 after 16); iteration 17
                                   running at 11:05
ECO, finish, sign-off              not reached at the landing
=================================  ===============================================

The tree stage took 3,094 s against release-11's 1,768 s, most of it in
the hold repair, while CI and the review ran beside it.

Detailed routing
----------------

Detailed routing started at about 08:20 and converged far more slowly than
release-11's: its iterations from the eleventh on took 8 to 32 minutes
each while the markers fell by 5 to 25% an iteration (iteration 16, 10:33
to 11:05, took them from 245 to 226). The router's
report of iteration 15 (``route_drc.rpt-15.rpt``, mapped by
``scripts/drc_map.py``) puts 242 of its 245 markers in one pocket, x 100
to 140 um and y 40 to 60 um:

::

    245 markers in route_drc.rpt-15.rpt, bins of 10 um
    y \ x   100   110   120   130
       60     0     0     3     0
       50    12    36    57    16
       40     0     9    96    16
    by type and layer:
      Lef58EolKeepOut  M4   51
      Lef58EolKeepOut  M2   48
      Short            M2   45
      Short            M4   18

At iteration 10 the same pocket held 606 of the 676 markers, while
release-11's 89 markers at that iteration lay in three small groups. The
pocket holds queue entries and their clock cells (349 queue cells and 316
clock cells in x 110 to 140, y 40 to 60 um on the tree's database, 73% of
the area filled against 69% in release-11), but it is not the densest part
of the core: the densest 10 um bins hold 85 to 93% of cell area in both
runs. The nets that the markers name most often are ordinary fanout and
placement buffers' nets (``net11598``, a BUFx3 with 12 loads, and
``net11203``, a BUFx3 with 20). On the tree's database, 89 cells lie under
the 245 markers of iteration 15: logic and scan flops for the most part
(MAJx2 10, SDFHx1 8, AO21x1 7), and six of the tree builder's large
buffers (four BUFx12f, two BUFx16f). Cells that the route stage's repair
added are not in that database. The cause was not found in this session.

State at the landing
--------------------

The run was still in detailed routing when this record was written, and
the session's time did not allow it to finish: detailed routing, the
marker repair if needed, the ECO stage, finish, views and sign-off take 1.5
to 3 hours more at this rate. There is no sign-off verdict for release-12,
and release 1.3 is not made. The clone
(``make signoff`` of ff5b27f) holds its databases through the tree stage;
``make signoff`` in it again starts over at the route stage.

Next steps: let the route of this database finish, or read the pocket on
the global route (congestion map and pin access of the cells there) before
the next run, and then the ECO and sign-off of the routed database.
