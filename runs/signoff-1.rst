First full sign-off run
=======================

``signoff run signoff/dsch.toml`` ran in full (run full-1, 21 minutes at
``-j 6``) on the layout of route-2, in both modes (``func`` and ``shift``) at
SS, TT and FF. The supply was fed at the bump points of
``signoff/dsch.power.toml``. It passed 24 checks and failed five::

    SIGNOFF FAIL dsch (not signed off): 24 passed; failed: ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check failed only because ``runs/signoff.csv`` did not exist
yet. Run full-2 was made with ``--record`` to write it. Every other miss is
a row of ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Figure
     - Cause
   * - slack
     - setup/func/SS
     - -226.8 ps, 1,294 of 21,102 endpoints, 146.2 ns in all
     - extracted resistance of long fanout nets, unseen by the repair stages
   * - slack
     - hold at TT and FF, both modes
     - -8.3 ps (3 endpoints) and -12.1 ps (13 endpoints)
     - scan-in paths into queue entries, repaired to 10 ps at global route
   * - electrical
     - slew, every corner and mode
     - 351 pins at SS, worst 579 ps against 320 ps
     - the same nets as the setup misses
   * - electrical
     - capacitance, every corner and mode
     - one pin, 46.75 fF against 46.08 fF at SS
     - extracted wire capacitance
   * - electrical
     - port_buffers
     - 11 ports meet logic directly
     - no stage buffers the ports
   * - clocks
     - slew at TT, both modes
     - 114.8 ps against 60 ps at 206 of 10,234 pins
     - tree built to 60 ps at SS with the clock wire estimated on M5
   * - ir
     - drop/VDD, drop/VSS
     - 3.14% (22.0 mV) at ``u_pl1``, 4.32% (30.3 mV) at ``u_pl0``
     - east payload macros 18 um beyond the last bump column

The worst setup path, from ``runs/full-1/setup_func_SS.rpt``, goes from
``u_arbiter.pick_valid`` through a BUFx24 whose 79 fF net adds 152 ps of
wire delay to the wait count of queue entry 92. The worst hold path
(``runs/full-1/hold_func_FF.rpt``) goes from ``u_issue.read_index[1]`` to the
scan input of ``u_queue.g_entry[19].valid``.

DRC found no marker in a rule that stock blocks keep, on 59 of the die's
294 windows. The 74,761 markers in the 15 rules that stock blocks break
too are counted in ``runs/full-1/drc_markers.txt`` and are not judged. LVS
traced the GDS's metal and vias to every pin. The three memories have no
layout in the kit and are black boxes, taken as their LEF pins.

Power on the workload was 53.9 mW at TT. The own checks (``make
own-checks``) passed on the same database: 22 chains and 10,234 flops
shifted on the routed netlist, the four-state RTL simulation, an SLVT share
of 8.60% and 13,679 floorplan checks.

The files in ``runs/full-1/`` are excerpts of the run's reports, copied
from ``build/signoff/full-1`` (worst paths per mode, verdict lines, DRC marker
counts by rule) and from the routing log (congestion).

Run full-2 repeated the whole run with ``--record`` and the pending list in
place. It wrote the 18 recorded figures to ``runs/signoff.csv`` and ended::

    SIGNOFF OPEN dsch (not signed off): 24 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
