Cochineal-DSCH interface
========================

Cochineal-DSCH (top module ``dsch``) schedules the DRAM commands of one
LPDDR5X channel. It accepts one request per cycle from the controller front
end, predicts the burst count of compressed tiles from a header cache, holds
up to ``QUEUE_DEPTH`` requests, and sends one burst command per cycle to the
command sequencer. The 272-bit read-return bus of the controller passes
through the block on its own clock with a latency of exactly two cycles.

This document gives everything that can be seen at the ports: signals,
field layouts, the rules that order requests, the behaviour of each reset,
and the latencies that a testbench may rely on. Where this document says an
order is free, a testbench must accept every order.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_sch``
     - in
     - Scheduler clock, 1.111 ns (900 MHz). Every port except ``rbi_`` and
       ``rbo_`` is sampled and driven on its rising edge.
   * - ``clk_dp``
     - in
     - Read-return bus clock, 1.25 ns (800 MHz), asynchronous to ``clk_sch``.
   * - ``rst_sch_n``
     - in
     - Active-low reset of the ``clk_sch`` domain, asynchronous to the clock.
   * - ``rst_dp_n``
     - in
     - Active-low reset of the ``clk_dp`` domain, asynchronous to the clock.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional operation.
   * - ``scan_in[SCAN_CHAINS-1:0]``
     - in
     - Scan chain inputs. Ignored in functional operation.
   * - ``scan_out[SCAN_CHAINS-1:0]``
     - out
     - Scan chain outputs. Driven low in functional operation until the
       chains are stitched in the layout.

Each reset passes a two-flop synchronizer in its own domain, for assertion
as well as release. A domain is in reset from the first rising edge at which
its synchronized reset is high. No signal crosses between the two domains.

Request port
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``req_valid``
     - in
     - A request or configuration packet is offered.
   * - ``req_ready``
     - out
     - The block takes the packet at this edge. Registered.
   * - ``req_data[127:0]``
     - in
     - The packet.

A packet is accepted at a rising edge of ``clk_sch`` at which ``req_valid``
and ``req_ready`` are both high. ``req_ready`` does not depend on
``req_valid`` in the same cycle. The front end may withdraw or change a
packet while ``req_ready`` is low. ``req_data`` fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 127:125
     - ``opcode``
     - 0 read, 1 write, 2 tile read, 3 tile write, 4 configuration,
       5 header flush, 6 and 7 reserved
   * - 124:121
     - ``master``
     - Requesting master, 0 to 15
   * - 120:117
     - ``bank``
     - DRAM bank, 0 to 15
   * - 116:99
     - ``row``
     - DRAM row
   * - 98:94
     - ``column``
     - First burst column, 0 to 31
   * - 93:90
     - ``length``
     - Uncompressed length in bursts, minus one (1 to 16 bursts)
   * - 89:66
     - ``header_address``
     - Header cache address of the tile (tile opcodes only)
   * - 65:50
     - ``tag``
     - Request tag, returned in every command of the request
   * - 49:41
     - reserved
     - Stored and ignored
   * - 40:0
     - ``user``
     - Carried unchanged into every command of the request

Opcodes 0 to 3 are requests. Each takes one queue entry and produces one
burst group: a run of consecutive commands whose columns count up from
``column``. Bit 0 of the opcode is the write bit, and bit 1 marks a
compressed tile. ``column`` plus the uncompressed length must not exceed 32,
so a group never runs past column 31. The front end splits longer
transfers. An RTL assertion flags a request that breaks this rule, and the
block's behaviour for it is not defined.

A configuration packet (opcode 4) writes the registers of one master:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 124:121
     - ``master``
     - Master whose registers are written
   * - 120
     - ``budget_write``
     - 1 writes ``budget``
   * - 119
     - ``weight_write``
     - 1 writes ``weight``
   * - 118:107
     - ``budget``
     - Headroom cap in bursts, 0 to 4095
   * - 106:103
     - ``weight``
     - Round-robin weight, 0 to 15

