Cochineal-DSCH release 1.0
==========================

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
       The RTL change at the pick described in issue 8 has not been made.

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
