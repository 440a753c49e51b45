Release-31: the port registers measured as sign-off measures them
==================================================================

Run release-31 goes on from run release-30 (``runs/release-30.rst``),
whose sign-off failed only the port skew of ``clk_sch`` at SS (61.1 ps
against 55.6 ps) and missed the clock power goal. It ran ``make signoff``
in release-30's clone, pulled to each commit below in turn. Make kept
every stage up to the route stage, whose inputs are the same at all these
commits (the content stamps), so the route stage's database is the one of
run release-29, and reran the ECO stage and the stages after it. Every
router ran at the flow's default of eight threads. The clean-clone run of
the same commits is run release-32 (``runs/release-32.rst``).

The cause
---------

Release-30's ECO stage moved port registers whose clock arrival stood
further than the limit less a 15 ps margin from a mean. That mean, and the
registers it was taken over, were not sign-off's:

* The walk from the ports left the scan ports out. The functional mode
  still times ``scan_in`` to the first SI pin of each chain and the last
  register of each chain to ``scan_out``, so sign-off counts those
  registers among the 660 port registers of ``clk_sch``; the stage counted
  623. The early register, ``u_size_pred.stage3_data[115]``, ends scan
  chain 5.
* The stage took each register's late arrival at the worst corner, and
  the mean of the port registers alone. Sign-off ('signoff help timing',
  and the helpers of the file that the SDC sources for its port budgets)
  takes each register's latency midway between its early and late arrival
  at each corner, and the mean of every register of the clock, macros
  aside: 9,694 registers of ``clk_sch``, 419.9 ps at SS, where the stage
  read 432.2 ps. The stage read ``stage3_data[115]`` 26 ps later than
  sign-off did.

Commit 47a08ea takes the scan data ports into the walk (``scan_en``, under
case analysis, stays out). Commit 3feae5c measures as sign-off does. In a
scratch session on release-30's final database and its extracted
parasitics, the stage's step read 660 port registers, a mean of 419.9 ps
at SS, 309.6 ps at TT and 247.2 ps at FF, and the worst port register
61.1 ps from it, as sign-off's report of release-30 did; it named
``stage3_data[115]`` (-61.1 ps) and ``stage3_data[63]`` (-58.1 ps), the
two that sign-off had over the limit and the last registers of scan
chains 5 and 10, and ``u_queue.g_entry[71].bank[2]`` (+50.6 ps), the first
register of chain 5, beyond the margin.

A first ECO at commit 47a08ea, with the scan ports but the old measure,
read 660 port registers around a mean of 433.0 ps, the worst 72.1 ps from
it; it was stopped by hand at 10:48, 17 minutes in, once the measure was
found to differ from sign-off's.

Try A, commit 3feae5c
---------------------

The ECO stage (10:49 to 11:58) read the same figures before its hold
repair as in release-30 (setup -20.3 ps at SS, 718 cells swapped to SLVT,
then +3.5 ps; 58 endpoints under their hold margins). Its port step::

    eco: clk_sch, 660 port registers, mean arrival of its 9694 registers 419.9 ps at slow, 309.6 ps at typical, 247.3 ps at fast, worst port register 61.1 ps from it (limit 55.6)
    eco: u_queue.g_entry\[71\].bank\[2\]$_DFF_P_ moved from clknet_split_18115361 to clknet_split_18415364, 50.6 ps from the mean before, its new leaf's registers 40.0, within 90 um
    eco: u_size_pred.stage3_data\[115\]$_DFF_P_ moved from clknet_4_3__leaf__076361_ to clknet_split_82416004, -61.1 ps from the mean before, its new leaf's registers 33.8, within 60 um
    eco: u_size_pred.stage3_data\[63\]$_DFF_P_ moved from clknet_4_4__leaf__076361_ to clknet_split_82516005, -58.1 ps from the mean before, its new leaf's registers 29.5, within 60 um

