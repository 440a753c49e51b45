Run release-4: release-3 routed to the end, and the setup lost after the tree
=============================================================================

This record holds four runs of 2026-12-25:

* **release-4**: the route stage of commit 3e3a967 on the clock-tree
  database of run release-3, in release-3's clone, then ``make signoff``
  there from the ECO stage with commit 2a91c6c. Every stage before the
  route stage is release-3's (``runs/release-3.rst``), reused by its
  content stamps, so this is not a run from a clean checkout.
* **grt-diag**: release-3's global-route step alone, on the same clock-tree
  database, with the timing read after each repair (scratch).
* **grt-guard**: the same with the hold guard of ``flow/hold_guard.tcl``
  (scratch).
* **cts-4** and **grt-4**: the clock-tree stage with the hold guard and the
  balance of mixed clock buffers, on release-3's placement, and its global
  route (scratch).

Run release-5, ``make signoff`` in a clean clone of commit 2ec3d72, was
started beside them; see the end of this record.

Why release-3 stopped
---------------------

Release-3's router held one marker from iteration 32 to iteration 53,
spent 24 minutes on iterations 41 to 50, and had not finished iteration 53
after more than 30 minutes when the session ended; the continuation script
left in its clone never ran. Commit 3e3a967 stops the router after 40
iterations, saves ``6_route_unrepaired.odb``, and hands what is left to the
repair rounds of ``flow/route_repair.tcl``; commit 2ec3d72 bounds the ECO
stage's incremental route the same way.

Detailed routing (release-4)
----------------------------

The route stage started at 15:28 in release-3's clone and repeated
release-3's global routing (-119.4 ps before repair, -126.3 ps after) and
its router exactly: 56,874, 22,499, 22,038, 5,838, 3,191, 2,057 markers
after iterations 0 to 5, 109 after 14, 7 after 22, 2 after 27 and one from
32 to 40. The router took 2 h 13 min (peak 19.6 GB at eight threads) and
ended at 18:23; ``6_route_unrepaired.odb`` was saved.

The last marker is a short of ``_043459_`` to ``VDD`` on M3, 3 nm by 34 nm
at x 121.407 um, y 48.853 to 48.887 um: the net runs from ``_101865_/Y``
(``AND4x1``, row at y 48.33 um) to ``_101866_/E`` (``AND5x1``, row at
y 49.14 um), across the ``VDD`` rail at y 48.87 um exactly where an M5
strap comes down to it through an M3 via pad (x 121.407 to 121.497 um).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Repair
     - Result
   * - route stage, round 1: the net's wires destroyed and routed again in
       the same session (pin access of 3,784 pins, 40 iterations, 14 min)
     - 2 markers, the same short twice
   * - route stage, round 2: the same net again
     - stopped by hand at 18:47 to save time, since it repeated round 1
   * - by hand, from ``6_route_unrepaired.odb`` in a new session: the 179
       signal nets of the cells within 2 um rerouted (commit f31b61a)
     - stopped in the first iteration: ``[ERROR DRT-1231] Pin
       u_queue.g_entry\[73\].row\[5\]$_DFF_P_/D does not have access
       point``, a pin of none of the 179 nets
   * - scratch, same database: ``_101865_`` moved 0.432 um east, clear of
       the via stack, and its five nets rerouted
     - the same DRT-1231 on the same pin
   * - scratch: as above, with the net of that pin (``net16940``) rerouted
       too (``runs/release-4/move_fix.tcl``)
     - **no marker and no antenna violation** after three iterations,
       12 min at six threads (19:30)

Before that last result, ``make signoff`` had been continued at 19:12 from
the database saved before the repair, copied to ``6_route.odb`` by hand
with its one short (run release-4). Once the scratch repair was clean, a
copy of the clone (run release-4b) took its database as ``6_route.odb``
and ran ``make signoff`` from the ECO stage at 19:34. Both runs go on
from a database that a step by hand produced, so neither is a release run;
the route stage itself still stops on the marker. The flow does not yet
move a cell to clear a marker, nor take up DRT-1231 in a new session.

Timing ECO (release-4)
----------------------

The ECO stage (commit 2ec3d72) extracted the routed database and swapped
cells of the failing setup paths to SLVT:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Step
     - SS setup
     - TT, FF hold
     - Endpoints failing setup at SS
   * - routed, extracted
     - -123.7 ps
     - +0.5 ps, -4.3 ps
     - 1,247
   * - Vt swap, round 1
     - -116.3 ps
     - +0.5 ps, -4.3 ps
     - 857
   * - Vt swap, round 2 (4,329 cells to SLVT)
     - **-105.6 ps**
     - +0.5 ps, -4.3 ps
     - 685

