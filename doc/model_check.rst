Model checks
============

The ordering and replay rules of the scheduler live in the queue, the
candidate stages and the arbiter. Two Rumur models check them before that
RTL settles. ``murphi/entry_life.m`` follows one queue entry through its
life as a set of messages between units, and ``murphi/pick_pipeline.m``
steps the candidate-to-pick pipeline one ``clk_sch`` cycle at a time with
all of its tables. Both are kept at the smallest size at which requests
collide. The pick pipeline model also carries the keep rule of the
candidate slots and the load enables of the slots and the headroom
counters.

Running the models
------------------

You run both models with ``make model``. It needs the ``rumur`` package
(``apt-get install rumur``) and a C compiler, and it does not run in CI.
For each model it generates the verifier, compiles it with
``cc -std=c11 -O2 -mcx16 -lpthread``, runs it under a time limit and fails
unless the search completes with ``No error found``. The pick pipeline
model then runs a second time with ``BANK_READINESS`` set to true, in which
its bank can turn busy, and that run must pass too. Last, it sets each
known fault constant of each model to true in a copy and fails unless the
verifier stops with exit code 1 and the message given for that fault, so
every property that guards a fault is seen to fail on every run.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``MODEL_BUILD``
     - ``build/model``
     - Generated C, verifiers and logs
   * - ``MODEL_THREADS``
     - 4
     - Threads of each verifier
   * - ``MODEL_SECONDS``
     - 300
     - Time limit of each run. A run that reaches it fails.

``make model-faults`` runs the fault copies alone.

Entry life model
----------------

The model holds three entries, two masters (a symmetric scalarset) and one
bank and row. A request covers columns 0-3, 4-7 or 0-7 and is a read or a
write, so the case of a write behind two older reads (R1 on columns 0-3,
R2 on columns 4-7, W3 on columns 0-7) is reached. Each unit changes an
entry only through a message, and a message that the entry's state does
not expect stops the search with an error.

.. list-table::
   :header-rows: 1

   * - Message
     - From, to
     - Expected entry state
   * - allocate
     - S4 to an index from the free list
     - free
   * - pick
     - arbiter to the entry
     - queued with a wait count of zero, and no older conflicting entry
       queued
   * - release
     - release register to every queued entry that conflicts with the
       picked one
     - released entry picked, and every conflicting queued entry with a
       wait count above zero
   * - payload read
     - issue stage to the head of its queue of picked entries
     - picked, and no older conflicting entry queued or picked
   * - free
     - issue stage to the free list
     - index not yet on the free list
   * - slack report
     - ledger to one master
     - master without headroom

Allocation takes any free index, which covers every subset pointer policy.
It counts the older conflicting entries that are queued and the picked
entries whose release has not been delivered, because that release will
still reach the new entry. The release carries no age, and it reaches
every queued entry that conflicts, as in the queue. A pick may leave its
master without headroom, and only a slack report gives it back.

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
   * - An entry on the free list is free, so no index is reallocated
       before its payload read.
     - invariant
   * - Every picked entry is in the issue queue exactly once.
     - invariant
   * - The ranks of the entries in use give their acceptance order.
     - invariant
   * - The wait count of a queued entry equals the number of older
       conflicting entries that are still queued or whose release has not
       been delivered.
     - invariant
   * - From every state the queue can drain and every index returns to
       the free list.
     - liveness
   * - Conflicting groups are picked and read in acceptance order, no
       entry is picked or read twice, and no release reaches an entry
       with a wait count of zero.
     - error in the message handlers

Pick pipeline model
-------------------

The model holds four entries in two subsets of two positions, and two
masters, so two groups of one master can share a candidate slot. Every
group goes to one bank and row. The bank is always ready in the first run,
and in the second run it can turn busy or ready in any cycle. Master 0
sends one-burst reads and writes. Master 1 sends two-burst reads. Two
groups conflict when one of them is a write, so the columns are left out.
The budget is 2 bursts, so that master 0 can be picked in two cycles in a
row. A slack report gives either both masters 3 bursts, or master 0 3
bursts and master 1 none, and the budget caps the slack.

