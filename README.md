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

![Layout of release 1.3, routed](doc/layout.png)

The picture is drawn by `scripts/layout_picture.py` from the final database
of run release-31's try B (routed, after the ECO stage and the fill), which
run release-32 rebuilt bit for bit from a clean clone and signed off:
standard cells in light blue, the seven memories in dark grey with their
pin channels hatched in yellow, the bus column's fence in red, the pins in
green and the 7.2 um M8 and M9 supply mesh in grey. `make final-picture`
draws the same from any final database.

The current release is **release 1.3** (`doc/release.rst`): the head's RTL
with its register enables and three scheduler repairs, laid out on the
outline fixed at RTL freeze. Run release-32, `make signoff` in a clean
clone with an empty `build/` in one invocation, built and signed it off,
with its checkout pulled forward twice while it ran (see Status); run
release-31 had built the same final database, bit for bit, on run
release-29's route stage. Every sign-off check passes, but its clock
power goal stays open: 6.21 mW
against 4.7 mW. The verdict is therefore `SIGNOFF OPEN`, not `SIGNOFF
PASS`. Release 1.2 (commit eb96c7b, run release-9) is the layout before
it, with the same verdict, and release 1.1 (run release-7) is the last
release that sign-off passed in full.

## Targets and results

Figures are from run release-32 (`make signoff` from a clean clone,
`signoff` 1.6d at commit a106d47, `runs/release-32.rst`), unless the row
names another run; run release-31's sign-off of the same final database
(`runs/release-31.rst`) gave the same figures. Release 1.2's
figures (run release-9, `runs/release-9.rst`) stand in brackets where
they differ.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `clk_sch` setup | 900 MHz (1.111 ns), setup uncertainty 33 ps | passed: **+3.4 ps** at SS, none failing, after the ECO swapped 718 cells to SLVT; +181.6 ps at TT, +254.6 ps at FF (release 1.2: +8.0 ps at SS) | release-32 |
| `clk_dp` setup | 800 MHz (1.25 ns), setup uncertainty 38 ps | passed in every mode and corner | release-32 |
| Hold, 8 ps uncertainty | not negative at any corner | passed: **+2.2 ps** at FF, +7.3 ps at TT, +11.1 ps at SS (release 1.2: +5.8 ps at FF) | release-32 |
| Slew and capacitance | Liberty's limits | passed: worst slew 287.6 ps at SS against 320 ps, worst load 17.7 fF at FF against 23.0 fF (release 1.2: 317.1 ps) | release-32 |
| Clock slew | at most 60 ps at every clock pin (sign-off's clocks check) | passed: 43.7 ps at TT (release 1.2: 32.1 ps) | release-32 |
| Port skew | sign-off's clocks check | passed: 50.5 ps at SS against 55.6 ps for `clk_sch`, 29.3 ps against 62.5 ps for `clk_dp` (release 1.2: 28.4 and 37.9 ps) | release-32 |
| Port buffers | a buffer between every port and the logic | passed: no port meets logic without one | release-32 |
| Power | at most 54.0 mW at TT on the sustained workload (release 1.2 goal) | passed: **52.76 mW**, of it memories 40.24 mW and clock 6.21 mW (release 1.2: 53.37 mW) | release-32 |
| Clock power | at most 4.7 mW at TT, 25% below release 1.1 (release 1.2 goal) | **open**: 6.21 mW (release 1.2: 5.45 mW, release 1.1: 6.31 mW); the tree builder's delay buffers draw 1.94 mW of it, 1.42 mW more than release 1.2's (`make clock-power`, `runs/release-31.rst`) | release-31 |
| Clock tree | insertion and skew at the register pins | `clk_sch` 376.5 to 510.9 ps at SS (skew 134.3 ps), 277.6 to 378.6 ps at TT (101.0 ps); `clk_dp` 239.4 to 276.7 ps at SS (37.3 ps) (`make clock-report`; release 1.2: `clk_sch` 392.8 to 497.3 ps, skew 104.5 ps) | release-31 |
| Sustained issue rate | 1 command per cycle | `bench_commands_per_cycle` 1.0 | release-32 (bench) |
| Header hit to its queue | at most 6 cycles | `bench_hit_queue_cycles` 6 | release-32 (bench) |
| Read-return bus latency | exactly 2 `clk_dp` cycles | `bench_bus_latency_cycles` 2 | release-32 (bench) |
| Cells | about 50,000 planned | 90,688 placed by sign-off's count (without taps and macros), 73,317 logic cells, at `QUEUE_DEPTH` 96 (80,031 synthesized) (release 1.2: 86,522, 64,490 and 70,545) | release-32 |
| SLVT share | at most 35% of cells | 8.01% of 90,688 cells on the final database (own check) (release 1.2: 6.52%) | release-32 |
| Utilization | 52% at the floorplan, outline about 3:2 | 62.0% routed without fill, core 200.394 x 133.650 um (release 1.2: 60.0%) | release-32 |
| Die area | at most 28,245 um2 (goal) | passed: 28,244 um2, 204.714 x 137.970 um, the outline fixed at RTL freeze | release-32 |
| Static IR drop | 2.5% per rail | passed: 1.34% on `VDD`, 1.83% on `VSS` | release-32 |
| Routing | no marker, no open or short | passed: 0 rule markers, 0 shorts, 0 of 91,931 signal nets open; the route stage's router ended with no marker after iteration 29, and the ECO's router left 26 markers that one move round of its repair cleared | release-32 |
| DRC | no class beyond a stock block's | passed: 258 rules, no class beyond a stock block's; no database wire missing from the GDS | release-32 |
| LVS | layout equals netlist | passed: 0 shorts, 0 of 91,933 nets open | release-32 |
| Equivalence, RTL, gate-level bench, structure, crossings, grid, macros, corners | sign-off's checks | passed | release-32 |
| Coverage | 90% of lines and branches | passed (100% and 100%) | release-32 |
| Mutants | 85% of 30, 70% of 20 in control | passed (96.7% and 95.0%), with two survivors, both listed under Weak points below | release-32 |
| Scan, four-state, SLVT, floorplan (own checks) | every chain shifts, no unknown control output after reset, SLVT at most 35%, outline | passed: 22 chains and 10,242 flops shifted on the final netlist, four-state run (RTL) clean, SLVT 8.01%, 13,687 floorplan checks | release-32 (`make own-checks`) |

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

The last run, of commit 25a0b51, passed its 21 steps on a clean clone
with an empty `HOME` and the lock beside it in 1,745 s (29.1 min), beside
the ECO stage of run release-31 and the route stage of run release-32.
Synthesis took 286 s and the flow through global placement 1,047 s, so CI
does not keep to its 20-minute aim.
Earlier runs, with their times and the jobs beside them, are in `runs/ci-history.rst`.

Routing and the full sign-off run are outside CI. `make signoff` rebuilds
every result and runs both. From a clean clone of release 1.3's flow, run
release-32 took 3 h 45 min to its GDS, 99 minutes of it in routing and 68
in the ECO stage, then ran the ECO stage a second time (its checkout had
been pulled forward) before the views, the sign-off run (about 23 minutes)
and the own checks. Release 1.2's flow took 2 h 26 min in run release-10.
The stage times of these runs are in `runs/flow-history.rst`.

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
- `doc/release.rst`: releases 1.3, 1.2, 1.1 (signed off) and 1.0, their runs, verdicts and margins, and how each is rebuilt
- `doc/model_check.rst`: the Rumur models and what they found
- `runs/`: the run table (`runs/runs.csv`) and the records of deciding runs
- `runs/flow-history.rst`, `runs/ci-history.rst`: the flow's figures by stage of the release runs, and the CI runs with their times

## Status

Release 1.3 is the current release and the layout handed over. Its RTL is
the head's (commit ef4b652's RTL, carried unchanged), which repairs three
scheduler defects of release 1.2 (commit eb96c7b, rebuilt at 145a77b):