The extracted setup (-123.7 ps) lies 2.6 ps from the flow's own estimate at
the end of global routing (-126.3 ps). The stage then put delay cells in
front of the 29 endpoints under its 5 ps hold margin and routed them
incrementally: the router counted 5,246,149 violations at the end of its
first iteration, printed ``Error: checkConnectivity break, net
bst_data[36]`` and ended in a segmentation fault. ``7_eco.odb``, written
after the swap and before the delay cells, stands; ``make signoff`` was
started again by hand at 19:27 and went on from the finish stage. The
29 hold endpoints are therefore not repaired in this layout.

Setup at global route (grt-diag)
--------------------------------

Release-3's route stage, run alone to the end of its global-route repair
on release-3's clock-tree database, with the slack read after each step
(SS, fitted layer RC, global-route parasitics unless noted). It repeated
release-3's figures exactly.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Step
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - global route
     - -119.4 ps
     - -46.1 ns
     - -22.2 ps
   * - setup repair (400 iterations, 5% of 1,294 endpoints)
     - -78.6 ps
     - -30.9 ns
     -
   * - hold repair (two passes, 547 endpoints)
     - **-120.6 ps**
     - -37.1 ns
     - -5.6 ps
   * - legalization (placement parasitics)
     - -99.2 ps
     -
     -
   * - incremental global route
     - -126.3 ps
     - -42.0 ns
     - -5.6 ps

The hold repair, not the routing, undid the setup repair. Its worst path
after the hold repair (``report_checks`` on the scratch database):

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - Cell
     - Delay (ps)
     - Note
   * - ``cmd_ready`` port buffer ``BUFx4f``
     - 27.2
     - 555 ps of input delay after the launch clock's 462.4 ps
   * - ``hold29165`` ``HB4xp67``
     - 126.2
     - added by the hold repair at the port buffer's output, 143 ps slew
   * - ``OR2x2``, ``AND2x2``
     - 80.4
     -
   * - ``BUFx2``, ``BUFx8``, ``BUFx2``, ``BUFx2`` (fanout buffers of 20
       loads)
     - 234.3
     -
   * - ``OA21x2``
     - 58.9
     - into ``u_issue.cmd_data[79]``, captured at 389.2 ps

Before the hold repair the same path had +23.0 ps. The hold that the cell
fixes is that of ``u_issue.head_valid``, two gates behind ``cmd_ready``
(``OR2x2``, ``AOI21x1``): -3.6 ps at FF and -1.2 ps at TT, against a 10 ps
margin. ``repair_timing -hold`` put the cell on the port buffer's net,
which also feeds the 96 ``cmd_data`` registers, and its check of setup
slack did not stop it.

The hold guard (grt-guard)
--------------------------

