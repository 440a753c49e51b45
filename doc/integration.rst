Cochineal-DSCH integration notes
================================

Cochineal-DSCH (``dsch``) is delivered as one flat hard block per LPDDR5X
channel. It sits between the controller front end on its west side and the
command sequencer on its east side, and the controller's read-return bus
crosses it from south to north. Signals use M1 to M7 and the supply mesh
uses M8 and M9, so chip-level signals route around the block, and the chip
grid joins the block's mesh on M8 and M9.

The core is a rectangle of about 3:2, estimated before the first synthesis
at about 176 by 118 um, or about 183 by 122 um once the scan flops' area is
counted. The trial netlist in :doc:`floorplan` gives a core of about 217 by
144 um. A margin of 2.16 um lies between core and die on each side.
The outline is fixed at RTL freeze. Every signal named here is specified in
:doc:`interface`, and the reasons for the block's internal layout are in
:doc:`plan` and :doc:`floorplan`.

Ports by edge
-------------

Pins on the west and east edges use the horizontal layers M4 and M6, and
pins on the north and south edges use the vertical layers M5 and M7. Pins
are at least one routing track apart. The exact positions will be in the
block's LEF.

.. list-table::
   :header-rows: 1
   :widths: 10 40 8 12 30

   * - Edge
     - Ports
     - Pins
     - Layers
     - Position along the edge
   * - west
     - ``req_valid``, ``req_ready``, ``req_data[127:0]``, ``hfl_valid``,
       ``hfl_addr[23:0]``, ``hfl_data[127:0]``
     - 283
     - M4, M6
     - the band between the north and south macro rows
   * - east
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data[95:0]``, ``bst_valid``,
       ``bst_data[47:0]``
     - 147
     - M4, M6
     - between the two payload macros in the east corners
   * - north
     - ``rbo_valid``, ``rbo_data[271:0]``
     - 273
     - M5, M7
     - over the 12 um bus column at the centre
   * - north
     - ``slk_valid``, ``slk_data[191:0]``
     - 193
     - M5, M7
     - east of the bus column, up to the north-east payload macro
   * - south
     - ``rbi_valid``, ``rbi_data[271:0]``
     - 273
     - M5, M7
     - under the bus column, in line with ``rbo_``
   * - south
     - ``clk_dp``, ``rst_dp_n``
     - 2
     - M5, M7
     - a 3 um strip just west of the bus column
   * - south
     - ``clk_sch``, ``rst_sch_n``, ``scan_en``,
       ``scan_in[SCAN_CHAINS-1:0]``, ``scan_out[SCAN_CHAINS-1:0]``
     - 3 + 2 x ``SCAN_CHAINS``
     - M5, M7
     - east of the bus column
   * - top
     - ``VDD``, ``VSS``
     - mesh
     - M8, M9
     - straps over the whole block

Place the read-return bus of the controller so that its south segment ends
at the ``rbi_`` pins and its north segment starts at the ``rbo_`` pins,
directly above them. The block's bus column then carries the bus straight
across.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Notes
   * - ``clk_sch``
     - 1.111 ns (900 MHz)
     - 10 ns
     - Every port except ``rbi_`` and ``rbo_``
   * - ``clk_dp``
     - 1.250 ns (800 MHz)
     - 10 ns
     - ``rbi_`` and ``rbo_`` only

The two clocks are asynchronous, and no signal crosses between their
domains inside the block, so you need no relation between their sources.
The block's constraints use a setup uncertainty of 33 ps on ``clk_sch`` and
38 ps on ``clk_dp``, and a hold uncertainty of 8 ps on both. The jitter of
the chip's clock sources must fit within these. Both clocks
must run while their resets are asserted, because every register of the
block resets synchronously.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Reset
     - Minimum length
     - Effect, in brief
   * - ``rst_sch_n``
     - 8 cycles of ``clk_sch``
     - Discards every queued and in-flight request and command. Budgets,
       weights and headroom return to their reset values, and the header
       cache is cleared over the 256 cycles after release. The bus is not
       affected.
   * - ``rst_dp_n``
     - 8 cycles of ``clk_dp``
     - Discards the words in the two bus stages. The scheduler is not
       affected.

Both resets are active low and may be asserted and released at any time
relative to either clock, alone or together and in any order. Each passes a
two-flop synchronizer in its own domain, for assertion as well as release.
While a domain is in reset no transfer completes at its ports:
``req_ready``, ``cmd_valid`` and ``rbo_valid`` are low, and the valid-only
inputs are dropped. ``req_ready`` rises at the second rising edge of
``clk_sch`` at which ``rst_sch_n`` is sampled high, and ``rbi_`` is sampled
from the second such edge of ``clk_dp``. The full effects are in the Resets
section of :doc:`interface`.

The constraints bound each reset pin to 500 ps from the pin to the first
flop of its synchronizer and do not check hold on it, so you can drive
the resets from any asynchronous source.

Port timing
-----------

Budgets count from the mean clock arrival at the block's port registers and
apply in mode ``func``. The minimum delays are zero, so the block is
hold-clean for inputs that change right at the clock edge, and its outputs
change no earlier than the clock edge.

