Design review
=============

The plan was reviewed against the requirements before the RTL was written.
The reviewers had no part in the plan and worked concrete cases through it.
A second review of the plan added cases S1 to S6. Every finding below was
fixed in the plan or the specification before the affected unit was
written, and each names the test or run that covers it. Bench runs are the
``+test=`` entries of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A fill held the single-port header macros for two cycles and
       stalled the request pipeline, so a hit that met a fill reached the
       queue 7 cycles after acceptance, and a request held in S2 could
       compare against the fill's macro outputs and hit falsely.
     - high
     - S1 to S4 never stall and S2 registers its result in the cycle in
       which the macro outputs are valid. Fills wait in a buffer and use
       macro cycles of requests that need no lookup, or one-cycle bubbles
       made by holding ``req_ready`` low.
     - ``test=hits``: hits against fills at the highest rate, printing
       ``hit_queue_cycles``, and a fill to another set while a hit is in
       flight. RTL assertion on the skid-buffer wait.
   * - R2
     - A registered ``cmd_ready`` repeated a command when ready rose and
       lost one when it fell.
     - high
     - ``cmd_ready`` drives the output FIFO pop and the command register
       load enable directly, the one exception to the port rule.
     - ``test=backpressure``: ``cmd_ready`` toggling every cycle and held
       low, every command checked once and in order.
   * - R3
     - With one candidate per master refreshed two cycles late, a single
       master was picked once in three cycles, so its one-burst groups
       issued at a third of the rate.
     - high
     - Four interleaved subsets give each master up to four candidates,
       and candidates picked in the last two cycles are skipped. Order is
       kept only between groups that conflict.
     - ``test=single``: one master with one-burst groups at one command
       per cycle. ``test=ordering``: a conflicting write and read.
   * - R4
     - An aged row miss of one master starved while three other masters
       streamed row hits, because the aged class was known only inside
       each master's selection.
     - medium
     - Each candidate carries its aged bit, and the pick orders aged, row
       hit, then weighted round robin.
     - ``test=aged``: three row-hit streams and one aged miss, with a bound
       on its wait.
   * - R5
     - A reset asserted with ``req_ready`` high let a transfer complete at
       the edge at which the ingress reset, so the request was lost.
     - high
     - Resets are synchronized for assertion and release, ``req_ready``,
       ``cmd_valid`` and ``rbo_valid`` are gated by the synchronized
       reset, and valid-only inputs are dropped in reset.
     - ``test=resets``: each reset asserted in every phase of a transfer,
       and an access in the first cycle after release.
   * - R6
     - A zero budget filled the queue with requests that never issued, and
       the credit-based ``req_ready`` then blocked the configuration packet
       that would have raised it.
     - medium
     - Budgets reset to 4095 and weights to 1. No design can avoid the hang,
       because a zero cap keeps the headroom at zero and configuration
       shares the in-order request link. Requests of a master whose budget
       is zero stay queued until the budget is raised, so the front end
       must keep fewer than ``QUEUE_DEPTH`` of them, together with the
       requests that wait for them.
     - ``test=config``: traffic with no configuration after reset, and
       configuration in mid-traffic.
   * - R7
     - With the ingress strip at the west edge, the south macro row ran
       into the bus column at the centre of the core.
     - high
     - The macro rows start at the west core corners, with the ingress
       registers in the band between them.
     - Floorplan stage with the CI floorplan check of macro positions,
       orientation and the bus column.
   * - R8
     - The registers of the plan exceed 8,000 flops on ``clk_sch``, more
       than 16 chains of 500 hold, and the scan swap after the floorplan
       adds about 3 points of utilization.
     - low
     - The chain count is ceil(flops / 500) per domain from the first
       synthesis, and the core is sized with the scan flops' area.
     - Flop count of the first synthesis, utilization after the swap, and
       the shift simulation through every chain.
   * - S1
     - One wait index per entry cannot hold a write behind two older reads
       (reads of columns 0 to 3 and 4 to 7, then a write of 0 to 7). The
       tag flops also lacked the column and write bit needed to find
       overlaps.
     - high
     - Entries keep column, span and write bit, and a count of older
       conflicting entries, decremented at each conflicting pick.
     - ``test=ordering``: the three-request case with the first read's
       master out of headroom. Rumur model of the entry life cycle.
   * - S2
     - A request accepted after a header fill could still hit the old
       header, because the fill waits while the request reads the macros,
       and the tile was truncated.
     - high
     - A lookup of an address whose fill has been sampled and not yet
       written predicts a miss. The specification states this order.
     - ``test=hits``: a request right after a fill of its address.
   * - S3
     - Fills at one in two cycles took every cycle of the tag macro, so no
       request was accepted while fills streamed.
     - high
     - Fills arrive at most once in four cycles (RTL assertion), so at
       least two requests in four cycles are accepted with all-lookup
       traffic.
     - ``test=hits``: continuous lookups with fills at the highest rate.
   * - S4
     - After a reset of ``clk_sch`` alone, idle banks had no defined
       readiness. Reset to not ready, no update ever came and the queue
       hung.
     - medium
     - Every bank resets to ready with no open row, and the sequencer holds
       off a command to a busy bank through ``cmd_ready``.
     - ``test=resets``: traffic after a reset with no bank-state update.
   * - S5
     - Global round-robin allocation put all entries of one of two
       alternating masters in two subsets, which gives at most two
       commands in three cycles when only that master is eligible.
     - medium
     - Each master has its own subset pointer for allocation, skipping
       full subsets.
     - ``test=single``: two masters alternating one-burst requests with
       one eligible.
   * - S6
     - A group that ran past column 31 had no defined addresses, and the
       ordering check could miss a wrapped overlap.
     - low
     - Column plus uncompressed length must not exceed 32 (RTL assertion at
       ingress), so groups never wrap.
     - ``test=ordering``: groups that end exactly at column 31.