The twelve registers that release-30's stage had moved stay on their
leaves: by sign-off's measure none of them lies beyond the margin. The
router left 32 markers; one move round (12 cells by 8 sites, 39 nets)
cleared them. The second hold round added 8 delay cells, and the stage
ended at +3.4 ps of setup at SS and +6.1 ps of hold at FF (the stage's
own figures), 94,184 cells. Sign-off (12:07 to 12:30)::

    FAIL  clocks       13 of 16 items passed, 1374 s
            fail slew/func/TT: 61.086 ps (at most 60), u_queue.g_entry[71].bank[2]$_DFF_P_/CLK; 1 of 10242 pins over
            fail slew/shift/TT: 61.086 ps (at most 60), u_queue.g_entry[71].bank[2]$_DFF_P_/CLK; 1 of 10242 pins over
            fail port_skew/func/SS/clk_sch: 0.070137 ns (at most 0.05555), u_queue.g_entry[71].bank[2]$_DFF_P_/CLK at 0.4901, mean 0.4199; 1 of 660 port registers over [open: ...]
    OPEN  goals        6 of 7 items passed, 0 s
    SIGNOFF FAIL dsch (not signed off): 26 passed; failed: clocks; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two early chain ends now stood at 392.2 and 397.5 ps at SS, 27.7 and
22.4 ps before the mean, nearer than the 33.8 and 29.5 ps estimated: the
wire to their new leaves delays them. ``g_entry[71].bank[2]``, a late
register moved to a leaf within 90 um, went the other way: 490.1 ps,
70.2 ps after the mean where its new leaf's registers stood 40.0 ps after
it, and a clock slew of 61.1 ps at TT. Unmoved, it stood 50.6 ps after
the mean, inside the limit (release-30's sign-off read 50.5 ps).

Try B, commit 25a0b51
---------------------

Commit 25a0b51 stops the reach at 60 um. The ECO stage ran from 12:34 to
13:37:

=========================================  ===============================================
step                                       result
=========================================  ===============================================
extraction, Vt swaps, 58 delay cells,      as in try A; ``g_entry[71].bank[2]`` stays
port step                                  (no leaf of its gate within 60 um arrives
                                           nearer); the two chain ends move as in try A
router session (12:38 to 13:04)            DRT-1231 on try 1 at the SE pin of
                                           ``u_queue.g_entry[3].last_burst[0]`` as in
                                           release-30, then 26 markers
move session, step 1 (13:04 to 13:17)      9 cells moved by 8 sites, 29 nets rerouted:
                                           no marker
resume session (13:17 to 13:20)            hold round 1 read -13.4 ps at SS, -12.0 ps at
                                           FF: 5 endpoints under their margins, 7 delay
                                           cells
router session, round 2 (13:20 to 13:33)   no marker
resume session (13:33 to 13:37)            no endpoint under its hold margin
=========================================  ===============================================

::

    eco: after the ECO          slow    setup WNS     3.4 ps (0 endpoints), hold WNS   11.1 ps
    eco: after the ECO          typical setup WNS   170.8 ps (0 endpoints), hold WNS    9.6 ps
    eco: after the ECO          fast    setup WNS   244.4 ps (0 endpoints), hold WNS    6.1 ps
    eco: cells 94183 (SLVT 7.7 %), cell area 12868.2 um2, utilization 62.0 %

Finish, GDS and the views followed (13:38 to 13:47); the views check
passed, and the slow model's clock-to-output of ``cmd_data[0]`` at the
smallest load is 479.1 ps, the fast one's 277.2 ps (``rbo_data[0]``:
314.1 and 178.3 ps). Sign-off at commit 25a0b51, with the two rows of
release-30 still on the pending list, ran from 13:47 to 14:10::

    FAIL  clocks       16 of 17 items passed, 1393 s
            fail pending/port_skew/func/SS/clk_sch: nothing fails under the pending row dsch:clocks:port_skew/func/SS/clk_sch: remove the row
    OPEN  goals        6 of 7 items passed, 0 s
            fail clock_power_mw: 6.2109 (at most 4.7) [open: ...]
    SIGNOFF FAIL dsch (not signed off): 26 passed; failed: clocks; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed; the one failure was the pending row of the port skew,
under which nothing failed any more. Port skew of ``clk_sch``: 50.5 ps at
SS, 35.1 ps at TT and 26.9 ps at FF (limit 55.6 ps), the worst register
``g_entry[71].bank[2]`` at each corner; clock-pin slew at TT 43.7 ps
(limit 60). Commit a106d47 removes the row, and ``make signoff`` ran again
in the same clone (14:13 on); make rebuilt nothing of the layout. Its
verdict is in `Second sign-off run`_.