One rule is one cycle. Its inputs are a request at S4 or none, a slack
report or none, the arbiter's choice and, in the second run, the bank's
readiness in the next cycle. The choice is the master to pick, no pick when
nothing is offered or the sequencer still emits a two-burst group, or a
stall from the output FIFO. The arbiter must pick when something is offered
and nothing stalls it. The guard leaves out a request while no entry is
free and a stall while nothing can be picked, because each gives the same
next state as another choice.

.. list-table::
   :header-rows: 1

   * - Table
     - Written in cycle t from
   * - Entry tags (valid, master, write, length, rank, wait count)
     - allocation at S4, pick, release and payload read
   * - Per-master subset pointer
     - allocation, which takes the next subset from the pointer that has a
       free entry and moves the pointer past it
   * - C1 class register per entry (ready)
     - the tags and the bank state of cycle t, only when they differ from
       C1
   * - Dirty flag per subset
     - whether a class register of the subset changed at the end of cycle t
   * - C2 candidate per master and subset (valid, index, length)
     - the held entry while C1 of cycle t still holds it and the arbiter
       does not pick it in cycle t, else the best entry of the slot in C1 of
       cycle t less the held entry and the entry picked in cycle t-1. The
       slot loads only when the dirty flag is set, the slot was picked in
       cycle t-1 or the master offers the slot in cycle t.
   * - Last pick and picked slot
     - the pick of cycle t. They are the pick register (``pick_valid``,
       ``pick_index``) and the picked slot (``pick_slot``).
   * - Release register (valid, write)
     - the entry in the pick register in cycle t, that is, the pick of
       cycle t-1. The picked entry's rank is kept with it for the
       invariant only.
   * - Headroom per master
     - the charge of the pick in cycle t and the slack report of cycle t,
       only when there is one of them
   * - Bank state
     - the rule's input, in the second run only
   * - Payload read stage
     - the pick of cycle t, freed at the end of cycle t+1

The pick in cycle t therefore sees candidates taken from the tags of cycle
t-2. Each master offers the candidate of one slot, and the candidate stage
ranks the slots by the same rule (``offer_slot``), so it knows in cycle t
which slot of each master can be picked. When the arbiter picks that master
(``pick_now``, in the same cycle), the slot loads its choice at the edge of
the pick. The choice leaves out the held entry, which is the one being
picked, and the entry picked in cycle t-1, which C1 still holds. The slot
therefore offers the master's next entry in cycle t+1, and the arbiter
offers it like any other slot. In cycle t+1 C1 still holds the entry
picked in cycle t, and the drop (``pick_slot`` and ``pick_position``)
leaves it out of the choice. At the end of cycle t+1 C1 loses it. An index
freed at the end of a cycle can be allocated in the next cycle, because the
free list has no bypass.

The model's C1 stands for the class registers and its C2 for the candidate
registers of the RTL. A class register loads only when the entry's
readiness changes, which is the RTL's class compare, and the change sets
the dirty flag of the subset for the next cycle. The RTL keeps one flag for
each subset and quarter of the masters, and both of the model's masters lie
in one quarter, so the model keeps one for each subset. Every field of a
loaded choice is read from the entry. The lowest position of a slot wins,
and with two positions every entry lies in one group of the rotating group
priority.

A slot that is not picked keeps its held entry while the entry's present
class, read from C1, is not below the class of the choice, and otherwise
loads the choice. The model has one class, so the slot keeps the entry
while C1 holds it. In the first run an entry leaves C1 only after its pick,
so the read of the present class is exercised only in the second run,
where a busy bank takes every entry out of C1. The slot loads on its dirty
flag and whenever its master offers it (``offer_slot``), which is the
RTL's ``slot_load``. The offer
term covers the pick, because only the offered slot can be picked, and
``pick_now`` selects only the slot's next value. The enable is a function of registers that the model holds anyway,
so it adds no state. The headroom loads only on a slack report or a charge
of its master. The second headroom counter below is written in every
cycle, so comparing the two checks that enable.

