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
     - 2026-12-28 01:12, 04:11
     - Stopped by hand in global routing, after a tree stage that ended
       at -194.1 ps of setup (see below).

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

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Stage, time
     - Figures (the flow's own, SS)
   * - synthesis, 12 min 56 s
     - 99,709 cells, 729 clock gates, 11,172 flops
   * - global placement, 2,793 s
     - 22 chains (20 on ``clk_sch``, 2 on ``clk_dp``); the placer raised
       its target density from the setting of 0.62 to 0.79, since the cells
       need 0.77 of the free area (``GPL-1004``)
   * - placement, 214 s
     - setup 0.0 ps after repair (-104.2 ps before), hold +10.4 ps, 105,963
       cells, 66.1%
   * - clock tree, 5,266 s
     - ``clk_sch`` 378.6 to 482.9 ps (skew 104.3 ps), ``clk_dp`` 236.3 to
       272.2 ps; setup -120.4 ps after the tree, -37.3 ps after its setup
       repair, and -194.1 ps (TNS -18.3 ns, 731 endpoints) after the hold
       repair, which added 6,109 cells on its first pass and ended at +2.0
       ps; 119,302 cells, 73.1%
   * - global route, stopped after 20 min
     - M2 derated by 44%, M3 by 24% and M4 by 34%; the router was in its
       11th of 30 extra iterations to remove overflow when the run was
       stopped, since the layout could not meet setup

The tree stage's log gives the worst endpoints after its repairs::

    cts:    -194.1  24 u_arbiter.pick_slot[14]$_SDFF_PN0_/QN u_candidate.cand_position[74]$_DFF_P_/D
    cts:    -177.9  24 u_arbiter.pick_slot[14]$_SDFF_PN0_/QN u_candidate.cand_position[71]$_DFF_P_/D
    cts:    -167.4  25 u_arbiter.pick_slot[14]$_SDFF_PN0_/QN u_candidate.cand_last_burst[59]$_DFF_P_/D
    cts:    -163.1  24 u_arbiter.pick_slot[14]$_SDFF_PN0_/QN u_candidate.g_master[3].g_subset[2].multi_group$_DFF_P_/D

Every one of the worst paths runs from one picked-slot register into its
slot's candidate registers, through the offer's select, the spare's
selection and the compare with the offer. Before the hold repair the worst
path had been the same kind (``cand_last_burst[45]``, -37.3 ps) after the
clock gate enable of the headroom (``headroom_load[11]``, -120.4 ps right
after the tree), whose charge term comes from the grant. The hold repair
then inserted 6,109 buffers for -22 ps at the payload macros' write data
and at scan inputs, and the legalization that followed moved cells by up to
32 um and added 12% of wire length, which took the candidate's paths far
past the setup repair's reach. Release 1.3's tree stage had ended at 0.0
ps of setup and +0.2 ps of hold with 92,113 cells at 61.3% (run
release-12).

``runs/release-20/tree.png`` draws the tree stage's database, drawn by
``scripts/layout_picture.py`` with the registers of ``u_queue`` in red, of
``u_candidate`` in green and of ``u_arbiter`` in orange. The arbiter's
registers, ``pick_slot`` among them, sit along the north edge, while the
candidate's registers spread over two bands across the whole width, on
both sides of the bus column, so the wire from a picked-slot register to
its slot's logic crosses much of the core.

.. image:: release-20/tree.png

This layout cannot close. The candidate's path from ``pick_slot`` must be
shortened in the RTL, the slots' logic placed near the arbiter, and the
hold repair's cells need room that a 73% placement does not give.
