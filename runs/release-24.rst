Release-24: the held slot on the outline fixed at freeze
=========================================================

The master spare's netlist did not route on the outline fixed at RTL
freeze. These runs read where its routing demand came from, replaced the
spares by slots that keep their entry and load the next one at their own
pick (commit ec2df72), and laid that RTL out from a clean clone. They ran
on this machine (15 cores, 47 GB), each OpenROAD stage at four threads and
global placement at eight, as the flow pins them. Probes ran copies of the
first part of ``flow/route.tcl`` (up to the timing report at global route)
on the tree database of trial c5 (``runs/tree-24.rst``), outside the
build. Run release-24 is ``make cts`` and then ``make route`` in a clean
clone of ec2df72 with the lock beside it.

Where the master spare's routing demand came from
--------------------------------------------------

Global routing of c5's tree database (e71d6c8, 111,856 cells at 69.3%),
before any extra iteration, with the flow's layer adjustments (M2 0.4, M3
0.2, M4 0.3)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              478088        359601           75.22%            13 /  0 / 30457
    M3              864510        467376           54.06%             1 /  0 / 17
    M4              579166        422495           72.95%             9 /  0 / 15084
    M5              896727        304552           33.96%             1 /  0 / 11
    M6              680416        427435           62.82%             7 /  0 / 9123
    M7              687847         77546           11.27%             0 /  0 / 0
    Total          4186754       2059005           49.18%            31 /  0 / 54692
    [INFO GRT-0018] Total wirelength: 1429767 um

Every overflow is horizontal, and it covers the logic between x 50 and
175 um rather than one pocket (congestion report, overflow in bins of
25 um)::

    y \ x     0     25     50     75    100    125    150    175
    125       0      0      0    303    144      5      0      0
    100       0      0     10    608    829    656    200      0
     75       3     16    984   3934   5336   4633    592      2
     50       0      3   1076   1707   1879   2101    301      0
     25       0      0      4    180   1487   4523    328      2
      0       0      0      0     83     71    383     21      0

The vertical layers stayed below 55%. Three trials moved derating from
the horizontal layers to the vertical ones, on the same database:

=====================================================  ================  ===========
layer adjustments                                      total overflow    wire
=====================================================  ================  ===========
flow's (M2 0.4, M3 0.2, M4 0.3)                        54,692            1,429.8 mm
a: M2 0.3, M3 0.25, M4 0.2, M5 0.1                     21,007            1,420.1 mm
b: M2 0.25, M3 0.3, M4 0.1, M5 0.1                     8,734             1,411.8 mm
c: M2 0.35, M3 0.2, M4 0.2                             29,685            1,424.2 mm
=====================================================  ================  ===========

With b, the whole route stage cleared its overflow in 10 extra iterations
(15 min), and timing on the global routes read -145.1 ps of setup and
-27.8 ps of hold at SS before repair. That run was stopped in its repair,
because the held slot below made it moot. Trial b gives M2 and M4 back the
derating that ``runs/route-3.rst`` found the detailed router to need, so
it was not taken into the flow.

The spare's share of the wire was read from the placed half-perimeter of
the nets in the combinational fan-in of each register group, stopping at
registers and clock gates. Of 977,410 um of signal wire, the fan-in of the
spare registers held 25,666 nets and 311,417 um, and 16,109 nets with
104,451 um (10.7%) belonged to no other group's fan-in (the candidate
slots' own nets 123,953 um, the arbiter's 66,307 um, the queue's
225,180 um). The spare therefore cost about a tenth of the block's wire on
top of its cells, and the mapper's 7,872 fanout buffers, placed without
positions, added to the count (BUFx2 was the most common cell after the
scan flops, 8,827 of c5's cells).

The held slot
-------------

An exact spare needs a second choice for each master, and every
arrangement tried on paper (one slot per master, two subsets, spares per
slot) costs about the same 15,000 to 20,000 two-input gates. The held slot
needs no second choice: a slot that leaves its own held entry out of its
choice has the next entry ready at the edge of its pick, and the grant
selects it into the slot (plan, Candidate selection). Synthesized alone and
mapped to two-input gates, ``dsch_candidate`` gives:

=========================================  ==========  ======
RTL                                        gates       flops
=========================================  ==========  ======
before the repairs (b0363af)               45,121      1,136
master spare (e71d6c8)                     67,211      1,698
master spare without its spare registers   46,628      1,504
held slot (ec2df72)                        54,956      1,106
=========================================  ==========  ======

The block, with the project's synthesis flow:

======================================  ========  ============  =========================  =======================
RTL                                     cells     cell area     worst at SS, ideal clocks  at the floorplan
======================================  ========  ============  =========================  =======================
master spare (e71d6c8)                  90,351    11,463.3 um2  217.6 ps (headroom)        60.12%
held slot (ec2df72)                     79,389    10,241.0 um2  300.45 ps (a clock gate)   53.52%, buffers out
held slot, no ``pick_slot`` term        80,031    10,256.0 um2  300.95 ps (size predictor) 53.62%, buffers out
(ef4b652)
======================================  ========  ============  =========================  =======================

Synthesis counts cells without the macros and with the mapper's buffers;
the floorplan stage takes those out since commit 671dda9, so the held
slot's utilization at the floorplan is without them (57.96% for e71d6c8's
netlist with them out, in a run stopped in global placement). On ec2df72
the bench's twelve runs, ``make enable-check``, ``make xcheck`` and
sign-off's groups design, bench, coverage and mutants passed (mutants with
the two known survivors in the queue); on 94a8e89, ``make enable-proof``
passed (choice: 16 of 16 masters in 158 s), and ``make model`` passed with
its eleven fault copies found, on the model of commit 57c73c6.