A pick in cycle t is in the pick register in cycle t+1, where its entry is
no longer queued, and in the release register in cycle t+2. The release is
applied at the end of cycle t+2 to every entry valid in that cycle, that
is, every queued entry and the one in the pick register, with no age
compare. Allocation in cycle t counts every conflicting entry valid in
cycle t. These are the queued entries, the one picked in cycle t among
them, and the entry in the pick register. The releases of both picks reach
the new entry, which is valid from cycle t+1. The entry picked in cycle
t-2 is in the release register in cycle t. It is not counted, and its
release is applied before the new entry is valid.

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
   * - No entry is picked twice, and a candidate's index and length match
       the entry.
     - error in the cycle
   * - A pick never takes an entry that waits, or a conflicting group
       ahead of an older queued one.
     - error in the cycle
   * - Each pick sees the previous charge. A second headroom counter is
       kept from the lengths in the entry tags and written in every cycle,
       and the picked master's must be above zero.
     - error in the cycle, and an invariant that both counters agree
   * - A candidate slot that does not load holds the value that it would
       have loaded, as the RTL asserts.
     - error in the cycle
   * - A valid candidate slot holds an entry of C1, or one whose class
       changed at the last edge, so that the slot reads it again at the
       next edge. A slot therefore stops offering a group one edge after
       C1 loses it.
     - invariant
   * - A master that is eligible and has a group that was ready in the two
       cycles before offers a group in every cycle, the cycle after the
       pick of its slot included, whatever subsets its groups lie in. The
       arbiter must pick whenever a master offers and nothing holds it, so
       the block picks in every such cycle. A flag for each entry records
       the two cycles for this check only, and adds no states.
     - invariant
   * - A release never reaches an entry with a wait count of zero, which
       is the queue's own assertion.
     - error in the cycle
   * - The wait count of a queued entry equals the number of older
       conflicting entries whose release has not reached it. These are the
       entries still queued, the entry in the pick register and the entry
       in the release register.
     - invariant
   * - From every state the queue can drain. This is checked in the first
       run only.
     - liveness

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``entry_life``
     - 538,296
     - 1,829,580
     - 10 s, complete
   * - ``pick_pipeline``
     - 263,582
     - 2,768,892
     - 75 s, complete
   * - ``pick_pipeline`` with ``BANK_READINESS``
     - 1,185,169
     - 24,663,144
     - 136 s, complete

The figures come from a ``make model`` run of the models with the keep
rule and the load at the pick, on 4 threads while other jobs ran on the
machine (load average about 12). They are the last lines that the
verifiers printed. All three searches completed with ``No error found``,
and the whole of ``make model``, the eleven fault copies included, took
255 s. About 15 s of the first pick pipeline run is the search. The rest
is the verifier's final liveness pass, which runs on one thread and
expands every state again until the queue is shown to drain from each, so
the time depends on the load of the machine. The second run is almost all
search, because the drain is left out of it. Each fault copy stops with
its message within one second, after 55 to 3,331 states for the pick
pipeline model and 648 and 3,441 states for the entry life model. These
counts change from run to run with the order of the threads.

What the models leave out
-------------------------

* The entry life model has one bank and row, because requests to other
  banks or rows never conflict. The candidate stages are left to the pick
  pipeline model. A model with four entries, two banks and the candidate
  slots ran for more than five minutes and was cut down to this size.
* The entry life model delivers the release of a picked entry before its
  payload read. The queue can read the payload first, but the payload read
  changes no wait count, and the index returns to the free list only after
  the release.
