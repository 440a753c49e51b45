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

The design is **not signed off**. The layout has been taken through detailed
placement; the clock tree, routing, GDS and the full `signoff` run are open
work (see Status).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| `clk_sch` | 900 MHz (1.111 ns), setup uncertainty 33 ps | WNS 0.0 ps after detailed placement, SS, ideal clocks | place-d96-1, 79c12ca |
| `clk_dp` | 800 MHz (1.25 ns), setup uncertainty 38 ps | WNS 0.0 ps after detailed placement | place-d96-1, 79c12ca |
| Hold, 8 ps uncertainty, FF | positive | not judged yet (-7.7 ps at SS before hold repair) | place-d96-1 |
| Sustained issue rate | 1 command per cycle | `bench_commands_per_cycle` 1.0 | testbench workload run, a020426 |
| Header hit to its queue | at most 6 cycles | `bench_hit_queue_cycles` 6 (5 without fills) | testbench hits run, a020426 |
| Read-return bus latency | exactly 2 `clk_dp` cycles | `bench_bus_latency_cycles` 2 | testbench bus run, a020426 |
| Cells placed | about 50,000 planned | 77,297 at `QUEUE_DEPTH` 96 (70,397 synthesized) | place-d96-1, synth-d96 |
| SLVT share | at most 35% of cells | 9.8% after placement | place-d96-1 |
| Utilization at the floorplan | 52%, outline about 3:2 | 52%, core about 1.5:1 | floorplan stage |
| Static IR drop | 2.5% per rail | not analysed yet | |
| DRC, LVS, antennas | no class beyond a stock block's | not run yet (no routed layout) | |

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

Open, with the reason:

- Clock tree, routing, GDS, hand-off views and the full `signoff` run have
  not been made yet, so timing with parasitics, hold, clocks, IR drop, DRC
  and LVS are not judged.
- Coverage is not yet part of CI; it starts at RTL freeze, which has not
  been declared.
- The testbench's `config` run fails on the weighted round robin (a master
  of weight 3 received fewer picks than one of weight 1); the run stays in
  as a listed miss until the RTL is fixed.