Review of the release register
------------------------------

The pick was split into two cycles to close setup of ``clk_sch`` (commit
9ea7c7a). The picked entry's fields go to a release register, and the
entries compare and decrement one cycle after the pick. The allocation no
longer takes off the pick of its own cycle. ``pick_index`` and
``pick_last_burst`` load at every edge, and the candidate stage drops the
picked entry by the picked slot and a registered one-hot of its position.
One reviewer with no part in the change got only the requirements, the plan
and the change. The reviewer worked the cases by hand and ran the queue,
candidate and arbiter in a scratch harness outside the project, against a
reference wait count per entry and against the RTL before the change. No
functional fault was found. Picks were identical to the old RTL at depths
96 and 128, a single master's one-burst groups issued at 1.0 per cycle, and
wait counts reached 127 and 95 without wrapping. A chain of dependent
groups now issues one group every 5 cycles instead of 4. No requirement
bounds that rate, because such groups are serial under the ordering rule.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - ``recent`` is state of the select-and-charge loop and launches its
       deepest path. Exported as ``pick_slot``, it also drives 32 gates
       of each slot's drop in the candidate stage, 2,048 loads in all.
       A copy of the register would be merged by synthesis.
     - medium (timing risk)
     - None in the RTL. The placer and repair buffer the fanout. If the
       loop loses its slack, drive the drop from a one-hot of the picked
       master and subset instead, registers that cannot merge with
       ``recent``.
     - Run release-7's worst paths, including those that start at
       ``u_arbiter.recent`` (``runs/release-7.rst``).
   * - P2
     - The change alters the pipeline that the Rumur model steps. With
       the old subtraction kept beside the new release, an entry
       allocated in the cycle of a conflicting older pick counts one wait
       too few, the "released below zero" assertion fires and the queue
       locks.
     - low
     - The pick pipeline and entry life models carry the release register
       and the new count (commit 0f12090).
     - ``make model``: faults ``ALLOCATION_SKIPS_PICK`` and
       ``RELEASE_AT_PICK`` found by the wait-count invariant.
       ``test=ordering``: a pick of a read met by the allocation of a
       conflicting request.
   * - O1
     - ``pick_index`` and ``pick_last_burst`` now change in every cycle.
       If the issue stage read them after the pick cycle, the later
       bursts of a group would carry another entry's payload and its
       credit would return the wrong index.
     - high if it fails
     - The issue stage was read. Its hold register loads them only with
       ``pick_valid``, and the payload read and the read register take
       them only in a cycle with ``pick_valid`` and no held pick.
     - Every bench run compares each command's payload and length. A
       bench that forces both outputs to random values while
       ``pick_valid`` is low, which the reviewer proposed, was not
       written, because the bench drives only the ports.

