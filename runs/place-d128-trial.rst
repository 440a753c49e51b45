Trial netlist at depth 128, placement
=====================================

This run took the trial netlist (``QUEUE_DEPTH`` = 128, 12,087 flops)
through the own stages to ``build/pnr/4_place.odb``. Timing was read at the
slow corner with ideal clocks and placement parasitics. Hold was not judged.

What the tools reported
-----------------------

Global placement ran with the bus fence detached, because RePlAce diverges
inside the 12 um fence (GPL-0307). Repair reached -60 ps, and legalization
then lost another 115 ps::

    final |       8 |    7885 |      878 |      0 |   677 |    +1.3% |  -60.008 |   -23390.9 |   -35848.5 |   1131 | u_queue.g_entry\[101\].wait_count\[4\]$_DFFE_PP_/D
    max displacement           17.7 u
    delta HPWL                    7 %
    place: clk_sch  WNS   -174.4 ps  TNS  -106754.1 ps  failing endpoints 1308

Diagnosis
---------

With the fence detached, global placement spread ordinary logic into the
bus column. The bus cells were then pulled into the column after global
placement, and the legalizer pushed the other cells out against its walls.
The worst paths, from ``u_arbiter.pick_index`` to the wait counts of the
queue entries, crossed the column and lost the most. The layout picture of
the run showed the bus stages as one lump at mid-height of the column and
the logic packed along both walls.

Fix
---

The bus stages are pre-placed at the two ends of the column (the south stage
next to the ``rbi_`` pins, the north stage next to the ``rbo_`` pins) and
fixed during global placement. A hard placement blockage over the column
keeps every other cell out until global placement ends. See the run at
depth 96.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before legalization
     - After placement
   * - ``clk_sch`` WNS (ps)
     - -60.0
     - -174.4
   * - ``clk_sch`` failing endpoints
     - 1,131
     - 1,308
   * - ``clk_dp`` WNS (ps)
     - met
     - +315.6
   * - Cells (SLVT share)
     -
     - 94,732 (17.3%)
   * - Utilization
     -
     - 53.8%

Not checked: congestion, hold and the clock tree.