* The pick pipeline model has one bank and sends only the three request
  kinds above. The first run keeps the bank ready. The second run takes
  its readiness as an input of every cycle, so that a held entry can leave
  C1 without a pick, and leaves out the drain. With the drain, the same
  1,185,169 states were searched in 134 s and the run was stopped
  unfinished in its liveness pass at 600 s. A group whose bank is not
  ready is only kept out of C1, as a group that waits is, and conflicting
  groups share their bank and its readiness, so readiness cannot change
  their order. Groups of another bank conflict with nothing, and the reads
  of master 0 already give groups that conflict with none of master 1's.
  Larger versions of the model with the master spares were run and
  dropped. Both masters sending reads and writes of two banks at both
  lengths ran for more than five minutes, and so did the version with
  master 1's one-burst reads of a second bank, that bank's readiness as an
  input of every cycle and four slack reports. With the guard above, three
  slack reports and the second bank's readiness still an input, the search
  had passed 800,000 states at 56 s and was stopped unfinished. With the
  second bank always ready, the model had about 770,000 states and was
  stopped in its liveness pass at 87 s.
* A slack report that gives master 1 full slack and master 0 none is left
  out. Master 0 sends one-burst groups only, so such a report can take its
  headroom to minus 1 at most, a case that the report giving master 1 none
  covers with a two-burst group and minus 2. A master still runs out of
  headroom through its own picks while the other keeps some.
* The pick pipeline model has two subsets of two positions, where the RTL
  has four subsets of up to 32. Two groups of one master can share a slot,
  so the choice inside a slot, the keep rule, the load at the pick and a
  master whose groups all lie in one subset are exercised. Positions in
  different groups of eight are not reached, so the rotating group
  priority is left out. The RTL's slot enable has no rotation term,
  because a slot that keeps its entry does not read the rotation.