The reviewer did not read the issue stage, the bench or the models, and
checked no timing with the kit's libraries. Outside the change, the last
column is computed in 5 bits, which case S6 covers.

Review of the register enables
------------------------------

Release 1.3 adds load enables to the candidate's class registers and slots,
the headroom, the queue flags and the victim bits, so that synthesis gates
their clocks (plan, section Register enables). One reviewer with no part in
the change got only the requirements, the plan and the change. The
reviewer worked each case by hand, cycle by cycle: a stale candidate after
allocation, pick, the last release of a wait, a bank's ready bit, aging and
a row-hit refresh, the reallocation of a just-freed entry, the drop and the
cycle after it, the rotation with requests in one group and in several, a
charge and a reload of one master in the same cycle, the cycle after resets
of one and two cycles, scan shift with the new gates, and the queue flags
and victim groups under coinciding events. The reviewer also ran the queue,
candidate and arbiter, and separately the header cache, in lockstep with
release 1.2's RTL in a scratch harness outside the project: 4.8 million
cycles with resets of 1 to 10 cycles and 2 million cycles of the header
cache, with no mismatch, and 3,000 cycles in four-state simulation. No case
was found in which an enable stays low when release 1.2 would have loaded
another value. The reviewer did not run synthesis, STA, a netlist
simulation, the scan shift or the project's bench.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The class enable and ``dirty`` extend the path from the registered
       pick through ``entry_eligible``, which had 67.1 ps of setup slack
       at SS in release 1.2: the enable adds a compare and meets the clock
       gate's earlier clock pin, and ``dirty`` adds the master match and an
       OR of up to 32 terms. Counted at 25 ps per level, ``dirty`` would
       miss setup by 100 to 180 ps.
     - medium (timing)
     - None in the RTL unless the layout misses it. Then register a
       per-entry flag of the class load and form the OR on the slot's
       enable path, or leave the pick out of ``dirty``, since
       ``pick_slot`` already loads the picked slot. Both variants passed
       the reviewer's lockstep run.
     - STA of the tree stage and the sign-off run. With ideal clocks after
       placement (trial A) the ``dirty`` D pins had +14.5 ps and the gates'
       enable pins +11.2 ps; after the tree and its repair (trial E) no
       endpoint of ``clk_sch`` was under +1.6 ps (``runs/enables-1.rst``).
   * - E2
     - The loop's launch registers (the candidate slots, ``headroom`` and
       ``eligible``) now sit behind clock gates, whose branches the tree
       clocks later unless the balance evens them, and the headroom
       enable, one OR after the grant, is checked against the gate's
       earlier clock pin.
     - medium (timing)
     - The tree's balance delays early branches behind their gates to the
       same target as the free registers. If the loop fails, keep
       ``cand_valid`` and ``eligible`` ungated.
     - STA of the tree stage and the sign-off run. After the tree of trial E
       the worst path of ``clk_sch`` is on the loop's drop
       (``u_arbiter.pick_position[19]`` to a candidate slot, +1.6 ps after
       the repair, ``runs/enables-1.rst``).
   * - E3
     - After a scan shift with no reset, a slot can hold a shifted-in
       candidate of an invalid entry until the arbiter picks it, and its
       credit return then names an entry that was never allocated.
       Release 1.2 reloaded the slots at the first edge.
     - medium
     - Both resets must be applied for their minimum length after every
       scan shift before functional use. The integration notes say so.
     - Integration notes, section Resets. The scan shift simulation checks
       the shift only, not a functional start after it.
   * - E4
     - The headroom and victim assertions hold by construction, so they
       cannot catch a missing enable term. Only the slot assertion is a
       real check.
     - low
     - The register proof against release 1.2 (``make enable-proof``)
       covers the headroom, the queue flags, the victim bits and the
       class registers.
     - ``make enable-proof`` and ``make test-enable-proof``.
   * - E5
     - The queue flags' enable fires on bank-state updates of a free
       entry's stale bank, and is X in four-state simulation before the
       entry's first allocation, since ``bank`` has no reset.
     - low
     - Kept, because qualifying ``refresh`` with ``valid`` would let a
       free entry's row-hit flag differ from release 1.2's, which the
       register proof compares. The flag is reloaded at allocation, and
       the four-state run stays clean.
     - ``make xcheck``, ``make enable-check`` (queue flags loaded in
       1.25% of cycles on the sustained workload).
   * - E6
     - The plan's text counted five class events and listed six, did not
       give the chain of rules that keeps an entry's class registers at
       zero while its master changes, and left the new flops and gates out
       of the counts.
     - low
     - Plan corrected (section Register enables).
     - This review.

