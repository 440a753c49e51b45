Release-23: the master spare on the frozen outline, to the tree stage
======================================================================

Run release-23 is ``make signoff`` in a clean clone of the head with the
lock folder beside it and the locked limit files in place, on this machine
(15 cores, 47 GB) at the thread counts that the flow pins. It is the first
layout of the master spare (commits 46ae767 and 660dd5d), which replaces
the spare of each candidate slot that runs release-20 to release-22 could
not route on the outline fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - Step
     - Commit
     - Started, ended
     - Result
   * - synthesis
     - 660dd5d
     - 2026-12-28 17:11, 17:20
     - 90,208 cells, 11,352.5 um2, 10,420 flops, 681 clock gates, worst
       slack at SS with ideal clocks and no wires 214.6 ps. Run in a copy
       of the working tree with the same synthesis inputs, and its build
       copied into the clone.
   * - floorplan to global placement
     - 0f4f7b9
     - 17:23, 18:19
     - 59.59% after the scan swap. The first start (commit 660dd5d)
       was stopped because the stitch would have stopped on 21 chains for
       22 ports; commit 0f4f7b9 gives the spare port to ``clk_sch``.
   * - placement
     - 0f4f7b9
     - 18:19, 18:27
     - 0.0 ps, hold +10.4 ps, 106,105 cells, 64.8%.
   * - tree
     - 0f4f7b9
     - 18:27, about 19:10
     - Stopped with DPL-0036: three flops of ``u_issue.store`` found no
       site within 500 sites and 100 rows after 3,353 balance buffers.
   * - tree, again
     - 96da311
     - 19:18, 20:33
     - -163.4 ps (TNS -95.7 ns, 1,492 endpoints), hold +5.4 ps, 117,808
       cells, 71.2%. Stopped after the stage, since no repair at global
       route closes that.

The later commits of the clone (8fc9b40 to 96da311) change proofs, checks,
documents and the tree stage's legalization only. Global routing, detailed
routing, the ECO, sign-off and the own checks did not run.

Size
----

The master spare took synthesis from 99,709 to 90,208 cells and the
utilization at the floorplan from 64.47% to 59.59%, against 72,761 cells
and 52.85% before the repairs. The stages after synthesis gave back most
of the gain:

==========================  ===========  ===========
stage                       release-22   release-23
==========================  ===========  ===========
synthesis, cells            99,709       90,208
floorplan, after the swap   64.47%       59.59%
placement, cells            (66.1%)      106,105 (64.8%)
tree, cells                 117,267      117,808
tree, utilization           72.3%        71.2%
tree, setup at SS           -36.5 ps     -163.4 ps
==========================  ===========  ===========

Release-22's placement figures are release-20's, whose placement it took.
At 71.2% after the tree the outline is as full as release-22's, whose
global routing left 76 overflows, so the run was stopped.

Worst paths after the tree
--------------------------

::

  cts: worst endpoints of clk_sch (slack ps, cells, start, end)
  cts:    -163.4  27 u_arbiter.pick_index[1]$_DFF_P_/QN u_arbiter.headroom[164]$_SDFF_PN1_/D
  cts:    -160.1  29 u_arbiter.pick_index[1]$_DFF_P_/QN u_arbiter.eligible[5]$_DFF_P_/D
  cts:    -152.8  30 u_candidate.rotation[0]$_SDFF_PN0_/QN u_candidate.cand_spare_position[50]$_DFF_P_/D
  cts:    -152.5  18 u_size_pred.alloc_valid$_SDFF_PN0_/QN u_queue.alloc_index[4]$_DFF_P_/D

The worst endpoint of each group of registers, read from the tree database
with placement parasitics at SS:

===========================================  ========  =========
endpoints                                    worst ps  failing
===========================================  ========  =========
``u_arbiter.headroom``                       -163.4    222
``u_arbiter.eligible``                       -160.1    16
``u_candidate.cand_spare_position``          -152.8    80
``u_queue.alloc_index``                      -152.5    6
clock gate enables                           -147.3    158
``u_arbiter.pick_position``                  -133.2    24
``u_queue.conflict_sum``                     -129.1    35
``u_candidate.cand_last_burst``              -124.7    225
``u_candidate.cand_position``                -120.9    210
``u_queue.g_entry.wait_count``               -113.8    266
===========================================  ========  =========

The charge path is the worst. It starts at ``pick_index[1]``, the picked
subset, which selects the spare's last burst among the queue's entries.
The net has 384 loads and took five buffers (165 ps), and the read then
crosses from the arbiter's registers at the north edge to the queue's
registers in the south half and back (a 71.6 ps buffer on one wire),
before the 14-bit charge. The capture clock of ``headroom`` arrived at
293.2 ps against a launch at 442.8 ps, so the gated headroom branch also
costs about 150 ps of skew. Before the first setup repair of the stage the
worst slack was -272.2 ps (release-22: -141.5 ps), and the repair, which
works on 5% of the failing endpoints, left -139.8 ps; the hold repair
then brought it to -218.0 ps and the second setup repair to -163.4 ps.

The spare's path starts at the candidate's ``rotation`` register, which
drives every slot's group rotation and the ranking of C3 and feeds a
30-cell path through the ranking, the select of the offered slot's
entries and the spare's selection.

.. image:: release-23/tree.png

The picture shows the tree database: queue registers in red, candidate
registers in green, arbiter registers in orange and issue registers in
purple. The arbiter sits along the north edge, the queue's registers fill
the south half.

What follows
------------

* Read the spare's last burst where the entries' last bursts already are:
  register it with the spare in C3, so that the charge path starts at a
  register beside the arbiter as it did with the slot spares. The quick
  synthesis of that variant (``dsch_candidate`` alone) cost about 370 um2
  more than the shared read. The trial patch
  ``release-23/spare-last-burst.patch`` does this, and its bench runs start
  the same groups at the same cycles, and ``make enable-check`` and the
  slot, spare, choice and class proofs passed on it. But the project's
  synthesis of it gave 98,393 cells, 12,273.7 um2 and 112.1 ps of worst
  slack at SS with ideal clocks (``cand_spare_last_burst``, with
  ``headroom`` at 115.8 ps and ``pick_position`` at 135.3 ps), against
  90,208 cells, 11,352.5 um2 and 214.6 ps without it, so it is not in the
  design. A placement and tree stage of it was started in a copy of the
  working tree and had not ended when this record was written.
* Shorten the spare's path from ``rotation``, for example with a registered
  one-hot copy of the next rotation value for C3.
* Find why the gated branch of ``headroom`` is clocked 150 ps early, and
  whether the tree's balance leaves it out.
* The growth from 90,208 to 117,808 cells between synthesis and the tree
  is mostly repair of paths that miss; it must be judged again once the
  charge path is short.
