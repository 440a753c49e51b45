Release-30: the ECO's hold repair and its routing in sessions of their own
==========================================================================

Run release-30 goes on from run release-29 (``runs/release-29.rst``),
whose route stage had ended with no router marker and whose ECO stage had
not. It ran ``make signoff`` in release-29's clean clone, pulled to each
commit below in turn, and from commit 622fc24 on in a second clean clone
of the same commits whose ``build`` folder was a copy of the first's. Make
kept every stage up to the route stage, whose inputs are the same at all
these commits (the content stamps), and reran the ECO stage and the stages
after it. Every router ran at the flow's default of eight threads.

ECO tries
---------

The ECO stage reads the route stage's ``6_route.odb`` of run release-29.
At every try it read the same figures before its hold repair::

    eco: routed, extracted      slow    setup WNS   -20.3 ps (57 endpoints), hold WNS    3.0 ps
    eco: routed, extracted      fast    setup WNS   244.4 ps (0 endpoints), hold WNS   -3.7 ps
    eco: Vt swap round 1        slow    setup WNS     3.5 ps (0 endpoints), hold WNS    3.0 ps
    eco: 718 cells swapped to SLVT

**Hold margins.** At release-29's single margin of 8 ps, the stage found
190 endpoints under it on this database. A scratch session on the swapped
database with the extracted parasitics (SS, TT and FF), which compared
slacks rounded to 0.1 ps, counted 170 SI pins of scan flops among them;
the tree and route stages repair those only to their 6 ps shift margin.
With the shift margin for SI pins (commit 79e6480), the stage found 58
endpoints under their margins: 17 functional pins under 8 ps and 41 SI
pins under 6 ps (the scratch read counted 15 and 40, the figures that the
comment in ``flow/eco.tcl`` gives). Four of them were under 0 ps, the
worst -3.7 ps at the SI pin of ``u_hdr_cache.active_data[35]`` at FF.
Each took one HB1xp67 delay cell, and the new cells were legalized with
two free sites on each side.

=====================  ===========  ================================================
try, commit            delay cells  router markers after iterations (second try)
=====================  ===========  ================================================
release-29, e891aa0    190          789, 183, 164, 137 ... 89 from iteration 12 to 39
A, 79e6480             58           384, 55, 35, then 26 from iteration 3 to 39
=====================  ===========  ================================================

Each router run first stopped with DRT-1231 at the SE pin of
``u_queue.g_entry[3].last_burst[0]`` and ran again with ``net15102``
destroyed too, as the flow provides. The 26 markers of try A lay in small
groups: 14 at x 140 to 145 um, y 50 to 55 um, where ``_000182_``, the net
from ``u_queue.g_entry[57].last_column[2]`` to its new delay cell, crosses
the pin cluster of the route stage's hold cell ``hold19461`` at x 142.3,
y 52.0 um (shorts on M2, M3 and M4 with ``net7727``, ``net7920``,
``net19439`` and ``_000193_``); 6 at x 90 to 95 um, y 40 to 45 um
(``_006542_`` and ``_066752_``); the other 6 alone. None lay at the bus
column's south end, which held 49 of release-29's 89.

**The marker repair.** The same 26 markers then met four forms of the
repair:

=============================  ===========================================  =============================================
try, commit                    repair                                       result
=============================  ===========================================  =============================================
A, 79e6480                     round 1: the 18 nets that the markers name   the same 26 markers at the same places
A                              move round: 9 cells by 8 sites, and every    13,796, 1,975 and 1,248 markers after
                               net within 4 um (3,581 nets)                 iterations 0 to 2, then DRT-0206
B, 192a813                     round 2: every signal net of the cells       7,101, 720, 511, 175, 95, 39, 39, 26 ...:
                               within 2 um (1,328 nets)                     the same 26 at the same places
B                              move round, clock cells left in place:       20,853, 2,841, 1,875, 612, 484, 384 ... 105
                               9 cells by 8 sites, every net within 6 um    from iteration 11 to 15; stopped by hand
                               (6,685 nets)
C, 622fc24                     move round: 9 cells by 8 sites, the          226, 61, 44, then 26 from iteration 3: the
                               markers' and the moved cells' nets (29)      same 26 at the same places; stopped by hand
scratch, on B's database       the same move as C, in a new session on      197, 32, 16, 12, 12, 0 after iteration 5
with the 26 markers            the written database
=============================  ===========================================  =============================================

The DRT-0206 stop of try A ("checkConnectivity error": ``delaynet_180_clk_sch``,
1 pin not visited) came from the move of the clock-tree buffer
``delaybuf_181_clk_sch``: the move round reroutes only the signal nets of
a moved cell, so the clock net at its input kept its wire to the old
place. Release-29's ECO had stopped in the same way at 03:30, after the
landing of its record. The ECO's move rounds now leave cells on a clock
net in place (commit 192a813).

Try C and the scratch session made the same move on the same database,
and differed only in the session: in C the router had run in the stage's
session before, and its markers after the move were the very ones from
before it, box for box. A router run in a session where the router has
already run does not see cells where the database has since put them.
From commit 0f8f013 on, the ECO stage writes its database when the delay
cells are placed and globally routed, and runs the router and each move
round in a session of its own on the database that the one before wrote;
the rest of the stage runs in a new session on the routed database. Run
alone as such a session (move step 1, scratch, on the same database with
the 26 markers), the move round ended with no marker after iteration 5,
as the scratch session above had.

Try D, commit 0f8f013
---------------------

The ECO stage of commit 0f8f013 ran from 07:41 to 08:31 (50 min):

