Enables-1: the register enables of release 1.3, judged at the tree stage
=======================================================================

Release 1.2 stood at 5.45 mW of clock power against the goal of 4.7 mW,
and ``runs/release-10.rst`` found 2.16 mW of it in the leaf buffers of
free flops that the RTL loaded in every cycle. Commit ee9c569 gives those
registers load enables (plan, section Register enables), so that synthesis
gates 304 more groups. These trials took the new netlist through the tree
stage, one change of the flow at a time, and judged each tree by the
free-branch estimate of ``runs/cts-8.rst`` (``make tree-estimate``: the
power at TT, with placement parasitics, of the buffers and clock gates on
the free branch of ``clk_sch``). On release-10's own tree the estimate
reads 4.575 mW, of which 0.268 mW are its 359 clock gates. The estimate
takes the default activity at the gates' enables, so it rates a gate's
power above sign-off's (0.39 uW per gate in release-10 against 0.75 uW
here). None of the trials was routed.

Netlist
-------

Synthesis of ee9c569 (``make synth``, 23:40 on 2026-12-26): 74,126 cells
against release 1.2's 70,545, 10,324 flops (128 more: ``dirty`` and
``multi_group`` of the 64 slots) and 665 clock gates against 361. The enable
groups came out as planned: 96 class groups, 64 slots, 16 headroom groups,
96 queue flag groups and 32 victim groups. Global placement took 1,223 s at
8 threads against about 720 s for release 1.2's netlist.

Trials
------

=====  ==============================================  ============  ============  =====  ===========  =======  ======  ========
Trial  Change of the flow                              After tree    After repair  Skew   Insertion    Balance  Cells   Free, mW
=====  ==============================================  ============  ============  =====  ===========  =======  ======  ========
A      none (release 1.2's flow)                       -187.0/-96.1  -2.2/+0.8     83.2   457.6-540.8  n/a      94,969  4.512
B      fanout repair without BUFx2, fixed balance      -124.4/-87.7  +2.4/+1.2     84.3   430.9-515.3  1,568    91,800  4.406
       targets, no dummy loads, 15 um clusters,
       hold repair pass by pass
C      B, and chains out wherever only gates lie       -205.4/-133.7 -28.2/+3.4    152.1  371.3-523.4  3,104    94,001  3.815
       below
D      C, and chain in front of the free registers     stopped
       trimmed by its earliest register
E      C, and that chain trimmed by its median         -175.0/-90.3  +1.6/+2.2     107.7  368.5-476.2  3,103    93,510  3.835
       register
=====  ==============================================  ============  ============  =====  ===========  =======  ======  ========

Setup and hold are the worst slack at SS and FF in ps, from the tree
stage's log, after the tree and after its repair. Skew and insertion are
those of the ``clk_sch`` register pins at SS with placement parasitics.
Balance counts the balance buffers. Free is the free-branch estimate.

Trial A. The new netlist alone, on release 1.2's flow, cut the free flops
of ``clk_sch`` from 2,108 to 332 but left the estimate at 4.512 mW: the
free leaf buffers went, and 304 more clock gates and the tree builder's
delay chains in front of the gate tree took their place (0.79 mW of delay
buffers on the free clock). The worst slack after the tree, -187.0 ps, was
the enable of the class gates' reset path (``_133724_/ENA``, from the reset
synchronizer through 17 buffers), which the repair fixed at once.

Trial B takes the findings of the closure reading (see below): the fanout
repair chains its weakest buffer, so BUFx2 is barred from it (2,030 fanout
buffers against 2,530); the balance targets are fixed in the first round,
since they rose by 13 ps over release-10's ten rounds; the tree builder's
dummy loads are left off; and the hold repair runs pass by pass, because
one call makes a single pass. The hold repair then reached its margin:

::

    hold guard: pass 1, 6209 cells added, worst hold -14.2 ps
    hold guard: pass 2, 100 cells added, worst hold 10.0 ps

Trial C. In B, the tree builder's delay chains still drew 0.81 mW on the
free clock, in the upper levels of the tree that serves the gates alone
(one chain of three BUFx12f heads a subtree of 279 gates). The flow took
out only chains whose loads were gates themselves; C takes out every chain
below which, through the tree's own buffers, only gates lie (218 against
140). The estimate fell to 3.815 mW, but the gated registers came out 56 ps
earlier in the median than the free ones, whose tree keeps its chain of
eleven BUFx12f: arrivals at SS of the 332 free flops 394 to 488 ps (median
441), of the 9,444 gated flops 365 to 458 ps (median 385). Setup failed
from free to gated registers:

