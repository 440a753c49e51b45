Release-10: release 1.2 rebuilt from a clean checkout of commit 145a77b
=======================================================================

Run release-10 is ``make signoff`` in a clean clone of commit 145a77b, with
no ``build/`` at the start and the locked limit files in place, in one
invocation with no step by hand, from 20:02 to 22:28 on 2026-12-26 (2 h 26
min), on a new machine of the same kind (15 cores, 47 GB). Beside it ran
the CI run of 145a77b (20:02 to 20:20).

Commit 145a77b is release-9's commit eb96c7b with the pending row of the
met ``power_mw`` goal removed (3997149), the route repair's stand-in for a
moved cell (18fc6b9), and records. Since the content of
``flow/route_repair.tcl`` changed, nothing of release-9 could be taken
over; the run rebuilt every stage, from the platform copy and synthesis
on.

Verdict
-------

``signoff`` 1.6d, ``signoff run signoff/dsch.toml --record`` (22:10 to
22:26): ``SIGNOFF OPEN dsch (not signed off): 26 passed; open: goals; not
applicable: lock, frozen, antenna, rebuilt, levels, faults, record``. The
one open item is ``clock_power_mw`` 5.4484 mW (at most 4.7), on the pending
list. The own checks passed: scan shift (22 chains, 10,196 flops), SLVT
share (6.52% of 86,522 cells), four-state simulation, floorplan (13,641
checks). Verdict lines: ``runs/release-10/signoff.txt``.

So release 1.2's figures stand on one invocation of ``make signoff`` from a
clean checkout, where release-9's verdict needed a second sign-off step in
the same clone after its pending row was removed.

Against release-9
-----------------

The run repeated release-9 at every figure read:

* stages: global placement 750 s (873 s in release-9), placement 61 s,
  clock tree 1,259 s, route 3,881 s, ECO 1,111 s, fill, extraction and GDS
  176 s; views 5 corners and modes in 265 s;
* after the tree: setup -1.3 ps (4 endpoints), hold -20.3 ps, 89,260
  cells, ``clk_sch`` insertion 410.9 to 489.2 ps at SS with placement
  parasitics;
* the router's markers by iteration, 44,453 down to 19 at the 13th and 0
  at the 14th, are release-9's to the marker, so the route repair ran no
  round and its change was not exercised;
* ECO: -27.4 ps routed and extracted at SS, 92 cells to SLVT, 43 hold
  cells, +8.0 ps setup at SS and +8.0 ps hold at FF in the flow's view;
* sign-off: setup +7.999 ps at SS, hold +5.841 ps at FF (+12.621 at SS,
  +9.738 at TT), power 53.369 mW (macros 40.232, clock 5.448, flops 3.863,
  logic 3.826, leakage 1.089 mW), 86,522 placed cells, IR drop 1.83%, clock
  skew 97.6 ps, port skew 37.9 ps; ``runs/signoff.csv`` came out unchanged.

The time differs only in global placement, where CI ran beside it.

Where the rest of the clock power goes
--------------------------------------

``make clock-power`` on this run gives release-9's split to the last
figure. Its script now also splits the free branch by unit and lists the
free leaf buffers, the buffers whose sinks are only free flops, by the
register that they clock (a buffer shared by several registers is divided
by sink count): ``runs/release-10/clock-power.txt``.

=====================================  ======  ==========================
Free branch of ``clk_sch``             mW      what it is
=====================================  ======  ==========================
trunk shared by units                  1.915   245 cells
queue entries                          1.406   306 gates (0.110 mW),
                                               56 leaf buffers (0.294),
                                               92 buffers (1.002) that
                                               carry the clock to the
                                               gates, some beside free
                                               flops
candidate                              0.469   88 cells
header pipeline                        0.385   93 cells
arbiter, macros, top, issue            0.274
=====================================  ======  ==========================

Of the 4.389 mW, 2.160 mW are 372 free leaf buffers. By register:

=====================================================  ======  ==========
Register (bits change in % of cycles)                  leaf    flops
=====================================================  ======  ==========
candidate: position, last burst, classes, flags        1.051   1,058
(0.08 to 2.28%)
queue: ``valid``, ``row_hit``, ``entry_free``          0.357   288
(0.19 to 0.20%)
header cache: ``victim`` (0.01%)                       0.232   256
arbiter: ``headroom`` (0.11%)                          0.189   224
the rest                                               0.331
=====================================================  ======  ==========

This is the estimate that release-9's record did not make. A gate in front
of a register's flops would leave its leaf buffers clocked only in the
cycles in which the gate is enabled. With enables on the candidate's
registers clocked in a share r of cycles, the saving is about 1.05 mW
times (1 - r): 0.86 mW at r = 18%, the header pipeline's enable rate on
this workload, which alone would bring clock power to about 4.59 mW, under
the goal of 4.7 mW. The queue flags, the victim bits and the headroom
together hold 0.78 mW of leaf buffers, but they need enables shared among
bits, whose rate would be several times that of one bit. The estimate is
of the leaf buffers only: it leaves out the trunk, and the delay chains
that the tree builder put in front of new short gated branches in
attempt att-1 of ``runs/cts-8.rst``, where the free branch rose from 5.24
to 5.87 mW before the gates' chains were taken out. The flops themselves
(2.45 mW on the free branch, counted as sequential power) would fall with
the same enables. The candidate's enable rate is not known without the
RTL change, and the candidate lies on the pick's loop (the review's
finding P1), whose setup margin is 8 ps. No RTL change was made.

Records
-------

* ``runs/release-10/signoff.txt``: the sign-off verdict and the own
  checks
* ``runs/release-10/clock-power.txt``: ``scripts/clock_power.py`` on this
  run's tree, power table and activity

``make clock-report`` on this run's final database printed release-9's
insertion, skew and clock-pin slew lines unchanged
(``runs/release-9/clock-report.txt``), and ``make final-picture`` drew a
file byte for byte equal to ``doc/layout.png``.
