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
are at least one routing track apart. The west, east and ``slk_`` pins are
spread evenly over their bands (0.158 um, 0.420 um and 0.424 um apart from
commit acdad9b on; ``doc/floorplan.rst``, section Pins), so a top that
routes to them should fan its buses out over the same length. The exact
positions will be in the block's LEF.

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
block resets synchronously. Either clock may stop while its domain is out
of reset, and the other domain carries on.

Insertion delay and skew at the register and memory clock pins, measured
by ``make clock-report`` on the extracted final database of release 1.3
(run release-31's try B; run release-32, from a clean checkout, rebuilt
that database bit for bit). Release 1.3's
sign-off verdict is ``SIGNOFF OPEN``, with only its clock power goal open
(``doc/release.rst``).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_sch`` insertion (mean), skew
     - ``clk_dp`` insertion (mean), skew
     - Worst clock-pin slew, ``clk_sch``
   * - SS
     - 376.5 to 510.9 ps (450.7), 134.3 ps
     - 239.4 to 276.7 ps (248.7), 37.3 ps
     - 51.5 ps
   * - TT
     - 277.6 to 378.6 ps (331.5), 101.0 ps
     - 173.4 to 205.7 ps (180.8), 32.2 ps
     - 43.7 ps
   * - FF
     - 221.3 to 305.2 ps (264.2), 84.0 ps
     - 136.4 to 165.2 ps (142.9), 28.8 ps
     - 40.4 ps

The insertion of this table is each pin's late arrival. Sign-off's
clock-slew check, over the 10,242 register clock pins, reads 43.7 ps at TT
(limit 60 ps). Release 1.2 (run release-9) had ``clk_sch`` at 392.8 to
497.3 ps (mean 438.0) with 104.5 ps of skew at SS: release 1.3's tree is
wider.

Sign-off's port skew on release 1.3's layout, at the registers that meet
the ports, is 50.5 ps for ``clk_sch`` (limit 55.6 ps) and 29.3 ps for
``clk_dp`` (limit 62.5 ps) at SS. The port budgets count from the mean
arrival of all the clock's registers, each taken midway between its early
and late arrival: 419.9 ps for ``clk_sch`` and 230.8 ps for ``clk_dp`` at
SS.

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
       cache is cleared after release. The bus is not affected.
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
from the third such edge of ``clk_dp``. The full effects are in the Resets
section of :doc:`interface`.

The constraints bound each reset pin to 500 ps from the pin to the first
flop of its synchronizer and do not check hold on it, so you can drive
the resets from any asynchronous source.

Apply both resets for their minimum length after every scan shift and
before functional use. From release 1.3 the candidate registers load only
when their inputs change, so a value shifted into them is not replaced at
the first functional edge as it was before (design review, finding E3).
The candidate stage and the arbiter also keep separate copies of the slot
rotation, which must be equal, and only the reset makes them so (finding
F13).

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

``VDD`` and ``VSS`` enter the block only through its top mesh. On M8
(horizontal) and M9 (vertical) each strap is 2.0 um wide, the ``VDD`` and
``VSS`` straps of a pair are 1.6 um apart, and the pairs repeat every
7.2 um, starting 3.8 um from the core edge (``m8_strap`` and ``m9_strap``
in ``flow/settings.tcl``). The 27 ``VDD`` and 28 ``VSS`` straps on M9 run
the full height of the core and, with the 18 and 19 on M8, are the block's
supply pins. Below them, M7 straps of 0.544 um at a 10.8 um pitch, the M5
and M6 straps and the M1 and M2 rails carry the current to the cells, and
M5 straps over each memory join its M4 supply pins. ``doc/floorplan.rst``
derives the mesh from the currents.

Bumps
~~~~~

The chip feeds the block from the flip-chip bump array directly above it.
The block's IR analysis assumes bumps with 16 um pads at a pitch of 43.2 um
in both directions, with ``VDD`` and ``VSS`` alternating along every row and
column. The block draws about 1.9 W/mm2 (53.9 mW in run full-1 over 0.028 mm2), so it needs
the finest bump pitch of the package. A pitch of 40 to 50 um is at the fine
end of what flip-chip packages offer, with a pad of about 40% of the pitch.
The array's south-west bump lies at (7.76, 29.36) um from the die origin.
The M8 and M9 strap pitch of 7.2 um is a sixth of the bump pitch, so every
pad covers two straps of its own net (one at the west column) when you
place the block on the array this way.

