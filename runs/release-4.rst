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
