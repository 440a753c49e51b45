Route-3: the router's pocket of run release-12, read and derated
=================================================================

Run release-12 (``runs/release-12.rst``) reached detailed routing and then
converged slowly: 226 markers after iteration 16, iterations of 8 to 32
minutes, 242 of the 245 markers of iteration 15 in one pocket east of the
bus column. The session ended the run before it finished. This record
reads the pocket on the tree-stage database of that run and tries two
changes of the route stage alone, each on a copy of that database.

Reading
-------

Scripts run by hand with ``openroad`` on ``build/pnr/5_cts.odb`` of run
release-12 and of run release-11 (they are not in the repository):

- Markers by 4 um bin (iteration 15 report): all in x 108 to 136 um, y 44
  to 60 um, densest around x 124, y 48; by layer, 115 on M2, 80 on M4,
  16 on M3, 18 on V3 and V4, the rest above. M2 and M4 are the horizontal
  layers below M6.
- Wire demand by 4 um bin, RUDY (each signal and clock net's wire length
  spread evenly over its pins' bounding box): the pocket's bins average
  1,200 against a core median of 465 and a 99th percentile of 1,319; the
  35 bins of the top 2% form one horizontal band at y 44 to 56 um from x 88
  to 144 um, with a few bins in the bus column's south end and at x 132 to
  144, y 20 to 28. Release-11's database has the same band, a little
  weaker (pocket mean 1,111) and ending further west; its own slowest
  markers at iteration 10 (41 of 89) lay in it too.
- Pins by bin: the pocket averages 286 signal pins per 16 um2 against a
  core median of 258 and 99th percentile of 344. Pin density is not what
  sets it apart.
- Nets across the pocket's centre (x 116 to 132, y 44 to 56): 1,338 with a
  bounding box over 15 um, most of them flat and wide (e.g. 84 to 151 um
  by 10 um). Traced back through buffers and inverters, their drivers are
  logic, most often MAJx2 (189 nets), OR2, AND5, NAND2 and AND4 cells: the
  queue's sums and selections, cut into chains by the placement repair
  (``netN`` nets of its buffers).
- Clock cells: 359 in the pocket, fewer per bin than the densest clock
  bins of the core (100 to 160 per 10 um bin), and release-11 has as many.

So the pocket is a band that long horizontal nets cross. Global routing
filled M2 and M4 there to the derated capacity, while M6 held 29.2% and M7
7.4% of theirs over the core, and the detailed router could not realize
the horizontal tracks that global routing counted.

Trials
------

Each trial runs ``flow/route.tcl`` of commit ff5b27f, changed as the table
says, on a copy of release-12's tree database, at eight router threads.

=====  =====================================================  ===========
Trial  Change                                                  State
=====  =====================================================  ===========
R1     layer derating M2 0.4 (was 0.3) and M4 0.3 (was 0.1)    see below
R2     release's derating, and M2 0.5 and M4 0.4 in the 35     see below
       bins of 4 um whose RUDY is in the top 2%
=====  =====================================================  ===========

Global routing (both with no overflow left):

==========  ========  ========  ========  ========  =========  ================
Database    M2 usage  M4 usage  M6 usage  M7 usage  Wire, um   setup/hold, ps
==========  ========  ========  ========  ========  =========  ================
release-12  52.9%     46.6%     29.2%     7.4%      1,027,197  -63.2 / -6.5
R1          55.9%     51.8%     39.5%     9.2%      1,047,896  -68.6 / -11.6
R2          52.4%     45.9%     31.5%     8.9%      1,045,708  -75.6 / -6.3
==========  ========  ========  ========  ========  =========  ================

Usage is of each layer's derated capacity; setup and hold are the flow's
worst slack at SS and FF before the repair at global route.

After the repair at global route, the flow's worst slack was -20.8 ps of
setup and -9.2 ps of hold in R1, -37.8 and -1.4 ps in R2, against -11.2
and +3.6 ps in release-12; the ECO stage repairs on the routed
extraction.

Detailed routing
----------------

Markers after each router iteration (``Number of violations`` of the
route log):

==========  ========================================================================
Database    Iterations 0, 1, 2, ...
==========  ========================================================================
release-12  50,919, 19,733, 19,411, 5,126, 3,052, 2,450, 1,725, 1,535, 1,233, 930,
            676, 521, 382, 302, 263, 245, 226; stopped in iteration 17 by the
            session's end, after about 2 h 45 min
R1          45,706, 12,510, 11,250, 1,301, 490, 323, 197, 121, 98, 59, 36, 17, 4,
            3, 3, 1, 0; done after iteration 16 in 1 h 9 min, with 891,836 um
            of wire and 1,224,968 vias, no repair round
R2          53,653, 19,312; stopped by hand in iteration 2
==========  ========================================================================

R1 ran beside R2, the tree stage of run release-13 and CI, on more
threads than the machine's 15 cores for most of its first iterations.
Its report of iteration 5 still puts most markers in the same pocket
(130 in x 120 to 130, y 40 to 50 um, 87 in x 110 to 120, y 50 to 60 um,
of 323), but they are gone by iteration 16. R2 was stopped once R1 had
fewer markers after every iteration, and since its timing at global route
was worse; it was not taken further.

Files: ``runs/route-3/markers.txt`` holds the marker maps of release-12's
iteration 15 and R1's iterations 5 and 10 (``scripts/drc_map.py``), and
``runs/route-3/layout.png`` the layout of R1's final database, after the
ECO stage of commit ca1400a and the fill (``scripts/layout_picture.py``,
as ``make final-picture``).

.. image:: route-3/layout.png

Result
------

Commit ca1400a takes R1's derating into ``flow/settings.tcl``. The value
changes global routing in the route stage and in the ECO stage's
incremental routes; no stage before routing reads it. Run release-13 is
``make signoff`` of that commit in a clean clone.

ECO, finish and sign-off of R1
------------------------------

R1's routed database was taken on by ``make signoff`` in its copy (the
stamps of the stages before the ECO refreshed by hand, so that make did
not rerun them; no lock beside it). This is a trial, not a release run.