* Each master offers from its lowest-numbered valid slot, in place of the
  rotating slot priority, and ``offer_slot`` ranks the slots by the same
  rule. A candidate stage that ranks the slots other than the arbiter is
  therefore not modelled. The testbench reports one (an offer that
  ranked a slot other than the arbiter's). Classes (aged, row hit), the
  age tick and the row-hit bit are left out, so the class compare of the
  keep rule reduces to whether C1 still holds the held entry. A held
  entry that keeps its slot while another entry of the slot rises to a
  better class is not reached.
* The weighted round robin is left out, and with it the rule that a master
  of weight zero is picked only while no other master offers. The
  arbiter's choice between offering masters is free, which covers every
  order that the weights allow, and no weight stops a pick while a master
  offers.
* The entry life model follows messages, not cycles, so it carries no
  register enables. Its units change an entry only at the messages above.
* Stages S0 to S3, the header cache, configuration packets and the burst
  columns of the issue stage are left out. A two-burst group holds the
  arbiter for one cycle in place of the sequencer's real handshake. Master
  1 is therefore never picked in two cycles in a row, but its slot still
  loads its next entry at the pick and must offer it in the next cycle.
* A bank-state update reaches the model only as the bank's readiness in
  the next cycle, in the second run, and the open row is left out. The
  update window of four edges is not modelled. The specification allows
  picks to a bank that has just become busy, so the window holds no
  ordering rule, and the model checks instead that a slot stops offering
  a group one edge after C1 loses it.

Decisions that the specification must state
-------------------------------------------

* A group waits for every older conflicting group. A single wait bit with
  the index of one older entry is not enough (see the first
  counterexample), so each entry keeps a count of the older conflicting
  entries not yet released. The count is taken at allocation and
  decremented at each release of a conflicting older entry.
* The wait ends when the release of the older group is applied, two edges
  after its pick is registered, not at its payload read. This holds
  because the issue stage emits groups in pick order.
* The release goes to every valid entry that conflicts, with no age
  compare. Every older conflicting entry has been picked and cleared by
  then, so only younger entries match.
* At allocation the count includes the entry in the pick register, because
  its release comes one cycle later and reaches the new entry. Taking it
  off the count leaves the count one short (see the fourth
  counterexample). The entry picked in the early-compare cycle is left
  out, because its release reaches only the entries valid before the new
  one.
* The free list takes an index back only after its payload read, and
  allocation does not bypass an index freed in the same cycle.
* A picked entry is kept from being offered again for exactly the two
  cycles in which C1 still holds it. At the edge of the pick its slot
  loads a choice that leaves out the held entry, which is the picked one
  (see the seventh and eighth counterexamples). In the next cycle the
  drop leaves it out, because C1 loses it only at the end of that cycle
  (see the third).
* The offered slot of every master loads at every edge, because only
  that slot can be picked, and ``pick_now``, which comes from the arbiter
  in the same cycle, selects only the slot's next value. Without the
  offer term the slot misses its update at the pick (see the ninth
  counterexample), and it would then offer the picked entry again.
* The slot picked at the last edge is offered like any other, and the
  arbiter does not skip it. With the skip, a master whose remaining groups
  share that slot offers nothing for a cycle, and a single master then
  gets one command every second cycle (see the tenth counterexample).
* A slot that is not picked keeps its held entry while the entry's present
  class is not below the choice's, and it reads that class from C1, not
  from its own registers. A slot that kept its entry on its own valid bit
  would go on offering a group whose bank has turned busy (see the
  eleventh counterexample).
* The slot picked at the last edge needs no enable term of its own
  (``pick_slot``), because it has loaded its next entry at the pick, and
  C1 changes, which sets the dirty flag, wherever the drop would change the
  choice. An earlier build of the RTL had the term, and both runs found no
  error with it left out.
* A group reaches its slot two edges after it is ready in the queue, one
  edge for its class register and one for the slot. From then on, while
  its master is eligible, the master offers a group in every cycle until
  that group is picked, so the block picks one group per cycle while it
  holds a candidate.
* Each master has its own subset pointer, which moves one subset past the
  subset that it last allocated into. When that subset has no free entry,
  allocation takes the next subset that has one.
* A slack report in the cycle of a pick sets the headroom to the capped
  slack less the whole length of that pick. The headroom can therefore
  reach minus the longest group (minus 16 bursts), not minus 15.
* A group can wait for a conflicting group of a master without headroom,
  so a master with headroom can be held until the other master's next
  slack report. The models check that the queue can drain, not that each
  master progresses alone.

Counterexamples
---------------

Each fault below is kept in its model behind a constant, and
``make model`` checks that it is still found. Each one is also a directed
case for the top-level testbench.

.. list-table::
   :header-rows: 1

   * - Fault
     - Trace
     - Testbench case
   * - One wait index per entry (``SINGLE_WAIT_INDEX``)
     - R1 and R2 are queued, then W3 that overlaps both waits for R2
       alone. R2 is picked, which releases W3, and W3 is picked while R1
       is still queued.
     - Send R1 (columns 0-3), R2 (4-7) and W3 (0-7) of one bank and row
       back to back. Every command of R1 and R2 must be taken before the
       first command of W3, in any order of R1 and R2.
   * - Index freed at the pick (``FREE_AT_PICK``)
     - One entry is picked and its index returns to the free list before
       its payload read.
     - Fill the queue, then hold ``cmd_ready`` low so that picked groups
       wait in the issue stage, and keep requests arriving. Every command
       must carry the tag and user field of its own request.
   * - No drop of the entry picked at the last edge (``SKIP_ONE_CYCLE``)
     - A group of master 0 is alone in its slot and is picked, and the slot
       loads nothing at the edge of the pick. In the next cycle C1 still
       holds the group, and without the drop the slot's next value would be
       that group again while no term of its enable is set, so the model
       stops on the check that a slot never misses an update.
     - Send single requests of one master with a budget of 1 and a slack
       report in every second cycle. Each request must produce its group
       exactly once.
   * - Allocation leaves out the entry in the pick register
       (``ALLOCATION_SKIPS_PICK``)
     - A read is queued and picked. In the next cycle, while the read is in
       the pick register, a write of the same bank and row is allocated
       and does not count it. The read's release reaches the write one
       cycle later, so the write's count is one below the entries that it
       waits for. With no other older read the count falls below zero at
       the release, and behind a second read the write can be picked
       before that read.
     - Send one or two reads and, in a later cycle timed to meet the pick
       of the last one, a write of the same bank, row and columns. Sweep
       the gap over the accept-to-pick latency. The write must issue, and
       only after every command of the reads.
   * - Release without the release register (``RELEASE_AT_PICK``)
     - Three reads are queued and the first is picked. In the next cycle a
       write of the same bank and row is allocated and counts all three.
       The first read's release is applied at the end of that cycle to the
       entries queued then, which do not yet include the write, and the
       write waits for ever.
     - The same sweep as for the previous fault. The write must issue.
   * - Headroom floor of 15 bursts (``CHECK_STATED_FLOOR``)
     - A two-burst group is picked in the cycle of a slack report of 0 for
       its master, and the headroom becomes minus 2, the whole group.
     - Pick a 16-burst group in the cycle of a slack report of 0 for its
       master. The master must stay ineligible until the next slack report
       of more than zero.
   * - Slot keeps its entry at its pick (``SLOT_HOLDS_AT_PICK``)
     - A group of master 0 is held in its slot and is picked. The slot
       keeps it, because C1 still holds it in the cycle after the pick, so
       master 0 offers the group again and it is picked in the next cycle.
     - Send one read of an idle master with headroom for more than one
       burst. It must produce its group exactly once.
   * - Held entry left in the choice (``HELD_IN_CHOICE``)
     - A read of master 0 is held in its slot and is picked. The choice at
       the edge of the pick still includes the read, which C1 holds and
       which is not yet the entry picked at the last edge, so the slot
       loads the read again. It is picked a second time in the next cycle.
     - The same case as for ``SLOT_HOLDS_AT_PICK``.
   * - Slot enable without the offer term (``SLOT_LOAD_IGNORES_OFFER``)
     - A read of master 0 reaches its slot, and master 0 is picked at an
       edge at which no dirty flag is set and the slot was not picked at
       the last edge. The slot does not load, and keeps the read that its
       choice leaves out. The model stops there with the missed update.
       With that check taken out, the read is picked again in the next
       cycle.
     - The same case as for ``SLOT_HOLDS_AT_PICK``. The slot's
       missed-update assertion must not fire. ``make enable-check`` runs
       every bench run with that assertion on.
   * - Picked slot skipped for a cycle (``PICKED_SLOT_SKIPPED``)
     - Master 0 has two reads in subset 1. The first is picked, and master
       0 keeps headroom for the next cycle. Its slot loaded the second read
       at the pick, but the arbiter skips the slot picked at the last edge,
       so master 0 offers nothing although the second read has been ready
       for two cycles. A master confined to one subset gets one command
       every second cycle.
     - Hold one master with a slack report of 0 while it sends a one-burst
       read A, three one-burst reads to a bank that is not ready and a
       one-burst read B, so that A and B share a subset. With ``cmd_ready``
       high and every other master idle, release them with a slack report.
       B's command must follow A's in the next cycle. This is a part of
       ``test=single``, for every master.
   * - Held entry kept on its slot's valid bit (``HELD_CLASS_IGNORED``)
     - A read of master 0 reaches C1, and the bank turns busy. The read
       reaches its slot at the edge at which C1 loses it. At the next edge
       the slot loads on its dirty flag but keeps the read without reading
       its class, and it goes on offering the read while the bank stays
       busy. This fault is run with the bank's readiness as an input.
     - Hold one master with a slack report of 0 while it sends one read,
       and wait until the read has reached its slot. Mark the read's bank
       not ready with a bank-state update, release the master with a slack
       report and keep the bank busy for 20 cycles. No command may reach
       the bank more than four edges after the update is sampled, and the
       read must issue exactly once after the bank is ready again.
