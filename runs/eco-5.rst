Run eco-5: the ECO stage that keeps the router's patches, judged by sign-off
============================================================================

Run eco-5 is the ECO stage of commit a6a5d3a (extraction in a session of
its own, ``7_eco.odb`` written before the extraction) on release-4b's
routed database, in scratch on 2026-12-25 (``runs/release-4.rst``,
``runs/release-4/eco-5.txt``). This record adds its sign-off: on
2026-12-25 from 21:40, its ``7_eco.odb`` was put in place of release-4b's
in release-4b's clone (commit 2a91c6c), and ``make signoff`` ran there
from the finish stage on: finish, GDS, views, ``signoff run
signoff/dsch.toml --record`` (signoff 1.6d) and the own checks. It is not a
run from a clean checkout: the placement and tree are release-3's, the
route is release-4's with release-4b's hand-moved cell, and the sign-off
configuration, including ``signoff/pending``, is commit 2a91c6c's.

Verdict
-------

``SIGNOFF FAIL dsch (not signed off): 23 passed; failed: ir, slack,
electrical; open: clocks`` (``runs/eco-5/verdict.txt`` holds the check
lines). Against release-4:

============================  ==========================================  ===================================
Check                         release-4                                   eco-5
============================  ==========================================  ===================================
setup ``func`` SS             -105.6 ps, 685 endpoints, TNS -20.9 ns      -106.1 ps, 686 endpoints, TNS -21.0 ns
hold (worst, FF)              -4.3 ps, 9 endpoints                        +5.1 ps (TT +9.5, SS +14.6): **pass**
slew SS                       9 pins, worst 343.4 ps                      the same 9 pins, 343.4 ps
clock slew TT                 81.7 ps at 1 pin                            81.7 ps at the same pin
routing                       51,505 rule markers, 1 short                **pass**: 0 rule markers, 0 shorts, 0 opens
DRC                           5 rule classes, 10 M2 wires not in the GDS  **pass**: 258 rules ran, no marker; no wire missing
LVS                           the short, the 10 M2 wires                  **pass**: 0 shorts, 0 of 91,813 nets open
IR drop                       1.34 % VDD, 1.83 % VSS                      the same
power (workload, TT)          56.3 mW                                     56.3 mW
own checks                    pass                                        pass: scan 22 chains and 10,234 flops, SLVT 18.26 % of 91,061 cells, floorplan 13,679 checks
============================  ==========================================  ===================================

The three checks marked failed for IR and electrical, and one of the
slack check's, are the configuration's, not the layout's: commit 2a91c6c's
``signoff/pending`` still had rows for capacitance, port buffers, hold and
IR drop, under which nothing fails now, and sign-off asks for their
removal. The layout's own misses are setup at SS, 9 slew pins at SS and
one clock pin's slew at TT.

What it shows
-------------

* The routing markers and the DRC classes of release-4 were the router's
  patches, which the old ECO stage dropped by extracting in the session
  that wrote ``7_eco.odb``: with the extraction in a session of its own,
  sign-off's routing check finds no marker and the DRC deck none.
* The 10 M2 wires missing from release-4b's GDS were not missing here
  either. Release-4b's GDS held the wire of net24793 at 80.934 38.457 um as
  one GDS path of three points ending with extension 0, where the
  database's segment before the last reaches 6 nm further: KLayout reads a
  DEF wire of three or more points as one path. Eco-5's DEF, written from a
  database whose wires were laid again by the ECO's router session, has no
  wire of more than two points, so its GDS lost nothing. Commit 2f26984
  splits such paths into their segments all the same.
* The ECO stage's own figures equal sign-off's: setup -106.1 ps against
  -106.08 ps, hold at FF +5.1 ps against +5.106 ps.

Open after it
-------------

Setup is the one large miss (``signoff/pending``): the arbiter's pick into
the queue's wait counts on a clock leaf that also clocks a memory. The
tree-stage balance of commit a4965f3, which addresses it, is in the flow
of the clean-checkout run started the same evening and was not part of
this layout. The 9 slew pins and the clock pin at TT have not been read.