``flow/hold_guard.tcl`` runs the hold repair, takes out each delay cell
that it added on a path with less setup slack than the margin (0 ps),
closes the net that the cell was inserted on to the repair
(``set_dont_touch``), and repairs hold again, three runs at most; the marks
are cleared at the end. On the same database, read as in grt-diag:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Step
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - setup repair
     - -78.6 ps
     - -30.9 ns
     -
   * - hold repair, first run: 474 cells, one on a setup-critical path
       (taken out; net ``net15318``, the ``cmd_ready`` port buffer's, closed)
     -
     -
     -
   * - hold repair, second run: 4 cells, none on a setup-critical path
     - -78.6 ps
     - -31.1 ns
     - -5.6 ps
   * - legalization (placement parasitics)
     - -57.0 ps
     -
     -
   * - incremental global route
     - **-79.2 ps**
     - -35.5 ns
     - -5.6 ps

The worst hold endpoint is the same as without the guard (-5.6 ps, which
two passes leave), and setup ends 47 ps better. The worst setup path is now
the arbiter's pick into a queue wait count:

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - Part
     - Time (ps)
     - Note
   * - launch clock at ``u_arbiter.pick_index[6]``
     - 451.3
     -
   * - 29 cells to ``u_queue.g_entry[71].wait_count[5]``
     - 961.9
     - broadcast buffers of the pick, the conflict AND tree and the
       decrement
   * - capture clock at ``g_entry[71].wait_count[5]``
     - 342.3
     - 109 ps before the launch

The capture registers are early. Their clock pins, read on grt-guard's
database by their driving buffer (placement parasitics): the wait-count
registers of 95 leaves arrive at 438 to 458 ps, but the 14 of
``clkbuf_leaf_25_clk_sch_regs`` at 379 to 381 ps and the 16 of
``clkbuf_leaf_20_clk_sch_regs`` at 392 to 394 ps. Both are ``BUFx24``
leaves that also clock a memory, which the clock-tree stage's balance left
alone. The balance now delays the registers of such a buffer alone, behind
a new buffer at their centre, and leaves the memory where it is (run cts-4
below).

The clock tree with the balanced memory leaves (cts-4, grt-4)
-------------------------------------------------------------

Run cts-4 is the clock-tree stage of the working tree before commit
(``flow/cts.tcl`` with the macro leaves balanced and the hold guard) on
release-3's placement, and grt-4 is the global-route step of grt-guard on
its database (scratch, four threads). A first try of cts-4 was stopped
after its balance: given the whole list of escaped register pin names,
``get_pins`` matched none, and ``insert_buffer`` warned 153 times a round
"no loads specified" and added nothing (RSZ-3015). The stage now passes the
names one at a time, and counts as mixed only the leaves that clock a
macro.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - release-3 (grt-diag at global route)
     - cts-4, grt-4
   * - balance
     - 2,810 buffers; memory leaves left alone
     - 2,822 buffers; 5 memory leaves delayed by their registers in the
       first round
   * - ``clk_sch`` at the register pins after the tree
     - 359.2 to 486.8 ps, skew 127.5 ps
     - 359.2 to 486.8 ps, skew 127.5 ps (the earliest register hangs on an
       upper ``BUFx24``, as before)
   * - worst clock-pin slew (estimate at SS)
     - 61.9 ps at ``u_pl0.u_macro/wclk``, 30 pins over the 40 ps target
     - 62.1 ps at the same pin, 57 pins over the target
   * - setup after the tree, before repair
     - -108.0 ps
     - -93.0 ps
   * - setup after the tree's repairs
     - -92.0 ps, 719 endpoints, TNS -12.0 ns (``cmd_ready``)
     - **-26.4 ps**, 279 endpoints, TNS -2.2 ns (pick into the wait counts)
   * - hold after the tree's repairs
     - -25.1 ps
     - -25.1 ps; the guard found none of the 5,859 delay cells on a
       setup-critical path
   * - cells, utilization
     - 93,949, 60.8%
     - 93,927, 60.7%
   * - global route, before repair
     - -119.4 ps, TNS -46.1 ns, hold -22.2 ps
     - -80.6 ps, TNS -21.0 ns, hold -19.6 ps
   * - after the setup repair
     - -78.6 ps, TNS -30.9 ns
     - -24.4 ps, TNS -4.6 ns
   * - after the hold repair
     - -120.6 ps (-78.6 ps with the guard)
     - -24.4 ps, hold -3.0 ps; the guard found none of 458 cells on a
       setup-critical path
   * - after legalization and incremental global route
     - -126.3 ps, TNS -42.0 ns, hold -5.6 ps (-79.2 ps with the guard)
     - **-36.4 ps**, TNS -8.7 ns, hold -3.0 ps

So most of the gain is the balance of the memory leaves; the guard took no
cell out in cts-4 and grt-4, where the hold repair happened to put no cell
on a setup-critical net, and it stays as the cure of the case that
grt-diag showed. The worst path of grt-4 again runs from
``u_arbiter.pick_index[4]`` (clock at 451.1 ps) into
``u_queue.g_entry[41].wait_count[5]`` (clock at 394.7 ps): the capture
registers are still 56 ps early, on a leaf that these runs did not trace.
Neither run went on to detailed routing or sign-off.

Sign-off (release-4)
--------------------

After the ECO stage (19:12 to 19:26), the finish stage, the GDS, the views
and the feed points ran in 8 minutes (19:27 to 19:35), the sign-off run
took 1,710 s,
and the own checks passed: 22 chains and 10,234 flops shifted on the final
netlist, the four-state run clean, SLVT 18.27% of 91,032 cells, 13,679
floorplan checks. The verdict (``runs/release-4/verdict.txt``):

    SIGNOFF FAIL dsch (not signed off): 20 passed; failed: routing, ir,
    drc, lvs, electrical; open: slack, clocks

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Class
     - full-1 (route-2, older sign-off version)
     - release-4 (signoff 1.6d)
   * - setup, func, SS
     - -226.8 ps, 1,294 endpoints, TNS -146.2 ns
     - **-105.6 ps**, 685 endpoints, TNS -20.9 ns
   * - hold
     - -12.1 ps at FF (13), -8.3 ps at TT (3)
     - -4.3 ps at FF (9), +0.5 ps at TT
   * - slew, capacitance
     - 351 pins, worst 579 ps; one capacitance pin
     - 9 pins at SS, worst 343.4 ps; none
   * - port buffers
     - 11 ports
     - passed
   * - clock-pin slew at TT
     - 114.8 ps at 206 pins
     - 81.7 ps at 1 pin
   * - static IR drop
     - 3.14% VDD, 4.32% VSS
     - passed, 1.34% and 1.83%
   * - power at TT
     - 53.9 mW
     - 56.3 mW
   * - routing
     - passed (6 items)
     - failed: 18 of 22 items, 51,505 rule markers and the one short
   * - DRC
     - passed (3 items)
     - failed: 6 of 8 items, five rule classes and 10 M2 wires missing
       from the GDS
   * - LVS
     - passed
     - failed: the short and the missing wires

The three pending rows with nothing under them in this run (capacitance,
port buffers, IR drop) were removed and the rows of setup, hold, slew and
clock slew rewritten from it; ``signoff/pending`` now holds its misses.
``runs/signoff.csv`` holds its figures (``--record``, commit 2a91c6c).

The routing check's rule classes and the DRC classes are new to this
project: full-1's sign-off version judged neither. Where they come from
(the router's rule set, the pin access on M1 and M2, the fill, or the GDS
step that lost the 10 wires) has not been looked for; the first listed
DRC markers cluster at x 118 to 126 um, y 43 to 47 um, but the counts show
that they lie all over the core.

The final database of release-4b (the moved cell, the same ECO crash)
drew the picture of the README (``runs/release-4/final-4b.png``), and its
clock report at the three corners is in
``runs/release-4/clock-report-4b.txt``.

Release-5
---------

``make signoff`` in a clean clone of commit 2ec3d72 started at 15:30. Its
clock-tree stage differed from release-3's (93,946 cells against 93,949,
setup -118.3 ps before the global-route repair against -119.4 ps), so the
stages do not repeat exactly from run to run. It reached 13 markers in
detailed routing and was stopped by hand at 19:12, together with its
memory (19.5 GB beside release-4's 18.2 GB), to give release-4 and the
repair trials the machine.

Sign-off (release-4b)
---------------------

Release-4b's sign-off run (20:00 to 20:29) ended as release-4's, SIGNOFF
FAIL with 20 checks passed, the same setup, hold, slew and clock-slew
figures, and without the short: its routing check failed 16 of 21 items
(51,502 markers) and its LVS only on the 10 missing M2 wires. Its own
checks passed.

Where the rule markers come from
--------------------------------

Sign-off's routing check alone (``signoff run signoff/dsch.toml --only
routing``, each with its own ``--out``, in a third copy of the clone with
the database in question as ``final.odb``):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Database
     - Routing check
   * - ``6_route_unrepaired.odb``, as the router left it
     - 4 of 6 items passed: only the short of ``_043459_`` to ``VDD``
   * - ``7_eco.odb``, after the ECO stage's extraction and Vt swap
     - 4 of 22 items passed: the corner-spacing, minimum-area and
       end-of-line markers of release-4, and the note "no wire has a patch:
       extract_parasitics drops them, so write the database and the DEF
       before it"

The ECO stage extracts the routed database in the session that then
writes ``7_eco.odb``, so the router's patches are lost there, and every
later stage inherits the loss. Its crashed incremental route counted 5.2
million violations on the same patch-less wires. The finish stage already
writes its database and DEF before its own extraction.

The ECO stage now extracts written databases in a session of its own
(``flow/eco_extract.tcl``) and writes ``7_eco.odb`` before it extracts
the result. Run eco-5 tried it in scratch on release-4b's routed database
(``runs/release-4/eco-5.txt``): the same Vt swap (4,328 cells, -105.6 ps),
then the 29 hold cells routed with 0 violations after four iterations
(the first counted 228 markers, not millions), and after the ECO setup
-106.1 ps at SS and hold +14.6, +9.5 and +5.1 ps at SS, TT and FF. Neither
sign-off's routing check nor its DRC has judged that database yet.
