Release-27: the head's flow at commit 6193b7f, stopped in detailed routing
==========================================================================

Run release-27 was ``make signoff ROUTE_THREADS=14`` in a clean clone of
commit 6193b7f (the head's RTL, the tree stage without the balance
procedures) with the lock beside it, on a machine of the usual kind (15
cores, 47 GB), alone on it until detailed routing. Detailed routing took
14 threads; the other stages take the counts that the flow pins. The
machine was shut down during detailed-routing iteration 9, and the build
folder did not survive it, so no database or report of the run is kept.
The figures below were read from its logs while it ran.

=============================================  ==========================================
stage (SS, flow's estimate)                    release-27
=============================================  ==========================================
synthesis                                      80,031 cells (10,256.0 um2, 53.62% at
                                               the floorplan)
placement                                      85,771 cells at 56.9%, setup 0.0 ps,
                                               hold +9.1 ps; global placement 970 s
tree stage                                     -137.3 ps before its repair; at its end
                                               -0.3 ps, hold +5.9 ps, 93,747 cells at
                                               61.8%, 42 clock pins over 40 ps of slew,
                                               ``clk_sch`` skew 153.0 ps; 1,585 s
global route, before repair                    no overflow; -81.4 ps, TNS -8,143.1 ps,
                                               hold -29.4 ps
after the route stage's repair                 -62.4 ps, TNS -677.1 ps, hold +5.0 ps
=============================================  ==========================================

The route stage's setup repair reached +0.36 ps on the global routes. The
hold repair, the legalization behind it (largest move 18.9 um) and the
incremental global routing of the changed nets then brought setup to
-62.4 ps, against -19.6 ps in trial release-26b (``runs/release-26.rst``),
whose tree stage ended at +1.5 ps on the same placement. The paths of
that loss were not read before the run was lost.

Markers of detailed routing by iteration (14 threads)::

    iteration   0      1      2      3     4     5     6     7     8     9
    markers     49927  13783  13164  2318  1718  1479  1375  1294  1294  1117

Iteration 0 took about 9.5 minutes. Of the 1,479 markers after iteration
5, 1,409 lay in x 75 to 125 um and y 0 to 25 um, the bus column's south
end, as in release-24 and release-26b: end-of-line keep-outs on M4 and
M5, shorts on M2 to M5 and cut spacing on V3 and V4.

What followed: run release-28 repeats the flow from a clean clone of the
head, and trial release-28b lowers the density of the bus column's south
stage at global placement (``runs/release-28.rst``).