Other bits of a configuration packet are ignored. A header-flush packet
(opcode 5) clears the header cache, and its other bits are ignored.
Reserved opcodes are accepted and discarded. Configuration, flush and
reserved packets take no queue entry.

``req_ready`` is low in these cycles:

* while the ``clk_sch`` domain is in reset,
* when the queue entries that are free and not yet claimed by accepted
  requests are too few to take another request,
* in bubbles that the block makes for header fills (see Header fill port).

While the queue can take requests and no fill is waiting, ``req_ready``
stays high, so the block accepts one packet in every cycle.

Header fill port
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``hfl_valid``
     - in
     - A header is offered. There is no ready signal.
   * - ``hfl_addr[23:0]``
     - in
     - Header address of the tile
   * - ``hfl_data[127:0]``
     - in
     - The 128-bit header

A header holds 16 sub-block sizes. Bits ``8*i+7:8*i`` give the compressed
size in bytes of sub-block ``i`` (0 to 255). The cache holds 512 headers,
two ways of 256 sets. Bits 7:0 of the header address select the set and bits
23:8 are the tag.

The front end must leave at least three cycles without ``hfl_valid``
after each cycle with it, so that fills arrive at most once in four cycles.
An RTL assertion checks this. A fill replaces the header of its address if
that address is cached, else it takes an invalid way of the set, else the
way that the set's victim bit names. After a fill is written to one way of
a set, the set's victim bit names the other way. Hits leave it unchanged.
Clearing the cache sets every victim bit to way 0. Fills are written in the
order in which they are sampled.

A fill is written into the cache within 12 cycles after it is sampled. A
tile request accepted at or after the edge at which a fill was sampled never
uses the header that the fill replaces: until the fill is written, a lookup of
the same address predicts a miss. A lookup accepted in any later cycle sees
the new header. Fills sampled while the ``clk_sch`` domain is in reset, or
while the cache is being cleared, are dropped.

A fill takes two cycles of the header macros. When every accepted request
needs a lookup, the block makes each of these cycles by holding
``req_ready`` low for a cycle, so at the highest fill rate the block still
accepts at least two requests in every four cycles. Requests that need no
lookup leave the macros free, and fills then cost no request cycles.

Burst count
-----------

For each request the block predicts the group length, the number of
commands that it will issue.

* Read and write (opcodes 0 and 1): the uncompressed length.
* Tile read and tile write (opcodes 2 and 3), header hit: with ``S`` the
  sum of the 16 sub-block sizes of the cached header, the length is
  ``ceil(S / 64)``, at least 1 and at most the uncompressed length.
* Tile read and tile write, miss: the uncompressed length.

A lookup misses when the header address is not cached, while the cache is
being cleared, or when a fill of that address has been sampled and not yet
written.

A header hit reaches the queue five edges after its acceptance, and never
more than six. A request with no lookup or a miss takes the same stages.

Command port
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cmd_valid``
     - out
     - A command is offered. Registered, and low while the ``clk_sch``
       domain is in reset.
   * - ``cmd_ready``
     - in
     - The sequencer takes the command at this edge.
   * - ``cmd_data[95:0]``
     - out
     - The command. Registered. Holds the last command offered while
       ``cmd_valid`` is low, except from the first edge of a ``clk_sch``
       reset until the first command after it.

A command is taken at a rising edge of ``clk_sch`` at which ``cmd_valid``
and ``cmd_ready`` are both high. ``cmd_ready`` acts in the same cycle, so the
sequencer can hold off any command, including one to a bank that is busy.
``cmd_data`` fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 95
     - ``write``
     - Opcode bit 0 of the request
   * - 94
     - ``tile``
     - Opcode bit 1 of the request
   * - 93
     - ``first``
     - First command of its group
   * - 92
     - ``last``
     - Last command of its group
   * - 91:88
     - ``master``
     - Master of the request
   * - 87:84
     - ``bank``
     - Bank of the request
   * - 83:66
     - ``row``
     - Row of the request
   * - 65:61
     - ``column``
     - Request column plus the burst index
   * - 60:57
     - ``burst``
     - Burst index within the group, from 0
   * - 56:41
     - ``tag``
     - Request tag
   * - 40:0
     - ``user``
     - Request user field