Figures of the sign-off run at 25a0b51 (``signoff`` 1.6d, ``--record``):

=====================================  =========================================
figure                                 value
=====================================  =========================================
setup at SS                            +3.4 ps, ``u_candidate.cand_valid[59]``
                                       to the enable of clock gate ``_145533_``
hold at FF                             +2.2 ps, ``bst_data[29]`` to
                                       ``u_queue.update_row[4]``
power at TT, sustained workload        52.76 mW (goal 54.0), memories 40.24 mW
clock power                            6.21 mW (goal 4.7: missed)
port skew ``clk_sch`` SS, TT, FF       50.5, 35.1, 26.9 ps (limit 55.6)
``clk_sch`` skew at SS (sign-off)      125.5 ps
worst data slew at SS                  287.6 ps (limit 320)
IR drop ``VDD``, ``VSS``               1.34 %, 1.83 %, at ``u_pl0``
die area                               28,244 um2 (goal 28,245)
synthesized cells                      80,031
placed cells (sign-off)                90,688, 73,317 of them logic cells
                                       without buffers and ties
routing, DRC, LVS                      0 markers, passed
=====================================  =========================================

The own checks passed: 22 chains and 10,242 flops shifted on the final
netlist, the four-state run clean, SLVT 8.01 % of 90,688 cells, 13,687
floorplan checks with none failed.

Second sign-off run
-------------------

At commit a106d47, ``make signoff`` in the same clone, with the lock beside
it (14:13 on), rebuilt nothing of the layout and ran the sign-off command
(14:13 to 14:35) and the own checks::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  clocks       16 of 16 items passed, 1310 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail clock_power_mw: 6.2109 (at most 4.7) [open: 6.21 mW against the goal of 4.7 mW at TT in run release-31 (release 1.2: 5.45 mW)]
    SIGNOFF OPEN dsch (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Picture
-------

``release-31/final.png`` is the final database of try B (``make
final-picture``): standard cells in light blue, the seven memories in dark
grey with their pin channels hatched in yellow, the bus column's fence in
red and the pins in green. ``doc/layout.png`` is the same picture.

.. image:: release-31/final.png

Clock tree and clock power
--------------------------

``make clock-report`` on the final database (``release-31/clock-report.txt``)
and ``make clock-power`` on the second sign-off run
(``release-31/clock-power.txt``)::

    clock_report: slow    clk_sch   9703 pins, insertion 376.5 to 510.9 ps (mean 450.7), skew 134.3 ps, worst pin slew 51.5 ps
    clock_report: typical clk_sch   9703 pins, insertion 277.6 to 378.6 ps (mean 331.5), skew 101.0 ps, worst pin slew 43.7 ps

    kind                          cells  total  internal
    tree builder's buffers        2897   3.716  2.049
    tree builder's delay buffers  240    1.939  1.224
    clock gates                   729    0.322  0.287
    leaf split buffers            961    0.234  0.092
    all clock cells               4827   6.211

    clock    branch  clock cells  cells mW  flops  flops mW
    clk_sch  free    1236         4.944     314    0.558
    clk_sch  gated   3540         0.962     9380   0.972

Release 1.2's split (``runs/release-9.rst``, ``doc/release.rst``) had 55
delay buffers of the tree builder drawing 0.519 mW and 2,108 free flops of
``clk_sch``; here 240 delay buffers draw 1.939 mW, and 314 flops of
``clk_sch`` are free. The rise of clock power from 5.45 to 6.21 mW is more
than all in the tree builder's delay buffers (+1.42 mW); why the tree
stage put in four times as many was not read.

What is open
------------

The layout signs off with the clock power goal open (``SIGNOFF OPEN``).
Setup at SS (+3.4 ps) and hold at FF (+2.2 ps) are under the margins that
release 1.2 kept (+8.0 and +5.8 ps), and the port skew of ``clk_sch`` at
SS is 5.1 ps from its limit. The ECO's estimate of a moved register's
arrival leaves out the wire to it: the two early registers moved within
60 um arrived 6.1 and 7.1 ps later than estimated, and the late one moved
within 90 um in try A 30.2 ps later.
