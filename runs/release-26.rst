Release-26: the head's RTL without the tree stage's loop balance
=================================================================

Run release-26 is ``make signoff`` in a clean clone of commit 2d5b52f (the
RTL of ef4b652, the held slot) with the lock beside it, on a new machine of
the same kind (15 cores, 47 GB), each OpenROAD stage at four threads,
global placement and detailed routing at eight, as the flow pins them.
Trial release-26b took release-26's build folder after its placement
stage and ran ``make signoff ROUTE_THREADS=7`` from there in a clone of
2d5b52f whose ``flow/cts.tcl`` leaves out the loop and late-gate balance;
that file is the one of commit a6aa36e, so release-26b's tree of files
equals a6aa36e's. Detailed routing takes seven threads there so that the
two runs together use the machine's 15 cores. Trial route-26p took
release-26b's tree database and ran ``make route`` with a padding around
the bus column's cells (below).

Placement
---------

Synthesis and placement repeat release-25's figures (clean clone of
ef4b652, ``runs/release-24.rst``): 85,771 cells at 56.9% after placement,
setup met (0.0 ps) and hold +9.1 ps at SS. Global placement took 1,703 s
here, against 970 s in release-24.

The tree stage with and without the loop balance
-------------------------------------------------

The loop balance delays the clock of the arbiter's and the candidate's
registers towards the 98th percentile of their arrivals, and the late-gate
balance delays clock gates whose enables miss setup (``flow/cts.tcl``).
Both were built for the master spare's select-and-charge loop, which the
held slot replaced. On the same placement:

=============================  =========================  ==========================
figure (SS, flow's estimate)   release-26, with balance   release-26b, without
=============================  =========================  ==========================
balance buffers                61 gate, 594 loop          none
setup after the tree           -144.7 ps                  -137.3 ps
clock pins over the 40 ps      166 of 10,251 (worst       42 of 10,251 (worst
slew target                    49.8 ps)                   47.7 ps)
``clk_sch`` insertion          368.5 to 521.5 ps,         368.5 to 521.4 ps,
                               mean 437.9, skew 153.0     mean 432.8, skew 153.0
hold buffers of the repair     1,986                      1,939
(RSZ-0032, all rounds)
end of the stage               +0.6 ps, +6.0 ps,          +1.5 ps, +6.0 ps,
                               94,637 cells, 62.2%        93,751 cells, 61.8%
stage time                     3,608 s                    2,681 s
global route, before repair    -84.6 ps, TNS -9,123.6 ps  -83.9 ps, TNS -7,419.0 ps
                               hold -17.9 ps              hold -29.4 ps
after the route stage's        -40.9 ps, TNS -279.4 ps,   -19.6 ps, TNS -140.0 ps,
repair                         hold +1.0 ps               hold +1.4 ps
=============================  =========================  ==========================

Without the balance the tree stage ends with 886 fewer cells, 15 minutes
sooner, and the route stage's repair leaves half the setup miss. The
skew of ``clk_sch`` (153.0 ps in both) comes from the other branches, not
from the balance. Commit a6aa36e takes the balance out of the tree stage.
Release-26 was stopped when its detailed routing began, since
release-26b is ahead of it on every figure. (The summary of
``runs/release-24.rst`` put the tree stage's hold cells at about 4,100;
the counts here are the repair's RSZ-0032 figures, 1,939 to 1,986,
before the hold guard's few dozen.)

The worst endpoints of release-26b after its tree stage::

    cts:       1.5  19 u_size_pred.alloc_payload[117]$_DFF_P_/QN u_queue.g_entry[41].row_hit$_DFF_P_/D
    cts:       3.5  20 u_arbiter.pick_position[11]$_DFF_P_/QN u_candidate.cand_last_burst[94]$_DFF_P_/D
    cts:       3.9  21 u_arbiter.pick_position[7]$_DFF_P_/QN u_candidate.cand_position[137]$_DFF_P_/D
    cts:       4.7  18 u_size_pred.stage3_data[96]$_DFF_P_/QN u_queue.conflict_sum[10]$_DFF_P_/D

The bus column's south end
--------------------------

Release-24's detailed-routing markers all lay at y 0 to 25 um and x 75
to 125 um, around the south end of the bus column (x 96.3 to 108.4 um).
Read on release-26b's tree database (cell area over bin area, 5 um bins,
x from 60 um, the column in the bins at 95 to 110 um), after the route
stage's move of 278 hold buffers into the column and legalization::

    y \ x  60  65  70  75  80  85  90  95 100 105 110 115 120 125 130 135
    y  20   .   2   3  80  80  70  71  21   .  25  70  73  67  65  50  49
    y  15   .   1   .  68  71  70  73  73   8  42  65  72  69  69  55  50
    y  10   .   .   1  73  81  81  80  99  91  92  79  72  73  71  73  65
    y   5   .   .   1  63  74  85  71  78  93  95  77  73  68  62  66  61
    y   0   .   .   .  39  46  43  44  51  58  58  54  52  50  51  53  49

The bus stage's 2,015 cells stand in the column's lowest 15 um, at up to
99% of the bins' area, while the column above y 20 um holds under 35%.
The 273 ``rbi_`` pins come in on M5 and M7 across the column's 12 um.

Detailed routing of release-26b
-------------------------------

Markers by iteration (seven threads; iteration 0 took about 40 minutes,
1 and 2 about 25 each, then faster, while trial route-26p and, until
iteration 0, CI ran beside it)::

    iteration   0      1      2      3     4     5     6     7    8    9    10   11   12
    markers     49433  13899  12754  2076  1442  1133  1051  960  879  667  449  237  177

Of the 1,133 markers after iteration 5 (``route_drc.rpt-5.rpt``), 1,100
lie in x 75 to 125 um and y 0 to 25 um, the bus column's south end (659 in
x 75 to 100, 441 in x 100 to 125), 24 near the west edge and 9 elsewhere:
end-of-line keep-outs 511, shorts 327, cut spacing 126, end-of-line
spacing 92, metal spacing 60, cut shorts 17. Routing was still converging
at iteration 12 when the session's landing came; its end, the marker
repair, the ECO, finish and sign-off did not run.

