Cochineal-DSCH plan
===================

Cochineal-DSCH (top module ``dsch``) is the compression-aware DRAM scheduler
of one LPDDR5X channel, and the chip carries one instance per channel. It
takes requests and configuration packets from the controller front end,
predicts how many bursts each compressed display or camera tile really
needs, holds up to ``QUEUE_DEPTH`` requests in a shared queue, and sends one
burst command per cycle to the command sequencer. The pick prefers aged
groups and open-row hits, and every pick is charged to its master's
headroom before the next one. The 272-bit read-return bus of the controller
passes through the block on its own clock with a latency of two cycles.

The block is closed flat as one level on ASAP7 at 900 MHz, with about
77,000 placed cells at ``QUEUE_DEPTH`` 96 (50,000 were planned, see Units and
sizes) and seven SRAM macros. The memory release that the
block is built on has withdrawn ``fakeram_256x128``, so the header data sits
in four ``fakeram_256x64`` macros. The setup step builds a run-time copy of
the ASAP7 platform without any ``fakeram_256x128`` view, and every later step
reads that copy, so a reference to the withdrawn macro stops the build.

This plan describes how the block is built and sized. What you can see at
the ports (signals, field layouts, ordering, resets and latencies) is
specified in :doc:`interface`, which is binding wherever the two differ. The
findings against the plan and their fixes are listed in :doc:`design_review`.
Macro positions are given in :doc:`floorplan`.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 52

   * - Name
     - Kind
     - Value
     - Use
   * - ``clk_sch``
     - clock
     - 1.111 ns (900 MHz)
     - Every register except the read-return bus stages
   * - ``clk_dp``
     - clock
     - 1.250 ns (800 MHz)
     - The two read-return bus stages only. Asynchronous to ``clk_sch``
   * - ``rst_sch_n``
     - reset
     - active low
     - Two-flop synchronizer on ``clk_sch`` for assertion and release.
       At least 8 ``clk_sch`` cycles long
   * - ``rst_dp_n``
     - reset
     - active low
     - Two-flop synchronizer on ``clk_dp`` for assertion and release.
       At least 8 ``clk_dp`` cycles long
   * - ``func``
     - mode
     - both clocks at their periods, ``scan_en`` = 0
     - Functional operation, and the mode in which the port budgets apply
   * - ``shift``
     - mode
     - both clocks at 10 ns, ``scan_en`` = 1
     - Scan shift at 100 MHz

No signal crosses between the two clock domains. The registers, resets and
scan chains of each domain are separate, so the constraints set no clock
groups, and a path that appears between the domains is timed and fails.

Every register uses a synchronous reset from its own domain's synchronizer,
because ASAP7 has no scan flop with an asynchronous reset. Only valid bits,
pointers, counters, configuration and state are reset. Wide data registers
(port data, stage data, payload staging, bus stages) have none. A domain is
in reset from the first edge at which its synchronized reset is high.
``req_ready``, ``cmd_valid`` and ``rbo_valid`` are their registers ANDed with
the inverted synchronized reset, so no transfer completes at the edge at
which the logic behind the port resets, and valid-only inputs are dropped
while their domain is in reset. The effect of each reset alone, and the
cycle in which each port comes out of reset, are specified in
:doc:`interface`.

Pipeline
--------

A request accepted at edge E0 passes the stages below. S1 to S4 never
stall, so an accepted request reaches the queue a fixed number of edges
later. A request that needs no lookup, and a miss, pass the same stages, so
order and latency are the same for every request. Queue credits are taken
at acceptance.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Stage
     - Edge
     - Work
   * - S0
     - E0
     - Port register. A request whose lookup cycle is taken by a header
       fill moves to a one-entry skid register and waits one cycle.
       ``req_ready`` comes from a register of occupancy and credits.
   * - S1
     - E1
     - Decode, configuration writes, header set and tag. The tag macro and
       the four header data macros are read at this edge.
   * - S2
     - E2
     - Tag compare of both ways on the macro outputs, way select into a
       128-bit header register.
   * - S3
     - E3
     - Sum of the 16 sub-block sizes.
   * - S4
     - E4
     - Burst count, and the conflicts of the request with every queued
       entry. The free entry is chosen in the following cycle.
   * - queue
     - E5
     - Entry tags, wait count and payload written. The entry is seen by
       candidate selection from this edge.
   * - C1, C2
     - E6, E7
     - Class registers of every entry, then one candidate per master and
       subset.
   * - P
     - E8
     - Select and charge.
   * - I1 to I3
     - E9 to E11
     - Payload read, burst sequencer, output FIFO head. The first command
       is taken at E12 when ``cmd_ready`` is high.

The hit-to-queue latency counts edges from acceptance to the edge at which
the entry is written. It is 5 edges, and 6 for a request that waited in the
skid register, against the bound of 6. The latency from the queue write to
the first command taken is 7 edges with an empty queue, an eligible master
and a ready bank.

Header cache and size predictor
-------------------------------