The commands of one group are taken back to back, with no command of
another group between them. Every accepted request produces its group
exactly once.

Bank state port
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``bst_valid``
     - in
     - A bank-state update is offered. There is no ready signal.
   * - ``bst_data[47:0]``
     - in
     - The update

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 47:44
     - ``bank``
     - Bank whose open row is given
   * - 43
     - ``open``
     - 1 when a row is open in ``bank``
   * - 42:25
     - ``row``
     - The open row of ``bank``
   * - 24:9
     - ``ready``
     - Bit ``b`` is 1 when bank ``b`` can take a new group
   * - 8:0
     - reserved
     - Ignored

Each update gives the open row of one bank and the readiness of all 16. The
block keeps a shadow of both. After a reset of the ``clk_sch`` domain every
bank is ready and has no open row, so the block issues without any update.
A group whose bank is not ready is held in the queue. An update takes effect
on candidate selection within four edges after it is sampled, so groups
picked in that window can still reach a bank that has just become busy.
Updates sampled in reset are dropped.

Slack status port
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``slk_valid``
     - in
     - A slack report is offered. There is no ready signal.
   * - ``slk_data[191:0]``
     - in
     - Bits ``12*m+11:12*m`` give the buffer slack of master ``m`` in
       bursts, 0 to 4095

Read-return bus
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rbi_valid``
     - in
     - A read-return word is offered, on ``clk_dp``
   * - ``rbi_data[271:0]``
     - in
     - Bits 255:0 data, bits 271:256 tag
   * - ``rbo_valid``
     - out
     - Registered, low while the ``clk_dp`` domain is in reset
   * - ``rbo_data[271:0]``
     - out
     - Registered. Holds the last word while ``rbo_valid`` is low,
       except that the word sampled at the first edge at which
       ``rst_dp_n`` is sampled low may appear with ``rbo_valid`` low

A word sampled on ``rbi_`` at a rising edge of ``clk_dp`` appears on
``rbo_`` after the next rising edge, so that the receiver samples it exactly
two edges after it was sampled here. Every word is passed once and in order.
Words sampled while the ``clk_dp`` domain is in reset are dropped.

Scheduling
----------

Each master has a signed headroom counter. A master is eligible while its
headroom is above zero. When a group is picked, its length is charged to its
master's headroom before the next pick. A slack report sampled at edge T
reloads every master's headroom at edge T+1 to its reported slack capped by
its budget, less the length of a group of that master picked at edge T+1.
Charges of groups picked up to edge T are replaced by the report. A group may be picked
while its length exceeds the remaining headroom, and a report of zero slack
can meet a pick, so headroom can fall below zero by at most 16 bursts.

A queued group is a candidate while its master is eligible, its bank is
ready and it waits for no older group. Among candidates the block prefers,
in this order, groups that have waited long (aged), groups whose row is open
in their bank (row hits), and then the others. Masters are served by
weighted round robin. The picked master holds the turn until it has been
picked ``weight`` times in a row, and then the turn passes to the next
master in index order, wrapping from 15 to 0, that offers a candidate. A
master of weight zero is picked only while no master with a weight above
zero offers a candidate. The order within these classes is otherwise free.

Every queued group's age advances every 16 cycles and saturates at 7, so a
group is aged at most 128 cycles after it is queued. While its master is
eligible and has a weight above zero, its bank is ready and it waits for no
older group, an aged group is picked before any younger group of another
master that is not aged.

Ordering rules
--------------

