Release-28: the head's flow, and trial release-28b with a lower density at the bus column's south end
======================================================================================================

Run release-28 is ``make signoff ROUTE_THREADS=8`` in a clean clone of
commit 0c3e13c (the head's RTL and flow) with the lock beside it. Trial
release-28b is ``make signoff ROUTE_THREADS=7`` in a clean clone of commit
c41a17d, which is 0c3e13c with the south bus stage laid out at a density
of 0.45 in place of 0.7 (``bus_south_stage_density`` in
``flow/settings.tcl``, read by ``flow/gplace.tcl``). Both ran side by side
on this machine (15 cores, 47 GB), from 03:11, each OpenROAD stage at four
threads and global placement at eight, as the flow pins them; CI of
c41a17d ran beside release-28b's detailed routing, and a diagnosis
session (below) beside both route stages. Release-28 was stopped at 06:11,
in its router's iteration 0 (13,719 markers at half of it): its setup after
the route stage's repair was -62.4 ps against release-28b's -28.4 ps, and
two routers side by side would not both end in the time left.

Why the south stage's density
-----------------------------

Runs release-24, release-26b and release-27 left most of their
detailed-routing markers at the bus column's south end (x 75 to 125 um,
y 0 to 25 um), where the south bus stage stands packed in the column's
lowest 15 um and the route stage then moves some 280 hold buffers of the
``rbi_`` inputs into the column (``runs/release-26.rst``). At 0.45 the
stage's 546 cells stand in 3 columns of 91 rows, 24.57 um tall, against
5 columns of 55 rows, 14.85 um tall.

Cell area over bin area after the tree stage (5 um bins, x from 60 um,
the column at x 96.3 to 108.4 um), read on each run's ``5_cts.odb``::

    release-28
    y \ x   60  65  70  75  80  85  90  95 100 105 110 115 120 125 130 135
    y  25    .   2   3  75  77  70  70  25   .  24  73  70  69  65  63  49
    y  20    .   4   4  78  77  70  71  19   .  23  70  72  66  64  49  47
    y  15    .   3   .  70  73  73  75  37   0  30  68  70  72  72  57  50
    y  10    .   2   1  73  78  75  85  95  51  90  79  72  71  70  71  65
    y   5    .   2   1  67  76  88  92  99  97  98  94  81  70  63  68  64
    y   0    .   1   0  37  45  55  54  57  56  56  54  53  49  50  50  47

    release-28b
    y \ x   60  65  70  75  80  85  90  95 100 105 110 115 120 125 130 135
    y  25    .   3   0  72  77  73  67  30  15  33  72  72  70  65  63  61
    y  20    .   2   4  70  76  71  64  27  24  33  71  69  67  59  50  41
    y  15    .   3   1  69  75  76  78  48   5  25  72  69  67  62  57  45
    y  10    .   2   0  71  76  72  82  85  29  64  80  77  74  73  78  70
    y   5    .   2   1  66  76  80  94  96  82  98  93  78  71  73  72  73
    y   0    .   1   0  39  43  56  54  56  56  55  54  52  43  46  43  40

The column's bins at y 5 and 10 um fell from 99, 97, 98 and 95, 51, 90%
to 96, 82, 98 and 85, 29, 64%, and the stage now reaches y 25 um; the
bins beside the column, at 70 to 94%, hardly changed.

Stages
------

=============================================  =========================  =========================
figure (SS, flow's estimate)                   release-28 (0c3e13c)       release-28b (c41a17d)
=============================================  =========================  =========================
synthesis                                      80,031 cells               80,031 cells
placement                                      85,771 cells at 56.9%,     85,690 cells at 56.8%,
                                               setup 0.0 ps, hold         setup 0.0 ps, hold
                                               +9.1 ps                    +10.3 ps
tree stage, end                                -0.3 ps (1 endpoint),      0.0 ps, hold +6.0 ps,
                                               hold +5.9 ps, 93,747       93,624 cells at 61.7%
                                               cells at 61.8%
``clk_sch`` after the tree                     368.5 to 521.4 ps,         390.9 to 530.2 ps,
                                               skew 153.0 ps              skew 139.3 ps
clock pins over the 40 ps slew target          42 of 10,251               20 of 10,251
(after the tree; after its hold repair)        (56)                       (7)
global route, before repair                    no overflow; -81.4 ps,     no overflow; -86.7 ps,
                                               TNS -8,143.1 ps, hold      TNS -7,175.7 ps, hold
                                               -29.4 ps                   -20.2 ps
after the route stage's repair                 -62.4 ps, TNS -677.1 ps,   -28.4 ps, TNS -226.2 ps,
                                               hold +5.0 ps               hold +0.3 ps
largest legalization move after the repair     18.9 um                    19.4 um
=============================================  =========================  =========================

Release-28 repeats every figure of release-27 (``runs/release-27.rst``)
through the route stage's repair, as the flow is unchanged in between.
How much of release-28b's better setup after the repair comes from the
density, and how much from a different placement of the same netlist, these
runs do not tell: a change as small as trial release-26b's tree stage moved
the figure by 43 ps.

Where release-28's route repair lost its setup
----------------------------------------------

A diagnosis session ran a copy of ``flow/route.tcl`` up to the timing
report after the repair, with two databases written, on release-28's tree
database, outside the build (four threads, low priority). It repeated
release-28's figures to the digit (-81.4 ps before and -62.4 ps after the
repair). The setup repair ended at +0.4 ps, and hold repair left that
figure unchanged; the loss came with the legalization and the incremental
global routing behind it. The 18 worst endpoints after them are clock
gate enables, from -62.4 to -11.9 ps, all behind
``u_ingress.skid_valid``. The worst, ``_145940_/ENA`` (a gate at x 90 um,
y 134.5 um), had 2.6 ps of slack after the setup repair and -62.4 ps after
the incremental routing, with the same cells and the same required time
(1,339.0 ps); its arrival rose from 1,336.4 to 1,401.4 ps. The launch
clock (456.8 ps) is unchanged, and 66 ps come in the path's first ten
stages, up to ``_116374_``, which begin by the west edge (x 3 to 10 um,
y 49 to 58 um): the loads of ``skid_valid``'s QN (11.1 to 13.3 fF, 122.2
to 134.2 ps), of ``fanout14604`` (19.5 to 25.6 fF, 50.5 to 59.8 ps), of
``_115496_`` (6.8 to 10.2 fF, 60.7 to 76.4 ps; the cell moved by 5.8 um in
legalization), the tree stage's delay cell ``hold17514`` behind it (98.1
to 108.0 ps) and ``_116374_`` (10.4 to 11.4 fF, 72.9 to 79.4 ps). The
stages after it, to x 123 um and y 134 um, kept their delays. Why the
incremental routing lengthened those nets was not read.

