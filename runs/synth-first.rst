First synthesis and the queue depth
===================================

The first synthesis of the full RTL at ``QUEUE_DEPTH`` = 128 (commit
2ba9ffa, ``make synth``, ORFS with the WC libraries, LVT and SLVT, inferred
clock gates) gave far more cells than the plan's 43,000::

    cells (without macros)        87848
      flops                       12099
      clock gates                   166
    cell area                     11415 um2
    flops on clk_sch              11551 (24 chains of 500 at most)
    flops on clk_dp                 548 (2 chains of 500 at most)

Each unit synthesized alone at 128 shows where the size comes from. The
queue and the candidate selection each take about 42,000 cells against the
plan's 15,000 and 16,000. Both hold logic for every (entry, master) pair:
the per-master, per-subset candidate selection with its class order and
rotating tie break, and the conflict compares of every entry at allocation
and at each pick, which the second review added (wait count, column and
write bit in every entry).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at 128
     - Plan
   * - ``dsch_queue``
     - 42,877
     - 15,000
   * - ``dsch_candidate``
     - 42,146
     - 16,000
   * - ``dsch_arbiter``
     - 5,659
     - 2,500
   * - ``dsch_hdr_cache``
     - 3,562
     - 3,500
   * - ``dsch_ingress``
     - 2,476
     - 2,000
   * - ``dsch_issue``
     - 1,531
     - 2,500
   * - ``dsch_size_pred``
     - 1,478
     - 1,500

The second synthesis at ``QUEUE_DEPTH`` = 96 gave 70,397 cells, 9,695 flops
on ``clk_sch`` and 548 on ``clk_dp``, so 22 scan chains. With the tree,
buffering and hold repair added (about 12 to 15%), 96 places about 80,000
cells and 128 about 100,000. No depth in the allowed range comes near the
planned 50,000 placed cells, so ``QUEUE_DEPTH`` is set to 96, the nearest,
and the planned size is corrected in the plan document. Neither padding nor
a cut of function was considered.

Not checked here: the unit figures come from an earlier RTL snapshot than
the depth-96 run, and the placed-cell figure is an estimate until the
placement of the depth-96 netlist.