The cache holds 512 headers in two ways of 256 sets. Bits 7:0 of the header
address select the set, and bits 23:8 are the tag. One ``fakeram7_256x34``
word per set holds the valid bit and 16-bit tag of both ways (way 0 in bits
16:0, way 1 in bits 33:17). Four ``fakeram_256x64`` macros hold the 128-bit
headers:

.. list-table::
   :header-rows: 1

   * - Instance
     - Contents
   * - ``u_hd0``
     - way 0, header bits 63:0
   * - ``u_hd1``
     - way 1, header bits 63:0
   * - ``u_hd2``
     - way 0, header bits 127:64
   * - ``u_hd3``
     - way 1, header bits 127:64

A lookup reads all five macros at E1. In S2 both tags are compared with the
request's tag, and the header of the matching way is registered at E2, in
the cycle in which the macro outputs are valid. The size predictor adds the
16 sub-block sizes (S3), rounds the sum up to bursts of 64
bytes and limits it to between 1 and the uncompressed length (S4). A miss,
and every request that is not a tile, takes the uncompressed length.

Fills
~~~~~

A sampled fill waits in a one-entry fill register, then becomes the active
fill. The active fill takes two macro cycles. In the first it reads its
set's tag word. In the second, or any later cycle, it writes the merged tag
word and the two data macros of its way. The way is the one whose tag
matches, else an invalid way, else the way named by the set's bit in a
256-bit victim register in flops. After a fill the victim bit names the
other way.

Fills share the macros with lookups by these rules:

* A fill takes any cycle in which the head of S0 needs no lookup (no
  request, or a request that is not a tile).
* A fill may take the lookup cycle of a request that has not waited. That
  request moves to the skid register and does its lookup in the next cycle.
* A request in the skid register always gets the macros, so no request
  waits twice.
* Each load of the skid register holds ``req_ready`` low for the next
  cycle, which makes the bubble in which the fill completes.

A lookup of an address whose fill has been sampled and not yet written
still reads the macros, but its compare is disabled at S1, so it predicts a
miss. A request accepted after a fill therefore never uses the header that
the fill replaces, and a lookup after the write sees the new header. Making
the miss at S1 keeps the 24-bit address compare off the macro enable path.
Assertions in the RTL check the fill spacing, that the fill register does
not overrun, and that every fill is written within 12 cycles of being
sampled.

Fill rate and request rate
~~~~~~~~~~~~~~~~~~~~~~~~~~

The front end leaves at least three cycles without ``hfl_valid`` after each
fill, so fills arrive at most once in four cycles. Each fill needs two macro
cycles. When every request needs a lookup, each of those cycles costs one
request slot, either as the stolen lookup cycle or as a bubble. At the
highest fill rate the block then still accepts

.. math::

   \frac{4 - 2}{4} = 0.5 \text{ requests per cycle},

that is, at least two requests in every four cycles. Each fill delays at
most two accepted requests by one cycle each, which is the sixth edge of the
hit-to-queue bound. Requests that need no lookup leave the macros free, and
fills then cost no request cycles. Note that with all-lookup traffic at the
highest fill rate, the sustained rate of one command per cycle needs groups
of two bursts or more on average.

Clearing
~~~~~~~~

After a reset of ``clk_sch``, and after a header-flush packet, a sweep
writes every tag word to zero over 256 cycles and sets every victim bit to
way 0. Requests are accepted meanwhile and predict misses. Fills sampled
during the sweep, or at the edge that starts it, are dropped.

Queue
-----

The queue has ``QUEUE_DEPTH`` entries (96, the nearest to the planned size
in the allowed range of 96 to 128, and a multiple of 4). The entry index addresses the payload macros, so the payload
needs no pointer. The scheduling tags of every entry stay in flops, so every
entry is examined in each cycle:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Field
     - Bits
     - Use
   * - ``valid``
     - 1
     - Set at allocation, cleared at the pick
   * - ``write``
     - 1
     - Opcode bit 0, for the conflict rule
   * - ``master``
     - 4
     - Requesting master
   * - ``bank``, ``row``
     - 4, 18
     - DRAM address of the group
   * - ``first_column``, ``last_column``
     - 5, 5
     - Column range over the uncompressed length
   * - ``last_burst``
     - 4
     - Predicted length minus one
   * - ``age``
     - 3
     - Advances every 16 cycles and saturates at 7 (aged)
   * - ``row_hit``
     - 1
     - Row open in the bank's shadow
   * - ``wait_count``
     - 7
     - Older conflicting entries not yet picked

That is 53 flops per entry, or 6,784 at a depth of 128. The row-hit bit is
set at allocation and refreshed on every bank-state update of the entry's
bank, by comparing its row with the open row that the block shadows from
``bst_``. A bank that is not ready in the shadow holds its entries out of
candidate selection.

Subsets and allocation
~~~~~~~~~~~~~~~~~~~~~~