Review of the dirty flags and the rotation term
-----------------------------------------------

After run release-11, the candidate slots' per-slot ``dirty`` flops gave
way to one flag for each subset and quarter of the masters, and the
rotation term of the slot enable was narrowed to the cycles in which the
rotation moves the held grant (plan, section Register enables). One
reviewer with no part in the change got the requirements, the plan and the
change. The reviewer ran release 1.2's candidate unit and the changed one
in lockstep at 128 entries in a scratch harness outside the project: 60
seeds, 1.8 million cycles with random resets of 1 to 7 cycles, random
start states and 1 to 16 active masters, of which 2.41 million slot cycles
held with ``multi_group`` set, with no mismatch. The harness failed within
10 cycles on the rotation compared one step late. The reviewer also ran
``make enable-check``, ``make xcheck`` with a monitor of the new enable
terms (no unknown after reset), and the slot proof, and worked by hand
resets of one and more cycles, the drop and the cycle after it, a class
change while the slot holds, ``multi_group`` changing and the rotation
wrapping from group 3 to 0. No functional fault was found. The reviewer did
not run synthesis, STA, the scan shift simulation or the EQY proofs.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E7
     - The slot proof runs at 36 entries, where a slot holds group 0 or 1
       only. A copy that compares the held group with the low bit of the
       last rotation never reloads a slot that holds group 2 or 3 on the
       rotation, and passed the proof, while the bench at 96 entries
       failed it in 11 of 12 runs.
     - low
     - The README and ``make enable-proof``'s description say that the
       slot proof covers groups 0 and 1 only. The copy is a fault case of
       ``make test-enable-check``.
     - ``make enable-check``, ``make test-enable-check``
       (``tests/cases/enable_rotation_low_groups.patch``).
   * - E8
     - The new term loads ``cand_position[4:3]`` of each slot, which
       launches the select-and-charge loop, with a two-bit compare.
     - low (timing)
     - None in the RTL unless the layout misses setup on the loop.
     - STA of the sign-off run (``runs/enables-2.rst``).

Review of the spare candidate, the weight-zero rule and the payload read
------------------------------------------------------------------------

