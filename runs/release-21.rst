Release-21 and release-22: the tree stage's hold repair, and a trial outline
============================================================================

Release-20 (``runs/release-18.rst``) ended its tree stage at -194.1 ps of
setup. These runs find where its hold cells went, change the tree stage
and global route's hold repair, and try the repaired RTL on a larger core.
They ran on this machine (15 cores, 47 GB) beside each other, at the thread
counts that the flow pins.

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 54

   * - Run
     - Commit
     - Started, ended
     - Result
   * - release-21
     - 360a9bb
     - 2026-12-28 05:50, 08:46
     - Tree stage -45.9 ps. Global routing failed with 197 overflows.
   * - release-22
     - 92d84f5
     - 2026-12-28 07:24, 10:05
     - Tree stage -36.5 ps. Global routing failed with 76 overflows.
   * - outline-1
     - 360a9bb, with a larger core
     - 2026-12-28 05:37, stopped
     - Trial, no release. Tree stage -3.4 ps (see below).

Release-21 and release-22 are ``make signoff`` in clean clones of their
commits, with the lock folder beside them and the locked limit files in
place. Their ``build/`` was seeded with release-20's databases and stamps
through placement: the RTL, the synthesis inputs and the scripts of every
stage before the tree are the same in 9ee88c8 and in both commits, so make
started at the tree stage. Synthesis, floorplan and placement figures are
therefore release-20's.

Where the hold cells went
-------------------------

Release-20's tree database holds 6,268 hold cells. Traced to their loads,
4,400 of them end on scan inputs (3,956 on an SDFHx1 SI alone), 804 on the
port buffers and the rest on functional D pins and logic. The 11,150 shift
links of its 22 chains, read with the fast-corner clock arrival of both
registers:

=========================  =======  ===============
capture minus launch       links    with hold cells
=========================  =======  ===============
-10 to -5 ps                   870          291
-5 to 0 ps                   3,300        1,222
0 to 5 ps                    5,088        1,726
5 to 10 ps                     904          766
10 ps and more                 497          476
=========================  =======  ===============

Two causes show. A link into a later clock branch takes a hold cell almost
always, and the stitch by location makes 4,643 of the traced links run
into a later branch. And at the flow's hold margin of 10 ps, a third of the links whose
clocks arrive within 5 ps of each other still take one.

The change
----------

Commit 96bae56 sorts each chain by falling fast-corner clock arrival
inside windows of 16 registers after the tree is built. Members, first and
last register stay as the stitch listed them, so the chain list and the
shift simulation hold. On release-20's links the windows cut the links into
a later branch from 4,643 to 721 for 10.5 mm more scan wire (2.90 um a link
on average against 1.96). It also repairs setup once more after the hold
cells are legalized, and hold once more after that.

Commits 360a9bb and 92d84f5 repair functional paths to the margin of 10 ps
and shift paths to 6 ps, at the tree and at global route. A shift path is a
few microns from QN to SI, and release-7 lost at most 5 ps of hold from the
tree stage to sign-off. In release-21 the modes were set apart by holding
``scan_en`` low, which leaves the SI hold checks in place: the kit's SDFH
cells carry an SI hold arc without a condition. So in release-21 the
first repair took every path to 10 ps as before, and only the reorder
acted. Commit 92d84f5 disables the scan flops' CLK to SI checks for the
first repair instead (a hold exception to the 11,172 SI pins had not
updated timing after 15 minutes).

The shift simulation (``scripts/scan_shift.sh`` with the netlist written
from the database) passed on release-22's tree database, whose chains the
reorder had relinked::

    scan_shift: SCAN PASS 22 chains, 11172 flops

Tree stage
----------

The flow's own figures at SS, on the frozen outline:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - release-20
     - release-21
     - release-22
   * - shift links into a later clock arrival
     - 5,584
     - 723
     - 723
   * - hold cells (functional, shift)
     - 6,268
     - 4,724 (both in one repair)
     - 2,103 and 1,975, then 130
   * - setup after the first setup repair
     - -37.3 ps
     - -37.7 ps
     - -37.7 ps
   * - setup after the hold repair
     - -194.1 ps
     - -156.4 ps
     - -154.8 ps
   * - setup after the second setup repair
     - (none)
     - -45.9 ps, 260 endpoints
     - -36.5 ps, TNS -2.0 ns, 247 endpoints
   * - hold at FF
     - +2.0 ps
     - +9.6 ps
     - +5.6 ps
   * - cells, utilization
     - 119,302, 73.1%
     - 117,914, 72.6%
     - 117,267, 72.3%