The queue is split into four interleaved subsets by entry index (entry
``4*p + s`` is position ``p`` of subset ``s``). Each master has its own
two-bit subset pointer. A new request takes the lowest free position of the
subset that its master's pointer names, skipping full subsets, and the
pointer then moves past that subset, so a master's entries spread over the
subsets and the master has up to four candidates.

An entry's valid bit clears at the pick, but its index returns to the free
list only after its payload has been read for issue, so a new allocation
never overwrites a payload that is still to be read. The ingress keeps a
credit count of entries that are free and not yet claimed, and holds
``req_ready`` low when one more request could not be taken, counting a
packet that may be accepted at the coming edge. Because ``req_ready`` is set
before the packet's opcode is known, a configuration packet is held off with
requests while the queue is full.

Ordering rule and the wait count
--------------------------------

Two groups conflict when they are to the same bank and row, their column
ranges overlap, and at least one of them is a write. Conflicting groups
issue in the order of acceptance. All other pairs may issue in any order.

From the S3 register the new request is compared with every queued entry
that is not being picked in that cycle, and with the request one stage ahead
of it in S4, and S4 registers the result. At allocation the entry's
``wait_count`` is loaded with the number of these conflicts. Each later pick
of a conflicting older entry decrements it, one cycle after the pick: the
picked entry's bank, row, columns and write bit are registered in a release
register at the edge after the pick, and every valid entry compares its own
tags with that register and decrements its count at the following edge. An
entry picked in the allocation cycle is therefore counted, and its release
reaches the new entry, which is valid by then. The release register keeps
the 96-way select of the picked entry's fields and the compare in every
entry in separate cycles, because together they did not fit one period. An
entry becomes a candidate only at a count of zero. A count, rather than the index of one older entry, is
needed because a write can conflict with several older reads (reads of
columns 0 to 3 and 4 to 7, then a write of 0 to 7). Picks are issued in pick
order and each group's commands are taken back to back, so every command of
the older group is taken before any command of the newer one. RTL assertions
check that no count is decremented below zero and that no entry is picked
while it waits.

Candidate selection
-------------------

Candidate selection takes two cycles and is the boundary between the queue
and the select-and-charge loop.

* C1 registers three class bits per entry from its eligibility (valid, not
  being picked, a wait count of zero, its bank ready): aged, row hit, and
  other.
* C2, for each of the 16 masters and each of the 4 subsets, holds one entry
  in a slot: its valid bit, aged bit, row-hit bit, position and last burst.
  In every cycle the slot chooses, among that master's ``QUEUE_DEPTH``/4
  positions, the highest non-empty class and one entry in it. The positions
  form groups of eight (three groups at ``QUEUE_DEPTH`` 96, four at 128),
  the priority of four groups rotates each cycle, so an absent fourth group
  takes a turn with no effect, and the lowest position wins inside a group.
  The choice leaves out the entry picked at the last edge and, while the
  slot is valid, its own held entry, whose present class the slot reads
  from the class registers. Each master's four slots read a copy of the
  rotation of their own, which splits the rotation's fanout.
* A valid slot keeps its held entry while the held entry's present class
  is not none and not below the choice's, and then loads its valid, aged
  and row-hit bits from that present class. Otherwise it loads the choice,
  or clears its valid bit when the choice is empty. At the edge at which the
  arbiter picks the slot, it loads the choice whatever the held entry's
  class, so it holds the next entry at once. The candidate stage ranks each
  master's slots as the arbiter does, so only that offered slot can be
  picked, and the arbiter's grant of the master in the same cycle
  (``pick_now``) selects the slot's register inputs.

Each master thus has up to four candidates, 64 in all. One selection per
slot costs about the same logic as one candidate over all entries, because
the one-hot selection of each entry's fields is done once either way. The
master and length of an entry do not change while it is queued, so C2 reads
them from the tag flops directly. The order inside a class is free, so a
held entry may stay while the rotation moves. A bank-state update sampled
at edge k reaches the shadow at k+1 and the candidates at k+3, so picks at
k+4 and later see it.

Select and charge
-----------------

The pick runs in one cycle, and the next pick must see its charge. Each
cycle the arbiter does the following:

#. Each master offers one candidate among its four slots. Aged slots come
   first, then row hits, then the others, with a rotating slot priority. A
   master offers only while it is eligible, that is, while its headroom is
   above zero.
#. Among the offering masters the pick takes aged offers first, then row
   hits, then all others, and chooses among them by weighted round robin.
   The picked master holds the turn until it has been picked ``weight``
   times in a row, then the turn passes to the next master in index order,
   wrapping from 15 to 0, that offers. A master of weight zero is picked
   only while no master with a weight above zero offers.
#. The picked master's headroom is reduced by its candidate's length, and
   the pick is registered for the queue and the issue stage.

A pick is made only when the issue stage can take the group
(``issue_ready``), which comes from registers of the issue stage and not
from ``cmd_ready``.

Why the loop closes in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop reads the 64 candidate registers beside it, and its state is the
16 headroom counters with their eligible bits and the round-robin turn.
Three choices keep the 16-to-1 arithmetic out of it.