Detailed routing
----------------

Markers of release-28b's detailed routing by iteration (seven threads;
iterations 0 to 2 took about 100 minutes in all, with CI beside them
until iteration 2, and later ones 3 to 5 minutes each)::

    iteration   0      1      2      3     4    5    6    7    8    9    10   11   12
    markers     48252  12620  12209  1522  904  830  712  709  592  541  329  258  177

    iteration   13  14  15  16  17  18  19  20
    markers     84  59  52  4   4   4   1   1

The same figures of the earlier runs of the head's RTL:

=============  =========  =========  =========  =========  =========
run            iter. 0    iter. 1    iter. 2    iter. 5    iter. 9
=============  =========  =========  =========  =========  =========
release-26b    49,433     13,899     12,754     1,133      667
release-27     49,927     13,783     13,164     1,479      1,117
release-28b    48,252     12,620     12,209     830        541
=============  =========  =========  =========  =========  =========

All 830 markers after iteration 5 (``route_drc.rpt-5.rpt``,
``scripts/drc_map.py``) lie inside the bus column's south end, x 95 to
105 um and y 0 to 20 um, 570 of them in x 95 to 100 um, the column's west
side: end-of-line keep-outs on M4 (202), M3 (68), M5 (54), M2 (39) and M6
(21), shorts on M4 (82), M3 (47) and M2 (40), cut spacing on V3 (52) and V4
(31), end-of-line spacing on M4 (33) and M3 (20). In release-26b and
release-27, 1,100 and 1,409 markers lay in x 75 to 125 um.

Cells of that pocket on release-28b's tree database (centre inside the
box), before the route stage moves its own hold buffers into the column::

    x 95 to 100 um, y 5 to 15 um (50 um2)       x 100 to 110 um, y 5 to 15 um (100 um2)
    bus stage flops SDFHx1    64   23.3 um2      bus stage flops SDFHx1   113   41.2 um2
    delay cells HB4xp67       59    6.0 um2      delay cells HB4xp67       24    2.5 um2
    buffers BUFx4f            55    6.4 um2      buffers BUFx4f            56    6.5 um2
    buffers BUFx3             26    2.3 um2      inverters INVx1           93    4.1 um2
    inverters INVx1           53    2.3 um2      XNOR2x2                   33    5.3 um2
    clock buffers              5    1.2 um2      clock buffers             10    2.2 um2
    other                     17    3.1 um2      other                     37    6.1 um2

The stage's flops fill 47% of the west box and 41% of the east one; the
tree stage's delay cells on the ``rbi_`` inputs, the port buffers and the
inverters bring the west box to 89% and the east one to 68%. Lowering the stage's density
spread its flops upwards, but not these cells, which stand between the
pins at the south edge and the flops. What is left there: spread the
delay cells and port buffers of the ``rbi_`` inputs over the column's
width, not read or tried in these runs.

After iteration 20 the one marker left is a short on M4 between
``net12532`` and ``VDD`` at x 99.8 um, y 11.06 um, in the same pocket
(``route_drc.rpt-20.rpt``); after iteration 15, 52 markers. The router
was in iteration 21 at 08:37, when this record was written: the rest of
its 40 iterations, the marker repair of ``flow/route_repair.tcl``, the
ECO, finish and sign-off had not run, and no later result of the run is
taken here. Nothing of these runs is signed off.

Picture
-------

``release-28/tree.png`` draws release-28b's tree database with the
registers of ``u_queue`` in red, ``u_candidate`` in green, ``u_arbiter``
in orange and ``u_issue`` in purple (``scripts/layout_picture.py``); the
bus column is the light stripe in the middle, its south stage now up to
y 25 um. No routed database of these runs exists, so there is no picture
of routing.

.. image:: release-28/tree.png
