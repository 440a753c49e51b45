Model checks
============

The ordering and replay rules of the scheduler live in the queue, the
candidate stages and the arbiter. Two Rumur models check them before that
RTL settles. ``murphi/entry_life.m`` follows one queue entry through its
life as a set of messages between units, and ``murphi/pick_pipeline.m``
steps the candidate-to-pick pipeline one ``clk_sch`` cycle at a time with
all of its tables. Both are kept at the smallest size at which requests
collide. The pick pipeline model also carries the load enables of the
candidate slots and the headroom counters.

Running the models
------------------

You run both models with ``make model``. It needs the ``rumur`` package
(``apt-get install rumur``) and a C compiler, and it does not run in CI.
For each model it generates the verifier, compiles it with
``cc -std=c11 -O2 -mcx16 -lpthread``, runs it under a time limit and fails
unless the search completes with ``No error found``. It then sets each
known fault constant of the model to true in a copy and fails unless the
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

The model holds four entries, one in each subset, and two masters. Every
group goes to one bank and row, and that bank is always ready. Master 0
sends one-burst reads and writes. Master 1 sends two-burst reads. Two
groups conflict when one of them is a write, so the columns are left out.
The budget is 1 burst. A slack report gives either both masters 3 bursts,
or master 0 3 bursts and master 1 none, and the budget caps the slack.

One rule is one cycle. Its inputs are a request at S4 or none, a slack
report or none, and the arbiter's choice: the master to pick, no pick when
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
   * - C1 candidate per master and subset (valid, index, length)
     - the tags of cycle t, only when they differ from C1
   * - Dirty flag per subset
     - whether C1 of either master changed in this subset at the end of
       cycle t
   * - C2 candidate
     - C1 of cycle t less the entry picked in cycle t-1, only when the dirty
       flag is set or the slot was picked in cycle t-1
   * - Last pick
     - the pick of cycle t. It is the pick register (``pick_valid``,
       ``pick_index``).
   * - Release register (valid, write)
     - the entry in the pick register in cycle t, that is, the pick of
       cycle t-1. The picked entry's rank is kept with it for the
       invariant only.
   * - Headroom per master
     - the charge of the pick in cycle t and the slack report of cycle t,
       only when there is one of them
   * - Payload read stage
     - the pick of cycle t, freed at the end of cycle t+1

The pick in cycle t therefore sees candidates taken from the tags of cycle
t-2. The entry picked in cycle t-1 can still be among them, and the arbiter
skips its slot (``pick_slot``). The entry picked in cycle t-2 was dropped
when C2 loaded, as the RTL drops it with ``pick_slot`` and
``pick_position``. With one entry per subset the skip comes down to the
index. An index freed at the end of a cycle can be allocated in the next
cycle, because the free list has no bypass.

The model's C1 stands for the class registers and its C2 for the
candidate slot registers of the RTL. A slot can choose only the entry of
its subset, so C1 is kept per master and subset rather than per entry, and
the choice inside a slot is made when C1 loads. C1 loads only when its
value changes, which is the RTL's class compare, and the change sets the
dirty flag of the subset for the next cycle. The RTL keeps one flag for
each subset and quarter of the masters, and both of the model's masters lie
in one quarter, so the model keeps one for each subset. C2 loads on that
flag or on the pick of its slot in the last cycle, and otherwise holds. The
third term of the RTL's slot enable, the rotation, has no counterpart,
because a slot sees one entry and the model has no rotating group
priority. The headroom
loads only on a slack report or a charge of its master. The second
headroom counter below is written in every cycle, so comparing the two
checks that enable.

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
   * - A master that is eligible, not stalled, and has candidates in three
       or more subsets in C2 is picked in that cycle.
     - error in the cycle
   * - A release never reaches an entry with a wait count of zero, which
       is the queue's own assertion.
     - error in the cycle
   * - The wait count of a queued entry equals the number of older
       conflicting entries whose release has not reached it. These are the
       entries still queued, the entry in the pick register and the entry
       in the release register.
     - invariant
   * - From every state the queue can drain.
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
     - 11 s, complete
   * - ``pick_pipeline``
     - 275,982
     - 2,790,903
     - 102 s, complete