After release 1.3, three scheduler defects were repaired: each candidate
slot registers a spare that the arbiter offers in the cycle after the slot
was picked, a master of weight zero is left out of the grant while a
master with a weight above zero offers, and the issue stage keeps the
payload read enabled until I2 takes the group (plan, sections Candidate
selection, Select and charge and Issue). One reviewer with no part in the
change got the requirements, the plan, the interface specification and the
change, in the version with a second full selection for the spare. The
reviewer traced a slot picked at two to four consecutive edges, class
changes in the cycle of a spare's pick, the spare's load terms, the cycle
after a reset of ``clk_sch``, a charge meeting a reload, a zero-weight
master holding the turn and the payload read against a credit return, and
ran a scratch harness of the candidate and arbiter units outside the
project (16 runs of 20,000 cycles, no error). No functional fault was found
in the RTL. The findings are on size, timing and the wording of the rules.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A second full selection for the spare doubled the candidate unit
       (34,589 to 69,530 cells alone at 96 entries, in the reviewer's
       mapping) and would raise the utilization at the fixed outline by 8
       to 9 points.
     - high
     - The candidate is taken as the offered entry or the spare, whichever
       is better, so only the spare needs a selection. The utilization at
       the floorplan is 64.47% against 52% at freeze; the outline stays.
     - ``runs/picks-1.rst`` (synthesis of each variant), the floorplan
       log of the sign-off run.
   * - F2
     - The select-and-charge loop gains the select of candidate or spare
       and the second ranking for weight zero, 3 to 4 levels by the
       reviewer's count, and unplaced STA put 36 to 105 ps more on the
       loop's endpoints.
     - high (timing)
     - None in the RTL before the layout shows the loop's slack. Should it
       miss, register the AND of ``eligible`` and a nonzero weight with
       the headroom, and rank with one six-way priority select.
     - STA of the sign-off run.
   * - F3
     - The spare path from ``pick_slot`` and the offered position to the
       spare registers gains about 4 levels (offer select, position decode,
       mask).
     - medium (timing)
     - None in the RTL before the layout shows it. The candidate path is
       unchanged.
     - STA of the sign-off run.
   * - F4
     - 64 new free-running ``slot_loaded`` flops on the free branch of
       ``clk_sch``.
     - medium (power)
     - ``slot_loaded`` shares the spare's enable. Once set it forces the
       next load, so the gated flop follows ``slot_load`` exactly.
     - ``make enable-check`` (spare missed-update check),
       ``tests/cases/enable_spare_after_load.patch``.
   * - F5
     - Masters 0 and 1 of weight zero, each with one group, and no other
       request: master 0 is picked while master 1 offers, against "picked
       only while no other master offers".
     - medium
     - The rule names masters with a weight above zero (interface,
       Scheduling).
     - ``test=single`` (weight-zero part).
   * - F6
     - A zero-weight master Z has a write queued, a weighted master W1 a
       read of the same columns that waits for it, and W2 offers in every
       cycle. Z is never picked, so W1's group never becomes a candidate,
       and after 128 cycles it is aged while W2's younger groups go first.
     - medium
     - The aged rule applies to groups that wait for no older group
       (interface, Scheduling). The wait behind a zero-weight master's
       group is the rule of weight zero, and the integration notes tell
       the front end so.
     - The interface's rules, by reading.
   * - F7
     - A master that holds the turn loses it when another master is picked
       in a higher class, so "keeps the turn for weight picks" is false.
     - low
     - The picked master holds the turn until it has been picked
       ``weight`` times in a row (interface, Scheduling).
     - ``test=config`` (weight ratios).
   * - F8
     - The spares bring ``clk_sch`` to about 10,600 flops, which chains of
       at most 500 flops split into more chains than the 22 scan ports
       hold.
     - medium
     - Chains of up to 540 flops, 20 on ``clk_sch`` and 2 on ``clk_dp``
       (plan, section Scan and clock gating).
     - The scan stitch of the placement stage, the floorplan check and the
       scan shift simulation; run release-18 stopped on it before the fix.