Trial route-26p: spreading the bus column
-----------------------------------------

Route-26p copied release-26b's build folder through its tree stage and
ran ``make route`` with this change to ``flow/route.tcl``, not committed:
after the move of the hold buffers into the column, every cell of the
column's group (2,015) got a placement padding of two sites on each side,
kept for every later legalization of the stage. Read on the tree database
with that padding, the column's bins at y 5 um fell from 78, 93 and 95%
to 55, 87 and 81%, and the cells reached y 20 um.

=====================================  ==================  ===================
at SS, flow's estimate                 release-26b         route-26p
=====================================  ==================  ===================
global route, before repair            -83.9 ps,           -77.0 ps,
                                       hold -29.4 ps       hold -28.8 ps
after the route stage's repair         -19.6 ps,           -69.4 ps,
                                       TNS -140.0 ps,      TNS -810.4 ps,
                                       hold +1.4 ps        hold -20.1 ps
=====================================  ==================  ===================

The padding cost 50 ps of setup and 21 ps of hold after the repair, and
release-26b's routing had by then fallen to 960 markers, so route-26p was
stopped in its router's first iteration. The padding is not taken into the
flow. What is left for the column's south end: read the markers that stay
at the router's end, and, if they stay, lower the density there at
placement, where the timing repair sees it, rather than after the tree.

``release-26/tree.png`` draws release-26b's tree database with the
registers of ``u_queue`` in red, ``u_candidate`` in green, ``u_arbiter``
in orange and ``u_issue`` in purple (``scripts/layout_picture.py``); the
bus column is the light stripe in the middle, its cells at the south end.

.. image:: release-26/tree.png
