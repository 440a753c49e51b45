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

The current release is **release 1.2** (`doc/release.rst`), built by run
release-9, a clean-clone `make signoff` of commit eb96c7b, and rebuilt by
run release-10, a clean-clone `make signoff` of commit 145a77b in one
invocation, which repeated every figure. Every sign-off check passes,
but its clock power goal stays open: 5.45 mW against 4.7 mW. The verdict is
therefore `SIGNOFF OPEN`, not `SIGNOFF PASS`. Release 1.1 (run release-7) is
the last release that sign-off passed in full. The head of `main` carries
newer RTL, release 1.3's register enables and three scheduler repairs
after them. Run release-30 laid it out to the end, and its sign-off is
`SIGNOFF OPEN` with one failed check and one goal missed, both on the
pending list, so it is not signed off (see Status). The table below is
release 1.2's.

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
| Cells | about 50,000 planned | 86,522 placed by sign-off's count (without taps and macros), 64,490 logic cells, at `QUEUE_DEPTH` 96 (70,545 synthesized). Head of `main`: 80,031 synthesized, 85,690 placed and 93,624 after the tree stage by the flow's counts (without macros), not yet finished | release-9; release-29 (head's flow stages) |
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
failures, the proofs of the gated registers and of the candidate's choice
(`make enable-proof`) with their seen failures, the withdrawn-macro test, the clock power
split's seen failure (`make test-clock-power`), the repair cases on release
1.2's RTL and the head's (`make test-repairs`), the run of exact weighted
shares and its seen failure on a turn-count fault (`make bench-weights`,
`make test-weights`), synthesis, the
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

The last run, of commit 458f55d, passed its 21 steps on a clean clone
with an empty `HOME` and the lock beside it in 1,538 s (25.6 min), with
only a scratch timing session of a few minutes beside it. Synthesis took
237 s and the flow through global placement
926 s, so CI does not keep to its 20-minute aim.
Earlier runs, with their times and the jobs beside them, are in `runs/ci-history.rst`.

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
| `make test-repairs` | the cases of run `single` that cover the repairs since release 1.2 (payload reads behind multi-burst groups, one master's groups in one subset, masters of weight zero), each run alone through `tests/cases/bench_select_phases.patch` on a copy of the bench: each must fail with its own check's message on release 1.2's RTL (commit eb96c7b, read with `git show`) and pass on the checkout's RTL, in `build/repairs` |
| `make bench-weights`, `make test-weights` | the bench run `weights`, which is not one of sign-off's twelve bench runs, on the checkout's RTL, and on a copy with `tests/cases/arbiter_turn_count.patch`, where it must fail on a weighted share |
| `make model` | Rumur models (outside CI) |
| `make enable-check` | the bench with assertions on, wrapped by `tb/dsch_rates.sv`: no gated register misses an update, no candidate slot holds an entry of another master, the candidate stage ranks the same offered slot as the arbiter in every cycle, and the load rate of each group of gated registers |
| `make enable-proof` | the gated registers: EQY next-state proofs of the queue flags, victim bits and class registers against release 1.2's RTL (commit 145a77b, read with `git show`), and of the headroom against the arbiter with its load enable forced high; an SBY induction proof of the gated candidate slots against the unit with every slot load forced high, at a depth of 36, where a slot holds group 0 or 1 of its positions only, with the entries of two masters (0 and 5), under assumptions on the queue and the reset that it does not prove; and an SBY proof of the slots' choice rule for every master at 96 entries, under stated assumptions on the queue and the arbiter |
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

Release 1.2 (commit eb96c7b, rebuilt at 145a77b) is the current release
and the last layout handed over, and its RTL carries three scheduler
defects that the head's RTL (commit ef4b652, carried unchanged) repairs:

- Behind a multi-burst group, commands carry the master, bank, row, column,
  tag and user of no accepted request. Release 1.2's issue stage enables
  the payload reads only at the read edge and loads the burst sequencer
  from the memory output when the group is taken, after edges without a
  read, where the kit's memory models give an unknown output. The read now
  stays enabled at the waiting index until the group is taken.
- A master whose candidates lie in one queue subset is picked only every
  other cycle, and its second aged group in that subset loses a pick to a
  younger group of another master. Each candidate slot now keeps its held
  entry, leaves it out of its own choice and loads that choice at the edge
  of its own pick (design review, findings H1 to H5).
- A master of weight zero is picked like a master of weight one. Masters
  of weight zero are now left out of the grant while a master with a
  weight above zero offers.

The bench run `single` holds a case of each (its parts four to six, see
the testbench guide), and `make test-repairs` shows each case failing on
release 1.2's RTL and passing on the head's.

| Cells (ASAP7, `QUEUE_DEPTH` 96) | Release 1.2 (run release-9) | Head's RTL and flow (run release-30) |
|---|---|---|
| Synthesized | 70,545 | 80,031 (10,256.0 um2, 53.62% at the floorplan) |
| Placed, flow's count without macros | 76,742 at 53.5% | 85,690 at 56.8% |
| After the tree stage, flow's count | 89,260 at 59.7% | 93,624 at 61.7% |
| Final, flow's count | 90,017 at 60.0% | 94,176 at 62.0% |
| Final, sign-off's count without taps and macros | 86,522 | not read in run release-30; sign-off's size check counts 73,317 cells, buffers and ties aside |

The synthesized counts include the mapper's fanout buffers, which the
floorplan stage takes out.

Run release-30 laid out the head's RTL to the end and ran sign-off on it
(`runs/release-30.rst`): `make signoff` in a clean clone whose stages up
to the route stage were those of run release-29 (same inputs, so make kept
them; release-29 was a clean-clone `make signoff` at the default eight
router threads), from the ECO stage on at commit 0f8f013, and sign-off
again at commit 4dc16ca with the two misses below on the pending list.
The route stage had ended with no router marker after iteration 29. The
ECO stage met setup at SS by Vt swaps (718 cells to SLVT), added 58 hold
delay cells, and ended its routing with no marker after one move round of
its marker repair. Sign-off, with both misses on the pending list:
`SIGNOFF OPEN dsch (not signed off): 26 passed; open: clocks, goals`,
and `make signoff` ended with status 0. Every check passed but the
port skew of `clk_sch` in the functional mode at SS: 61.1 ps against at
most 55.6 ps, with `u_size_pred.stage3_data[115]` clocked 61.1 ps before
the mean of the 660 port registers (TT and FF pass). The clock power goal
is missed: 6.21 mW against 4.7 mW (release 1.2: 5.45 mW). Setup at SS
passes by 3.4 ps (`u_candidate.cand_valid[59]` to a clock gate
enable) and hold at FF by 2.3 ps (the input `bst_data[29]`); power is 52.76 mW against the goal
of 54.0 mW; the die area, 28,244 um2, meets its goal. The own checks
passed (22 chains and 10,242 flops shifted, four-state run clean, SLVT
7.7%, 13,687 floorplan checks). The figures in `runs/signoff.csv` are
those that the sign-off command recorded in this run.
The outline is the one fixed at RTL freeze: die 204.714 x 137.970 um,
28,244.4 um2, within the die-area goal of 28,245 um2.

Scripts and patches of earlier runs stay in `runs/` as records. They are
outside the build and CI, and each runs at its own commit:
`runs/release-4/move_fix.tcl` (a marker repair by a moved cell, commit
2a91c6c), `runs/scratch-9/pads.tcl` (a count of the supply via landings on
release-8's databases, commit f8db11d) and
`runs/release-23/spare-last-burst.patch` (a trial of the master spare's
RTL, applied to commit f061d32). The current flow needs none of them.

Open:

- The sign-off of the head's layout: the port skew of `clk_sch` at SS
  (61.1 ps against 55.6 ps) and the clock power goal (6.21 mW against
  4.7 mW) stand on the pending list (`signoff/pending`). Until the layout
  signs off, the delivered layout is release 1.2's, with the three defects
  above. The early register, `u_size_pred.stage3_data[115]`, is the last
  flop of scan chain 5 and drives `scan_out[5]`, which sign-off times in
  the functional mode. The ECO stage's port-register moves leave the scan
  ports out of their walk, so they count 623 port registers of `clk_sch`
  (the worst 55.8 ps from their mean) where sign-off counts 660, and they
  do not see the chain ends.
- The bus column's south end, where the 273 `rbi_` pins enter 12 um of
  the column, still holds most of the route stage's router markers (559
  of 578 after iteration 5 in run release-29). The ECO's router left none
  there in run release-30, with 58 delay cells; with release-29's 190 it
  left 49 of its 89.
- The route stage's marker repair runs its reroute and move rounds in the
  stage's own session, after its router. In the ECO stage of run
  release-30, a router run in such a session did not see the cells that a
  move round had moved, and the ECO stage now runs each router run in a
  new session. Whether the route stage's repair has the same weakness has
  not been run: it needed no repair round in runs release-29 and
  release-30.
- In run release-28 (the flow before the south stage's density), the
  legalization and incremental routing behind the route stage's repair
  cost 65 ps on clock gate enables behind `u_ingress.skid_valid`, near the
  west edge; why those nets grew was not read.
- The clock power goal of 4.7 mW: 6.21 mW on the head's layout (run
  release-30), 5.45 mW in release 1.2; the split by branch and cell kind
  (`make clock-power`) has not been run on release-30.
- Setup at SS (+3.4 ps) and hold at FF (+2.3 ps) of the head's layout are
  under the margins that release 1.2 kept (+8.0 ps and +5.8 ps).
- No `make signoff` of the head has run from an empty `build/` in one
  invocation: run release-30 took the stages through the route stage from
  run release-29's clean clone, whose inputs are the same.

Weak points: the slot gating proof runs at a depth of 36 entries, where a
slot holds group 0 or 1 of its positions only, and with the entries of
masters 0 and 5 only; a fault that only groups 2 and 3 or another master
show is left to the bench (design review, finding E7); the slot proof also
assumes resets of at least two cycles. The choice proof rests on stated
assumptions on the queue and the arbiter (one offering master picked, the
last pick named by `pick_slot` and `pick_position`, a picked entry not
eligible, masters and last bursts changing only at allocation), which the
RTL asserts and the bench exercises but no proof covers. That the
candidate's rotation equals the arbiter's, and that the arbiter picks the
candidate's offered slot, are checked in simulation only (`make
enable-check`). The `clk_sch` skew after the tree stage is 139.3 ps at SS
(runs release-28b and release-29), against 78.3 ps in release 1.2 (run release-9). Sign-off's
mutant check passes with two survivors in the queue: an entry's row-hit
term (`!allocate` stuck at 1) and its flag load stuck at 0, both refused
by the queue's proof (`make test-enable-proof`). Both resets must follow a
scan shift (design review, findings E3 and F13). The weight-zero rule is
not in the pick pipeline model, which has no weights, and that model ranks
slots with a fixed priority in place of the rotating one.
