Routing trial on the placed database
====================================

The new stages ``flow/route.tcl`` and ``flow/finish.tcl`` and the GDS step
``flow/stream_gds.py`` were tried before the clock-tree stage had produced
its database. Their input was a copy of the placed database at depth 96
(77,297 cells, written at 06:10 by ``make place``). It has no clock tree, so
every timing figure of that trial (propagated clocks on an unbuffered
``clk_sch`` net of 3,530 pins) is meaningless and is left out. The
trial judges routability, router run time and the later steps.

Layer adjustment
----------------

Two global routes of the placed database were compared, with signals on M2
to M7 and clocks on M4 to M7.

.. list-table::
   :header-rows: 1

   * - Adjustment
     - M2 demand
     - M3 demand
     - M7 usage
     - Wire length
     - Overflow
   * - 0.25 on every layer (platform)
     - 339,860
     - 430,129
     - 3.7 %
     - 955 mm
     - 0
   * - 0.5, 0.4, 0.3 on M2 to M4, 0.2 above
     - 244,171
     - 360,646
     - 10.3 %
     - 980 mm
     - 0

The second setting moves 28% of the M2 demand to upper layers for 2.6% more
wire, and has no overflow after five extra iterations. It is the one that
``flow/route.tcl`` uses.

Macro pins between tracks
-------------------------

The first detailed route stopped in its first pass::

    [WARNING DRT-0418] Term u_hd2.u_macro/rd_out[0] has no pins on routing grid
    [ERROR DRT-0255] Maze Route cannot find path of net hd2_read_data\[13\] in worker of routeBox ( 15960 95760 ) ( 19950 99750 ).

All 278 warnings were on ``u_hd2`` and ``u_hd3``. The M4 tracks start at
0.012 um with a pitch of 0.048 um. The macros of the south row sit at the
core's lower edge, where their pins fall on tracks. The north row is
snapped to the row height (0.27 um) below the core's upper edge, which put
its pins 30 nm off the tracks. Before detailed routing, ``flow/route.tcl`` now
checks every macro pin against its layer's tracks, and stops
with the count. On the placed database it failed as intended::

    route: u_hd2.u_macro/rd_out[0] is 30 nm off the M4 tracks
    Error: ... 278 macro pins lie between routing tracks, so the macros must be placed on the track grid

The cause lies in ``flow/floorplan.tcl``, which is not changed here. In the scratch copy, the two macros
were moved onto the track grid (18 nm up) and the power grid was rebuilt
with ``flow/pdn.tcl``. The check then passed.

Detailed routing
----------------

Detailed routing ran with 8 threads in 25 minutes (peak 19.1 GB) and
converged:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4 to 8
     - 9
   * - Violations
     - 27,084
     - 4,984
     - 3,906
     - 68
     - 8, 4, 3, 3
     - 0

The routed trial has 827 mm of signal wire (M2 125, M3 219, M4 201, M5 124,
M6 128, M7 30 mm, none on M1, M8 or M9) and 984,185 vias. ``check_antennas``
found 0 net and 0 pin violations. The technology LEF has no
antenna rules, so this count cannot show an antenna fault. ``flow/finish.tcl``
placed 397,292 filler cells (FILLER and FILLERxp5 in LVT and SLVT, since the
placer takes the Vt of the neighbours), found every net routed, and wrote the
database, DEF, netlist and the extracted SPEF. ``flow/stream_gds.py`` streamed
the DEF with the platform's .lyt and layer map, merged the LVT and SLVT cell
layouts, and wrote a GDS of 148 cells::

    stream_gds: 20 via cells from the DEF and LEFs
    stream_gds: fakeram_256x64 has no layout in the kit and stays an empty cell
    stream_gds: 1511707 instances in dsch, 148 cells

Clock-tree database
-------------------

The clock-tree database (93,380 cells, placement estimate WNS -7.8 ps, hold
+1.4 ps) has 488 macro pins off their tracks. They are on ``u_hd2``, ``u_hd3`` and ``u_pl1``, so
``make route`` stops at the new check. The same scratch fix (the macros
moved 42, 42 and 12 nm down, grid rebuilt) let the stage go on. Its global
route had no overflow (46.5% of resources, 1,089 mm) and read::

    route: at global route
    worst slack max -154.6
    worst slack min -49.4
    tns max -61357.1

Setup repair on the global routes was still at its first iteration after 20
minutes, and the run was stopped there. Detailed routing, extraction
and the timing at both corners were not reached on this database.

Not done
--------

* Setup and hold with extracted parasitics of a database that has a clock tree were not measured.
* ``make route``, ``make finish`` and ``make gds`` have not run through
  make. Each step ran by hand on the scratch copies with the same scripts.
* The GDS of the trial was not read by the sign-off decks.
* The 150 ps that setup loses between the placement estimate and global route
  has not been diagnosed.