=========================================  ===============================================
step                                       result
=========================================  ===============================================
extraction, Vt swaps, 58 delay cells       as above; the placed database written at 07:44
placed and globally routed
router session (07:44 to 08:12)            DRT-1231 on try 1 as above; then 384, 55, 35,
                                           and 26 markers from iteration 3 to 39, the same
                                           26 as tries A to C, box for box
move session, step 1 (08:12 to 08:27)      9 cells moved by 8 sites, 29 nets rerouted:
                                           197, 32, 16, 12, 12 and 0 markers after
                                           iterations 0 to 5
resume session (08:27 to 08:31)            extracted anew; no endpoint under its hold
                                           margin, so no second hold round
=========================================  ===============================================

::

    eco: after the ECO          slow    setup WNS     3.4 ps (0 endpoints), hold WNS   11.1 ps
    eco: after the ECO          typical setup WNS   170.7 ps (0 endpoints), hold WNS    9.7 ps
    eco: after the ECO          fast    setup WNS   244.3 ps (0 endpoints), hold WNS    6.1 ps
    eco: cells 94176 (SLVT 7.7 %), cell area 12867.7 um2, utilization 62.0 %

These are the ECO session's own figures (SS, TT and FF, ``scan_en`` at 0
for setup), no sign-off. The report between the hold round and the end,
with ``scan_en`` free, read -48.2 ps of setup at SS on 11 endpoints; with
``scan_en`` at 0, as the flow's functional timing has it, the same
database read +3.4 ps.

Finish and sign-off
-------------------

Finish, GDS and the views of commit 0f8f013 followed at once (08:31 to
08:40), in the same ``make signoff``::

    finish: 324668 fill cells, 94176 other cells (SLVT 7.7 %), utilization 62.0 % without fill
    finish: slow clk_sch  setup WNS      3.4  TNS        0.0  hold WNS     11.1
    finish: fast clk_sch  setup WNS    244.3  TNS        0.0  hold WNS      6.1

``signoff`` 1.6d, ``signoff run signoff/dsch.toml --record`` (08:40 to
09:03, no lock beside this clone, so the lock check was not applicable)::

    FAIL  clocks       15 of 16 items passed, 1312 s
            fail port_skew/func/SS/clk_sch: 0.061117 ns (at most 0.05555), u_size_pred.stage3_data[115]$_DFF_P_/CLK at 0.3588, mean 0.4199; 2 of 660 port registers over
    FAIL  goals        6 of 7 items passed, 0 s
            fail clock_power_mw: 6.2128 (at most 4.7)
    figures: ... synth_cells=80031 die_area_um2=28244 core_area_um2=26783 cell_area_um2=12766 wire_length_um=9.5359e+05 power_mw=52.764 period_ns=1.111 setup_slack_ns=0.003389 hold_slack_ns=0.002292 ...
    SIGNOFF FAIL dsch (not signed off): 25 passed; failed: clocks, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The own checks passed: 22 chains and 10,242 flops shifted on the final
netlist, the four-state run clean, SLVT 7.7%, 13,687 floorplan checks with
none failed. ``make signoff`` ended with ``signoff: FAIL in the sign-off
command`` at 09:07, 1 h 26 min after the ECO stage started.

The port skew of ``clk_sch`` at TT (43.9 ps) and FF (34.6 ps) passes, and
in the shift mode its limit is 500 ps. The ECO stage's own port-register
step read 623 port registers of ``clk_sch``, mean 432.2 ps, the worst
55.8 ps from it, and moved twelve of them to other leaves; sign-off counts
660. ``u_size_pred.stage3_data[115]`` is the last flop of scan chain 5
(``scan_chains.txt``) and drives ``scan_out[5]``, which sign-off times in
the functional mode; its timing paths through D and QN, read in a scratch
session on the final database with ``scan_en`` at 0, run from and to
other registers. The ECO's walk from the ports leaves the scan ports out,
so it does not see the chain ends among the port registers.

Commit 4dc16ca lists the two misses in ``signoff/pending`` with their
figures, and ``make signoff`` ran again in the same clone, with the lock
beside it (09:07 to 09:32); make rebuilt nothing of the layout and
ran the sign-off command and the own checks::

    PASS  lock         3 of 3 items passed, 0 s
    OPEN  clocks       15 of 16 items passed, 1204 s
    OPEN  goals        6 of 7 items passed, 0 s
    SIGNOFF OPEN dsch (not signed off): 26 passed; open: clocks, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: the sign-off command and the own checks pass

``make signoff`` ended with status 0, with the same figures as the first
sign-off run. The worst setup path at SS runs from
``u_candidate.cand_valid[59]`` to the enable of a clock gate (+3.4 ps);
the worst hold is at FF, +2.3 ps from the input ``bst_data[29]`` to
``u_queue.update_row[4]``. The worst data slew is 287.6 ps at SS against
320 ps. Sign-off's size check counts 73,317 cells, buffers and ties aside.

Picture
-------

``release-30/final.png`` is the final database (``make final-picture``):
standard cells in light blue, the seven memories in dark grey with their
pin channels hatched in yellow, the bus column's fence in red and the pins
in green.

.. image:: release-30/final.png

What is open
------------

The layout of the head's RTL is not signed off: the port skew of
``clk_sch`` at SS fails by 5.5 ps and the clock power goal is missed by
1.51 mW (release 1.2 missed it by 0.75 mW). Setup at SS passes by 3.4 ps
and hold by 2.3 ps, under the margins that release 1.2 kept (+8.0 ps and
+5.8 ps). Release 1.2 stays the current release.