* Each master precomputes its next headroom both with and without a charge,
  from its own offered length, in parallel with the pick. The grant only
  selects one of the two for each master, so the loop holds no 16-to-1
  length multiplexer and no subtraction after the grant.
* Eligibility is a registered bit written with the headroom, so no compare
  sits in front of the offer.
* The picked slot's next entry is chosen before the pick. A pick at edge k
  leaves the class registers at k+1, so the class registers that C2 reads
  in the cycle before k still hold the picked entry, and in the cycle after
  k as well. Each slot leaves its held entry out of its choice, so in the
  cycle before k the offered slot has already chosen its next entry, and
  the grant only selects that choice into the slot at k. In the cycle after
  k, C2 drops the picked entry from that slot, named by ``pick_slot`` and
  the one-hot ``pick_position`` that the arbiter registers with the pick.
  The loop does not pass through candidate selection. It ends at the slot
  registers' input select as it ends at the headroom's.

A master with a candidate therefore offers in every cycle, also in the cycle
after its slot was picked and wherever its entries lie among the subsets.
A single master with one-burst groups gets one command per cycle, and an
aged group whose slot was just picked is offered again at once. The pick
pipeline model checks this.

Headroom
~~~~~~~~

Headroom is a signed 14-bit counter per master, reset to 4095. The slack
report is registered at the port, and at the next edge every master's
headroom reloads to its reported slack capped by its budget, less the charge
of a pick at that edge. A group may be picked while its length exceeds the
remaining headroom, and a pick can meet a slack report of zero, so headroom
falls at most 16 bursts below zero.

Requests of a master whose budget is zero stay queued until the budget is
raised. The front end must keep fewer than ``QUEUE_DEPTH`` of them, together
with the requests that wait for them, so that the configuration packet that
raises the budget can still be accepted. The block cannot avoid this limit,
because a zero cap keeps the headroom at zero and configuration packets
share the in-order request link.

Issue
-----

The issue stage emits each group's bursts on consecutive cycles.

* A hold register keeps a pick that cannot enter the payload read yet.
* I1 reads both payload macros at the entry index, and keeps the read
  enabled at that index until I2 takes the group.
* I2 loads the burst sequencer from the payload and returns the entry to the
  free list. The sequencer sets ``first`` and ``last``, increments the
  column and the burst index, and pushes one command per cycle. The next
  group loads as the last burst of the current one is pushed, so groups
  follow without a gap.
* I3 is a four-entry output FIFO (a head register and three stores). The
  head register drives ``cmd_data`` and ``cmd_valid``.

``cmd_ready`` drives the FIFO pop and the head register's load enable
directly, because a registered ready would repeat or lose a command. It is
the one input that is not registered at the boundary.

Read-return bus
---------------

``rbi_`` is registered in a south stage near the south edge and again in a
north stage near the north edge, which drives ``rbo_``. Each data register
loads only on its valid bit, so each stage is clock-gated by that bit. A
word sampled at one ``clk_dp`` edge is driven after the next edge and
sampled by the receiver at the second edge. Both stages sit in a fenced
column at the centre of the block, and the bus routes vertically on M5 and
M7.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 16 28 16

   * - Instance
     - Macro
     - Size (um)
     - Use
     - IR power
   * - ``u_tag``
     - ``fakeram7_256x34``
     - 8.93 x 42.0
     - header tags, both ways
     - 1.5 mW
   * - ``u_hd0`` to ``u_hd3``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - header data
     - 3 mW each
   * - ``u_pl0``, ``u_pl1``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - payload, 1R1W, bits 63:0 and 127:64
     - 2 mW each

Each macro sits behind a wrapper module (``dsch_sram_256x34``,
``dsch_sram_256x64``, ``dsch_regfile_128x64``). The project keeps its own
simulation models of the three macro types, because the kit's models OR the
write data or have other ports than the LEF. Like the kit's models, they
leave the read output unknown after an edge without a read enable, so the
design uses a macro's output only in the cycle after an edge at which it
was read. Every macro is a single-cycle
read with 218 ps clock-to-output and 50 ps input setup in its Liberty. That
Liberty is typical only, so the constraints derate its arcs by 10% and every
timing figure through a macro is an estimate.

Units and sizes
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 44 14 22

   * - Module
     - Function
     - Planned cells
     - Synthesized alone at depth 128
   * - ``dsch_ingress``
     - port and skid registers, decode, configuration, credits
     - 2,000
     - 2,476
   * - ``dsch_hdr_cache``
     - lookup, fills, sweep, victim bits, way select
     - 3,500
     - 3,562
   * - ``dsch_size_pred``
     - sub-block sum and burst count
     - 1,500
     - 1,478
   * - ``dsch_queue``
     - tag flops, free list, row hits, conflicts and wait counts, age
     - 15,000
     - 42,877
   * - ``dsch_candidate``
     - per-master, per-subset candidate selection
     - 16,000
     - 42,146
   * - ``dsch_arbiter``
     - headroom ledger, select and charge
     - 2,500
     - 5,659
   * - ``dsch_issue``
     - payload read, burst sequencer, output FIFO
     - 2,500
     - 1,531
   * - ``dsch_readbus``
     - two-stage bus pass-through
     - 1,200
     - 555
   * - wrappers
     - SRAM wrappers, reset synchronizers
     - 200
     - 3

