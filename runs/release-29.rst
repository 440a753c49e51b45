Release-29: the route stage ends with no marker; the ECO's router leaves 89
===========================================================================

Run release-29 is ``make signoff`` at the flow's default of eight router
threads in a clean clone with the lock beside it, on a machine of the usual
kind (15 cores, 47 GB). CI ran beside its global placement, placement
and tree stage (``runs/ci-history.rst``), and the scratch reading and
trial below beside its route and ECO stages. Synthesis to the tree stage ran at commit 5ab7c1a,
which failed in the route stage at eight threads on two other machines
with one router marker left after the marker repair. The clone was then
pulled to commit e891aa0, whose route stage spreads the bus column's south
end and whose marker repair has two more move rounds, and ``make signoff``
went on from the route stage. The stages before it have the same inputs at
both commits, so make kept them.

Stages
------

=============================================  ==========================================
figure (SS, flow's estimate)                   release-29
=============================================  ==========================================
synthesis                                      80,031 cells
placement                                      85,690 cells at 56.8%, setup 0.0 ps,
                                               hold +10.3 ps
tree stage, end                                0.0 ps, hold +6.0 ps, 93,624 cells at
                                               61.7%; ``clk_sch`` 390.9 to 530.2 ps,
                                               skew 139.3 ps; 1,938 s
route stage, bus column's south end            274 hold buffers fenced and centred, 812
                                               repeaters padded; legalization moved
                                               cells by 6,723.7 um in all, 20.2 um at
                                               most
global route, before repair                    no overflow; -86.2 ps, TNS -7,095.8 ps,
                                               hold -21.7 ps
after the route stage's repair                 -20.1 ps, TNS -105.8 ps, hold +0.3 ps;
                                               18 more buffers fenced, 816 padded
detailed routing (8 threads)                   no marker after iteration 29, no repair
                                               round; 1 h 22 min, 20.2 GB peak,
                                               1,310,504 vias; route stage 2 h 04 min
=============================================  ==========================================

Every figure up to the tree stage repeats trial release-28b
(``runs/release-28.rst``), since the flow is the same up to there.

Route stage
-----------

Cell area over bin area in the bus column's south end (5 um bins, the
column at x 96.3 to 108.4 um), on the tree database, after the route
stage's first legalization, read by a scratch script outside the build::

    fence only (the flow of 5ab7c1a)     centred, padded by two sites
    y \ x   90  95 100 105 110           y \ x   90  95 100 105 110
    y  15   79  60   7  25  70           y  15   79  69  39  44  71
    y  10   79  92  74  79  79           y  10   79  84  70  82  79
    y   5   73  78  97  93  72           y   5   73  66  84  80  72

With one site of padding the fullest bin was 89%.

Markers of detailed routing by iteration::

    iteration   0      1      2      3     4    5    6    7    8    9
    markers     47259  12554  12245  1708  769  578  550  524  505  331

    iteration   10   11   12   13   14  15  16  17  18  19  20  21-26  27-28  29
    markers     247  163  123  121  83  69  61  61  15  7   7   2      1      0

The same figures of the earlier runs of the head's RTL:

=============  =========  =========  =========  =========  ================
run            iter. 0    iter. 2    iter. 5    iter. 9    last
=============  =========  =========  =========  =========  ================
release-27     49,927     13,164     1,479      1,117      lost in iter. 9
release-28b    48,252     12,209     830        541        1 after iter. 20
release-29     47,259     12,245     578        331        0 after iter. 29
=============  =========  =========  =========  =========  ================

The markers still gather at the column's south end, now in its middle
rather than its west side: 559 of the 578 after iteration 5 lie in x 95
to 110 um and y 5 to 20 um, 408 of them in x 100 to 105 um
(``route_drc.rpt-5.rpt``, ``scripts/drc_map.py``), shorts on M3 (89) and
M4 (36) and end-of-line keep-outs on M4 (83) and M3 (70) the most. The
last two, after iteration 25, were shorts on M3 at x 101.4 um, y 12.0 um
(``_002662_`` and ``_002687_``) and x 103.1 um, y 12.2 um
(``rbi_data[76]`` and ``rbi_data[202]``). The route stage ended with no
marker and no antenna violation, and wrote ``6_route.odb``. Whether the
router would have cleared the last markers of the flow before e891aa0 at
eight threads, these runs do not tell: the failing runs elsewhere left
one after the repair.

ECO stage
---------

::

    eco: routed, extracted      slow    setup WNS   -20.3 ps (57 endpoints), hold WNS    3.0 ps
    eco: routed, extracted      fast    setup WNS   244.4 ps (0 endpoints), hold WNS   -3.7 ps
    eco: Vt swap round 1        slow    setup WNS     3.5 ps (0 endpoints), hold WNS    3.0 ps
    eco: 718 cells swapped to SLVT
    eco: round 1, 190 delay cells; 0 endpoints still under the margin after 4 cells, 0 held back by their setup slack

The swaps met setup at SS. The router run for the 190 delay cells stopped
once with DRT-1231 at ``u_queue.g_entry[3].last_burst[0]``'s SE pin and
ran again with that net destroyed, as the flow provides. It then ended its
40 iterations with 89 markers (789 after iteration 0, 136 from iteration 5
to 9, 89 from iteration 15 on), where the ECO stage of e891aa0's parent
would have stopped. 49 of them lie at the bus column's south end (x 95 to
110 um, y 5 to 15 um), the rest in small groups over the core, each
around a few of the new delay cells. The ECO stage's new marker repair
took them up. Its first round rerouted the 52 nets that they name; its
router came to 783 markers after iteration 0, 172 after iteration 5 and
89 from iteration 34 to 39, the same markers at the same places, so the
repair went straight on to the move rounds. The first of them moved the
29 cells nearest to the markers by 8 sites and destroyed the wires of
7,309 nets within 4 um of them; its router was running at 03:06, when
this record was written, and the rest of the run (the other move rounds,
finish, GDS, views and the sign-off run) had not run. No later result of
the run is taken here.

A trial in a scratch copy of the ECO stage, outside the build, on this
run's routed database (six router threads, beside the run), fenced,
centred and padded the ECO's delay cells of the bus as the route stage
does, before the ECO's legalization. Only 3 of the 190 delay cells
joined the fence, and its router ended with 84 markers (707 and 81 before
its DRT-1231 stop, 803 after iteration 0 of its second try, 84 from
iteration 12 to 39). The change was not kept.

What is open
------------

``make signoff`` of the head does not end yet: the ECO stage's router
leaves 89 markers around the 190 hold delay cells, and whether the move
rounds clear them is not known. The ECO's router runs on the whole
routed design with those cells' nets destroyed and stalls within 15
iterations, where the route stage's router needed 29 to clear the same
end of the column. Nothing of this run is signed off.

Picture
-------

``release-29/route.png`` draws the route stage's database with the
registers of ``u_queue`` in red, ``u_candidate`` in green, ``u_arbiter``
in orange and ``u_issue`` in purple (``scripts/layout_picture.py``); the
bus column is the light stripe in the middle.

.. image:: release-29/route.png
