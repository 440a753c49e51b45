Release-32: release 1.3 from a clean clone
==========================================

Run release-32 is ``make signoff`` in a clean clone of commit 3feae5c, with
an empty ``build/`` (a link to a new folder) and the locked limits beside
the clone, at the flow's own thread counts (eight router threads), in one
invocation started at 10:49 on 2027-01-01 on this machine (15 cores,
47 GB). The clone's checkout was pulled forward twice while it ran, with
no other step by hand:

* at 12:34, to commit 25a0b51, while the route stage ran. The commit
  changes only ``flow/eco.tcl`` (the reach of the ECO's port-register
  moves), and the ECO stage had not started.
* at 14:12, to commit a106d47, which changes only ``signoff/pending``
  (the port skew row removed), before sign-off started.

Stages
------

=========================  ============  ==========================================
stage                      ended         result
=========================  ============  ==========================================
synthesis, floorplan,      10:54         80,031 cells synthesized
scan
global placement           11:14         1,205 s
placement                  11:15         85,690 cells, 56.8 %, SLVT 6.9 %
clock tree                 11:44         1,711 s; 93,624 cells, 61.7 %, SLVT 6.3 %
route                      13:23         5,958 s; no overflow, no router marker
                                         after iteration 29, 0 antenna violations
ECO, first                 14:31         4,088 s; as below
finish, GDS                14:34         94,183 cells, 62.0 % without fill
ECO, again                 15:31         3,418 s; the same steps and figures
finish, views, supply      15:40         the views check passed
points
sign-off, own checks       16:01         ``SIGNOFF OPEN``; own checks passed
=========================  ============  ==========================================

The route stage's database, ``6_route.odb``, is bit for bit that of run
release-29 (the same SHA-256), whose router ran at the same eight threads:
the router's marker counts after each iteration were the same (47,259,
12,554, 12,245, 1,708, 769, 578 ...). The first ECO stage ran commit
25a0b51's script on it and gave run release-31's try B step for step
(``runs/release-31.rst``): 718 cells to SLVT, 58 delay cells, the two scan
chain ends moved and ``u_queue.g_entry[71].bank[2]`` left in place, 26
router markers cleared by one move round, 7 delay cells in a second hold
round::

    eco: after the ECO          slow    setup WNS     3.4 ps (0 endpoints), hold WNS   11.1 ps
    eco: after the ECO          fast    setup WNS   244.4 ps (0 endpoints), hold WNS    6.1 ps
    eco: cells 94183 (SLVT 7.7 %), cell area 12868.2 um2, utilization 62.0 %

Its ``final.odb``, ``final.def`` and ``final.v`` were bit for bit those of
release-31's try B.

Then the views step ran the ECO stage again. ``make signoff`` runs each
step in a make of its own, and each make reads the stages' content stamps
when it starts: the make of the GDS step had read ``flow/eco.tcl`` at
10:49, at commit 3feae5c, and the make of the views step read it at 14:36,
at commit 25a0b51, so its stamp had changed and the ECO stage and the
stages after it ran again. With a checkout that does not change while the
run lasts, this does not happen.

The second ECO stage (14:36 to 15:31) took the same steps with the same
figures, and its finish wrote ``final.odb``, ``final.def`` and ``final.v``
bit for bit as the first (and as release-31's try B) at 15:32. The GDS
step, whose make had ended, did not run again: the views and sign-off
read the GDS that it had streamed at 14:34 from the first final DEF, which
is bit for bit the second.

Sign-off
--------

``signoff`` 1.6d, ``signoff run signoff/dsch.toml --record`` at commit
a106d47, with the lock beside the clone (15:40 to 15:58)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 275 s
    PASS  routing      6 of 6 items passed, 828 s
    PASS  clocks       16 of 16 items passed, 1113 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail clock_power_mw: 6.2109 (at most 4.7) [open: 6.21 mW against the goal of 4.7 mW at TT in run release-31 (release 1.2: 5.45 mW)]
    figures: ... synth_cells=80031 die_area_um2=28244 core_area_um2=26783 cell_area_um2=12766 wire_length_um=9.5359e+05 power_mw=52.762 period_ns=1.111 setup_slack_ns=0.003382 hold_slack_ns=0.002229 ...
    SIGNOFF OPEN dsch (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of the report equals that of run release-31's sign-off runs
of the same database, but the bench's simulation time, and the
``runs/signoff.csv`` that it recorded is the same file. The own checks
passed: 22 chains and 10,242 flops shifted on the final netlist, the
four-state run clean, SLVT 8.01 % of 90,688 cells, 13,687 floorplan
checks. ``make signoff`` ended with ``signoff: the sign-off command and the
own checks pass`` and status 0 at 16:01, 5 h 12 min after it started.

The views of this run repeat release-31's: the views check passed, and the
slow model's clock-to-output of ``cmd_data[0]`` at the smallest load is
479.1 ps, the fast one's 277.2 ps.

The layout picture of this final database is ``release-31/final.png``
(``runs/release-31.rst``), drawn from the same final DEF.

.. image:: release-31/final.png

Release-32 ran at the flow's thread counts with nothing else beside it
but run release-31's ECO stage and sign-off runs, the CI run of 25a0b51
and scratch sessions. What it does not show: a ``make signoff`` of one
commit from an empty ``build/`` to its verdict with the checkout left as
cloned; here the checkout was pulled forward twice, which made the ECO
stage run twice.