Each legalization still costs the candidate's paths: the second setup
repair ended at -19.1 ps in release-21 before its cells were legalized, and
at -45.9 ps after. At 72% of the core and about 86% of the free area, the
legalizer moved cells by up to 31 um and added 10% of wire length. Release-22's
worst paths after its repairs::

    cts:     -36.5  17 u_size_pred.alloc_valid$_SDFF_PN0_/QN u_queue.alloc_index[3]$_DFF_P_/D
    cts:     -29.4   8 u_queue.alloc_index[6]$_DFF_P_/QN _182799_/ENA
    cts:     -28.3  20 u_arbiter.pick_position[18]$_DFF_P_/QN u_candidate.cand_position[293]$_DFF_P_/D
    cts:     -18.7  22 u_arbiter.pick_slot[55]$_SDFF_PN0_/QN u_candidate.cand_row_hit[55]$_DFF_P_/D

``release-21/tree.png`` draws release-22's tree database with the registers
of ``u_queue`` in red, ``u_candidate`` in green and ``u_arbiter`` in
orange (``scripts/layout_picture.py``).

.. image:: release-21/tree.png

Global routing on the frozen outline
------------------------------------

Release-21's global routing ran all 30 extra iterations (1 h 29 min) and
stopped the stage on the flow's limit of 20 overflows::

    M2              476148        332497           69.83%             2 /  0 / 60
    M4              579166        437085           75.47%             2 /  0 / 59
    M6              680416        436496           64.15%             1 /  0 / 62
    Total          4184814       2677214           63.97%             5 /  3 / 197
    route: 197 overflows after global routing
    Error: route.tcl, 94 global routing left 197 overflows, more than 20

Release-22's global routing, on its tree database with 650 fewer cells,
also ran all 30 extra iterations (1 h 29 min) and left 76 overflows (M2 26,
M4 24, M6 22), with 1,849 mm of wire. Of release-21's 197, 179 are
horizontal, and 163 lie in the south-east quarter (x 125 to 200 um, y 0 to
50 um), between the bus column and the south-east payload macro, below the
queue entries. Release-22's 76 lie mostly at x 125 to 150 um, beside the
bus column. Release-21's, in bins of 25 um:

::

    overflow in bins of 25 um
    y \ x  75  100  125  150  175  200
     100    1    0    8   10    0    0
      75    0    0    3    5    0    0
      50    3    1   13   18    0    0
      25    9    2   25   49   24    3
       0    1    0   11    8    3    0

Trial outline-1
---------------

Outline-1 is release-20's synthesized netlist and 360a9bb's scripts on a
core of 210.6 by 140.4 um, 10% more area than the frozen 200.394 by
133.650 um, in a copy of release-20's clone (the east pins needed a pin
size taken from the west edge, a change of that copy only). It is no
candidate for release: the die of 214.92 by 144.72 um (31,103 um2) misses
the outline goal of 28,245 um2 by 10.1%. It measures what the density
costs.

=================================  =====================  =====================
Figure                             frozen outline         outline-1
=================================  =====================  =====================
utilization after the scan swap    64.47% (release-20)    58.41%
placer's target density            0.81                   0.72
global placement                   2,793 s                2,401 s
placement                          0.0 ps, 66.1%          0.0 ps, 60.1%
tree stage, after its repairs      -36.5 ps (release-22)  -3.4 ps, TNS -4.1 ps,
                                                          2 endpoints, hold
                                                          +9.9 ps, 66.2%
global routing                     197 and 76 overflows   no overflow, 21 min
                                   after 30 extra
                                   iterations, 89 min
                                   (release-21, -22)
wire length at global routing      1,894 mm               1,468 mm
setup before the route's repair    (not reached)          -99.8 ps, hold
                                                          -12.6 ps
setup after the route's repair     (not reached)          -51.7 ps, TNS -7.7
                                                          ns, hold -0.3 ps,
                                                          no overflow
=================================  =====================  =====================

``release-21/outline-1-tree.png`` draws outline-1's tree database in the
same colours.

.. image:: release-21/outline-1-tree.png

What it means
-------------

On the frozen outline the repaired RTL neither closes setup at the tree
stage nor routes globally within the flow's overflow limit, with every
repair of the tree stage that these runs found. With 10% more core the
same netlist and scripts come within 3.4 ps at the tree stage and route
globally without overflow, with 23% less wire. The cause is
the area of the candidate spares (synthesis up from 10,487 to 13,599 um2 of
cells after the swap), not the hold repair alone. The next run needs either
less cell area from the RTL or a larger outline, whose die area would stand
as a miss of the outline goal in ``signoff/pending``.

Outline-1 was in detailed routing at the landing, and its run stopped
with the session. Not run: detailed routing to its end, the ECO stage,
finish and sign-off of any of these databases. No power figure of the repaired RTL exists.