ECO stage of commit ca1400a (Vt swap, slew swap, one BUFx2 in front of
each endpoint under the 8 ps hold margin):

::

    eco: routed, extracted      fast    setup WNS   243.9 ps (0 endpoints), hold WNS  -41.0 ps
    eco: 455 cells swapped to SLVT
    eco: 2 drivers of nets over the slew limit swapped to SLVT (fanout11978, _099387_), 11 pins over the limit after
    eco: 131 endpoints under the hold margin of 8 ps
    eco: 131 hold cells added, 0 router violations
    eco: after the ECO          slow    setup WNS     5.2 ps (0 endpoints), hold WNS  -11.9 ps
    eco: after the ECO          fast    setup WNS   243.8 ps (0 endpoints), hold WNS  -31.1 ps

Sign-off (``signoff run signoff/dsch.toml --record``, signoff 1.6d):
``SIGNOFF FAIL dsch (not signed off): 24 passed; failed: slack, clocks,
electrical``. The failed items:

::

    fail hold/func/FF: -0.031055 ns (at least 0), u_queue.update_open$_DFF_P_/QN to u_queue.bank_open[14]$_SDFFCE_PN0P_/D; 23 of 21715 endpoints miss
    fail port_skew/func/SS/clk_sch: 0.05927 ns (at most 0.05555), u_rst_sch.synchronized_n$_DFF_P_/CLK at 0.4116, mean 0.3523; 2 of 659 port registers over
    fail slew/func/SS: 9 pins over; worst fanout11955/A 0.3499 ns (at most 0.32), fanout11940/A 0.3468 ns (at most 0.32)

(and the same at the other corners and in the shift mode). Every other
check passed, goals among them: clock power 4.583 mW against the goal of
4.7 mW, power 50.86 mW against 54.0, 89,515 placed cells, clock skew
125.1 ps, clock slew 45.8 ps at TT, no router or deck marker.

Reading of the three misses:

- Hold. All the misses under -10 ps at FF are registers behind
  ``clkbuf_leaf_28_clk_sch_regs`` (12 + 9 + 4 + 2 + 1 endpoints, worst
  -31.1 ps), one behind a balance buffer (-12.4 ps). Leaf 28 is fed by
  ``clknet_2_2_0_clk_sch_regs``, a BUFx24 at x 145, y 49 um (in the
  derated band) driving nine leaf and split buffers spread over 82 by
  67 um; its route is 229 um long, 142 um on M6 and 72 um on M7, and the
  leaf buffer's stage reads 83.9 ps at FF, most of it wire. The capture
  clock of ``u_queue.bank_open[14]`` arrives at 302.7 ps at FF against
  189.4 ps at its launch register. One BUFx2 (about 12 ps at FF) an
  endpoint could not cover such misses.
- Port skew. The two reset synchronizer registers of ``clk_sch`` hang on
  ``clkbuf_leaf_31_clk_sch_regs``, at the far end of the same trunk net.
  The tree stage's own estimate (placement parasitics, flow RC) already
  put ``u_rst_sch.synchronized_n`` at 411.9 ps at SS, where sign-off's
  extraction reads 411.6 ps: the tree, not the route, placed them late.
  Release 1.2's tree had them within its budget; the enables' tree of
  release-12 (the same since) does not.
- Slew. The 9 pins over the limit at SS are loads of one net of 13
  fanout buffers behind ``fanout11978`` (BUFx3), already swapped to SLVT.

What was changed in the ECO stage (commits c8c1dfb, 985398b and
3f1fac0):

- Hold: rounds (at most two; three from commit 41cc157 on) of delay-cell chains, each sized to its
  endpoint's miss from the Liberty delays of the kit's HB1 to HB4 cells
  and held within the endpoint's setup slack, each round placed, routed
  and extracted before the next.
- Slew: a driver still over the limit after the SLVT swap takes the next
  larger drive of its function and Vt, up to three steps, and is placed
  and routed with the first hold round.
- Port skew: a port register further from its clock's mean arrival than
  5% of the period less 15 ps moves to a leaf net of the same clock gate
  whose registers arrive nearest the mean, within 30, 60 or 90 um; a leaf
  buffer left without registers is taken out and its feeding net routed
  again. On R1's final database, the step moved 13 registers (the two
  reset synchronizer registers within 60 and 90 um) and took the worst
  port register from 68.0 to 29.2 ps from the mean, by the ECO session's
  arrivals (its own set of 623 port registers, late arrivals with the
  SDC's derates; sign-off counts 659), before routing.

Trials of the changed ECO stage on R1's routed database
-------------------------------------------------------

Each trial runs ``flow/eco.tcl`` of the commit named on a copy of R1's
``6_route.odb``, at eight router threads; the figures are the ECO
session's own (every corner loaded, scan_en free during the hold
rounds), except where a single-corner session is named.

``R1S``, commit 985398b (hold chains in two rounds, slew upsizing):

::

    eco: 1 drivers of nets over the slew limit upsized (fanout11978), 0 pins over the limit after
    eco: round 1, 131 endpoints under the hold margin of 8 ps
    eco: round 1, 169 delay cells; 0 endpoints still under the margin after 4 cells, 2 held back by their setup slack
    eco: hold round 1           fast    setup WNS   243.8 ps (0 endpoints), hold WNS  -12.2 ps
    eco: round 2, 11 endpoints under the hold margin of 8 ps
    eco: round 2, 10 delay cells added and 0 upsized cells placed, 0 router violations
    eco: after the ECO          slow    setup WNS     5.1 ps (0 endpoints), hold WNS   12.4 ps
    eco: after the ECO          fast    setup WNS   243.8 ps (0 endpoints), hold WNS    4.0 ps

