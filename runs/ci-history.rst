CI runs of make ci
==================

Each run passed all its steps on a clean clone. The last column gives the
jobs that ran beside it.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Commit
     - Time
     - Beside it
   * - 0eb2087
     - 1,370 s (22.8 min)
     - another global placement
   * - b2a2061
     - 1,538 s (25.6 min)
     - the release run, four to eight threads
   * - 22db69f
     - 1,696 s (28.3 min)
     - the release run's global-routing repair, four threads
   * - 7044c0a
     - 1,644 s (27.4 min)
     - the release run's global-routing hold repair, four threads
   * - 5de66f1 (lanes)
     - 1,194 s (19.9 min), 13 steps
     - run release-2's detailed routing, eight threads
   * - 81a2a4c (lanes)
     - 1,620 s (27.0 min), 13 steps
     - two detailed-routing trials, eight and six threads
   * - acdad9b (lanes)
     - 1,506 s (25.1 min), 13 steps
     - two ``make signoff`` runs in synthesis and global placement
   * - 59e6a43 (lanes)
     - 1,184 s (19.7 min), 13 steps
     - run release-3's last detailed-routing iterations, eight threads; CI at the lowest priority
   * - a4965f3 (lanes)
     - 1,315 s (21.9 min), 13 steps
     - release-4's route repair and release-5's detailed routing, eight threads each
   * - f9b3673 (lanes)
     - 1,356 s (22.6 min), 13 steps
     - release-4b's sign-off run and two sign-off routing checks
   * - ea0a4fb (lanes)
     - 1,143 s (19.1 min), 13 steps
     - the scratch ECO run eco-5, four to eight threads
   * - 7c9b280 (lanes)
     - 1,389 s (23.2 min), 13 steps
     - release-6's detailed routing, eight threads
   * - 4180654 (lanes)
     - 1,131 s (18.9 min), 13 steps
     - nothing else; the release 1.0 commit
   * - f7f0e96 (lanes)
     - 1,197 s (20.0 min), 13 steps
     - release-7's global routing and first detailed-routing iterations, four to eight threads
   * - 5e8a890 (lanes)
     - 1,257 s (21.0 min), 13 steps
     - nothing else; release 1.1's records
   * - b8dd7fb (lanes)
     - 1,195 s (19.9 min), 13 steps
     - nothing else; release 1.1's landing commit
   * - f8db11d (lanes)
     - 1,129 s (18.8 min), 14 steps
     - release-8's synthesis, placement and clock tree, four to eight threads
   * - de7ae00 (lanes)
     - 1,244 s (20.7 min), 14 steps
     - release-8's second marker repair round, eight threads
   * - eb96c7b (lanes)
     - 1,338 s (22.3 min), 14 steps
     - release-9's global and detailed route, four to eight threads
   * - 92712bf (lanes)
     - 1,061 s (17.7 min), 14 steps
     - the route stage of a rebuild of release-9 at this commit, four to eight threads
   * - 145a77b (lanes)
     - 1,060 s (17.7 min), 14 steps, on a new machine of the same kind
     - release-10's synthesis and placement, four to eight threads
   * - 6ea8be1 (lanes)
     - 1,041 s (17.4 min), 14 steps
     - none
   * - 83b0541 (lanes)
     - 1,095 s (18.3 min), 14 steps
     - none
   * - f1766c5 (lanes)
     - 1,445 s (24.1 min), 18 steps; ci-floorplan failed (utilization 53.31% at the floorplan, runs/enables-1.rst), 17 passed
     - trial E's tree stage and the first start of release-11, four to eight threads
   * - 5cbc434 (lanes)
     - 1,364 s (22.7 min), 18 steps, at the lowest priority (``nice -n 19``)
     - release-11's synthesis, placement and clock tree, four to eight threads
   * - 083335d (lanes), the landing's own CI
     - 1,796 s (29.9 min), 18 steps; ci-function and ci-early failed on the lock check (``1 pending rows are not on the locked list: floorplan-utilization``), 16 passed
     - not known
   * - ff5b27f (lanes)
     - 1,611 s (26.9 min), 18 steps, at ``nice -n 10``; utilization 52.85% at the floorplan, lock passed
     - release-12's synthesis, placement and global placement, four to eight threads, and a review's lockstep simulation, four threads
   * - feff50a (lanes)
     - 1,528 s (25.5 min), 18 steps, at ``nice -n 10``
     - release-12's detailed routing, one to eight threads
   * - ca1400a (lanes)
     - 1,782 s (29.7 min), 18 steps, at ``nice -n 10``
     - release-13's tree stage (four threads) and trial R1's detailed routing (eight threads)
   * - d82660f (lanes)
     - 3,928 s (65.5 min), 18 steps, at ``nice -n 10``; with the candidate spares synthesis took 740 s and the flow through global placement 2,940 s, the proofs 625 s and their seen failures 626 s
     - release-20's global placement, placement and tree stage (one to eight threads)
   * - 7d90e45 (lanes)
     - 3,618 s (60.3 min), 18 steps, at ``nice -n 10``
     - release-22's global routing (one thread) and outline-1's global routing and its repair (four threads)
   * - 4772f99 (lanes)
     - 2,875 s (47.9 min), 18 steps, at ``nice -n 10``
     - release-23's tree stage (four threads)
   * - c9fdef2 (lanes)
     - 3,124 s (52.1 min), 18 steps, at ``nice -n 10``
     - the placement of a trial copy of the working tree (eight threads)
   * - 3b978cf (lanes)
     - 18 steps, one failed (its total time was not kept: the next run wrote over its log): sign-off's mutant check caught 25 of 30 (a survivor in the new charge); the other 17 passed
     - the tree-stage trials c3 and c4 of ``runs/tree-24.rst`` (four threads each)
   * - a9dfc9b (lanes)
     - 2,056 s (34.3 min), 18 steps, at ``nice -n 10``
     - the tree-stage trials c3, c4 and c5 and a global route of ``runs/tree-24.rst`` (four threads each)
   * - 94a8e89 (lanes)
     - 1,863 s (31.1 min), 18 steps, at ``nice -n 10``; synthesis 363 s, the flow through global placement 1,352 s, the proofs 468 s and their seen failures 457 s
     - release-24's global routing and release-25's tree stage (four threads each)
   * - a6aa36e (lanes)
     - 2,353 s (39.2 min), 18 steps, at ``nice -n 10``; synthesis 435 s, the flow through global placement 1,716 s, the proofs 555 s and their seen failures 650 s
     - the tree stages of release-26 and trial release-26b and the start of their route stages (four threads each)
   * - 0c3e13c (lanes)
     - 1,625 s (27.1 min), 19 steps with ``test-repairs`` (110 s), at ``nice -n 10``; synthesis 260 s, the flow through global placement 1,079 s, the proofs 411 s and their seen failures 390 s
     - the tree stage and global routing of run release-27 (four threads)
   * - c41a17d (lanes)
     - 2,801 s (46.7 min), 19 steps, at ``nice -n 10``; synthesis 492 s, the flow through global placement 1,934 s, the proofs 631 s and their seen failures 728 s, ``test-repairs`` 219 s
     - the detailed routing of run release-28b (seven threads)
   * - 5414851 (lanes)
     - 1,926 s (32.1 min), 21 steps with ``bench-weights`` (66 s) and ``test-weights`` (67 s), at ``nice -n 10``; synthesis 306 s, the flow through global placement 1,176 s, the proofs 423 s and their seen failures 853 s, ``test-repairs`` 123 s
     - global placement, placement and the tree stage of run release-29 (four to eight threads)
   * - 7e8d5dd (lanes)
     - 1,785 s (29.8 min), 21 steps, at ``nice -n 10``; synthesis 309 s, the flow through global placement 1,208 s, the proofs 428 s and their seen failures 725 s, ``test-repairs`` 94 s
     - the ECO stage's marker repair of run release-29 (eight threads)
   * - 458f55d (lanes)
     - 1,538 s (25.6 min), 21 steps; synthesis 237 s, the flow through global placement 926 s, the proofs 331 s and their seen failures 357 s, ``test-repairs`` 92 s
     - none (a scratch timing session of a few minutes)
   * - 25a0b51 (lanes)
     - 1,745 s (29.1 min), 21 steps; synthesis 286 s, the flow through global placement 1,047 s, the proofs 338 s and their seen failures 471 s, ``test-repairs`` 150 s
     - the ECO stage of run release-31 and the route stage of run release-32 (eight router threads each)


In the run of 4180654, synthesis took 244 s and the flow through global
placement (``ci-flow``) 845 s, one after the other; beside them the function
checks took 126 s, and after them the scan and SLVT checks 90 s (216 s one
after the other) beside the early sign-off run (70 s). Global placement does
not gain from more threads: on 12 threads it took 909 s with 216% of a core
used, against 867 s on the flow's 8 in run release-2, so the flow keeps 8.
