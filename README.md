# Cochineal-DSCH

Cochineal-DSCH is the compression-aware DRAM scheduler of one LPDDR5X channel
of a mobile application processor. It takes requests from the controller
front end on a 128-bit valid/ready link, predicts the burst count of
compressed display and camera tiles from a two-way, 512-entry header cache,
holds up to `QUEUE_DEPTH` requests in a shared queue, and issues one burst
command per cycle to the command sequencer, preferring open-row hits and
charging each pick to its master's headroom. The controller's 272-bit
read-return bus passes through the block on its own clock with a latency of
exactly two cycles. The block is one flat level, `dsch`, on ASAP7 at 900 MHz,
with the memory release that withdrew `fakeram_256x128`: the header data sits
in four `fakeram_256x64`, the tags in one `fakeram7_256x34` and the payload in
two `fakeregfile_128x64`. There is no partition and no flat-timing step
across levels, and sign-off times the flat routed block directly. The chip
instantiates the block once per channel, four times, from the hand-off views
(`doc/integration.rst`).

![Layout of run release-9, routed](doc/layout.png)

The picture is drawn by `scripts/layout_picture.py` from the final database
of run release-9 (routed, after the ECO stage and the fill): standard cells
in light blue, the seven memories in dark grey with their pin channels
hatched in yellow, the bus column's fence in red, the pins in green and the
7.2 um M8 and M9 supply mesh in grey. `make final-picture` draws the same
from any final database.

This is **release 1.2** (`doc/release.rst`), built by run release-9, a
clean-clone `make signoff` of commit eb96c7b, and rebuilt by run
release-10, a clean-clone `make signoff` of commit 145a77b in one
invocation, which repeated every figure. Every sign-off check passes,
but its clock power goal stays open: 5.45 mW against 4.7 mW. The verdict is
therefore `SIGNOFF OPEN`, not `SIGNOFF PASS`. Release 1.1 (run release-7) is
the last release that sign-off passed in full (see Status).

## Targets and results