Review of the master spare
--------------------------

The spare of each of the 64 candidate slots made the block too large to
route, so commit 46ae767 keeps one spare for each master. C2 is again one
selection per slot without the entry picked at the last edge. A new step C3
ranks each master's slots as the arbiter does and chooses the spare in the
slot that the master offers. The spare's last burst is read from the entry
in the cycle that uses it. One reviewer with no part in the change got the
requirements, the plan, the interface specification and the change. The
reviewer traced by hand one master picked at two, three and four
consecutive edges from one slot and across slots, a pick of a spare whose
entry is also the candidate of its slot, class changes in the cycle of a
spare's pick, the spare's load enable, the cycle after a reset of
``clk_sch``, the life of the entry that the last-burst read names,
``pick_slot`` with no bit set, C3's ranking against the arbiter's, a master
of weight zero and the rotation of groups. The reviewer then ran the block
of the change and that of commit 67261f8 in lockstep in a scratch harness
outside the project, on random port traffic with resets of both clocks in
mid-traffic and the RTL assertions on. Every cycle the harness compared the
ports, the pick registers, the 64 candidate slots and the spare of the
master picked at the last edge with the old spare of the picked slot. It
also compared C3's slot and offered position with the arbiter's grant and
the two rotation counters. 128 runs of 200,000 cycles (64 each at
``QUEUE_DEPTH`` 96 and 128) gave no mismatch and no assertion message over
7.56 million picks. Among them were 300,597 picks of a spare, 8,000 at an
edge at which the spare's class registers changed, 105,216 whose spare
entry was also the candidate of its slot, 60,839 runs of four consecutive
picks of one master and 99,912 longer runs, 332,188 picks of a master of
weight zero and 7,703 resets of ``clk_sch``. The harness failed within
7,831 cycles on each of four altered copies of C3 (ranking at the next
rotation value, the last burst read from subset 0, no offer left out, the
ranking without the spare in place of the picked slot). ``make bench`` passed its twelve runs
(commands per cycle 1.0, ``hit_queue_cycles`` 6) and ``make xcheck``
passed. Both commits were synthesized with the project's synthesis flow
and timed with OpenSTA at SS with ideal clocks and no wires. The run of
67261f8 reproduced the figures that ``runs/picks-1.rst`` gives for the
kept variant (99,709 cells, 12,603.3 um2, 290.7 ps into ``headroom``). The change gives 90,017 cells,
11,370.9 um2 and 9,856 flops on ``clk_sch``. No functional fault was found.
The reviewer did not run a layout, ``make enable-check``, the proofs, the
pick pipeline model, the scan shift simulation or a netlist simulation.

