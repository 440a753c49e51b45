Scratch trials of 2026-12-26, afternoon: via landings, hold guard, marker repair
================================================================================

Trials run on databases of run release-8 (``runs/release-8.rst``), before
and beside run release-9, to take away the causes that stopped release-8
in the route stage and that left hold open there. None is a flow run; each
names its database. Excerpts are in ``runs/scratch-9/``.

pads-9: the M3 landings of the supply via stacks
------------------------------------------------

Release-8's last router marker was an M3 spacing between ``net8679`` and
the M3 landing of a ``VSS`` via stack from the M2 rail to the M5 strap
(landing 99.615 to 99.705 um, the wire's edge at 99.720 um: 15 nm against
the 18 nm rule). The landings are 90 nm wide. Centred on an M3 track
(``x = 0.009 + k * 0.036`` um) a landing covers the track and the tracks on
either side, and a wire on the second track keeps 18 nm. At the platform's
strap spacing (0.072 um) and offset (0.3 um) every ``VSS`` landing stood
3 nm and every ``VDD`` landing 15 nm off its track, so that the second track
on one side came 15 nm or 3 nm from the landing, in each of the 15,582
stacks (``runs/scratch-9/pads-9.txt``, script ``runs/scratch-9/pads.tcl``).
The last markers of release-3 (a short to a ``VDD`` shape on M3), release-4
(a short to a ``VDD`` via stack on M3) and release-8 lay on M3 beside such
landings.

With a strap spacing of 0.096 um and an offset of 0.297 um, every landing
of both nets is centred on its track (same check on the floorplan of a
scratch clone). Commit eb96c7b takes these settings.

guard-9: hold at a scan input behind a closed net
-------------------------------------------------

After release-8's tree the worst hold was -11.3 ps at FF, at the scan input
of ``u_queue.g_entry[77].row_hit``, and -18.8 ps at the same pin after the
global-route repair. It is fed by the output of ``u_queue.alloc_index[6]``,
which also starts setup-critical paths. The hold guard
(``flow/hold_guard.tcl``) had taken out the delay cell that the repair put
on that net and closed the net to the repair, so the scan input had no
place left for a delay cell; the repair stood at -18.791 ps for ten passes.

The guard now gives each load of a net that it closes, which misses hold
and has 100 ps of setup room, a buffer of its own before closing the net.
``hold_repair_guarded`` of commit eb96c7b on release-8's
``5_cts.odb`` (placement parasitics, ``scan_en`` free, as in the tree
stage): the first round added 325 cells, took out 2 and split 2 loads off
the closed nets (the scan input at 3.1 ps, and ``_113973_/A``); the second
added 3. Hold ended at +10.0 ps (the margin), with the scan input at
+37.4 ps through the split buffer and one HB4xp67; setup with ``scan_en``
at 0 stood at +1.9 ps, as at the end of release-8's tree stage
(``runs/scratch-9/guard-9.txt``).

rr-9: the marker repair on release-8's routed database
------------------------------------------------------

``reroute_marker_nets`` on release-8's ``6_route_unrepaired.odb`` (the
one M3 spacing marker of ``net8679``), eight router threads
(``runs/scratch-9/rr-9.txt``).

rr-9a, with ``flow/route_repair.tcl`` of commit eb96c7b from round 1: the
first round rerouted ``net8679`` alone and the marker came back at the
same box, so the repair went on to the move rounds. The first move round
moved ``u_readbus.south_data[44]`` (the flop whose D pin the net ends on)
8 sites east and legalized it with every other cell held, but the placer
put it back where it stood (99.36, 13.5 um), since the cells around it
stand close. The round's reroute of 589 nets within 4 um (18 min 23 s)
left the same marker, and the second move round again left the cell in
place; rr-9a was stopped there.

Holding the old place with a placement blockage did not keep the cell out
either (same move on release-8's ``4_place.odb``). The move round now puts
a fixed stand-in of the cell's master on its old place while the placer
legalizes, takes it out afterwards, and stops the stage if a cell still
does not move. rr-9b, from round 4 with that change: the flop moved to
(100.062, 17.01 um), and the reroute of the same 589 nets (13 min 43 s)
left no marker. The change is in the commit after the release commit
eb96c7b; run release-9 ran the repair of eb96c7b.
