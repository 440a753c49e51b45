Picks-1: the spare candidate, the weight-zero rule and the payload read
=======================================================================

Three defects of release 1.3's RTL were repaired at their cause. This record
gives the bench cases that show them, the variants of the candidate stage
that were synthesized to repair the first, and the checks of the change.

Defects and their cases
-----------------------

The cases are the run ``corners`` of the testbench (``tb/README.rst``).
Run on the RTL of commit b0363af, with ``+max_errors=200``:

::

    dsch_tb: ERROR at 1694.830 ns, clk_sch cycle 1526: one_master_commands_per_cycle is 0.5013, below one command per cycle
    dsch_tb: ERROR at 2256.996 ns, clk_sch cycle 2032: master 9 had 11 of 28 picks, the weights give 16 to 16
    dsch_tb: ERROR at 2462.531 ns, clk_sch cycle 2217: one_master_commands_per_cycle is 0.6667, below one command per cycle
    (the same for each of the 16 masters)
    dsch_tb: ERROR at 4155.695 ns, clk_sch cycle 3741: master 9 had 6 of 32 picks, the weights give 0 to 0
    dsch_tb: ERROR at 4560.099 ns, clk_sch cycle 4105: master 0 had 6 of 32 picks, the weights give 0 to 0
    dsch_tb: ERROR at 4964.503 ns, clk_sch cycle 4469: master 15 had 6 of 32 picks, the weights give 0 to 0
    BENCH FAIL: one_master_commands_per_cycle is 0.5013, below one command per cycle (21 errors)

The payload defect shows only once the memory model leaves its output
unknown after an edge without a read, as the kit's models do. With the new
models and the old RTL the run stops at its first pair of groups, and 11 of
the 12 older runs fail the same way:

::

    dsch_tb: ERROR at 38.329 ns, clk_sch cycle 35: command 300000000000000000000000 has tag 0, which no queued request has
    BENCH FAIL: command 300000000000000000000000 has tag 0, which no queued request has (3 errors)

Verilator turns the unknown value into zero, so the second group's commands
carry master 0, bank 0, row 0 and tag 0. The four-state run on Icarus
(``make xcheck``) reports ``cmd_data`` unknown while ``cmd_valid`` is high.

Candidate stage variants
------------------------

A slot picked at edge k still shows the picked entry as its candidate in
the cycle after k, and the old arbiter skipped it. Offering a second entry
in that cycle needs a second choice per slot. Each variant was synthesized
alone (Yosys ``synth -flatten``, then ``abc -g`` to two-input gates, at
``QUEUE_DEPTH`` 96), and the kept one through ``make synth-report``.

.. list-table::
   :header-rows: 1

   * - Candidate stage
     - Gates, unit alone
     - Block, synthesized
   * - Release 1.3 (commit b0363af)
     - 44,031
     - 72,761 cells (run release-12)
   * - Second full selection for the spare
     - 84,487
     - 99,972 cells, 12,403.1 um2
   * - Spare selection, candidate by a per-entry compare with the offer
     - 79,912
     - not synthesized
   * - Spare selection, candidate by comparing the offer with the spare's
       class, group and the lower positions of the offer's group, the
       offer's last burst from the slot's register (commit c3c4cd1)
     - 71,790
     - 94,169 cells, 11,996.3 um2
   * - The same, the offer's last burst read from the entry (commits
       d99b2f4 and 9ee88c8, kept)
     - not synthesized alone
     - 99,709 cells, 12,603.3 um2 (run release-20)

The kept variant uses that the best entry of a slot is either the offered
entry or the best of the others, the spare. Only the spare needs the
32-way selection. The reviewer's mapping of the first variant to ASAP7
gave 34,589 against 69,530 cells for the unit alone (``doc/design_review.rst``,
F1). The utilization at the floorplan after the scan swap, on the outline
fixed at freeze, was 62.20% for commit c3c4cd1 (run release-18), 64.38% for
d99b2f4 (release-19) and 64.47% for 9ee88c8 (release-20), against 52% for
the freeze netlist and 52.85% for release 1.3's RTL.

