Depth 96, first clock trees
===========================

These runs tried ``flow/cts.tcl`` on the placement of run place-d96-1, in a
scratch folder and not through ``make cts``. The stage detaches the nine
macro clock pins, builds the tree with ``clock_tree_synthesis`` (BUFx12f
root, BUFx12f, BUFx8, BUFx6f and BUFx4f in LVT, clusters of 20 within
30 um, no non-default rules), with clock wires estimated on M5 and a clock
slew limit of 60 ps, joins each macro clock pin to the nearest leaf of the
ungated ``clk_sch`` tree, reads the SDC again with ``::clock_tree_built`` set,
and repairs setup at the slow corner and hold over the slow and fast
corners. Parasitics are placement estimates.

Tree as built
-------------

The macro clock pins went to leaves between 5 and 47 um away::

    cts: u_hd0.u_macro/clk on clknet_leaf_13_clk_sch_regs, 5.0 um from its buffer
    cts: u_pl0.u_macro/wclk on clknet_leaf_170_clk_sch_regs, 46.6 um from its buffer

Right after the tree, ``clk_sch`` missed by 174.5 ps at 582 endpoints. The
worst paths end at clock-gate enables. The launching flops sit behind
their own gate, whose branch adds about 200 ps, while the capturing gate's
clock pin is reached straight from the root tree::

    365.9 ^ u_size_pred.alloc_payload[122]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    1277.4 ^ _126897_/CLK (ICGx1_ASAP7_75t_L)
    -175.2   slack (VIOLATED)

Setup repair then met every endpoint (WNS +0.07 ps after 223 resized cells
and 112 buffers). Hold repair found 4,758 endpoints, the worst at the
payload macro's data inputs (-107.5 ps at ``u_pl0.u_macro/wdata_in[14]``)
and at the ``rbi_`` port flops (-48 ps, whose gated clock arrives 37 ps after
the mean that the port budget counts from).

After both repairs, read again with ``scan_en`` held at 0 (the stage's
own summary of this run still had ``scan_en`` free and showed its 620 ps
fanout chain, so the script now sets the case again before it reports)::

    cts: clk_sch    9704 register pins, insertion 302.5 to 431.8 ps (mean 348.4), skew 129.3 ps
    cts: clk_dp      548 register pins, insertion 188.8 to 231.1 ps (mean 224.2), skew 42.3 ps
    scan0: clk_sch  WNS     -5.2 ps  TNS      -45.1 ps  failing endpoints 20
    scan0: clk_dp   WNS      0.0 ps  TNS        0.0 ps  failing endpoints 0
    scan0: hold WNS 4.7 ps
    scan0: cells 90237 (SLVT 8.7 %), cell area 11731.3 um2, utilization 58.3 %

Hold repair added about 12,900 cells, and the worst setup path is again
``u_arbiter.pick_index`` to the queue's wait counts (28 cells). The skew of
129 ps on ``clk_sch`` has not been broken down by branch yet. In the worst
path after the tree, the gated branch below one clock gate alone added
172 ps.

Gates split by cluster
----------------------

A second try split each clock gate into one gate for every 24 of its flops
(134 gates became 354) before the tree, to shorten the gated branches. It
was worse right after the tree and was stopped and taken out of the
script::

    cts: clk_sch    9704 register pins, insertion 292.7 to 418.1 ps (mean 347.0), skew 125.4 ps
    worst slack max -226.0

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement (run 1)
     - After the tree
     - Gates split
   * - ``clk_sch`` WNS (ps)
     - +1.8
     - -174.5
     - -226.0
   * - ``clk_sch`` failing endpoints
     - 0
     - 582
     - 899
   * - Hold WNS (ps)
     - -7.7 (ideal)
     - -107.5
     - -111.2

After repair, the tree without split gates gave -5.2 ps of setup WNS on
``clk_sch`` (20 endpoints), met ``clk_dp``, and +4.7 ps of hold.

Not done: ``make cts`` on the database of run place-d96-2, a leaf buffer of
its own for each macro clock pin, routing, and sign-off timing.