The analysis uses these bumps:

* Columns lie at x = 7.76, 50.96, 94.16, 137.36 and 180.56 um.
* Rows lie at y = 29.36, 72.56 and 115.76 um. A row whose pads would run past the ends of the M9 straps feeds
  only part of a pad and is not counted, so the figures are conservative at
  the south and north edges.
* A bump is ``VDD`` where its column and row numbers (from 0 at the
  south-west) add up to an even number, and ``VSS`` otherwise.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Row y (um)
     - x = 7.76
     - x = 50.96
     - x = 94.16
     - x = 137.36
     - x = 180.56
   * - 115.76
     - ``VDD``
     - ``VSS``
     - ``VDD``
     - ``VSS``
     - ``VDD``
   * - 72.56
     - ``VSS``
     - ``VDD``
     - ``VSS``
     - ``VDD``
     - ``VSS``
   * - 29.36
     - ``VDD``
     - ``VSS``
     - ``VDD``
     - ``VSS``
     - ``VDD``

Each bump joins the M9 straps of its own net under its pad, which lie
1.8 um from the centre of their strap pair. The sign-off configuration
feeds every bump at ten points per strap, 1.6 um apart, so that the points
cover the pad's 16 um length. ``scripts/power_sources.tcl`` lays the array
from its fixed origin, finds the straps under each pad in the routed
database and writes these points as the ``[power]`` table. It stops without writing when
a net has no M8 or M9 straps or a bump lands on no strap of its net::

    SOURCES_DB=<routed .odb> SOURCES_OUT=<table .toml> openroad -exit scripts/power_sources.tcl

IR drop
~~~~~~~

The limit is 2.5% of the supply per rail, at the typical corner (0.7 V, so
17.5 mV), from the bump pads down to the cells and macros. The drop in the
package and in the bumps themselves is not part of it. The analysis adds
3 mW for each ``fakeram_256x64``, 2 mW for each ``fakeregfile_128x64`` and
1.5 mW for the ``fakeram7_256x34`` to the cell power of the sustained
workload, and the memories' figures are estimates.

The latest figures come from the sign-off power and IR checks, with the
bump feed above, on the routed database of run full-1 (route-2 layout,
53.9 mW on the workload at TT) with its M8 and M9 mesh rebuilt
(``doc/floorplan.rst`` gives the derivation):

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps
     - ``VDD``
     - ``VSS``
     - Run
   * - 1.6 um at 21.6 um
     - 22.0 mV, 3.14%, at ``u_pl1``
     - 30.3 mV, 4.32%, at ``u_pl0``
     - full-1
   * - 2.0 um at 10.8 um
     - 13.7 mV, 1.96%
     - 19.4 mV, 2.78%
     - trial w108-1
   * - 2.0 um at 7.2 um (the grid of the flow)
     - 9.4 mV, 1.34%
     - 12.9 mV, 1.84%
     - trial w72-1
   * - 2.0 um at 7.2 um, full sign-off run (56.3 mW at TT)
     - 9.4 mV, 1.34%, at ``u_pl0``
     - 12.8 mV, 1.83%, at ``u_pl1``
     - release-4
   * - the same, ``make signoff`` from a clean checkout (56.3 mW at TT)
     - 9.4 mV, 1.34%, at ``u_pl0``
     - 12.8 mV, 1.83%, at ``u_pl1``
     - release-6
   * - the same, the layout of the release register (55.6 mW at TT)
     - 9.4 mV, 1.34%, at ``u_pl0``
     - 12.8 mV, 1.83%, at ``u_pl0``
     - release-7
   * - the same, release 1.2's layout (53.4 mW at TT)
     - 9.4 mV, 1.34%, at ``u_pl0``
     - 12.8 mV, 1.83%, at ``u_pl0``
     - release-9
   * - the same, release 1.3's layout (52.8 mW at TT)
     - 9.4 mV, 1.34%, at ``u_pl0``
     - 12.8 mV, 1.83%, at ``u_pl0``
     - release-31