The hold rounds report setup at SS of -38.4 ps with scan_en free; with
scan_en held at 0, as after the rounds and in sign-off's functional mode,
it is +5.1 ps. A single-corner session at SS on the database and
extraction after round 1 read +5.18 ps (``u_queue.release_row[5]``), and
one at FF read -12.23 ps of hold, on the scan input of
``u_queue.g_entry[87].first_column[3]``, with every other endpoint at
+2.0 ps or more. R1S did not move port registers, so its reset
synchronizer stays 59.3 ps from the mean; it was not taken to sign-off.

``R1P``, commit 3f1fac0 (R1S and the port register moves, with a leaf
left empty taken out and its trunk net routed again): the moves took the
two reset synchronizer registers and 11 others to leaves nearer the mean
and took out three emptied leaf and split buffers, which routed
``clknet_2_2_0_clk_sch_regs`` again. After round 1 the FF hold was
-45.9 ps in the ECO session, and a single-corner session at FF read
-45.88 ps on the same scan input as in R1S, with the required time of its
endpoints about 34 ps later than in R1S: the rerouted trunk net had made
its subtree later. R1P was stopped in round 2. Commit 0eafce1 therefore
leaves an emptied leaf buffer in place as a dummy load with its output
open, as the tree builder's own dummy loads of releases 1.1 and 1.2 were,
so that no trunk net is routed again.

``R1Q``, commit 0eafce1 (the ECO stage of release-17: setup margin
12 ps, up to three hold rounds, slew upsizing, port register moves with
emptied leaf buffers kept as dummy loads), run at ``nice -n 10`` beside
release-17's tree and route stages:

::

    eco: routed, extracted      slow    setup WNS   -52.5 ps (35 endpoints), hold WNS  -31.0 ps
    eco: Vt swap round 1        slow    setup WNS    12.2 ps (0 endpoints), hold WNS  -31.0 ps
    eco: 591 cells swapped to SLVT
    eco: 1 drivers of nets over the slew limit upsized (fanout11978), 0 pins over the limit after
    eco: clk_sch, 623 port registers, mean arrival 371.2 ps, worst 68.1 ps from it (limit 55.6)
    eco: clkbuf_leaf_31_clk_sch_regs drives no register after the moves and stays as a dummy load
    eco: round 1, 170 delay cells added, 1 upsized cells placed and 5 clock nets changed, 0 router violations
    eco: hold round 1           fast    setup WNS   243.8 ps (0 endpoints), hold WNS  -13.1 ps
    eco: round 2, 11 delay cells added, 0 upsized cells placed and 0 clock nets changed, 0 router violations
    eco: round 3, 0 endpoints under the hold margin of 8 ps
    eco: after the ECO          slow    setup WNS    11.5 ps (0 endpoints), hold WNS   12.5 ps
    eco: after the ECO          fast    setup WNS   243.8 ps (0 endpoints), hold WNS    8.1 ps
    eco: cells 93060 (SLVT 6.8 %), cell area 12784.3 um2, utilization 61.7 %

The port register step moved the same 13 registers as in R1P and kept
three emptied leaf and split buffers as dummy loads. Its finish stage
(``flow/finish.tcl``, run by hand) and ``signoff run signoff/dsch.toml
--only slack,clocks,electrical --out build/signoff/trial`` (signoff
1.6d) then gave ``SIGNOFF PARTIAL``, with the three groups that failed on
R1 passing:

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    setup/func/SS +11.5 ps, hold/func/FF +8.1 ps (TT +9.7, SS +12.5)
    port_skew/func/SS/clk_sch: 0.048524 ns (at most 0.05555), u_issue.hold_valid$_SDFFCE_PP0P_/CLK at 0.4008, mean 0.3523; 0 of 659 port registers over
    slew/func/SS: 0 pins over; worst _131416_/SE 0.3036 ns (at most 0.32)
    clock slew 45.8 ps at TT; clock skew 125.2 ps

The other sign-off groups (power and goals among them) were not run on
R1Q, so its clock power is not measured; R1, with 131 BUFx2 where R1Q has
181 delay cells and with no register moved, read 4.583 mW. R1Q is a trial
on a copy of R1, not a release run: release-17 runs the same commit from
a clean clone.