The offered entry's last burst was first taken from the slot's register.
The slot proof's induction then failed: from a state that no load leaves, a
spare register named an entry that became queued with another last burst.
The last burst is now read from the entry, like every other field of the
choice. That read costs 607 um2 of synthesized area, 5% of the block's
cells, and it is what lets the choice proof hold for any offer. Taking the
last burst from the register again would need a proof that carries the
spare's history, such as an induction of the unit with its loads forced
high against release 1.2 with the entries of two masters; that was not
tried.

Checks
------

* ``make bench``: 13 runs, ``BENCH PASS`` each, commands per cycle 1.0, hit
  to queue 6 cycles, bus latency 2.
* ``make enable-check``: no missed update; ``make test-enable-check``: the
  check refused each of the 7 copies, among them a spare without its load
  after a candidate load.
* ``make xcheck``: PASS.
* Headroom proof against the arbiter's own ungated copy: 32 of 32
  partitions; on a copy whose enable lacks the charge, 15 counter
  partitions were not proven.
* Candidate choice (EQY, ``QUEUE_DEPTH`` 96): the candidate's next value
  with every load forced high equals release 1.2's for any offer, 320 of
  320 registers in 141 to 163 s. Its first run found the row-hit flag set
  for an offered entry whose class registers held both aged and row hit, a
  state that they never reach; commit 9ee88c8 leaves out an aged offer
  there. Both survivors of the mutant check in the new logic fail it
  (``make test-enable-proof-choice``: 128 registers not proven each).
* Slot gating (SBY k-induction at depth 6, 36 entries): the gated candidate
  and spare against the unit with every load forced high. With the entries
  of all 16 masters the induction had not ended after 30 minutes; with the
  entries given to masters 0 and 5 it passed in 269 s. It fails on
  ``tests/cases/enable_spare_after_load.patch`` (basecase, step 5).
  Against release 1.2 directly, the proof of the first kept variant did not
  end in 35 minutes, which is why it was split.

* ``signoff run --only lock,design,bench,coverage,mutants``: bench,
  coverage and mutants passed; design open on 13 runs against the bar of
  12 (``signoff/pending``). Survivors in the new logic: bit 4 of the
  offer's lower-position mask in one slot, and one input of a slot's
  group rotation.

Timing of the synthesized netlist
---------------------------------

The slack of the worst path into each register group, read by OpenSTA on
the synthesized netlist at SS with ideal clocks and no wires (``scan_en``
at 0), shows what the repairs cost before placement. Release 1.3's RTL
closed at sign-off with +8.0 to +11.5 ps of setup, so these losses have to
be won back in the layout or in the RTL.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - b0363af, ps
     - 9ee88c8, ps
     - Variant, ps
   * - ``u_arbiter.headroom``
     - 334.8
     - 290.7
     - 238.8
   * - ``u_arbiter.eligible``
     - 350.6
     - 315.1
     - 265.4
   * - ``u_arbiter.turn_used``
     - 340.9
     - 291.2
     - 254.0
   * - ``u_arbiter.pick_index``
     - 366.3
     - 311.0
     - 260.1
   * - ``u_arbiter.pick_position``
     - 338.4
     - 288.4
     - 242.7
   * - ``u_candidate.cand_position``
     - 349.5
     - 290.0
     - 245.7
   * - ``u_candidate.cand_valid``
     - 431.9
     - 311.1
     - 281.3
   * - ``u_candidate.cand_spare_position``
     - none
     - 350.7
     - 333.9

The worst path into the candidate registers now starts at ``pick_slot``,
selects the offered position, decodes it, masks the offer out of the
slot's entries and runs the spare's selection and the compare with the
offer. The loop's path runs through the select of candidate or spare and
the second ranking for weight zero. The variant decoded both positions
from their registers before the picked slot selects one, and ranked the
offers in one six-tier priority step. It came out worse by about 50 ps on
every group and larger (99,429 cells, 12,612.5 um2), so it was not kept.
With the arbiter of 9ee88c8 and only the candidate's separate decodes, the
spare's registers gained 24 ps (374.5 ps) and the others moved by 5 ps or
less either way (headroom 295.7 ps, ``cand_position`` 285.0 ps), so the
six-tier ranking was the loss, and the decodes alone were not worth a new
layout run.
The synthesis is timing-driven and its results move by tens of
picoseconds with small changes, so the table is a guide, not a measure of
the layout.
