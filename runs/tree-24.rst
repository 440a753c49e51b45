Tree-24: the master spare's tree stage, its loop and its clock balance
======================================================================

These runs took the layout of the master spare from run release-23's tree
stage (-163.4 ps of setup at SS, 117,808 cells at 71.2%) to a tree stage
at -50.4 ps of setup and +5.9 ps of hold at SS, 111,856 cells at 69.3% (trial c5). They ran on this machine (15 cores, 47 GB), each OpenROAD
stage at four threads and global placement at eight, as the flow pins
them, in clones of the named commits with the lock folder beside them.
Trials of the tree stage ran as copies of ``flow/cts.tcl`` with the
changes that the table names, on the placement of the named run, outside
the build; probes wrote the tree database before the setup repair. Global
routing ran as the first part of ``flow/route.tcl`` (up to the timing
report at global route, without its repair), with an overflow over the
stage's limit reported and not stopped on. Detailed routing, the ECO and
sign-off did not run.

Placements
----------

==========  =======  ==========  ===============  ==================  ==========
run         commit   synthesis   worst at synth.  placement           hold
==========  =======  ==========  ===============  ==================  ==========
base        2190dd1  90,208      214.6 ps         106,105, 64.8%      +10.4 ps
B           8322ab8  90,165      232.5 ps         103,321, 63.8%      +10.5 ps
C           e71d6c8  90,351      217.6 ps         102,390, 63.7%      +8.0 ps
==========  =======  ==========  ===============  ==================  ==========

Synthesis counts cells without the macros; its worst slack is at SS with
ideal clocks and no wires. Every placement met setup (0.0 ps, no failing
endpoint). Run base is release-23's commit, rebuilt here with the same
results as release-23 up to placement. B adds ``pick_subset`` and the
rotation copies; C adds the last-burst copies and the carry-selected charge
(the commits' messages give the causes).

Tree-stage trials
-----------------

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 10 12 28

   * - trial
     - placement
     - tree recipe
     - buffers
     - before repair
     - end of the stage
   * - probe
     - base
     - release-23's (chains in front of gates taken out, branches balanced behind the gates)
     - 3,353
     - -247.0 ps
     - not run here (release-23: -163.4 ps)
   * - v0
     - B
     - release-23's
     - 3,459
     - -230.3 ps
     - not run
   * - v1, f1
     - B
     - chains kept, branches balanced
     - 1,597
     - -183.4 ps
     - stopped in the first repair
   * - v2, f2
     - B
     - chains kept, no balance
     - 0
     - -133.8 ps
     - -102.2 ps, hold +5.6 ps, 112,052 cells, 69.0%
   * - c2
     - C
     - as f2
     - 0
     - -130.0 ps
     - stopped in the first repair
   * - c3
     - C
     - chains kept, loop registers balanced (see below)
     - 949
     - -134.2 ps
     - -62.3 ps, hold +4.5 ps, 112,424 cells, 69.5%
   * - c4
     - C
     - chains kept, loop registers balanced to 12 ps
     - 627
     - -114.2 ps
     - -59.4 ps, hold +5.9 ps, 111,885 cells, 69.3%
   * - c5
     - C
     - as c4, late clock gates delayed first (commit db5f36c)
     - 595
     - -84.5 ps
     - -50.4 ps, hold +5.9 ps, 111,856 cells, 69.3%

"Buffers" counts the buffers that the flow's own balance added after the
tree builder; "before repair" is the worst setup slack at SS with placement
parasitics after the tree was legalized, before the stage's setup repair.

Why release-23's tree stage lost 250 ps
---------------------------------------

* Displacement. The balance of release-23 took out the tree builder's
  delay chains in front of the clock gates and delayed 612 gates' branches
  behind the gates, one buffer a round for up to eight rounds: 3,353
  buffers on base's placement at 64.8%. Legalizing them moved 32,152 cells,
  9,174 of them by more than 5 um and 1,107 by more than 20 um (up to
  97.4 um, with the reach of 2,000 sites). The path from
  ``u_size_pred.alloc_valid`` into ``u_queue.alloc_index`` met with
  129.1 ps at placement and stood at -247.0 ps after the tree with its
  clock arrivals in its favour (411.3 ps launch, 428.3 ps capture): a
  ``NAND2x1`` that legalization had moved 11.6 um drove 23.7 fF at 301.7 ps
  of slew. With the chains kept and no balance (v2), 3,385 cells moved by
  more than 5 um.
* Clock gates clocked early. With the chains taken out, the gates sat at
  220 to 270 ps against registers at 400 to 460 ps, and 209 enable paths
  failed, 89 of them by more than 100 ps (the reset synchronizer's output
  into every gate, ``bank_ready``, ``pick_slot``, ``skid_valid``). With the
  chains kept, 36 failed before repair (v2).
* The loop's clock arrivals. In f2 the loop's registers arrived between
  420 and 501 ps: ``pick_master`` launched ``headroom`` at 486.9 ps
  against a capture at 420.1 ps (-102.2 ps), and ``cand_valid`` at 495 ps
  fed ``cand_spare_position`` at 443.7 ps and ``pick_position`` at
  429.8 ps. About 50 to 70 ps of each loop path was skew.
* The spare's last-burst read (run base, v2): from ``pick_master`` through
  the select of the spare's position, a 28.5 fF wire from the queue's
  last-burst flops to the arbiter (a ``BUFx24`` and a 97.5 ps ``OR3``), the
  select of the offered slot's length and the ripple of the 14-bit charge,
  about 1,050 ps of data. Commit e71d6c8 moves the read onto copies
  registered with the class bits and selects the charge's upper bits by
  the carry of its low four bits; in c3 the path into ``headroom`` stood
  at -36.9 ps with its arrivals equal (477.7 and 484.2 ps).

The loop balance
----------------

The tree stage now keeps the tree builder's chains in front of the gates,
drops the balance behind the gates, and brings the registers of the
arbiter and the candidate stage (2,268 flops) to the 98th percentile of
their arrivals, 473.5 ps on C's tree: each round, each clock net whose
latest loop register is more than 12 ps early gets one buffer in front of
its loop registers. Trial c3 ran with a unit error in that test (the
arrivals, in ps, were scaled by 10^12), so every net below the target got
a buffer each round, 949 in all; c4 corrects it (627 buffers).

The spares' clock gates stayed early in c3: their enables, from
``cand_valid`` at 478.6 ps, reached gates clocked at 329 to 367 ps, and
failed by up to 51.1 ps. The gate balance of c3 and c4 ran after the loop
balance, which had already brought the gates' registers to the target, so
it delayed no gate. c5 delays the gates first.

With the gates delayed first (c5), 33 buffers went in front of gates in
four rounds and 562 loop buffers followed; no enable path is among the
worst endpoints after the stage. On C's tree both c4 and c5 had
``clk_sch`` at 368.2 to 501.5 ps (skew 133.3 ps) before repair and a
worst clock-pin slew of 69.6 ps at SS at ``u_pl1.u_macro/rclk``, with 121
of 10,845 clock pins over the tree's target of 40 ps (sign-off's limit is
60 ps at TT).