The figures come from a ``make model`` run on the dirty flags for each
subset of release 1.3 (the change after commit 083335d), with 4 threads.
They are the last lines that the verifiers printed. Both searches completed
with ``No error found``. The run before it, with a dirty flag for each
master and subset, gave 287,865 states and 3,011,403 rules in 103 s, and
the whole of ``make model``, the seven fault copies included, took 139 s. About 20 s of the pick pipeline
run is the search. The rest is the verifier's final liveness pass, which
runs on one thread and expands every state again until the queue is shown
to drain from each. Each fault copy stops with its message in less than
one second, after 107 to 315 states for the pick pipeline model and 1,126
and 21,517 states for the entry life model. These counts change from run
to run with the order of the threads.

Before the load enables, the same run gave 287,864 states and 3,011,391
rules for the pick pipeline model in 83 s. The one added state is the
state after reset, in which every dirty flag is set as in the RTL, so it
no longer equals the idle state. The 12 added rules are the cycles that
leave it (four requests times three slack reports). The run takes about
20 s longer, mostly in the liveness pass.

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
* The pick pipeline model has one bank, which is always ready, and sends
  only the three request kinds above. A group whose bank is not ready is
  only kept out of C1, as a group that waits is, and conflicting groups
  share their bank and its readiness, so readiness cannot change their
  order. Groups of another bank conflict with nothing, and reads of master
  0 already give groups that do not conflict with those of master 1.
  Larger versions were run and dropped. Both masters sending reads and
  writes of two banks at both lengths ran for more than five minutes, and
  so did the version with master 1's one-burst reads of a second bank, that
  bank's readiness as an input of every cycle and four slack reports. With
  the guard above, three slack reports and the second bank's readiness
  still an input, the search had passed 800,000 states at 56 s and was
  stopped unfinished. With the second bank always ready, the model had
  about 770,000 states and was stopped in its liveness pass at 87 s.
* A slack report that gives master 1 full slack and master 0 none is left
  out. Master 0 sends one-burst groups only, so such a report can take its
  headroom to minus 1 at most, a case that the report giving master 1 none
  covers with a two-burst group and minus 2. A master still runs out of
  headroom through its own picks while the other keeps some.
* The pick pipeline model has one entry per subset, so it never holds two
  entries of one master and subset, and candidate selection inside a
  subset is not exercised. With four entries one index can be picked at
  most once in five cycles, so the model cannot show one pick per cycle in
  steady state. It checks the condition from which that rate follows.
* Each master offers its lowest-numbered candidate that is not skipped.
  Classes (aged, row hit), the rotating tie break and the weighted round
  robin are left out, and the arbiter's choice between masters is free.
  The age tick and the row-hit bit are not modelled. The rotation term of
  the slot enable, which covers the rotating group priority, is therefore
  left out too.
* The entry life model follows messages, not cycles, so it carries no
  register enables. Its units change an entry only at the messages above.
* Stages S0 to S3, the header cache, configuration packets and the burst
  columns of the issue stage are left out. A two-burst group holds the
  arbiter for one cycle in place of the sequencer's real handshake.
* Bank-state updates are left out with bank readiness. The specification
  allows picks to a bank that has just become busy, so the update window
  holds no ordering rule for the model to check.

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
* The skip of candidates picked in the last two cycles matches the two
  candidate stages exactly. The arbiter skips the slot of the last pick,
  and C2 drops the pick before it. Without that drop an entry is picked
  twice.
* A candidate slot must load at the edge after its pick, so that the drop
  takes effect. The dirty flag covers the pick one edge too late, because
  the class registers lose the picked entry only at that edge.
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
   * - Skip of the last cycle only (``SKIP_ONE_CYCLE``)
     - A request is queued and reaches C2. It is picked, the next cycle
       has no headroom, a slack report reloads it, and C2, which did not
       drop the entry, offers it again. It is picked a second time two
       cycles after the first pick.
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
       master. The master must stay ineligible until a slack report of at
       least 17 bursts.
   * - Candidate slot loads on its dirty flag only (``SLOT_IGNORES_PICK``)
     - A read of master 0 reaches C2 and is picked. In the next cycle the
       dirty flag is clear, because C1 still holds the entry, so the slot
       does not load and keeps the entry that the drop removes. The model
       stops there with the missed update. With that check taken out, a
       slack report restores the headroom and the same entry is picked
       again two cycles after the first pick.
     - The same case as for the skip fault. The slot's missed-update
       assertion must not fire, and each request must produce its group
       exactly once.