Figures are from run release-9 (`make signoff` from a clean clone of commit
eb96c7b, signoff 1.6d; `runs/release-9.rst`), unless the row names another
run; run release-10 (`make signoff` from a clean clone of commit 145a77b;
`runs/release-10.rst`) gave the same sign-off figures, clock report and
layout picture. Release 1.1's figures (run release-7, `runs/release-7.rst`) stand in
brackets where they differ.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `clk_sch` setup | 900 MHz (1.111 ns), setup uncertainty 33 ps; release 1.2 keeps at least +5.8 ps | passed: **+8.0 ps** at SS, none failing; +173.8 ps at TT, +249.1 ps at FF (release 1.1: +5.8 ps at SS) | release-9 |
| `clk_dp` setup | 800 MHz (1.25 ns), setup uncertainty 38 ps | passed in every mode and corner | release-9 |
| Hold, 8 ps uncertainty | not negative at any corner; release 1.2 keeps at least +5.1 ps at FF | passed: **+5.8 ps** at FF, +9.7 ps at TT, +12.6 ps at SS (release 1.1: +5.1 ps at FF) | release-9 |
| Slew and capacitance | Liberty's limits | passed: worst slew 317.1 ps at SS against 320 ps, worst load 16.3 fF against 23.0 fF (release 1.1: 310.8 ps) | release-9 |
| Clock slew | at most 60 ps at every clock pin (sign-off's clocks check) | passed: 32.1 ps at TT (release 1.1: 40.5 ps) | release-9 |
| Port skew | sign-off's clocks check | passed: 28.4 ps at SS against 55.6 ps for `clk_sch`, 37.9 ps against 62.5 ps for `clk_dp` (release 1.1: 22.8 and 20.6 ps) | release-9 |
| Port buffers | a buffer between every port and the logic | passed: no port meets logic without one | release-9 |
| Power | at most 54.0 mW at TT on the sustained workload (release 1.2 goal) | passed: **53.37 mW**: macros 40.23 mW, clock 5.45 mW, flops 3.86 mW, logic 3.83 mW, leakage 1.09 mW (release 1.1: 55.60 mW) | release-9 |
| Clock power | at most 4.7 mW at TT, 25% below release 1.1 (release 1.2 goal) | **open**: 5.45 mW, 13.6% below release 1.1's 6.31 mW, after three recorded attempts; the free branch of `clk_sch` draws 4.39 mW of it (`runs/release-9.rst`), 2.16 mW of which are leaf buffers of free flops, 1.05 mW the candidate's (`runs/release-10.rst`) | release-9, release-10 |
| Clock tree | insertion and skew at the register pins | `clk_sch` 392.8 to 497.3 ps at SS (skew 104.5 ps), 297.0 to 363.1 ps at TT (66.1 ps); `clk_dp` 233.7 to 275.0 ps at SS (41.4 ps); 6,592 clock cells, 361 clock gates (`make clock-report`, `make clock-power`; release 1.1: `clk_sch` 363.3 to 440.8 ps, skew 77.5 ps, 5,610 clock cells) | release-9 |
| Sustained issue rate | 1 command per cycle | `bench_commands_per_cycle` 1.0 | release-9 (bench) |
| Header hit to its queue | at most 6 cycles | `bench_hit_queue_cycles` 6 | release-9 (bench) |
| Read-return bus latency | exactly 2 `clk_dp` cycles | `bench_bus_latency_cycles` 2 | release-9 (bench) |
| Cells | about 50,000 planned | 86,522 placed by sign-off's count (without taps and macros), 64,490 logic cells, at `QUEUE_DEPTH` 96 (70,545 synthesized) | release-9 |
| SLVT share | at most 35% of cells | 6.52% of 86,522 cells on the final database (own check), after the ECO swapped 92 cells (release 1.1: 7.80%) | release-9 |
| Utilization | 52% at the floorplan, outline about 3:2 | 60.0% routed without fill, core 200.394 x 133.650 um | release-9 |
| Static IR drop | 2.5% per rail | passed: 1.34% on `VDD`, 1.83% on `VSS` | release-9 |
| Routing | no marker, no open or short | passed: 0 rule markers, 0 shorts, 0 of 87,041 signal nets open; the router ended with no marker after 15 iterations (51 min), no repair round needed | release-9 |
| DRC | no class beyond a stock block's | passed: 258 rules, no class beyond a stock block's; no database wire missing from the GDS | release-9 |
| LVS | layout equals netlist | passed: 0 shorts, 0 of 87,043 nets open | release-9 |
| Equivalence, RTL, gate-level bench, structure, crossings, grid, macros, corners | sign-off's checks | passed; the RTL check (RTL against the netlist, with `scan_en` at 0) passed on release 1.2's netlist, whose synchronous resets are folded into the register enables | release-9 |
| Coverage | 90% of lines and branches | passed (100% and 100%) | release-9 |
| Mutants | 85% of 30, 70% of 20 in control | passed (100% and 100%, no survivor) | release-9 |
| Scan, four-state, SLVT, floorplan (own checks) | every chain shifts, no unknown control output after reset, SLVT at most 35%, outline | passed: 22 chains and 10,196 flops shifted on the final netlist, four-state run (RTL) clean, SLVT 6.52%, 13,641 floorplan checks | release-9 (`make own-checks`) |

No depth between 96 and 128 comes near the planned 50,000 placed cells (see
`runs/synth-first.rst`), so `QUEUE_DEPTH` is 96, the nearest, and the plan
document gives the corrected size.

The flow's own figures at each stage of the release runs, which are
estimates and no sign-off, are in `runs/flow-history.rst`.

## Test command

```
make ci
```

This runs the model self-test, the vector check, `signoff run
signoff/dsch.toml --only lock,design,bench,coverage,mutants`, the four-state
simulation and its seen failure, the bench with its assertions on and the
load rates of the gated registers (`make enable-check`) with its seen
failures, the proof of the gated registers against release 1.2 (`make
enable-proof`) with its seen failures, the withdrawn-macro test, the clock power
split's seen failure (`make test-clock-power`), synthesis, the
flow through global placement with its checks, the floorplan and scan check
and its seen failure, the scan shift simulation and SLVT check on the placed
database with their seen failures, and `signoff run --early` on the placed
database. `.ci/run` installs what it needs and calls `make ci`, with an
empty `HOME`.

`make ci` (`mk/ci.mk`, `scripts/ci_lanes.sh`) makes the platform copy
first, then runs the function checks in one lane beside synthesis and the
flow through global placement in another, and starts the scan and early
sign-off checks together when the second lane ends; the four scan and SLVT
checks run side by side. Every step runs even when another failed, each
step's output is printed whole with its time, and the last line counts the
passed and failed steps. The lane script was seen to count a step that does
not exist as failed and to end with status 1.

The last run, of commit ff5b27f, passed its 18 steps on a clean clone with
the lock beside it in 1,611 s (26.9 min), at a low priority beside
release-12's synthesis and placement. The commits after it change records,
documents and the fault list of `make test-enable-check`, which passed with
the new fault case on its own.
Earlier runs, with their times and the jobs beside them, are in
`runs/ci-history.rst`.

Routing and the full sign-off run are outside CI. `make signoff` rebuilds
every result and runs both, which took 2 h 26 min from a clean clone in run
release-10 (2 h 42 min in run release-9). The stage times of that run and of earlier ones are in
`runs/flow-history.rst`.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off: only `SIGNOFF PASS` is signed off. It also needs
OpenROAD-flow-scripts with OpenROAD, Yosys with `read_slang`, OpenSTA,
Verilator, Icarus Verilog, KLayout's Python module and, outside CI, Rumur
(Debian package `rumur`) for `make model`. The ASAP7 kit is read from
`$FLOW_HOME/platforms/asap7` through a run-time copy without the withdrawn
macro (`make setup`).

## Building

| Target | What it does |
|---|---|
| `make setup` | run-time copy of the ASAP7 platform without any `fakeram_256x128` view |
| `make synth` | ORFS synthesis, flat, WC libraries, inferred clock gates |
| `make floorplan scan gplace place cts` | own OpenROAD stages, each saving a database in `build/pnr` |
| `make route eco finish gds` | global and detailed routing, the timing ECO on the routed database, fill, extraction and `build/pnr/final.gds` |
| `make views` | hand-off views in `build/views`: LEF, Liberty and SPEF per corner, SDC per mode, netlist, and their check |
| `make power-sources` | `signoff/dsch.power.toml`, the supply feed points under the bumps, from the final database |
| `make signoff` | everything above, then `signoff run signoff/dsch.toml` and the own checks |
| `make own-checks` | scan shift simulation, SLVT share, four-state simulation, floorplan check on the final database |
| `make correlate-rc` | refit `flow/dsch_rc.tcl`, the flow's layer RC, to the extraction of a routed database |
| `make bench` | the testbench runs with Verilator outside `signoff` |
| `make xcheck` | four-state Icarus run of the RTL |
| `make model` | Rumur models (outside CI) |
| `make enable-check` | the bench with assertions on, wrapped by `tb/dsch_rates.sv`: no gated register misses an update, and the load rate of each group of gated registers |
| `make enable-proof` | the gated registers against release 1.2's RTL (commit 145a77b, read with `git show`): EQY next-state proofs of the queue flags, victim bits, headroom and class registers, and an SBY induction proof of the candidate slots at a depth of 36, where a slot holds group 0 or 1 of its positions only, under assumptions on the queue and the reset that it does not prove |
| `make tree-estimate` | free-branch clock power of the tree stage's database, at TT on placement parasitics |
| `make floorplan-report` | the macro table of `doc/floorplan.rst` from the database |
| `make clock-report` | insertion delay, skew and clock-pin slew of the final tree at SS, TT and FF |
| `make clock-power` | clock and flop power of the last sign-off run by cell kind, branch, unit and clock gate, with each gate's enable activity, the free leaf buffers by the register they clock, and a picture of the gated groups |
| `make final-picture`, `make unit-picture` | the layout picture of the final database, and the placed registers by unit |

`signoff/dsch.power.toml` and `flow/dsch_rc.tcl` are generated files,
committed with their generators.

`build/` holds every result and is not committed. Every stage is redone
when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification with its floorplan and clocking
- `doc/interface.rst`: ports, fields, ordering, resets and latencies
- `doc/floorplan.rst`: outline, macro positions and reasons, pins, grid
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/release.rst`: releases 1.2, 1.1 (signed off) and 1.0, their runs, verdicts and margins, and how each is rebuilt
- `doc/model_check.rst`: the Rumur models and what they found
- `runs/`: the run table (`runs/runs.csv`) and the records of deciding runs
- `runs/flow-history.rst`, `runs/ci-history.rst`: the flow's figures by stage of the release runs, and the CI runs with their times

## Status

The head of `main` carries release 1.3's RTL and flow, which no release
has signed off yet. Commit ee9c569 gives the registers that release 1.2
loaded in every cycle, or with an enable per bit, load enables shared by
groups of at least three flops (plan, section Register enables): 665 clock
gates against 361. The change was reviewed (`doc/design_review.rst`,
findings E1 to E6), is checked by RTL assertions over every bench run
(`make enable-check`) and by proofs against release 1.2's RTL (`make
enable-proof`), and the pick pipeline model carries it (`make model`). The
flow of commit f1766c5 bars BUFx2 from the fanout repair, fixes the
balance targets, leaves out dummy loads, repairs hold pass by pass, and
takes the tree builder's delay chains out above every subtree of gates
(`runs/enables-1.rst`).

Release 1.3's first run, release-11 (`runs/release-11.rst`, commit
5cbc434), ended with `SIGNOFF FAIL`: the lock check refused the own
`floorplan-utilization` row (utilization 53.31% at the floorplan against
52% within a point), and clock power came to 4.7004 mW against the goal
of 4.7. CI of its records' commit failed on the same lock check. Commit
ff5b27f answers the first and aims at the second (`runs/enables-2.rst`,
review findings E7 and E8):
the candidate slots keep one `dirty` flag for each subset and quarter of
the masters instead of one for each slot, and load on the rotation only
when it moves the held grant. That takes 120.6 um2 of synthesized area and
48 free flops out, brings the utilization at the floorplan to 52.85%, and
cuts the slot load rate on the sustained workload from 13.9% to 10.5%.
`signoff/pending` is empty. CI of ff5b27f passed its 18 steps with the
lock beside the clone.

Release 1.3's second run, release-12 (`runs/release-12.rst`), is `make
signoff` from a clean clone of commit ff5b27f with the lock beside it. It
passed the floorplan (52.85%), placement and the tree stage (free-branch
estimate 3.733 mW), but its detailed routing converged slowly on one band
east of the bus column (226 markers after iteration 16) and the session
ended it there. `runs/route-3.rst` reads that band: long horizontal nets
cross it, global routing filled M2 and M4 there while M6 and M7 stayed
nearly empty, and the router could not realize it. Commit ca1400a derates
M2 to 0.4 and M4 to 0.3 in global routing; on release-12's tree database
(trial R1) detailed routing then ended with no marker after 16 iterations
in 1 h 9 min.

R1 was taken on through the ECO stage and a sign-off run in its copy (a
trial, no lock beside it): `SIGNOFF FAIL`, 24 checks passed, with clock
power at **4.583 mW** against the goal of 4.7 mW and power at 50.86 mW
against 54.0, but hold (-31.1 ps at FF, behind one 229 um trunk net of
`clk_sch`), port skew (the reset synchronizer 59.3 ps from the port
registers' mean at SS, against 55.6) and slew (9 pins over 320 ps at SS on
one fanout net) failed. Commits c8c1dfb, 985398b, 3f1fac0, 41cc157 and
0eafce1 change the ECO stage for them: delay-cell chains sized to each
endpoint's miss in up to three rounds, upsizing of drivers still over the
slew limit, moves of port registers to a leaf nearer their clock's mean
arrival, and a setup margin of 12 ps. Trials of these on R1's routed
database are in `runs/route-3.rst`: the last, R1Q (commit 0eafce1), passed
sign-off's slack, clocks and electrical groups (`signoff run --only`, a
trial, not a release): setup +11.5 ps at SS, hold +8.1 ps at FF, port skew
48.5 ps against 55.6, worst data slew 303.6 ps at SS; its power was not
measured. Release runs 13 to 16 were stopped
by hand as each of these commits came (`runs/release-13.rst`); release-17,
`make signoff` from a clean clone of commit 0eafce1 with the lock beside
it, was running when this commit was made (`runs/release-17.rst`).
Release 1.3 is therefore not made, and release 1.2 stays the current
release.

The RTL of releases 1.1 and 1.2 is that of commit 9ea7c7a (`QUEUE_DEPTH`
96, 22 scan chains): the RTL frozen at commit 22bd719 with the pick's
release register, reviewed in `doc/design_review.rst` (review of the
release register).

Release 1.2 recovers clock power with release 1.1's margins kept. Its flow
gates more registers in synthesis (361 clock gates, 2,108 free flops on
`clk_sch` against 3,393), balances the tree by branch and delays the gates'
branches behind the gates (`runs/cts-8.rst`), upsizes the pick's loop
registers, takes the platform's M2 and M3 capacitance for the global-route
estimate (`runs/gap-8.rst`), raises the ECO's margins to 8 ps, centres the
supply via stacks' M3 landings on their tracks, and keeps scan loads open
to the hold repair (`runs/scratch-9.rst`). Run release-9
(`runs/release-9.rst`) is `make signoff` from a clean clone of commit
eb96c7b, in one invocation with no step by hand (2 h 42 min). Its one
failed item was the pending row of the power goal, which it met. Commit
3997149 removed that row, and `make signoff` ran again in the same clone,
rebuilding nothing of the layout: `signoff` 1.6d gave `SIGNOFF OPEN` with 26
checks passed and the goals check open on its one pending item, clock
power; the own checks passed. Run release-10 (`runs/release-10.rst`) is
`make signoff` from a clean clone of commit 145a77b, in one invocation with
no step by hand (2 h 26 min): it rebuilt every stage and gave `SIGNOFF OPEN`
with the same 26 checks passed, the same open item and the same figures,
the router's markers by iteration, clock report and layout picture included.
The figures of this README are release-9's unless a row names another run.

Release 1.1 (run release-7, commit 9ea7c7a, `doc/release.rst`) passed
sign-off in full (`SIGNOFF PASS`, and `signoff run --release`).

Closed: the specification, review table, Rumur models, reference model,
RTL, testbench, constraints, synthesis, the floorplan with the fixed
outline, scan, placement with port buffers, the layer RC fitted to the
extraction (`runs/rc-1.rst`), the clock tree, the 7.2 um supply mesh and
its feed points, port buffers, routing, the ECO stage and its hold cells,
the hand-off views (`make views`, built and checked in release-9), every
sign-off check, and the power goal of release 1.2 (53.37 mW against 54.0).

Open: release 1.3's run (above), which decides the clock power goal: 5.45
mW against 4.7 mW in release 1.2, and 4.7004 mW in release-11. In release
1.2, three recorded attempts took clock power from 6.31 to 5.45 mW, and
what was left on the free branch of `clk_sch` was its trunk (1.94 mW) and
2,108 flops, 2,075 of which change in under 10% of cycles, which the RTL of
release 1.2 loaded in every cycle or gave an enable per bit
(`runs/release-10.rst`). Release 1.3's RTL leaves 284 free flops on
`clk_sch`.

Weak points: setup at SS passes by the ECO's 8 ps margin; the worst data
slew at SS is 317.1 ps against 320; the `clk_sch` tree is later and wider
than release 1.1's (skew 104.5 ps at SS against 77.5). The route stage's
move round (commit 18fc6b9) has not run in a release: release-10's router
ended with no marker, as release-9's did, so no repair round ran.

Weak points of release 1.3's RTL: sign-off's mutant check (CI of
ff5b27f) passes but draws four survivors in the enable logic, each of which
fails `make enable-check` or `make enable-proof`, as `make
test-enable-check` and `make test-enable-proof` show with their patches in
`tests/cases`. The candidate slots are proven against release 1.2 only at
a depth of 36, where a slot holds group 0 or 1 of its positions, under
assumptions on the queue and the reset; a fault that only groups 2 and 3
show is left to the bench (design review, finding E7). Both resets must
follow a scan shift (design review, finding E3).