The plan came to about 43,000 synthesized cells and 50,000 placed. The
first synthesis of the whole block at depth 128 gave 87,848 cells, because
the queue and the candidate selection hold logic for every pair of entry and
master (the class filter, the rotating tie break and the one-hot field
select of every per-master, per-subset candidate, and the conflict compares
and wait-count updates of every entry at allocation and at each pick). Each
costs about 2.7 times the plan's estimate, and no smaller structure with the
same function was found. The figures of the units alone (second column)
come from separate syntheses of an earlier RTL and add up to more than the
flat block, in which logic is shared.

At depth 96 the block synthesizes to 70,397 cells and places to 77,297
(run place-d96-1), against 87,848 and about 100,000 at 128. No depth in the
allowed range comes near 50,000 placed cells, so ``QUEUE_DEPTH`` is 96, the
nearest, and the planned size of the block is corrected to about 77,000
placed cells. The locked ceiling of 100,000 synthesized cells holds at
every allowed depth. The issue rate does not depend on the depth, only the
reorder window does.

Scan and clock gating
---------------------

Clock gates are inferred in synthesis from register enables, for every
group of at least 3 flops that shares one, and mapped to
``ICGx1_ASAP7_75t_L``. A register with a synchronous reset is gated too,
because its reset is folded into its enable first, so that it is clocked
whenever it resets. Their test enable is tied low in synthesis and joined
to ``scan_en`` when the chains are stitched. Per-entry tag writes, wait
counts and ages, the configuration registers, the pipeline stage registers
and the bus stages have such enables. Until release 1.1 the groups started
at 8 flops and registers with a reset were left ungated
(``runs/power-8.rst``).

Synthesis maps the flops to ``DFFHQN`` cells, and ``DFFHQx4`` is excluded
because it has no scan counterpart. After the floorplan an odb script swaps
every flop to the ``SDFH*`` cell of the same drive. After global placement the
flops are stitched into chains by location, each chain in one clock domain
and at most 540 flops long (section Scan chains). The ``clk_dp`` chains take
the last indices of ``scan_in`` and ``scan_out``. Both resets are held released during shift, and
the synchronizer flops shift as part of their chains. A shift simulation
runs through every chain.

Register enables
~~~~~~~~~~~~~~~~

Release 1.3 adds load enables to the registers that release 1.2 loaded in
every cycle or gave one enable per bit, because ``runs/release-10.rst``
found 2.16 mW of the clock power in the leaf buffers of such free flops.
Each enable is taken from the events that change its register, and each
group shares one enable, so that the gating floor of three flops is met and
synthesis infers one clock gate per group. Where a group's flops have
different events, each flop is written as logic of its own event and its
held value, not as a select of the held value, because synthesis turns such
a select into one enable per flop. The rates are the share of ``clk_sch``
cycles out of reset in which a group loads, from ``make enable-check`` on
the sustained workload (the ``workload`` run) and, in brackets, the range
over the other eleven bench runs, at commit 5da25e5, and for the candidate
slots at commit ec2df72.