Run release-24
--------------

=================  ==================  =========  =======================  ===========
stage              setup at SS         hold       cells, utilization       time
=================  ==================  =========  =======================  ===========
floorplan          (not timed)                    53.52% after the swap    15 s
global placement   checks passed                  20 chains on clk_sch     970 s
placement          0.0 ps, none        +8.7 ps    84,570, 56.6%            93 s
tree, before       -104.0 ps           -137.9 ps
repair
tree, end          0.0 ps, none        +6.0 ps    93,701, 62.0%            2,720 s
=================  ==================  =========  =======================  ===========

Trial c5 of the master spare ended its tree stage at -50.4 ps and +5.9 ps
with 111,856 cells at 69.3% on the same outline. The tree::

    cts: loop balance over 1674 registers, arrivals 380.4 to 498.3 ps, target 475.0 ps
    cts: 92 gate balance buffers added
    cts: 684 loop balance buffers added
    cts: clk_sch    9703 register pins, insertion 380.4 to 527.9 ps (mean 447.4), skew 147.6 ps
    cts: clk_dp      548 register pins, insertion 223.1 to 267.4 ps (mean 243.5), skew 44.3 ps
    cts: clock pin slew worst 59.1 ps at u_candidate.g_master[4].g_subset[0].rotation[0]$_SDFF_PN0_/CLK, 146 of 10251 pins over the target of 40 ps

The loop balance, built for the master spare's loop, still delays the
candidate's and the arbiter's registers by up to 95 ps, and the hold
repair that follows adds about 4,100 delay cells (functional and shift).
With the loop no longer the worst synthesized path, it is the first thing
to judge in the next tree run. The worst clock-pin slew, 59.1 ps, is under
the 60 ps limit and over the tree's 40 ps target at 146 pins.

Global routing of release-24 with the flow's layer adjustments cleared its
overflow in 9 extra iterations (11 min 27 s), with 22% less wire than c5's
first pass::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              481301        285545           59.33%             0 /  0 /  0
    M3              864510        430216           49.76%             0 /  0 /  0
    M4              579166        314122           54.24%             0 /  0 /  0
    M5              896727        207069           23.09%             0 /  0 /  0
    M6              680416        297671           43.75%             0 /  0 /  0
    M7              687847         78488           11.41%             0 /  0 /  0
    Total          4189967       1613111           38.50%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1121546 um
    route: 0 overflows after global routing
    route: at global route
    worst slack max -80.4
    worst slack min -14.3
    tns max -6415.0

Timing on the global routes before their repair reads -80.4 ps of setup
(TNS -6.4 ns) and -14.3 ps of hold at SS. After the route stage's repair,
legalization and incremental routing::

    route: after repair at global route
    worst slack max -25.5
    worst slack min 5.4
    tns max -174.2
    route: 1207 port buffers, 0 signal ports without one

Detailed routing then started on eight threads. Its markers by
iteration, at about 8 minutes each::

    iteration   0      1      2      3     4     5     6     7    8    9    10   11   12   13
    markers     51092  14487  14129  2225  1225  1043  1000  986  973  944  595  391  308  171

All 595 markers of iteration 10 lie at y 0 to 25 um and x 75 to 125 um,
around the south bus stage and its fence behind the ``rbi_`` pins, mostly
on M4 (240), M3 (122) and M5 (92): end-of-line keep-outs (295), shorts
(132), end-of-line spacing (62), cut spacing (50) and metal spacing (42).
Routing was still converging at iteration 13 when the session's landing
came, and its end, the marker repair, the ECO and sign-off did not run.

``release-24/tree.png`` draws release-24's tree database with the
registers of ``u_queue`` in red, ``u_candidate`` in green, ``u_arbiter``
in orange and ``u_issue`` in purple (``scripts/layout_picture.py``).

.. image:: release-24/tree.png

Run release-25
--------------

Release-25 is the same in a clean clone of ef4b652, whose slots leave out
the redundant ``pick_slot`` term of their enable. It placed 85,771 cells at
56.9% (0.0 ps, hold +9.1 ps) and ended its tree stage at
0.0 ps of setup and +6.0 ps of hold with 94,641 cells at 62.2%::

    cts: loop balance over 1674 registers, arrivals 370.2 to 480.0 ps, target 459.0 ps
    cts: 61 gate balance buffers added
    cts: 594 loop balance buffers added
    cts: clk_sch    9703 register pins, insertion 368.5 to 521.5 ps (mean 437.9), skew 153.0 ps
    cts: clock pin slew worst 49.5 ps at u_arbiter.pick_slot[35]$_SDFF_PN0_/CLK, 164 of 10251 pins over the target of 40 ps

Its tree stage read -144.7 ps before repair, against release-24's
-104.0 ps, and took 2,713 s.

Not run here: the routing of release-24 to its end, the ECO, finish,
sign-off, the clock power of the new tree, and release-25's routing past
global routing (it was in its extra iterations at the landing).
