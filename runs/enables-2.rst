Enables-2: dirty flags per quarter of the masters, and the rotation term
=========================================================================

Release-11, the first sign-off run of release 1.3, left two misses. The
utilization at the floorplan was 53.31% against the specification's 52%
within a point, since the enables of commit ee9c569 added 374.6 um2 to a
fixed outline, and the lock check of sign-off refused the own row that
listed it (``signoff/pending`` may hold only rows of the locked list and
``tool:`` rows). The clock power was 4.7004 mW against the goal of 4.7 mW.
CI of commit 083335d failed on the lock check for the same row.

Cause
-----

The candidate slots carried the largest share of the new logic. Each of
the 64 slots had its own ``dirty`` flop, loaded in every cycle with the OR
of the class compares of its 32 entries, each qualified by a four-bit
compare of the entry's master with the slot's. That is 64 free-running
flops on the free branch of ``clk_sch`` and 2,048 qualified terms. The slot
rate on the sustained workload, 13.9% of cycles, was not set by ``dirty``
(0.9%) but by ``multi_group`` (13.0%): the rotating group priority steps
in every cycle, so a slot with requests in two groups reloaded in every
cycle.

Variants
--------

Each variant was synthesized with ``make synth`` in a scratch clone and run
through ``make enable-check``. Area is Yosys's chip area with the macros,
the slot rate is that of the ``workload`` run (3,873 cycles).

=========================================  =========  ==========  =====  =========  ==========
Dirty flag for each                        Area, um2  Difference  Flops  Slot rate  Of it dirty
=========================================  =========  ==========  =====  =========  ==========
slot (release-11, commit 5cbc434)          13,345.2   0           64     13.94%     0.88%
subset and quarter of masters              13,225.3   -119.9      16     16.06%     3.30%
subset and half of masters                 13,167.6   -177.6      8      18.72%     6.36%
subset                                     13,143.0   -202.2      4      23.65%     11.97%
quarter, and the rotation term             13,224.6   -120.6      16     10.52%     3.30%
=========================================  =========  ==========  =====  =========  ==========

By the release-11 clock report, a slot branch draws about 0.044 mW of
clock cells at a rate of 100%, so each point of the slot rate over 64
slots costs about 0.028 mW. Coarser flags trade the free flops for slot
loads: the flag for each subset would add about 0.27 mW of gated clock
against 60 free flops, so the quarter was taken (48 free flops out, 2.1
points of slot rate in).

The rotation term removes most of the rest. While the slot's inputs hold,
its held value is what the ungated register would have loaded at the last
rotation value, and the rotation moves the grant of a slot with requests in
more than one group only when the granted group is that last value. The
slot therefore loads on ``multi_group`` and its held group equal to
``rotation - 1``, a two-bit compare with no new flop. The slot rate on the
workload fell to 10.5%, of which 7.2% from the rotation.

Checks of the change
--------------------

* ``make enable-check``: every bench run passed with no missed update.
* ``make test-enable-check``: refused all six fault copies, three of them
  new (``enable_rotation_late``, which compares the held group with the
  current rotation, ``enable_rotation_low_groups``, which compares only the
  low bit, and ``enable_wrong_quarter``, which reads ``master[1:0]``).
* ``make model``: the pick pipeline model with one dirty flag for each
  subset, 275,982 states, and each fault copy found its error.
* ``make enable-proof``: every gated register proven against release 1.2,
  the candidate slots by k-induction at 36 entries in 571 s. At 36 entries
  a slot holds group 0 or 1 only, so the proof passes the low-bit copy
  above (design review, finding E7). ``make test-enable-proof``: both
  survivor copies and the dropped refresh were refused.
* Design review of the change (``doc/design_review.rst``, findings E7 and
  E8): release 1.2's unit and the new one in lockstep for 1.8 million
  cycles, with no mismatch.
* ``make synth`` of the change: 72,761 cells, 10,276 flops and 665 clock
  gates (74,126, 10,324 and 665 in release-11).

Layout
------

The change went straight into release 1.3's second run, release-12
(``runs/release-12.rst``), with release-11's flow. Its floorplan came to
52.85% after the scan swap (CI's floorplan check of ff5b27f: 52.85%, 13,722
checks, none failed), against 53.31% in release-11. After the tree, the
free-branch estimate read 3.733 mW against 3.835 mW for trial E
(``make tree-estimate``'s scripts on release-12's tree database), with
setup 0.0 ps and hold +0.2 ps after the tree's repair.