- Behind a multi-burst group, commands carried the master, bank, row,
  column, tag and user of no accepted request. Release 1.2's issue stage
  enabled the payload reads only at the read edge and loaded the burst
  sequencer from the memory output when the group was taken, after edges
  without a read, where the kit's memory models give an unknown output.
  The read now stays enabled at the waiting index until the group is taken.
- A master whose candidates lie in one queue subset was picked only every
  other cycle, and its second aged group in that subset lost a pick to a
  younger group of another master. Each candidate slot now keeps its held
  entry, leaves it out of its own choice and loads that choice at the edge
  of its own pick (design review, findings H1 to H5).
- A master of weight zero was picked like a master of weight one. Masters
  of weight zero are now left out of the grant while a master with a
  weight above zero offers.

The bench run `single` holds a case of each (its parts four to six, see
the testbench guide), and `make test-repairs` shows each case failing on
release 1.2's RTL and passing on the head's.

| Cells (ASAP7, `QUEUE_DEPTH` 96) | Release 1.2 (run release-9) | Release 1.3 (run release-32) |
|---|---|---|
| Synthesized | 70,545 | 80,031 (10,256.0 um2, 53.62% at the floorplan) |
| Placed, flow's count without macros | 76,742 at 53.5% | 85,690 at 56.8% |
| After the tree stage, flow's count | 89,260 at 59.7% | 93,624 at 61.7% |
| Final, flow's count | 90,017 at 60.0% | 94,183 at 62.0% |
| Final, sign-off's count without taps and macros | 86,522 | 90,688 |
| Logic cells, sign-off's count without buffers and ties | 64,490 | 73,317 |

The synthesized counts include the mapper's fanout buffers, which the
floorplan stage takes out.