Two groups conflict when they are to the same bank and row, their column
ranges overlap, and at least one of them is a write. The column range of a
group runs from its ``column`` for its uncompressed length. Conflicting
groups issue in the order of acceptance: every command of the older group is
taken before any command of the newer one. A group that conflicts with
several older groups waits for all of them. Groups that do not conflict may
issue in any order, including two reads of one address.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Fill and lookup of the same address, fill sampled first
     - The lookup predicts a miss until the fill is written, then hits the
       new header.
   * - Fill and lookup of the same address, request accepted first
     - The lookup uses the cache as it was.
   * - Fill and lookup of other addresses in one set
     - The lookup sees the set as it was before the fill or after it. A
       fill can evict the header of another address, which then misses.
   * - Header flush and lookup
     - Lookups accepted before the flush use the cache as it was. Lookups
       accepted after the flush packet predict misses until the cache is
       cleared, at most 260 cycles after the flush is accepted. A flush
       during a clear restarts it.
   * - Header flush and fill
     - A fill sampled up to the edge at which the flush is accepted is
       either written and then cleared, or dropped. Fills sampled during
       the clear are dropped. After the clear no header is cached.
   * - Configuration and a pick of that master
     - A budget written by a packet accepted at edge E caps the slack
       reports sampled from edge E+2 on, and may cap one sampled at E+1. A
       weight written by a packet accepted at edge E governs the picks from
       edge E+3 on, and a turn in progress ends at its first pick that
       reaches the new weight. Requests of a master whose budget is zero
       stay queued until the budget is raised. The front end must keep
       fewer than ``QUEUE_DEPTH`` of them, together with the requests that
       wait for them, so that the configuration packet that raises the
       budget can still be accepted.
   * - Slack report and a charge
     - The headroom is the reported slack capped by the budget, less the
       charge of a pick at the edge after the report is sampled.
   * - Entry freed and a new allocation
     - An entry returns to the free list only after its payload has been
       read for issue, so a new request never overwrites a queued payload.
   * - Two requests to one address
     - Ordered when they conflict (see Ordering rules), else free.
   * - Command held off by ``cmd_ready``
     - The command stays on ``cmd_data`` with ``cmd_valid`` high until it
       is taken. Later groups queue behind it.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_sch_n`` alone
     - 8 cycles of ``clk_sch``
     - Discards every queued and in-flight request and command, the fill
       buffer and the slack and bank shadows. Budgets reset to 4095,
       weights to 1, headroom to 4095, every bank to ready with no row
       open. The header cache is cleared after release. Fills sampled up
       to the 256th edge after the first edge at which ``rst_sch_n`` is
       sampled high are dropped, and lookups accepted until then predict
       misses.
       The read-return bus is not affected.
   * - ``rst_dp_n`` alone
     - 8 cycles of ``clk_dp``
     - Discards the words in the two bus stages. The scheduler is not
       affected.
   * - Both
     - 8 cycles of each clock
     - Both effects.

The minimum length covers the two synchronizer stages and the clearing of
every pipeline stage in one edge. The reset may be asserted and released
at any time relative to the clocks. While a domain is in reset, no
transfer completes at its ports: ``req_ready``, ``cmd_valid`` and
``rbo_valid`` are low from the first edge of the domain's reset, and
valid-only inputs are dropped. ``req_ready`` rises at the second rising edge
of ``clk_sch`` at which ``rst_sch_n`` is sampled high, and a request offered
in that cycle is accepted at the third. The first ``rbi_`` word passed is
the one sampled at the third rising edge of ``clk_dp`` at which ``rst_dp_n``
is sampled high.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Edges
   * - Request acceptance to its queue entry (hit, miss or plain)
     - 5, at most 6
   * - Queue entry to the first command taken, empty queue, master
       eligible, bank ready, ``cmd_ready`` high
     - 7
   * - ``rbi_`` sampled to ``rbo_`` sampled by the receiver
     - 2

A testbench measures the hit latency as the edges from acceptance to the
first command taken, less 7.

Throughput
----------

With ``cmd_ready`` high, the block takes one command in every cycle while
it holds a candidate. A single master with requests of one burst each, and
enough headroom, also gets one command per cycle.