The master spare supersedes rows F1, F3, F4 and F8 of the previous section.
The unit no longer has 64 spare selections, ``slot_loaded`` or a spare
rotation term. Its 896 spare flops become 128, so ``clk_sch`` keeps 9,856
flops (19 chains of 540, within the 20 that the ports give), and the
utilization at the floorplan falls from 64.47% to about 59.6% by the
reviewer's estimate from synthesized area, still above the 52% of freeze.
The spare's path is now the one of F10. The fault copy that F4 names was removed
with the slot spares.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F9
     - The spare's last burst is no longer a register. In the cycle after
       a pick, ``pick_slot`` selects the picked master's spare position out
       of 16, which reads the last burst of one of the queue's 96 entries
       (384 flops). That length then passes the offer's select and the
       14-bit charge into ``headroom`` and ``eligible``. In synthesis the worst path into
       ``headroom`` now starts at ``pick_slot`` and runs through this read
       and the adder (239.4 ps through the read, 237.2 ps worst), where
       67261f8's ran through the grant (290.7 ps). ``eligible`` fell from
       315.1 to 250.0 ps and ``pick_last_burst`` from 307.9 to 263.1 ps.
       The plan's rules that the loop reads only the registers beside it
       and that the charge settles before the grant no longer hold, and
       the read reaches flops that are placed with the queue.
     - high (timing)
     - The arbiter registers the picked master (``pick_master``, 16
       flops) and the picked subset (``pick_subset``, 2 flops) for the
       read alone, and the read selects the subset first, so it starts at
       registers. It reads copies of the entries' last bursts that C1
       registers with the class bits, so that it need not reach the
       queue's tag flops, and the charge selects its upper bits by the
       carry of a 4-bit sum. The plan's sections Candidate selection and
       Why the loop closes in one cycle state the read and the charge.
     - Synthesis of 660dd5d; STA of run release-23; the tree-stage trials
       of ``runs/tree-24.rst``.
   * - F10
     - The path into the spare registers lost 113.6 ps (350.7 to 237.1 ps)
       and is now as tight as the loop. It starts at the candidate
       registers and runs through C3's ranking, the select of the offered
       position, its compare with 32 positions, the select of the offered
       slot's class vectors and the spare's selection.
     - medium (timing)
     - Each master's slots and spare read a rotation copy of their own. The
       layout shows the path missing: after the tree stage of trial c4 in
       ``runs/tree-24.rst`` it stood at -43.9 ps from ``cand_valid``. Not
       yet done: compare each slot's own offered position with the 32
       positions beside the ranking, so that the ranking only selects the
       result; the separate decodes of ``runs/picks-1.rst`` gained 24 ps
       on the spare.
     - The reviewer's synthesis; STA of the next layout run.
   * - F11
     - Nothing in the project checks the spare's content, C3's slot or the
       last-burst read. The one new assertion checks that the spare loaded
       at the edge of its master's pick, which holds by construction. A
       copy of C3 that ranks at the next rotation value passed all twelve
       bench runs. In the harness it chose another slot than the arbiter
       in 2,354 of 20,000 cycles and changed 94 picks. Each of them still
       took a valid entry of the picked master, but with the class bits of
       an entry of another slot, so the interface's class order can break
       unseen.
     - medium
     - ``tb/dsch_rates.sv`` checks in every cycle out of reset that C3's
       slot of each master equals the arbiter's and that the two rotation
       counters are equal. ``make enable-proof`` proves each master's spare
       and the last-burst read against a reference written from the rule
       (unit ``spare``).
     - ``make enable-check``; ``make test-enable-check`` with
       ``tests/cases/enable_spare_rank_turn.patch`` (the copy that ranks at
       the next rotation value); ``make enable-proof``, unit ``spare``, and
       ``make test-enable-proof`` with
       ``tests/cases/choice_spare_offer.patch`` and two survivors of
       sign-off's mutant check in C3.
   * - F12
     - The spare's load enable ORs in ``cand_spare_valid``, which is never
       needed. A valid spare was chosen from the offered slot without the
       offered entry, so that slot's candidate register is valid whenever
       the spare is. With the term removed, 16 runs of 200,000 cycles gave
       the same picks and no assertion message. Sign-off's mutant check
       will report this removal as a survivor that no test can kill.
     - low
     - The term stays. Its removal is an equivalent mutant, and a
       survivor of it in sign-off's mutant check is listed as such.
     - The reviewer's lockstep harness.
   * - F13
     - C3 must rank with the arbiter's rotation value, but the two
       ``rotation`` counters are separate and equal only because one reset
       clears both. After a scan shift without the resets they can differ
       for good. C3 then chooses the spare in another slot than the one
       that the arbiter picked, and the next offer names an entry by one
       slot's position and another slot's subset. In 67261f8 unequal
       counters changed only the order.
     - low
     - The rule of E3 that both resets follow every scan shift stays,
       with this as a second reason in the integration notes. The counters
       are compared in every cycle by the check of F11.
     - Integration notes; ``make enable-check``.
   * - F14
     - At the commit, the load-rate wrapper ``tb/dsch_rates.sv`` still
       names the slot spares' enables, so Verilator stops on
       ``g_subset[s].spare_load`` and ``make enable-check`` cannot build.
       ``tests/cases/enable_spare_after_load.patch`` no longer applies (1
       of 1 hunk failed), so ``make test-enable-check`` fails, and the
       slot proof's harness still connects 64 spare slots. The plan
       (sections Candidate selection, Select and charge, Register enables
       and Scan chains) still describes 64 spares.
     - low
     - Commit 8fc9b40 updates the wrapper, the proofs and the fault
       copies (``tests/cases/enable_spare_three_slots.patch`` drops a
       slot from the spare's load), and the plan follows.
     - ``make enable-check``, ``make test-enable-check``, ``make
       enable-proof``, ``make test-enable-proof``.

Review of the held slot
-----------------------

The master spare was still too large to route on the outline fixed at
freeze, and its last-burst read lay on the loop, so commit ec2df72 removes
the spares. Each slot keeps its held entry, leaves it out of its own
choice, and at the edge of its pick loads that choice, which the arbiter's
grant in the same cycle (``pick_now``) selects into the offered slot. One
reviewer with no part in the change got the requirements and the changed
plan only, and worked by hand, edge by edge, a single master with all its
entries in one subset, the tail of one master, aged entries and row hits of
several masters, class changes of the held or chosen entry at the edge of a
pick, reset and the first edges after it, weighted round robin and the
weight-zero rule, an offered slot that is not picked while the rotation
moves the offer, conflicting groups, the slot's load enable and the loop's
timing. The reviewer read no RTL and ran nothing. The cases of one
command per cycle, the tail of a master, no double pick in normal
operation, class changes at a pick, the aged rule, reset, the offer's
rotation and the load enable held once the plan stated H1 and H2. The
change supersedes rows F9 to F12 of the previous section: the spare, its
last-burst read and copies, C3's ranking and the spare's load enable are
gone.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The plan did not say that a kept slot rewrites its class bits. A
       held entry whose bank becomes not ready would stay valid and
       could be picked, and one that ages would never be offered as aged.
     - high
     - The RTL loads valid, aged and row hit from the held entry's present
       class when it keeps it, and a class of none ends the keep. The plan
       (Candidate selection) now states it.
     - ``make enable-proof``, unit ``choice`` (a valid slot's class bits
       equal its entry's class); the bench runs ``rowhits`` and ``aged``.
   * - H2
     - An empty slot still names a position. Left out of the choice as a
       held entry, a newly allocated entry at that position would never be
       offered, or would be offered by a slot of another master of the
       same quarter and picked twice. After reset the position flops hold
       unknown values.
     - high
     - The held entry is defined only while the slot is valid: the RTL
       qualifies the decode and the class read with ``cand_valid``, and
       the plan states it.
     - RTL assertion that a valid slot holds an entry of its own master
       (``make enable-check``); ``make xcheck``; ``make enable-proof``,
       unit ``choice``.
   * - H3
     - The plan's timing section ordered the class filter before the
       weight-zero select, against the rule that a master of weight zero
       is picked only while no master with a weight above zero offers.
     - medium
     - The RTL applies the weight-zero select first. The plan's timing
       section now gives that order.
     - The bench run ``single``, part six.
   * - H4
     - The queue section still said that the loop needs a master's entries
       spread over all four subsets.
     - low
     - Removed. The spread only gives a master up to four candidates.
     - Text only.
   * - H5
     - At ``QUEUE_DEPTH`` 96 a subset has 24 positions, three groups of
       eight, not the 32 and four groups that the plan gave, so the 2-bit
       rotation steps over an absent group.
     - low
     - The plan gives ``QUEUE_DEPTH``/4 positions and says that the absent
       group takes a turn with no effect. The order inside a class is free.
     - Text only.
