Scratch trials of 2026-12-25, evening: route repair, slew swap, clock balance
============================================================================

Trials run on databases of earlier runs, beside run release-6, to fix the
route stage's last marker, the slew pins and the clock-pin slew of run
eco-5. None is a flow run; each names its database. Logs are excerpted in
``runs/scratch-6/``.

rr-1: retry after DRT-1231 within the router's session
------------------------------------------------------

``reroute_marker_nets`` with a retry after DRT-1231
(``detailed_route_retry`` of ``flow/route_repair.tcl``), started at round
2 on release-4's ``6_route_unrepaired.odb`` (the one short of
``_043459_`` to ``VDD``), four threads. Round 2 destroyed the wires of 179
nets within 2 um of the marker; the router stopped with ``[ERROR
DRT-1231] Pin u_queue.g_entry\[73\].row\[5\]$_DFF_P_/D does not have
access point``, as release-4's new-session trial had. The retry destroyed
that pin's net, ``net16940``, and ran the router again in the same
session: 0 markers, 0 antenna violations, database written
(``runs/scratch-6/rr-1.txt``). Round 2 took 64 minutes in all at four
threads (both router runs).

A first reading of this trial took a stale exit-status file of an earlier
launch for its result and concluded that the second router run had ended
the process; a variant that ran each round in a session of its own (rr-2)
was written on that reading, and was stopped in its second round once the
log above showed the retry to work. Its first round, in a new session,
also met DRT-1231 at the same pin and retried past it
(``runs/scratch-6/rr-2.txt``). The flow keeps the retry within one
session.

move-1: the move rounds, without routing
----------------------------------------

The procedures of the move rounds on the same database, without routing
(``runs/scratch-6/move-1.txt``): the cell with the marker net's pin
nearest to the marker box is ``_101865_``, the driver that release-4b
moved by hand; moved by 8 sites east and legalized with every other cell
held, it lands at 121.5 um, 0.432 um east, as by hand, and its five nets
are returned for rerouting. The pin of the DRT-1231 line parses to its net,
``net16940``. The move rounds have not routed a marker yet.

slew-1: the slew swap
---------------------

On eco-5's ``final.odb`` and ``final.spef`` (``runs/scratch-6`` holds no
copy; ``runs/eco-5/slew-swap.txt`` has the lines): the 9 pins over the
320 ps limit at SS are the sinks of ``net17718`` (20 sinks, 61 um of
half-perimeter) behind the LVT BUFx2 ``fanout17740``. Its SLVT twin left
no pin over the limit at SS, TT or FF (worst 314.4 ps). The ECO stage of
commit 98ece4a makes that swap for every violating net's driver.

cts-7: registers of mixed clock nets delayed alone (not kept)
--------------------------------------------------------------

The clock-pin slew miss of eco-5 sits on a register that hangs on an upper
net of the tree, ``clknet_1_0_0__068426_`` (a BUFx24 with 9 sinks over
170 um of half-perimeter). The trial treated every clock buffer that
drives registers beside anything else (tree buffers, clock gates, split
buffers, memories) like the memory leaves of commit a4965f3, so that the
balance delays its registers alone behind a new buffer at their centre,
and upsized the balance buffers afterwards with the tree's own upsizing
rule. It ran the clock-tree stage on release-6's placement
(``4_place.odb``, four threads), against release-6's own stage of commit
c4bee48 on the same database (``runs/scratch-6/cts-7.txt``):

============================  ======================  ======================
After the stage               release-6 (c4bee48)     cts-7
============================  ======================  ======================
leaves delayed alone, round 1 5                       153
clk_sch insertion, skew       359.2 to 486.8, 127.5   367.4 to 480.7, 113.3
clock pins over 40 ps (est.)  59                      36
setup after the tree          -93.0 ps                -84.0 ps
setup after repair            -26.4 ps, 279 endp.     -47.4 ps, 934 endp.
TNS after repair              -2.2 ns                 -16.1 ns
hold after repair             -25.1 ps                -7.9 ps
============================  ======================  ======================

The tree came out tighter, but the bounded setup repair ended 21 ps
worse, with the worst path now into ``u_candidate.cand_position[42]``:
delaying the registers of 153 mixed nets, most of them split leaves whose
parents had been delayed whole before, moved the launch of other paths
later. The change was not kept; the clock-pin slew row stays open with
its cause. A narrower rule (only registers on nets that drive other tree
buffers, not split leaves) has not been tried.

cts-8: only registers beside tree buffers delayed alone (not kept)
------------------------------------------------------------------

The same with the rule narrowed to nets whose other loads are tree
buffers of the builder or a memory, so that split leaves are delayed whole
as before (``runs/scratch-6/cts-8.txt``). Six leaves, the five memory
leaves and one upper net, were delayed by their registers alone; the
balance upsizing changed 45 buffers. After the tree: ``clk_sch`` 367.4 to
480.7 ps (skew 113.3 ps), 7 clock pins over the 40 ps target (release-6:
59), setup -92.4 ps (release-6: -93.0 ps). After repair: setup -43.5 ps at
901 endpoints, TNS -14.9 ns, hold -11.8 ps, against release-6's -26.4 ps
at 279 endpoints. The trees of cts-8 and release-6 differ in one upper
net's registers and in the 45 upsized balance buffers, which shorten the
delays of the leaves that the balance had delayed; which of the two cost
the repair 17 ps has not been separated. Not kept.