.. list-table::
   :header-rows: 1
   :widths: 24 14 20 20 22

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
     - Inside the block
   * - ``req_valid``, ``req_data``
     - ``clk_sch``
     - 500
     -
     - registered
   * - ``req_ready``
     - ``clk_sch``
     -
     - 500
     - from a register
   * - ``hfl_*``
     - ``clk_sch``
     - 445
     -
     - registered
   * - ``cmd_ready``
     - ``clk_sch``
     - 555
     -
     - drives the FIFO pop directly
   * - ``cmd_valid``, ``cmd_data``
     - ``clk_sch``
     -
     - 555
     - from a register
   * - ``bst_*``
     - ``clk_sch``
     - 555
     -
     - registered
   * - ``slk_*``
     - ``clk_sch``
     - 610
     -
     - registered
   * - ``rbi_*``
     - ``clk_dp``
     - 500
     -
     - registered
   * - ``rbo_*``
     - ``clk_dp``
     -
     - 500
     - from a register
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - own chain's clock
     - 300
     - 300
     - in mode ``func``
   * - every port
     - both
     - 3,000
     - 3,000
     - in mode ``shift``

The constraints assume that a ``BUFx4_ASAP7_75t_L`` drives every input, the
clocks included, and that every output sees 5 fF, in every mode. A stronger
driver or a larger load at the chip level must be agreed before the views
are built. The first nine rows are the specification's budgets. The scan
rows and the drivers and loads are set in the block's sign-off configuration.

Supply
------

``VDD`` and ``VSS`` are pins on the block's top mesh. On M8 (horizontal) and
M9 (vertical), each strap is 1.6 um wide, the ``VDD`` and ``VSS`` straps of a
pair are 1.6 um apart, and the pairs repeat every 21.6 um, starting 4 um from
the core edge. Connect the chip grid to the M9 straps, since the block's IR
analysis feeds each net over its pins on their highest layer.

The block holds static IR drop within 2.5% of the supply per rail on its own
grid, from its M9 pins down to the cells and macros, at the typical corner
(0.7 V, so 17.5 mV). The drop in the chip grid up to those pins adds to it
and is not part of that budget. The analysis adds 3 mW for each
``fakeram_256x64``, 2 mW for each ``fakeregfile_128x64`` and 1.5 mW for the
``fakeram7_256x34``, 17.5 mW in all, to the cell power of the sustained
workload. The cell power is to be measured. The feed points of the power
grid are to be stated once the chip grid and its bump positions are fixed,
and until then the block's IR drop is not judged.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Use
   * - ``scan_en``
     - 1 shifts every chain and opens every clock gate. Hold it at 0 in
       functional operation.
   * - ``scan_in[SCAN_CHAINS-1:0]``
     - Chain inputs. The last two chains are on ``clk_dp``, the others on
       ``clk_sch``.
   * - ``scan_out[SCAN_CHAINS-1:0]``
     - Chain outputs, in the same order.

Shift runs at 100 MHz on both clocks with both resets held released, and
every chain holds at most 500 flops of one clock domain. The reset
synchronizer flops shift as part of their chains. The chains are stitched by
location after placement, and the placement stage writes the order of every
chain for the tester. ``SCAN_CHAINS`` is 24 in the current RTL and is set
from the flop count of the first synthesis, so the pin count of the south
edge can still change until RTL freeze. In the RTL before stitching,
``scan_out`` is tied low.

Hand-off views
--------------

The Makefile is to build these views from a clean checkout. None of them is
built yet.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - View
     - Contents
     - Status
   * - GDS
     - the routed layout with the macros
     - to be built
   * - LEF
     - outline, pins and obstructions of M1 to M7, supply pins on M8 and M9
     - to be built
   * - Liberty
     - timing model of the ports in the sign-off corners
     - to be built
   * - Netlist
     - the final Verilog netlist with scan chains and clock tree
     - to be built
   * - SPEF
     - parasitics of the routed block
     - to be built
   * - SDC
     - constraints of the modes ``func`` and ``shift``
     - to be built

The routed database, the macro placement with its reasons and the chain
order are handed over with them.

Rules for the front end
-----------------------

The controller front end drives ``req_`` and ``hfl_``, and must keep these
rules. The block's behaviour is not defined when they are broken, and RTL
assertions flag the first two in simulation.

* Send at most one header fill in four cycles, that is, leave at least three
  cycles without ``hfl_valid`` after each cycle with it. At that rate the
  block still accepts at least two requests in every four cycles when every
  request needs a lookup.
* Keep ``column`` plus the uncompressed length of every request at or below
  32, and split longer transfers, so that no group runs past column 31.
* Write a zero budget or a zero weight only for a master that has no request
  queued. A master with a zero budget keeps its queued entries and their
  credits, so the queue can fill and block the configuration packet that
  would release them.

Note that configuration packets share ``req_ready`` with requests, so a
configuration packet waits while the queue is full. Budgets and weights
reset to full scale and to 1, so the block schedules on the reported slack
alone until it is configured. A budget takes effect at the next slack report
and a weight within two cycles. A lookup misses until a fill of its address
has been written (within 12 cycles), and every lookup misses for 256 cycles
after a header flush or a reset of ``clk_sch``.

Rules for the command sequencer
-------------------------------

``cmd_ready`` may hold off any command, including one to a bank that is
busy, for as long as needed. It acts in the same cycle, and the command
stays on ``cmd_data`` with ``cmd_valid`` high until it is taken. The
commands of one group are offered back to back. A bank-state update on
``bst_`` takes effect on scheduling within four edges, so a group picked in
that window can still be offered for a bank that has just become busy, and
the sequencer must hold it off with ``cmd_ready``. After a reset of
``clk_sch`` the block takes every bank as ready with no open row, so it
issues before the first update arrives.

Rules for the read path and the slack source
--------------------------------------------

The block passes every ``rbi_`` word to ``rbo_`` once and in order. The
receiver samples it two ``clk_dp`` edges after the block sampled it. There
is no backpressure on the bus, and words sampled while ``clk_dp`` is in
reset are dropped. A slack report on ``slk_`` may come at any cycle, and
each one reloads the headroom of all 16 masters.