Run release-31 (`runs/release-31.rst`) ran `make signoff` in the clone of
run release-30, whose stages through the route stage are those of run
release-29's clean clone, at commits 3feae5c, 25a0b51 and a106d47: the ECO
stage and the stages after it ran again. The route stage had ended with
no router marker after iteration 29. The ECO stage met setup at SS by Vt
swaps (718 cells to SLVT), added 65 hold delay cells in two rounds, moved
the last registers of scan chains 5 and 10, 61.1 and 58.1 ps early, to
later clock leaves, and ended its routing with no marker after one move
round of its marker repair. Sign-off at a106d47, with the lock beside the
clone: `SIGNOFF OPEN dsch (not signed off): 27 passed; open: goals`, and
`make signoff` ended with status 0. The clock power goal is missed:
6.21 mW against 4.7 mW (release 1.2: 5.45 mW), and stands on the pending
list (`signoff/pending`). Setup at SS passes by 3.4 ps
(`u_candidate.cand_valid[59]` to a clock gate enable) and hold at FF by
2.2 ps (the input `bst_data[29]`); power is 52.76 mW against the goal of
54.0 mW; the die area, 28,244 um2 on the outline fixed at RTL freeze
(204.714 x 137.970 um), meets its goal of 28,245 um2. The own checks
passed.

Run release-32 (`runs/release-32.rst`) is `make signoff` in a clean clone
of commit 3feae5c with an empty `build/`, at the flow's own thread counts
(eight router threads), in one invocation started at 10:49. Its checkout
was pulled forward twice while it ran, with no other step by hand: to
commit 25a0b51 while the route stage ran (the change is in the ECO stage's
script, and that stage had not started) and to commit a106d47 (the
pending list only) at 14:12. Its route stage's database is bit for bit
that of run release-29, and its first ECO stage, finish and GDS gave the
final database, DEF and netlist of run release-31 bit for bit, by 14:34.
The make of its views step then read the ECO stage's script anew, found
it changed since the make of the GDS step had read it at 10:49, and ran
the ECO stage again; its finish wrote the same final database, DEF and
netlist bit for bit once more. Sign-off at a106d47, with the lock beside
the clone (15:40 to 15:58): `SIGNOFF OPEN dsch (not signed off): 27
passed; open: goals`, every figure as in run release-31 and the same
`runs/signoff.csv`. The own checks passed, and `make signoff` ended with
status 0 at 16:01, 5 h 12 min after it started. The figures in
`runs/signoff.csv` are those that the sign-off command recorded in this
run.

Scripts and patches of earlier runs stay in `runs/` as records. They are
outside the build and CI, and each runs at its own commit:
`runs/release-4/move_fix.tcl` (a marker repair by a moved cell, commit
2a91c6c), `runs/scratch-9/pads.tcl` (a count of the supply via landings on
release-8's databases, commit f8db11d) and
`runs/release-23/spare-last-burst.patch` (a trial of the master spare's
RTL, applied to commit f061d32). The current flow needs none of them.

Open:

- The clock power goal of 4.7 mW: 6.21 mW in release 1.3, 5.45 mW in
  release 1.2. It stands on the pending list, so the verdict is `SIGNOFF
  OPEN`, not `SIGNOFF PASS`. The tree builder's delay buffers draw
  1.94 mW in 240 cells (release 1.2: 0.52 mW in 55), more than the whole
  rise (`make clock-power`, `runs/release-31.rst`); why the tree stage
  put in so many more was not read.
- No `make signoff` of the handed-over commit has run from an empty
  `build/` to its verdict with its checkout left as cloned: run
  release-32's checkout was pulled forward twice while it ran, which made
  it run the ECO stage twice (above). The stages that it ran used the
  inputs of the handed-over commit, whose later commits change records
  and documents only, and rebuilt the final database of the signed-off
  layout bit for bit.
- Setup at SS (+3.4 ps) and hold at FF (+2.2 ps) are under the margins
  that release 1.2 kept (+8.0 ps and +5.8 ps), and the port skew of
  `clk_sch` at SS (50.5 ps against 55.6 ps, `u_queue.g_entry[71].bank[2]`,
  late) is 5.1 ps from its limit. The ECO stage moves a port register
  only to a leaf within 60 um and estimates its new arrival without the
  wire to it; a late register moved within 90 um ended 20 ps later than
  estimated (run release-31, try A).
- The bus column's south end, where the 273 `rbi_` pins enter 12 um of
  the column, still holds most of the route stage's router markers (559
  of 578 after iteration 5 in run release-29).
- The route stage's marker repair runs its reroute and move rounds in the
  stage's own session, after its router. In the ECO stage of run
  release-30, a router run in such a session did not see the cells that a
  move round had moved, and the ECO stage now runs each router run in a
  new session. Whether the route stage's repair has the same weakness has
  not been run: it needed no repair round in runs release-29 to release-32.
- In run release-28 (the flow before the south stage's density), the
  legalization and incremental routing behind the route stage's repair
  cost 65 ps on clock gate enables behind `u_ingress.skid_valid`, near the
  west edge; why those nets grew was not read.
- The plan's timing count of loop levels was not derived again for the
  new loop end (the grant's select of the offered slot's inputs).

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
