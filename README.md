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
two `fakeregfile_128x64`.

![Placed layout](doc/layout.png)

The design is **not signed off**. The frozen RTL (commit 22bd719) has been
taken through placement and the clock tree; routing, GDS and the full
`signoff` run are open work (see Status).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| `clk_sch` | 900 MHz (1.111 ns), setup uncertainty 33 ps | no failing endpoint after detailed placement (SS, ideal clocks); -7.8 ps at 23 endpoints after the clock tree and repair (placement parasitics) | place-d96-frozen, cts-d96-frozen, fe1a568 |
| `clk_dp` | 800 MHz (1.25 ns), setup uncertainty 38 ps | met after placement and after the clock tree | cts-d96-frozen |
| Hold, 8 ps uncertainty | positive at FF | +1.4 ps after the clock tree (flow estimate, slow and fast libraries) | cts-d96-frozen |
| Clock tree | skew at port registers, clock slew | `clk_sch` insertion 302 to 444 ps, skew 142 ps; `clk_dp` skew 23.5 ps | cts-d96-frozen |
| Sustained issue rate | 1 command per cycle | `bench_commands_per_cycle` 1.0 | testbench workload run, a020426 |
| Header hit to its queue | at most 6 cycles | `bench_hit_queue_cycles` 6 (5 without fills) | testbench hits run, a020426 |
| Read-return bus latency | exactly 2 `clk_dp` cycles | `bench_bus_latency_cycles` 2 | testbench bus run, a020426 |
| Cells placed | about 50,000 planned | 79,436 at `QUEUE_DEPTH` 96 after placement, 93,380 after the clock tree and hold repair (71,643 synthesized) | place-d96-frozen, cts-d96-frozen |
| SLVT share | at most 35% of cells | 9.3% after placement, 8.7% after the clock tree | place-d96-frozen, cts-d96-frozen |
| Utilization at the floorplan | 52%, outline about 3:2 | 52%, core about 1.5:1 | floorplan stage |
| Static IR drop | 2.5% per rail | not analysed yet | |
| DRC, LVS, antennas | no class beyond a stock block's | not run (no routed layout of the frozen RTL; a trial without clock tree routed to 0 router violations) | route-1 |
| Coverage | 90% of lines and branches | 100% and 100% | signoff --only coverage, 23b9de6 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | signoff --only mutants, 23b9de6 |

No depth between 96 and 128 comes near the planned 50,000 placed cells (see
`runs/synth-first.rst`), so `QUEUE_DEPTH` is 96, the nearest, and the plan
document gives the corrected size.

## Test command

```
make ci
```

This runs the model self-test, the vector check, `signoff run
signoff/dsch.toml --only lock,design,bench,mutants`, the four-state
simulation and its seen failure, the withdrawn-macro test, the flow through
global placement with its checks, the floorplan and scan check and its seen
failure, and `signoff run --early` on the placed database. `.ci/run`
installs what it needs and calls it.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off (only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with
OpenROAD, Yosys with `read_slang`, OpenSTA, Verilator, Icarus Verilog,
KLayout's Python module and, outside CI, Rumur (Debian package `rumur`) for
`make model`. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`
through a run-time copy without the withdrawn macro (`make setup`).

## Building

| Target | What it does |
|---|---|
| `make setup` | run-time copy of the ASAP7 platform without any `fakeram_256x128` view |
| `make synth` | ORFS synthesis, flat, WC libraries, inferred clock gates |
| `make floorplan scan gplace place` | own OpenROAD stages, each saving a database in `build/pnr` |
| `make bench` | the testbench runs with Verilator outside `signoff` |
| `make xcheck` | four-state Icarus run of the RTL |
| `make model` | Rumur models (outside CI) |
| `make layout-picture` | `build/pnr/layout.png` from the placed database |

`build/` holds every result and is not committed. Every stage is redone
when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification with its floorplan and clocking
- `doc/interface.rst`: ports, fields, ordering, resets and latencies
- `doc/floorplan.rst`: outline, macro positions and reasons, pins, grid
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/model_check.rst`: the Rumur models and what they found
- `runs/`: the run table and the records of deciding runs

## Status

The RTL is frozen at commit 22bd719 (`QUEUE_DEPTH` 96, 22 scan chains).
Closed: the specification, review table, Rumur models, reference model, RTL,
testbench (coverage 100%, mutants caught in full), constraints, synthesis,
floorplan, scan, placement and the clock-tree stage.

Open, with the reason:

- Routing of the frozen RTL: the floorplan places the north macros
  (`u_hd2`, `u_hd3`, `u_pl1`) up to 42 nm off the M4 tracks, and the routing
  stage stops on its track check. A trial with the macros moved by hand
  routed to 0 violations (runs/route-1.rst).
- After global routing of the clock-tree database, setup reads -154.6 ps
  and hold -49.4 ps before repair; the loss from the clock-tree estimate is
  not diagnosed yet. The `clk_sch` skew of 142 ps comes from the gated
  branches.
- GDS, hand-off views (LEF, Liberty, SPEF, SDC copies), IR drop with real
  feed points and the full `signoff` run in both modes, so there is no
  signoff/pending list yet.
- In signoff's mutant netlist a per-master subset pointer reads a part
  select with a negative start index as 0, so the pointer does not advance
  there; the bench sends its probes back to back so that the mutants are
  still caught. This is a reading of the tool's netlist, not yet a `tool:`
  row, since no check fails.
- CI takes about 30 minutes, over the 20 minutes aimed at, mostly global
  placement of about 80,000 cells.