.. list-table::
   :header-rows: 1
   :widths: 17 33 12 14 24

   * - Group
     - Enable: the events that change it
     - Flops per gate
     - Rate
     - Against the pick's loop (finding P1)
   * - Class registers of one entry (C1)
     - Reset, or the entry's class changes. The class changes on six
       events spread over the queue (allocation, pick, the last release of
       its wait, its bank's ready bit, its age and its row-hit flag), so
       this one enable is the compare of the three next class bits with the
       held ones, which rises only when this entry's class changes.
     - 3 (96 gates)
     - 0.58% (0.09 to 0.80%)
     - Off the loop. The compare sits after ``entry_eligible``, which the
       pick reaches through the queue's registered pick; release 1.2's
       class registers had 67.1 ps of setup slack at SS.
   * - One candidate slot (C2): valid, aged, row hit, position and last
       burst
     - Reset; ``dirty``, one of 16 flops, one for each subset and quarter
       of the masters (``master[3:2]``), set at the edge at which the class
       registers of an entry of this subset and of a master of this quarter
       load (or by reset); or the slot is its master's offered slot,
       which alone can be picked at the coming edge. While neither holds,
       the held entry keeps the best class of the slot and is kept, so the
       rotation needs no term, and a slot picked at the last edge has
       already left the picked entry out, so the drop needs none. Masters and last bursts change only at allocation, when the entry's
       class registers are zero, so they need no term. That rests on three
       rules, each asserted in the queue: an entry is allocated only while
       ``entry_free`` is set, ``entry_free`` is set only by reset or by the
       credit return of an entry whose ``valid`` is clear, and the class
       registers follow eligibility one edge later.
     - 12 (64 gates)
     - 24.6% (3.2 to 25.4%), of which 21.7% (1.0 to 21.3%) as the offered
       slot and 3.3% (0.5 to 4.7%) from ``dirty``
     - Off the loop: the enable is an OR of registers and of the offered
       slot's ranking, which reads registers only. The grant
       (``pick_now``) selects the register inputs, not the enable.
       ``dirty`` is a free flop for each subset and quarter that loads
       the OR of the class compares of its entries.
   * - Headroom and eligible bit of one master
     - Reset, a reload (``slack_valid``), or a charge of this master.
       Otherwise the ungated registers would load the held values.
     - 15 (16 gates)
     - 2.1% (0.4 to 6.4%)
     - On the loop's end: the charge is the grant. Release 1.2's headroom
       had 62.3 ps of setup slack at SS, and the enable has one OR after
       the grant, against the select that the data path has.
   * - Queue flags of one entry: ``valid``, ``row_hit``, ``entry_free``
     - Reset, allocation, pick, a bank-state update of its bank, or its
       credit return. Each flag loads its held value on the other events.
     - 3 (96 gates)
     - 1.26% (0.11 to 1.14%)
     - The pick decode of the registered ``pick_index`` feeds it, as it
       fed ``valid`` before.
   * - Eight victim bits of the header cache
     - Reset, a flush, or a victim update whose set lies in the group.
     - 8 (32 gates)
     - 0.11% (0 to 0.38%)
     - Off the loop; registers only.

The change adds 16 ``dirty`` flags, and the rotation copies add 32 flops.
Synthesis of commit ec2df72 maps 729 clock gates, each with its test enable
joined to ``scan_en``. Since the candidate slots now hold their value, a
value shifted into them stays until their inputs change, so both resets
must follow a scan shift before functional use (design review, finding E3).
The enable paths that the table places off the loop, and the loop's launch
from gated registers, are judged by STA after the tree (findings E1, E2).

The first build of release 1.3 gave each slot its own ``dirty`` flop and
loaded a slot in every cycle while ``multi_group`` was set (13.9% of slot
loads on the sustained workload). The master compare of each slot and the
64 free-running flops put the utilization at the floorplan at 53.31%,
outside the specification's 52% within a point, and its clock tree missed
the clock power goal by 0.35 uW (``runs/release-11.rst``). The flags for
each quarter of the masters and the rotation term replaced them, for
120.6 um2 less synthesized area and 48 fewer free flops
(``runs/enables-2.rst``).

Clocking plan
-------------

Both clocks and both resets enter on the south edge. ``clk_dp`` and
``rst_dp_n`` are placed just west of the bus column, and ``clk_sch`` and
``rst_sch_n`` east of it.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Tree
     - Sinks
     - Notes
   * - ``clk_sch``
     - about 11,700 register bits in the current RTL, the clock gates, and
       the clock pins of the seven macros (nine pins, since each payload
       macro has a read and a write clock)
     - Built from the south edge over the whole core except the bus column.
       The macros' clock pins are detached before clock tree synthesis and
       joined to the register tree after it.
   * - ``clk_dp``
     - about 550 register bits (two stages of 273 and the two synchronizer
       flops)
     - Confined to the bus column.

The register count comes from an elaboration of the RTL with yosys (proc
and opt, no mapping). The first synthesis gives the real count.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clk_sch``
     - ``clk_dp``
   * - Insertion delay
     - to be measured after clock tree synthesis
     - to be measured after clock tree synthesis
   * - Skew
     - to be measured after clock tree synthesis
     - to be measured after clock tree synthesis
   * - Clock gates (both clocks together)
     - 133 in release 1.1 (run release-7), 361 in release 1.2, 665 from the RTL of release 1.3 (synthesis)
     - counted with ``clk_sch``

Until the tree is built, the budgets below hold back 30 ps of every period
for skew and for the 5% derate on the branches that launch and capture do
not share. The measured figures replace that allowance.

Floorplan
---------

The outline is a rectangle of about 3:2, wider than tall, sized for 52%
utilization of standard cells, taps and macros over the core at the
floorplan, with scan flops counted at their own area. Requests flow from
west to east, and the read-return bus crosses them at the centre.

* The header macros stand in two rows in the west half, flush with the core
  edges and mirrored (MY) so that their pins face east towards the way
  select. ``u_tag``, ``u_hd0`` and ``u_hd1`` run along the south edge from
  the west corner, and ``u_hd2`` and ``u_hd3`` along the north edge. Each has
  a channel of 10 um east of it for pin access and hold buffers.
* The ingress and fill registers sit in the band between the two rows at the
  west edge, where the ``req_`` and ``hfl_`` pins are placed on M4 and M6.
* A column 12 um wide at the centre is kept free of macros and fenced for the
  bus stages.
* The queue tags and candidate logic fill the middle on both sides of the
  column. The arbiter and ledger sit east of centre near the ``slk_`` pins,
  and the issue stage near the east edge.
* ``u_pl0`` and ``u_pl1`` sit in the south-east and north-east corners, flush
  with the core edges, pins facing west.

Signals route on M1 to M7, and M8 and M9 carry only power. The grid has M1
and M2 rails, straps on M5, M6 and M7, macro grids on M5 over the SRAMs, and
a mesh on M8 and M9 whose straps are the block's supply pins.
:doc:`floorplan` gives every position, and the CI floorplan check holds the
placed design to it.

Derived sizes and margins
-------------------------

Timing figures below use the slow corner (SS, 0.63 V, 100 C) with LVT cells.
Cell figures come from the kit's Liberty at 20 ps input slew and a light
load, and are estimates until the first synthesis gives real paths.

Select-and-charge loop
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period of ``clk_sch``
     - 1,111
   * - Setup uncertainty
     - -33
   * - Clock allowance (skew and derate on unshared branches)
     - -30
   * - Setup of the capturing scan flop (``SDFHx1``)
     - -25
   * - Clock-to-output of the launching scan flop, 73 ps plus 5%
     - -77
   * - Left for logic and wire at the late derate
     - 946
   * - Left at nominal delays (divided by 1.05)
     - 901

Counted from the RTL, the longest branch runs from the candidate registers
through the slot ranking, the weight-zero select, the class filter, the
round-robin grant and the turn update into the turn
registers, about 29 levels of two-input logic. At about
25 ps per level (``NAND2x1`` at the slow corner) that is about 700 ps, which
leaves about 200 ps for wire and fanout. The loop is placed compactly east
of centre for that reason. The charge branch (offered length, 14-bit add,
sign and zero test) is shorter and settles before the grant. The add is a 4-bit sum of the
low headroom bits and the length, whose carry selects between the upper
bits and the upper bits less one, both formed before the length arrives.
The grant of each master also selects the register inputs of its offered
slot (``pick_now``, 12 flops), against the 15 of the headroom's select, so
the slot registers end the loop as the headroom does.

S1 and S2 macro paths
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - S1, into the macros (ps)
     - S2, out of the macros (ps)
   * - Period of ``clk_sch``
     - 1,111
     - 1,111
   * - Setup uncertainty
     - -33
     - -33
   * - Clock allowance
     - -30
     - -30
   * - Setup at the end point (macro input, or ``SDFHx1``)
     - -50
     - -25
   * - Launch (scan flop 73 ps plus 5%, or macro 218 ps plus 10%)
     - -77
     - -240
   * - Left at the late derate
     - 921
     - 783
   * - Left at nominal delays
     - 877
     - 746

The S1 path runs from the port and skid registers through the
fill-or-lookup choice to the address and enable pins of five macros in two
rows. The S2 path is a 16-bit tag compare for each way, whose match gates
that way's 128 data bits in an AND-OR select, and the wire from the north
row to the header register in the band between the rows. Each needs well
under half of what is left, so the lookup's fan-out to five macros does not
set the clock.

Port budgets
~~~~~~~~~~~~

The budgets are the specification's and apply in mode ``func``, against the
mean clock arrival at the port registers. What is left covers the wire
between the pin and its register plus the register's setup or
clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 16 40

   * - Port
     - Clock
     - Delay (ps)
     - Left (ps)
     - First or last register
   * - ``req_`` in
     - ``clk_sch``
     - 500
     - 578
     - port register, and the clock gate of its data
   * - ``req_ready`` out
     - ``clk_sch``
     - 500
     - 578
     - ready register, ANDed with the reset
   * - ``hfl_`` in
     - ``clk_sch``
     - 445
     - 633
     - fill register
   * - ``cmd_ready`` in
     - ``clk_sch``
     - 555
     - 523
     - FIFO pop and head load, through logic
   * - ``cmd_`` out
     - ``clk_sch``
     - 555
     - 523
     - FIFO head register
   * - ``bst_`` in
     - ``clk_sch``
     - 555
     - 523
     - bank-state port register
   * - ``slk_`` in
     - ``clk_sch``
     - 610
     - 468
     - slack port register
   * - ``rbi_`` in
     - ``clk_dp``
     - 500
     - 712
     - south bus stage
   * - ``rbo_`` out
     - ``clk_dp``
     - 500
     - 712
     - north bus stage

``Left`` is the period less the delay and the setup uncertainty (33 ps on
``clk_sch``, 38 ps on ``clk_dp``). ``cmd_ready`` is the tightest, because it
reaches 96 head bits and the store pointers through logic. The scan ports
carry the project's own budgets of 300 ps in mode ``func`` and 3 ns in mode
``shift``.

Outline
~~~~~~~

The estimate before synthesis is about 7,000 um2 of standard cells. The
macros cover

.. math::

   4 \times 16.72 \times 42 + 8.93 \times 42 + 2 \times 8.36 \times 33.6
   = 2{,}809 + 375 + 562 = 3{,}746 \text{ um}^2 .

At 52% utilization the core is (7,000 + 3,746) / 0.52 = 20,665 um2, which at
3:2 is about 176 by 118 um. Swapping to scan flops adds 0.073 um2 per flop
(``SDFHx1`` against ``DFFHQNx1``), about 890 um2 for 12,200 flops, or about 4
points of utilization. Sized with it, the core grows to about 183 by 122 um
before taps. The floorplan stage computes the outline from the synthesized
netlist, the scan flops' area and the measured taps, so the first synthesis
gives the real figure, and the outline is fixed at RTL freeze. The trial
netlist recorded in :doc:`floorplan` has about 11,500 um2 of cells and 12,100
flops, well above the estimate, and puts the core at about 217 by 144 um.

The south macro row spans 72.4 um with its channels (8.93 + 16.72 + 16.72 and
three channels of 10 um), and it must end at least 8 um before the bus
column, whose west edge lies 6 um west of the centre. The core must then be
at least 2 x (72.4 + 8 + 6) = 173 um wide, which 52% reaches only with at
least about 6,600 um2 of cells, scan flops and taps. A smaller synthesis
result stops the floorplan stage, and the macro rows must then be rearranged
before RTL freeze. The north row spans 53.4 um and has more room. The two
42 um rows leave a band of about 34 um between them for the ingress and
about 30 um of west edge for its 283 pins on M4 and M6.

The column carries 273 vertical bus wires. Its 12 um hold 250 M5 and 187 M7
tracks, less about 40 under the M5 and M7 straps, so the bus takes about two
thirds of the vertical tracks in the column.

Scan chains
~~~~~~~~~~~

A chain holds at most 540 flops and never spans the two clocks. Each of
the ``SCAN_CHAINS`` = 22 ports of the frozen RTL carries one chain. Each
domain gets at least ceil(flops / 540) chains, and the ports left over go
to the domain with the longest chains. Synthesis keeps 9,872 flops on
``clk_sch`` and 548 on ``clk_dp``, so ``clk_sch`` has 20 chains of 493 or
494 flops and ``clk_dp`` 2 of 274. The 22 ports hold at most 11,880 flops,
so they must grow if synthesis keeps more.

IR drop
~~~~~~~

The sign-off IR check runs at the typical corner (TT, 0.7 V), so the limit
of 2.5% per rail is 17.5 mV on VDD and 17.5 mV on VSS, measured from the
block's pins on M9. The macros add 4 x 3 + 2 x 2 + 1.5 = 17.5 mW, or 25 mA
at 0.7 V. The cell power comes from the sustained workload on the final
netlist and is to be measured. With a total current I, the grid resistance
from the M9 pins to the worst point of each rail must stay below 17.5 mV / I.
Note that the chip grid above the pins adds its own drop, which is not part
of this budget.

Hit latency and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - Figure
     - Design value
     - Bound
   * - ``hit_queue_cycles`` (acceptance to entry write)
     - 5, or 6 after a cycle in the skid register
     - at most 6
   * - Entry write to first command taken
     - 7
     - fixed by the specification
   * - ``commands_per_cycle`` (sustained workload)
     - 1.0 while a candidate exists and ``cmd_ready`` is high
     - at least 1.0
   * - ``bus_latency_cycles``
     - 2
     - exactly 2

The testbench prints ``hit_queue_cycles``, ``commands_per_cycle`` and
``bus_latency_cycles`` as FIGURE lines.

The throughput holds while the block has a candidate, because a pick can be
made in every cycle, the sequencer loads the next group as the last burst of
the current one is pushed, and a slot picked at one edge holds its next
entry from that edge. A credit returns to the ingress about 12
edges after its request was accepted, so every allowed depth sustains one
request per cycle, and the rest of the queue is reorder window.

Verification
------------

The specification and the Python reference model in ``model/`` come before
the RTL. The model gives, for each accepted request, its predicted length
and its command sequence, and writes the vectors in ``tests/cases/`` for the
directed runs. Two Rumur models check the entry life cycle and the
candidate-to-pick pipeline at the smallest size at which requests collide,
as described in :doc:`model_check`. The self-checking top-level testbench is
written from :doc:`interface` and not from the RTL. Its runs are the
sustained workload (which also gives the activity for power), a single
master, header hits against fills, configuration, ordering, backpressure,
aged groups, the bus, and the resets alone, together and at their minimum
length. Each finding in :doc:`design_review` names the run that covers it.
Sign-off uses the installed ``signoff`` command with the configuration in
``signoff/``, and the project's own scripts are to cover the scan shift, the
four-state reset simulation and the SLVT share.

RTL freeze
----------

The RTL is frozen at commit 22bd719, with ``QUEUE_DEPTH`` = 96 and
``SCAN_CHAINS`` = 22 (20 chains on ``clk_sch`` and 2 on ``clk_dp``). At that
commit every testbench run passes and the mutant check passes. The outline
that the 52% starting utilization gave for the netlist of that RTL is fixed
from then on. An RTL change after the freeze needs a reason from a report, a
review or a failing test, and is recorded with it in runs/.