::

    cts:     -28.2  16 u_ingress.skid_valid$_SDFF_PN0_/QN u_ingress.cfg_weight[7]$_SDFF_PN0_/D

Trial D trimmed that chain while its earliest register stayed above the
balance target, which took out nothing, since the free registers' own tree
spans 94 ps; it was stopped at the first balance round. Trial E trims by the
median register, which took out three of the eleven buffers:

::

    cts: delaybuf_218_clk_sch taken out, 28.8 ps, median register below at 444.1 ps, target 395.6 ps
    cts: delaybuf_219_clk_sch taken out, 29.3 ps, median register below at 428.9 ps, target 394.7 ps
    cts: delaybuf_221_clk_sch taken out, 18.4 ps, median register below at 413.5 ps, target 393.8 ps

The balance then converged in eight rounds (release-10 still delayed 76
branches in its tenth), and after the repair setup was +1.6 ps at SS
(``u_arbiter.pick_position[19]`` to ``u_candidate.cand_position[260]``)
and hold +2.2 ps at FF, against -1.3 and -20.3 ps at the same stage of
release-10. The hold repair reached its margin in two passes (-20.8 ps after
the first, +10.0 ps after the second). The estimate reads 3.835 mW, 0.74 mW
below release-10's tree. ``runs/enables-1/gated.png`` draws the gated
groups of trial E (``scripts/gated_picture.py``): each new group lies
together, the class and flag groups of an entry beside its tags, and the
slot groups near the arbiter.

What the estimate says of sign-off
----------------------------------

Sign-off counts the clock power of every clock cell at the workload's
activity. In release-10 it gave 4.389 mW for the free branch of ``clk_sch``
(0.14 mW of it in 361 gates, 0.39 uW each), 0.751 mW for its gated
branches and 0.308 mW for ``clk_dp``, while the estimate of its tree read
4.307 mW for the free buffers. Scaled the same way, trial E's free buffers
(3.144 mW) come to about 3.10 mW and its 663 gates to about 0.26 mW. The
gated branches gain the candidate slots at 14% of cycles (about 0.1 mW),
and the balance buffers that now sit behind busy gates rather than in front
of all of them (0.1 to 0.2 mW). The sum, about 4.6 to 4.7 mW, is too close
to the goal of 4.7 mW to call, so the goal's row stays in
``signoff/pending`` for the release run: if the layout meets it, that run
fails on the row alone, which then comes out.

Utilization
-----------

The new netlist has 374.6 um2 more cells (9,677.4 against 9,302.8 um2),
and the outline is fixed at RTL freeze, so the utilization at the
floorplan is 53.31% against 52% within a point. CI's floorplan check
failed on it in the CI run of commit f1766c5 (17 steps passed, one failed).
The miss is listed in ``signoff/pending`` under the own key
``floorplan-utilization``, and the check reports a listed miss as open.

Closure reading
---------------

The worst path of release-9 and 10 (``u_size_pred.stage3_data[94]`` to
``u_queue.conflict_sum[2]``, +8.0 ps) was read on release-10's databases.
Its two fanout buffers (``fanout9952``, ``fanout9950``, BUFx2 with 20
loads each) were added by the placement stage's ``repair_design``
(``Found 580 fanout violations``): the repair closes a buffer every 20
loads (``max_fanout``) with the weakest buffer it may use and does not
resize it, and 1,522 of the 1,543 fanout buffers of release-10 were BUFx2.
Their slews (164 and 149 ps) lie under the 256 ps at which the slew repair
acts. On the final database, swapping the two to BUFx3 or BUFx4f gave +58.5
or +60.8 ps on that path. The four BUFx4f in series on its launch clock are
the balance's: one per round on a branch 15 ps or more early, each above
the last, while the targets rose every round. The tree stage's hold repair
stopped at -20.3 ps because ``repair_timing -hold`` counts ``-max_passes``
in endpoint visits, so with 6,376 failing endpoints one call makes one pass;
one more call on that database took hold to +6.4 ps with 275 cells.

Not done
--------

* The finer rotation term of the plan (a slot loads when the rotation moves
  its grant, not in every cycle with requests in two groups): it would cut
  the slots' loads from 13.9% to roughly 7% of cycles on the sustained
  workload, worth well under 0.1 mW by the ratio of ``runs/release-10.rst``,
  so it was left.
* Placement groups or cloned gates for spread gated groups.
* A balance that leaves alone branches whose registers lack the setup room
  for the delay.
