Release-18 to release-20: runs of the repaired RTL
==================================================

Each run is ``make signoff`` in a clean clone of its commit, with no
``build/`` at the start, the locked limit files in place and the lock
folder beside the clone, on this machine (15 cores, 47 GB), in one
invocation with no step by hand.

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 56

   * - Run
     - Commit
     - Started, ended
     - Result
   * - release-18
     - c3c4cd1
     - 2026-12-27 23:59, 2026-12-28 01:12
     - Stopped by hand. Global placement failed in the scan stitch.
   * - release-19
     - d99b2f4
     - 2026-12-28 00:48, 01:12
     - Stopped by hand in global placement, which would have failed the
       same way.
   * - release-20
     - 9ee88c8
     - 2026-12-28 01:12
     - Running at the landing (see below).

Release-18
----------

The first run of the repairs, with the candidate taken from the offer and
the spare and the offer's last burst from the slot's register. Synthesis
gave 94,169 cells, the floorplan 62.20% utilization after the scan swap on
the outline fixed at freeze::

    starting utilization at freeze  0.520
    utilization after swap         62.20 %

Global placement took 60 minutes, against 12 to 15 for release 1.3's RTL,
beside the proofs and the mutant check of the new RTL. It ended with::

    scan_stitch: clk_sch has 10624 flops in 22 chains
    scan_stitch: clk_dp has 548 flops in 2 chains
    Error: gplace.tcl, 258 the design has 22 scan inputs and 22 scan outputs for 24 chains, so SCAN_CHAINS must be 24

The spares and their flags bring ``clk_sch`` to 10,624 flops, and chains of
at most 500 flops split them into 22 chains on ``clk_sch`` alone. The
review of the change had counted more chains than ports, and the synthesis
report showed 22 chains for ``clk_sch``, but neither was acted on before
the run (``doc/design_review.rst``, F8). Commit 9ee88c8 allows 540 flops a
chain, which keeps 20 chains on ``clk_sch`` and the 22 ports as they are.

Release-19
----------

Commit d99b2f4 reads the offer's last burst from the entry and gates
``slot_loaded`` with the spare. Its floorplan reached 64.38% after the
swap. The run was stopped in global placement when release-18's log showed the scan
chain count, since its clone carried the same limit of 500 flops.

Release-20
----------

Commit 9ee88c8: the RTL of d99b2f4 with the candidate's row-hit flag
leaving out an aged offer, and chains of up to 540 flops. Synthesis gave
99,709 cells and 12,603.3 um2, the floorplan 64.47% after the swap.