The worst point of each row is a payload memory in an east corner, which
lies 50 to 62 um from the nearest ``VSS`` bump, because the checkerboard
puts ``VDD`` on all four corner bumps. The trials rebuilt only the mesh of
the routed database and ran the power and IR checks alone; run release-4
is the full sign-off run of a layout built with the 7.2 um mesh, whose IR
check passed, and run eco-5 (the same layout after the ECO stage of
commit a6a5d3a) read the same drop and passed DRC and LVS as well
(``runs/release-4.rst``, ``runs/eco-5.rst``). The memories' powers are
estimates.

An earlier analysis of the trial database of run route-1, which had no
clock tree, read 16.1 mV (2.30%) on ``VDD`` with every M9 strap fed over its
full length, against 21.6 mV (3.08%) with the bumps, which is why the
feed model gives the real bumps.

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
every chain holds at most 540 flops of one clock domain. The reset
synchronizer flops shift as part of their chains. The chains are stitched by
location after placement, and the placement stage writes the order of every
chain for the tester (``build/pnr/scan_chains.txt``). ``SCAN_CHAINS`` is 22
in the frozen RTL, and stays 22: 20 chains hold the 10,624 flops of
``clk_sch`` and two hold the 548 of ``clk_dp``. In the RTL before stitching, ``scan_out`` is
tied low. The shift mode is timed by sign-off at 10 ns on both clocks, with
``scan_en`` at 1 and the port budgets of ``constraints/dsch_shift.sdc``.

Hand-off views
--------------

``make views`` writes the hand-off views of the routed block into
``build/views/``, and ``make gds`` writes the GDS.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``build/pnr/final.gds``
     - the routed layout, with the three memories as empty cells, since the kit has no layout for them
   * - ``dsch.lef``
     - the abstract, with the signal pins on M4 to M7 along the block edges and the supply pins ``VDD`` and ``VSS`` as the M8 and M9 straps
   * - ``dsch.v``
     - the routed netlist with scan chains and clock tree, without fill, tap or endcap cells
   * - ``dsch_slow.lib``, ``dsch_typical.lib``, ``dsch_fast.lib``
     - timing models at SS, TT and FF
   * - ``dsch_slow.spef``, ``dsch_typical.spef``, ``dsch_fast.spef``
     - parasitics of the routed block
   * - ``dsch_func.sdc``, ``dsch_shift.sdc``
     - the constraints of each mode, with the port budgets taken against the block's mean clock arrival

Each timing model is written in a session with only its own corner loaded,
from the functional constraints without their driving cells, so you must
give every input its driver in your own SDC. The three SPEF files come from
the single extraction of the routed block, because the extraction rules of
the kit have one process corner. The memories have a typical timing view
only, which every corner takes, so the arcs through them are estimates at
SS and FF. ``bst_data[8:0]`` has no timing arcs, because
the block ignores those bits. The view check of ``make views`` holds the LEF
and both models to the block's 1,220 terminals, checks the arcs of all three models, and holds
the fast model's clock-to-output below the slow one's. The views of release
1.3 were written and checked by the ``make views`` step of run release-31's
``make signoff`` at commit 25a0b51, from its final database; there the slow
model's clock-to-output of ``cmd_data[0]`` at the smallest load is 479.1 ps
and the fast one's 277.2 ps (``runs/release-31.rst``; release 1.2: 516.3
and 298.6 ps).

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
* Requests of a master whose budget is zero stay queued until the budget
  is raised. Keep fewer than ``QUEUE_DEPTH`` of them, together with the
  requests that wait for them, so that the configuration packet that raises
  the budget can still be accepted.

A master of weight zero is picked only while no master with a weight above
zero offers, so a group of another master that conflicts with one of its
groups waits as long. Give weight zero only to a master whose groups others
do not wait for.

Note that configuration packets share ``req_ready`` with requests, so a
configuration packet waits while the queue is full. Budgets and weights
reset to full scale and to 1, so the block schedules on the reported slack
alone until it is configured. A lookup misses until a fill of its address
has been written (within 12 cycles), and while the cache is cleared after a
header flush or a reset of ``clk_sch``.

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