Worst endpoints of c5 after the stage (placement parasitics, SS), from
the tree database that the stage wrote:

::

  group                          failing  worst ps  launch ps  capture ps  start
  u_arbiter.eligible                 15    -50.4     471.9      455.2     pick_master[15]
  u_arbiter.headroom                178    -48.2     471.9      462.4     pick_master[15]
  u_candidate.cand_spare_position    68    -43.8     459.9      458.2     cand_valid[44]
  u_arbiter.pick_position            24    -41.7     468.3      469.7     cand_valid[3]
  u_candidate.cand_position          84    -40.0     471.4      460.1     pick_slot[44]
  u_candidate.cand_last_burst       138    -38.7     469.6      457.5     pick_position[5]
  u_queue.conflict_sum               17    -38.1     431.8      379.7     stage3_data[95]
  u_candidate.cand_spare_valid       11    -36.6     459.4      458.8     cand_valid[20]

.. image:: tree-24/tree.png

The picture shows c5's tree database: queue registers in red, candidate
registers in green, arbiter registers in orange and issue registers in
purple.

Worst endpoints of c3 after the stage (placement parasitics, SS):

::

  group                          failing  worst ps  launch ps  capture ps  start
  u_candidate.cand_spare_position    68    -62.3     478.6      478.2     cand_valid[39]
  u_arbiter.pick_position            24    -59.8     478.6      477.2     cand_valid[39]
  u_candidate.cand_spare_valid       10    -56.2     478.6      484.6     cand_valid[39]
  clock gate enables (spares)         -    -51.1     478.6      338.7     cand_valid[39]
  u_arbiter.headroom                149    -36.9     477.7      484.2     pick_master[10]
  u_candidate.cand_last_burst       105    -32.7     486.9      486.6     pick_position[5]
  u_candidate.cand_position          63    -31.6     487.2      477.5     pick_position[20]

Global routing of c3
--------------------

Global routing of c3's tree database (112,424 cells at 69.5%), with the
route stage's layers, derating and 30 extra iterations, left 4,321
overflows, far over the stage's limit of 20, and 1,736,863 um of wire.
Timing on those routes read -668.2 ps of setup and -355.8 ps of hold at
SS before any repair. The overflow lies on the horizontal layers, in the
east half of the core (x 100 to 150 um), where the queue, the candidate
stage and the arbiter sit:

::

  Layer   Resource   Demand    Usage    Overflow
  M2       478,088   338,922   70.89%     1,241
  M3       864,510   567,141   65.60%         6
  M4       579,166   423,496   73.12%     1,274
  M5       896,727   469,961   52.41%        17
  M6       680,416   412,035   60.56%     1,776
  M7       687,847   214,694   31.21%         7

  congested cells by x band: 0-50 um 0, 50-100 um 523, 100-150 um 3,036,
  150-200 um 4 (3,559 horizontal, 4 vertical)

c4 and c5 (69.3%) were not routed. The outline fixed at freeze does not
route this netlist as it stands: the repair's cost in cells and wires
must come down further before the layout can close on it.

What follows
------------

* The loop still misses by 40 to 50 ps with its arrivals equal. Into
  ``eligible`` and ``headroom`` the path runs from ``pick_master`` through
  the 16-way select of the spare's position, the 32-way read of the
  last-burst copies and the charge. Into the spare it runs from
  ``cand_valid`` through C3's ranking, the select of the offered position
  and its compare with 32 positions. Design review F10 names the next RTL
  change for the spare (each slot's own compare beside the ranking); for
  the charge, the picked master's spare position can be selected at the
  candidate stage from registers placed beside the read.
* The candidate slots' paths from ``pick_slot`` and ``pick_position`` (the
  drop of the picked entry) stand at about -40 ps.
* The chains kept in front of the clock gates run on the free clock; the
  clock power of this tree stage is not measured.
* Utilization after the tree is 69.3% on the outline fixed at freeze,
  against 71.2% in release-23 and 72.3% in release-22, and c3's global
  routing overflowed by far more than release-22's (4,321 against 76).
  The congestion sits in the east half on the horizontal layers; the
  next runs must read its nets (the spare's selection over the offered
  slot's 96 class bits of each master, the rotation copies' fanout and the
  loop balance's clock nets are the first to count) and cut the repair's
  wiring, since the outline stays.
