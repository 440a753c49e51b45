Cochineal-DSCH release 1.3
==========================

Release 1.3 hands the routed block to chip integration with the head's RTL:
the register enables that follow release 1.2 and three scheduler repairs
after them
(commands with the fields of their own request behind a multi-burst group,
one command per cycle for a master whose candidates lie in one queue
subset, and no pick of a master of weight zero while another offers; the
README's Status gives each). It is laid out on the outline fixed at RTL
freeze. Every sign-off check passes but one goal: clock power is 6.21 mW
against the goal of 4.7 mW, on the pending list, so the sign-off verdict is
``SIGNOFF OPEN``, not ``SIGNOFF PASS``, and ``signoff run --release`` was
not run. Release 1.1 stays the release that the sign-off command signed
off in full.

The release
-----------

.. list-table::
   :widths: 30 70

   * - Release commit
     - the commit on branch ``main`` that adds this section; the RTL, flow
       and constraints that built the layout are those of commit 25a0b51,
       and the commits after it change the pending list, records and
       documents only
   * - RTL
     - commit ef4b652's RTL, carried unchanged (``QUEUE_DEPTH`` 96, 22 scan
       chains)
   * - Run
     - release-32: ``make signoff`` in a clean clone of commit 3feae5c,
       with no ``build/`` at the start and the lock beside it, in one
       invocation at the flow's own thread counts, from 10:49 to 16:01 on
       2027-01-01 (5 h 12 min), on this machine (15 cores, 47 GB). Its
       checkout was pulled to commit 25a0b51 during its route stage, before
       the ECO stage (whose script that commit changes) started, and to
       commit a106d47, which changes the pending list only, at 14:12. Its
       route database is bit for bit run release-29's; its views step ran
       the ECO stage a second time, since its stamp had changed with the
       pull, and both ECO stages gave the same final database bit for bit.
       Record: ``runs/release-32.rst``. Run release-31
       (``runs/release-31.rst``) had built the same final database on
       release-29's route stage and signed it off with the same figures
   * - Sign-off tool
     - ``signoff`` 1.6d, ``signoff run signoff/dsch.toml --record``
   * - Verdict
     - ``SIGNOFF OPEN dsch (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record``; the one open item is ``clock_power_mw`` 6.2109 mW (at most 4.7), on the pending list
   * - Own checks
     - passed: scan shift (22 chains, 10,242 flops on the final netlist),
       SLVT share (8.01 % of 90,688 cells), four-state simulation,
       floorplan (13,687 checks), in release-32 and release-31
   * - ``signoff run --release``
     - not run, because the clock power goal is open
   * - Lock
     - passed (3 items), with the locked limits beside the clone

Release 1.3 beside release 1.2
------------------------------

Power is sign-off's, at TT on the sustained workload; insertion and skew
are ``make clock-report``'s on the extracted final database.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (release-32)
     - Release 1.2 (release-9)
   * - Power
     - 52.76 mW (goal 54.0: met)
     - 53.37 mW
   * - of it memories
     - 40.24 mW
     - 40.23 mW
   * - Clock power
     - 6.21 mW (goal 4.7: open)
     - 5.45 mW
   * - ``clk_sch`` insertion at SS
     - 376.5 to 510.9 ps (mean 450.7)
     - 392.8 to 497.3 ps (mean 438.0)
   * - ``clk_sch`` skew at SS, TT
     - 134.3 ps, 101.0 ps
     - 104.5 ps, 66.1 ps
   * - Port skew at SS, ``clk_sch`` and ``clk_dp``
     - 50.5 ps and 29.3 ps (limits 55.6 and 62.5)
     - 28.4 ps and 37.9 ps
   * - ``clk_sch`` setup at SS
     - +3.4 ps (718 cells swapped to SLVT by the ECO)
     - +8.0 ps (92 cells swapped)
   * - Hold at FF
     - +2.2 ps
     - +5.8 ps
   * - Worst data slew at SS
     - 287.6 ps (limit 320)
     - 317.1 ps
   * - Cells, synthesized and placed (sign-off's count)
     - 80,031 and 90,688
     - 70,545 and 86,522
   * - SLVT share
     - 8.01 % of 90,688 cells
     - 6.52 % of 86,522 cells
   * - Die area
     - 28,244 um2 (goal 28,245)
     - 28,244 um2

Margins and weak points of release 1.3
--------------------------------------

Setup of ``clk_sch`` at SS passes by 3.4 ps after the ECO swapped 718 cells
to SLVT; the routed extraction read -20.3 ps before the swaps. The worst
path runs from ``u_candidate.cand_valid[59]`` to the enable of a clock
gate. Hold at FF passes by 2.2 ps, on the input ``bst_data[29]``. Both are
under the margins that release 1.2 kept. The port skew of ``clk_sch`` at
SS is 50.5 ps against 55.6 ps: the ECO stage moved the last registers of
scan chains 5 and 10, 61.1 and 58.1 ps early, to later leaves, and left
``u_queue.g_entry[71].bank[2]``, the first register of chain 5, 50.5 ps
late, since no leaf of its gate within 60 um arrives nearer. The tree is
later and wider than release 1.2's (skew 134.3 ps at SS against 104.5).

The clock power goal was not worked on in this release, and clock power
rose from 5.45 to 6.21 mW. By ``make clock-power`` on run release-31's
sign-off run of the same layout (``runs/release-31.rst``), the tree
builder's delay buffers draw 1.94 mW in 240 cells, where release 1.2's 55
drew 0.52 mW: more than the whole rise. Why the tree stage put in four
times as many was not read. Release 1.3 has 314 free flops of ``clk_sch``
(release 1.2: 2,108), and its free branch draws 4.94 mW.

What chip integration takes
---------------------------

``make views`` in a clean checkout rebuilds the views from the final
database, as release-32 did: the LEF abstract, Liberty and SPEF at SS, TT
and FF (each corner written in an OpenROAD session of its own, without
the SDC's driving cells), the SDC of each mode, the routed netlist with
scan, and the routed database and GDS in ``build/pnr``; the views check
passed. ``doc/integration.rst`` gives release 1.3's insertion, skew and IR
drop.

Rebuilding the releases
-----------------------

You rebuild release 1.3 by ``make signoff`` in a clean checkout of its
release commit, with the locked limit files in place; a checkout of any
commit from 25a0b51 on runs the same stages on the same inputs.
Release 1.2 is rebuilt from a clean checkout of commit 145a77b, and
release 1.1 from one of commit b8dd7fb (below).

Release 1.2
===========

Release 1.2 hands the routed block to chip integration with 0.86 mW less
clock power and 2.23 mW less power in all than release 1.1, and with
release 1.1's setup and hold margins kept. Every sign-off check passes but
one goal of the release: clock power is 5.45 mW against the goal of
4.7 mW. That goal stands on the pending list after the three attempts that
``runs/cts-8.rst`` records, so the sign-off verdict is ``SIGNOFF OPEN``, not
``SIGNOFF PASS``, and ``signoff run --release`` was not run. Release 1.1
(below) stays the release that the sign-off command signed off in full.

The release
-----------

.. list-table::
   :widths: 30 70

   * - Release commit
     - the commit on branch ``main`` that adds this section; the RTL, flow
       and constraints that built the layout are those of commit eb96c7b,
       and the commits after it are listed below
   * - RTL
     - commit 9ea7c7a, as release 1.1 (``QUEUE_DEPTH`` 96, 22 scan chains)
   * - Run
     - release-9: ``make signoff`` in a clean clone of commit eb96c7b, with
       no ``build/`` at the start, in one invocation with no step by hand,
       from 15:43 to 18:25 on 2026-12-26 (2 h 42 min), on this machine (15
       cores, 47 GB); its only failed item was the pending row of the
       ``power_mw`` goal, which the layout met. After commit 3997149 removed
       that row, ``make signoff`` ran again in the same clone (18:30 to
       18:50); make rebuilt nothing of the layout. Record:
       ``runs/release-9.rst``. Rebuilt by release-10: ``make signoff`` in
       a clean clone of commit 145a77b, in one invocation with no step by
       hand, from 20:02 to 22:28 on 2026-12-26 (2 h 26 min), on a new
       machine of the same kind; it rebuilt every stage, gave the verdict
       below in that one invocation and repeated every figure. Record:
       ``runs/release-10.rst``
   * - Sign-off tool
     - ``signoff`` 1.6d, ``signoff run signoff/dsch.toml --record``
   * - Verdict
     - ``SIGNOFF OPEN dsch (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``; the one open item is ``clock_power_mw`` 5.4484 mW (at most 4.7), on the pending list
   * - Own checks
     - passed: scan shift (22 chains, 10,196 flops on the final netlist),
       SLVT share (6.52 %), four-state simulation, floorplan (13,641
       checks), in release-9 and in release-10
   * - ``signoff run --release``
     - not run, because the clock power goal is open
   * - Lock
     - not applicable in the clone, whose parent holds no limits

Release 1.2 beside release 1.1
------------------------------

Power is sign-off's, at TT on the sustained workload. Clock cells are
counted by ``make clock-power`` on each run's sign-off power table,
insertion and skew by ``make clock-report`` on the extracted final
database.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (release-9)
     - Release 1.1 (release-7)
   * - Power
     - 53.37 mW (goal 54.0: met)
     - 55.60 mW
   * - of it memories, clock, flops, logic, leakage
     - 40.23, 5.45, 3.86, 3.83, 1.09 mW
     - 40.2, 6.31, 5.20, 3.86, 1.10 mW
   * - Clock power
     - 5.45 mW (goal 4.7: open)
     - 6.31 mW
   * - Tree builder's buffers
     - 1,793 cells, 3.632 mW
     - 1,101 cells, 3.584 mW
   * - Leaf balance buffers
     - 2,464 cells, 0.712 mW
     - 2,641 cells, 1.690 mW
   * - Tree builder's delay buffers
     - 55 cells, 0.519 mW
     - 65 cells, 0.543 mW
   * - Leaf split buffers
     - 1,195 cells, 0.320 mW
     - 1,194 cells, 0.320 mW
   * - Clock gates
     - 361 cells, 0.140 mW
     - 133 cells, 0.057 mW
   * - Tree builder's dummy loads
     - 724 cells, 0.125 mW
     - 476 cells, 0.114 mW
   * - Free flops of ``clk_sch``
     - 2,108 of 9,648
     - 3,393 of 9,648
   * - ``clk_sch`` insertion at SS
     - 392.8 to 497.3 ps (mean 438.0)
     - 363.3 to 440.8 ps (mean 411.7)
   * - ``clk_sch`` skew at SS, TT
     - 104.5 ps, 66.1 ps
     - 77.5 ps, 59.2 ps
   * - ``clk_sch`` setup at SS
     - +8.0 ps (92 cells swapped to SLVT by the ECO)
     - +5.8 ps (459 cells swapped)
   * - Hold at FF
     - +5.8 ps
     - +5.1 ps
   * - SLVT share
     - 6.52 % of 86,522 cells
     - 7.80 % of 86,390 cells

Margins and weak points of release 1.2
--------------------------------------

Setup of ``clk_sch`` at SS passes by 8.0 ps, the ECO's margin, after a
swap of 92 cells. The routed extraction read -27.4 ps before it, close to
the global-route estimate (-27.1 ps) now that the estimate takes the
platform's M2 and M3 capacitance (``runs/gap-8.rst``). The worst path runs
from ``u_size_pred.stage3_data[94]`` to ``u_queue.conflict_sum[2]``. Hold at
FF passes by 5.8 ps, on the input ``cmd_ready``. The worst data slew at SS
is 317.1 ps against 320, 3 ps from the limit (release 1.1: 310.8 ps).
After the tree, hold stood at -20.3 ps with placement parasitics: the
tree stage's hold repair ended its four passes at -13.1 ps, and the hold
guard runs another round only when it took a cell out. The global-route
repair (-6.1 ps) and the ECO's 43 hold cells closed it.

The clock tree is later and wider than release 1.1's: ``clk_sch`` skew is
104.5 ps at SS against 77.5. Port skew stays in its budget (28.4 ps
against 55.6 for ``clk_sch``, 37.9 against 62.5 for ``clk_dp``), and the
views carry the new insertion.

What limits the clock goal
--------------------------

The three attempts (more registers gated in synthesis, balance by
branch, the gates' branches delayed behind the gates) took clock power
from 6.31 to 5.45 mW and flop power from 5.20 to 3.86 mW. What is left on
the free branch of ``clk_sch`` is the trunk that clocks every unit
(1.94 mW) and 2,108 flops, of which 2,075 change in under 10% of cycles.
They are the candidate's registers and the arbiter's headroom, which the
RTL loads in every cycle with no enable, and registers whose every bit has
an enable of its own (the header cache's 256 victim bits, the queue's
per-entry flags), whose gated groups would hold one flop each, under the
floor of three. Neither synthesis nor the tree can gate them as the RTL
stands. Gating them needs RTL changes (enables on the candidate and the
headroom, enables shared among bits), each with its review, models, bench
and mutants; none was made (``runs/release-9.rst``).

Run release-10's split (``runs/release-10.rst``) gives the estimate that
release-9's record did not make. Of the free branch's 4.39 mW, 2.16 mW are
leaf buffers whose sinks are only free flops: 1.05 mW clock the
candidate's registers, 0.36 mW the queue's flags, 0.23 mW the victim bits
and 0.19 mW the headroom. Enables on the candidate's registers, clocked in
a share r of cycles, would save about 1.05 mW times (1 - r): 0.86 mW at
the header pipeline's 18%, which alone would bring clock power to about
4.59 mW. That is an upper bound: it leaves out the delay chains that the
tree builder put in front of new short gated branches in attempt att-1,
the enable's rate is not known without the RTL change, and the candidate
lies on the pick's loop, whose setup margin is 8 ps.

Changes after the layout's commit
---------------------------------

* 3997149: ``signoff/pending`` without the met ``power_mw`` row, and the
  ``clock_power_mw`` row with release-9's figure.
* 18fc6b9: the route repair's move rounds hold a moved cell's old place
  with a stand-in (``runs/scratch-9.rst``). Release-9's router ended with
  no marker, so it ran no repair round, and the change touches no step
  that the run took. Release-10, a clean checkout of commit 145a77b,
  reran the route stage, since its inputs' content changed, and gave the
  same layout: the same markers in each router iteration, no repair
  round, and the same figures. The move rounds have still not run in a
  release.
* 145a77b and after: records and documents (``runs/release-10.rst``, CI
  records), and the free leaf buffers' table in ``scripts/clock_power.py``,
  which ``make clock-power`` prints and no layout step reads.
* Records and documents: ``runs/release-9.rst``, ``runs/scratch-9.rst``,
  README, this document, ``doc/integration.rst``, ``runs/signoff.csv``,
  ``runs/runs.csv``, and the reason of the ``clock_power_mw`` row in
  ``signoff/pending``, reworded after the second sign-off run to name the
  two kinds of free flops (that run read 3997149's wording).

What chip integration takes
---------------------------

``make views`` in a clean checkout rebuilds the views from the final
database, as release-9 did: the LEF abstract, Liberty and SPEF at SS, TT
and FF (each corner written in an OpenROAD session of its own, without
the SDC's driving cells), the SDC of each mode, the routed netlist with
scan, and the routed database and GDS in ``build/pnr``; the views check
passed. ``doc/integration.rst`` gives release-9's insertion and skew,
which are later and wider than release 1.1's, and its IR drop.

Rebuilding releases 1.2 and 1.1
-------------------------------

You rebuild release 1.2 by ``make signoff`` in a clean checkout of commit
145a77b, with the locked limit files in place, as release-10 did: it
repeated release-9's figures and gave ``SIGNOFF OPEN`` in one invocation.
A checkout of a later commit on the same flow should give the same.

You rebuild release 1.1 by ``make signoff`` in a clean checkout of commit
b8dd7fb, its landing commit, with the locked limit files in place. The
commits from a064851 on change the flow, so a later checkout builds
another layout. A ``make signoff`` of a clean checkout of b8dd7fb with the
lock beside it repeated release-7 to the last figure (``SIGNOFF PASS``, 28
passed with the lock, setup +5.761 ps at SS, hold +5.092 ps at FF,
55.603 mW, 2 h 34 min, ``runs/signoff.csv`` unchanged); its log is not
in ``runs/``.

Release 1.1
===========

Release 1.1 hands the routed block to chip integration **signed off**: the
sign-off command ended run release-7 with ``SIGNOFF PASS``, and the own
checks passed.

The release
-----------

.. list-table::
   :widths: 30 70

   * - Release commit
     - the commit on branch ``main`` that adds this section; the RTL,
       flow and constraints that built the layout are those of commit
       9ea7c7a, and the commits after it change no input of the layout
       (listed below)
   * - RTL
     - commit 9ea7c7a, ``QUEUE_DEPTH`` 96, 22 scan chains: the pick's
       release register
   * - Run
     - release-7: ``make signoff`` in a clean clone of commit 9ea7c7a,
       with no ``build/`` at the start, in one invocation with no step by
       hand, from 03:01 to 05:39 on 2026-12-26 (2 h 38 min), on this
       machine (15 cores, 47 GB); its only failed item was the pending
       row of the setup miss it closed. After commit 373df63 removed the
       row, ``make signoff`` ran again in the same clone (05:40 to 05:59);
       make rebuilt nothing of the layout. Record: ``runs/release-7.rst``
   * - Sign-off tool
     - ``signoff`` 1.6d, ``signoff run signoff/dsch.toml --record``
   * - Verdict
     - ``SIGNOFF PASS dsch: 27 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults, record``
   * - Own checks
     - passed: scan shift (22 chains, 10,196 flops on the final netlist),
       SLVT share (7.80 %), four-state simulation, floorplan (13,641
       checks)
   * - ``signoff run --release``
     - ``SIGNOFF PASS dsch: 28 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults``, with the release bars and the
       recorded figures compared (``signoff run signoff/dsch.toml
       --release`` in the same clone at commit 373df63, 05:59 to 06:14)
   * - Lock
     - not applicable in the clone, whose parent holds no limits;
       ``signoff lock`` in the working checkout: 0 of 1 locked files
       missing or changed

Margins and weak points
-----------------------

Setup of ``clk_sch`` at SS passes by 5.8 ps after the ECO's Vt swap of 459
cells. The global-route estimate read -2.7 ps and the routed extraction
-47.1 ps before the swap, so a change of placement or tree can lose the
margin. The worst path runs from the loop register ``recent`` through the
candidate stage's drop of the picked entry, the review's finding P1
(``doc/design_review.rst``). Hold at FF passes by 5.1 ps, the ECO's hold
margin. The clock-pin slew (40.5 ps against 60), port skew (22.8 ps
against 55.6) and IR drop (1.83 % against 2.5) keep wider margins.

Changes after the layout's commit
---------------------------------

* 0f12090: the Rumur models carry the release register.
* f7f0e96: the bench's aged run sweeps every master's aged miss over the
  queue positions; sign-off's bench and mutants in the second run used it.
* Review of the release register in ``doc/design_review.rst``.
* 373df63: ``signoff/pending`` removed.
* Records and documents: ``runs/release-7.rst``, README,
  ``doc/integration.rst``, ``runs/signoff.csv``, ``runs/runs.csv``.

What chip integration takes
---------------------------

``make views`` in a clean checkout rebuilds the views from the final
database, as release-7 did: the LEF abstract, Liberty and SPEF at SS, TT
and FF (each corner written in an OpenROAD session of its own, without
the SDC's driving cells), the SDC of each mode, the routed netlist with
scan, and the routed database and GDS in ``build/pnr``; the views check
passed. ``doc/integration.rst`` gives the ports, clocks (with release-7's
insertion and skew), resets, budgets, scan chains, supply, feed model, IR
drop and power.

Release 1.0
===========


Release 1.0 hands the routed block to chip integration with its one
sign-off miss listed. It is **not signed off**: the sign-off command ended
run release-6 with ``SIGNOFF FAIL``.

The release
-----------

.. list-table::
   :widths: 30 70

   * - Release commit
     - the commit on branch ``main`` that adds this document; the flow,
       constraints, RTL and sign-off configuration that built and judged
       the layout are those of commit c4bee48, and the commits after it
       are listed below
   * - RTL
     - frozen at commit 22bd719, ``QUEUE_DEPTH`` 96, 22 scan chains
   * - Run
     - release-6: ``make signoff`` in a clean clone of commit c4bee48,
       with no ``build/`` at the start, in one invocation with no step by
       hand, from 2026-12-25 21:40 to 2026-12-26 01:44 (4 h 03 min), on
       this machine (15 cores, 47 GB); ``make clock-report`` ran after it
       in the same clone. Record: ``runs/release-6.rst``
   * - Sign-off tool
     - ``signoff`` 1.6d, ``signoff run signoff/dsch.toml --record``
   * - Verdict
     - ``SIGNOFF FAIL dsch (not signed off): 21 passed; failed: routing,
       drc, lvs, slack, clocks, electrical``
   * - Own checks
     - passed: scan shift (22 chains, 10,234 flops on the final netlist),
       SLVT share (16.66 %), four-state simulation, floorplan (13,679
       checks)
   * - ``signoff run --release``
     - not run, because not every check passes

What the verdict holds
----------------------

The layout misses one item, setup of ``clk_sch`` at SS. The other failed
items of the run are its configuration's: commit c4bee48's
``signoff/pending`` still held rows from an earlier layout (routing rules
and shorts, DRC rules and GDS wires, LVS shorts and GDS wires, hold, slew,
clock slew) under which nothing failed in release-6, and sign-off asks for
each such row to be removed. Within those checks every item of the layout
passed: routing (0 rule markers, 0 shorts, 0 opens), DRC (258 rules),
LVS, hold, slew, capacitance and clock-pin slew. The rows are removed in
this release, and ``signoff/pending`` holds the setup row alone. The
README's table gives every target against release-6's figures.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Item
     - Figure (release-6)
     - Cause
   * - ``clk_sch`` setup at SS
     - -75.0 ps at 587 of 21,102 endpoints, TNS -15.2 ns; met at TT
       (+170.7 ps) and FF (+234.3 ps)
     - every failing path starts at ``u_arbiter.pick_index`` and ends in
       a queue wait count (511) or the candidate's position and burst
       registers (76); the worst data path, about 30 cells all SLVT,
       misses by 21.3 ps with ideal clocks, and its capture clock arrives
       56 ps before its launch clock (``runs/release-6/worst-path.txt``).
       The RTL change at the pick has not been made.

Changes after the run's commit
------------------------------

None of these changes an input of a stage that release-6 used to a
different effect on its layout; each is for the next run:

* 2f26984: the GDS step splits DEF wires of three or more points into
  their segments (release-6's DEF had none).
* 98ece4a: the ECO stage swaps the drivers of nets over the slew limit to
  SLVT (release-6 had no such net).
* a887baa: the route repair and the ECO's router take up DRT-1231, and the
  route repair's last two rounds move the cell nearest a marker
  (release-6's router ended with no marker).
* Records and documents: ``runs/eco-5.rst``, ``runs/scratch-6.rst``,
  ``runs/release-6.rst``, README, ``doc/integration.rst``,
  ``signoff/pending``, ``runs/signoff.csv``.

What chip integration takes
---------------------------

``make views`` in a clean checkout rebuilds the views from the final
database, as release-6 did: the LEF abstract, Liberty and SPEF at SS, TT
and FF (each corner written in an OpenROAD session of its own, without
the SDC's driving cells), the SDC of each mode, the routed netlist with
scan, and the routed database and GDS in ``build/pnr``; the views check
passed. ``doc/integration.rst`` gives the ports, clocks (with release-6's
insertion and skew), resets, budgets, scan chains, supply, feed model, IR
drop and power. The views carry this release's timing, so they carry its
setup miss at SS too.
