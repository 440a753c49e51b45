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

![Routed layout](doc/layout.png)

The design is **not signed off**. The frozen RTL (commit 22bd719) has been
taken from the floorplan to a routed GDS with no router violation, and the
full `signoff` run in both modes ends SIGNOFF OPEN (run full-2, which also
recorded `runs/signoff.csv`): setup of `clk_sch` at the slow corner, a few
hold endpoints, slew, clock slew, port buffers and IR drop miss, and each
miss stands in `signoff/pending` with its figure and cause.

## Targets and results

Figures are from the sign-off run full-1 on the layout of run route-2
(flow at commit e163de2, sign-off configuration of commit 3d9410c), unless
the row names another run. Run full-2 repeated it with the same figures.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| `clk_sch` setup | 900 MHz (1.111 ns), setup uncertainty 33 ps | **-226.8 ps** at SS, 1,294 of 21,102 endpoints, TNS -146.2 ns (select-and-charge loop into the queue's wait counts); met at TT and FF | full-1 |
| `clk_dp` setup | 800 MHz (1.25 ns), setup uncertainty 38 ps | met in every mode and corner (+481 ps at SS in the flow's extraction) | full-1, route-2 |
| Hold, 8 ps uncertainty | not negative at any corner | **-12.1 ps** at FF (13 endpoints), -8.3 ps at TT (3), met at SS | full-1 |
| Slew and capacitance | Liberty's limits | **351 pins** over the 320 ps slew limit at SS (worst 579 ps), one pin 0.7 fF over its capacitance limit | full-1 |
| Clock slew | at most 60 ps at every clock pin (sign-off's clocks check) | **114.8 ps** at TT at 206 of 10,234 pins, met at SS and FF | full-1 |
| Port buffers | a buffer between every port and the logic | **11 ports** without one (the valid signals among them) | full-1 |
| Power | measured on the sustained workload | 53.9 mW at TT, memories at their stated powers | full-1 |
| Clock tree | skew at port registers | `clk_sch` insertion 310 to 420 ps, skew 110 ps; `clk_dp` 189 to 229 ps, skew 39 ps (flow estimate after the tree) | route-2 (clock-tree stage) |
| Sustained issue rate | 1 command per cycle | `bench_commands_per_cycle` 1.0 | full-1 (bench) |
| Header hit to its queue | at most 6 cycles | `bench_hit_queue_cycles` 6 | full-1 (bench) |
| Read-return bus latency | exactly 2 `clk_dp` cycles | `bench_bus_latency_cycles` 2 | full-1 (bench) |
| Cells | about 50,000 planned | 92,752 placed without fill at `QUEUE_DEPTH` 96 (71,643 synthesized) | route-2 |
| SLVT share | at most 35% of cells | 8.3% | route-2 |
| Utilization at the floorplan | 52%, outline about 3:2 | 52% at the floorplan, 58.6% routed without fill, core 200.394 x 133.650 um | route-2 |
| Static IR drop | 2.5% per rail | **3.14% on `VDD`, 4.32% on `VSS`**, both at the east payload macros, fed at a 43.2 um bump array | full-1 |
| DRC, LVS, antennas | no class beyond a stock block's | DRC passed (the flow's KLayout deck on 59 of 294 windows, markers of stock-block rules not judged); LVS passed; antennas not applicable (the kit has no antenna rules) | full-1 |
| Routing | no marker, no open or short | passed; 0 markers from the flow's router after 10 iterations | full-1, route-2 |
| Equivalence | final netlist equal to the synthesized one | passed (with `scan_en` at 0) | full-1 |
| Coverage | 90% of lines and branches | passed | full-1 |
| Mutants | 85% of 30, 70% of 20 in control | passed | full-1 |
| Scan, four-state, SLVT, floorplan (own checks) | every chain shifts, no unknown control output after reset, SLVT at most 35%, outline | passed: 22 chains and 10,234 flops shifted on the routed netlist, four-state run (RTL) clean, SLVT 8.60% of 89,257 cells, 13,679 floorplan checks | `make own-checks` on route-2 |

No depth between 96 and 128 comes near the planned 50,000 placed cells (see
`runs/synth-first.rst`), so `QUEUE_DEPTH` is 96, the nearest, and the plan
document gives the corrected size.

## Test command

```
make ci
```

This runs the model self-test, the vector check, `signoff run
signoff/dsch.toml --only lock,design,bench,coverage,mutants`, the four-state
simulation and its seen failure, the withdrawn-macro test, synthesis, the
flow through global placement with its checks, the floorplan and scan check
and its seen failure, the scan shift simulation and SLVT check on the placed
database with their seen failures, and `signoff run --early` on the placed
database. `.ci/run` installs what it needs and calls it. It took 26 minutes
on a clean clone of commit eea8173. Routing and the full sign-off run are
outside CI: `make signoff` rebuilds every result and runs both (about two and
a quarter hours on this machine).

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
| `make floorplan scan gplace place cts` | own OpenROAD stages, each saving a database in `build/pnr` |
| `make route finish gds` | global and detailed routing, fill, extraction and `build/pnr/final.gds` |
| `make views` | hand-off views in `build/views`: LEF, Liberty and SPEF per corner, SDC per mode, netlist |
| `make signoff` | everything above, then `signoff run signoff/dsch.toml` and the own checks |
| `make own-checks` | scan shift simulation, SLVT share, four-state simulation, floorplan check on the final database |
| `make bench` | the testbench runs with Verilator outside `signoff` |
| `make xcheck` | four-state Icarus run of the RTL |
| `make model` | Rumur models (outside CI) |
| `make layout-picture` | `build/pnr/layout.png` from the placed database |

`signoff/dsch.power.toml`, the supply feed points, is generated by
`scripts/power_sources.tcl` from the routed database.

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
testbench, constraints, synthesis, floorplan, scan, placement, the clock
tree, routing, fill, GDS, hand-off views and the full sign-off run in both
modes. The sign-off run passes 24 checks, among them equivalence, the RTL
match, the gate-level bench, structure, crossings, DRC, LVS, routing, the
grid and power.

Open, each in `signoff/pending` with its figure and cause:

- Setup of `clk_sch` at SS (-226.8 ps), slew (351 pins) and one
  capacitance pin. The flow's repair stages time wires with the platform's
  layer RC, and the extracted resistance of long fanout nets is far higher
  (runs/route-2.rst). The repair stages need resistances that agree with the
  extraction. A timing ECO on the routed database (`flow/eco.tcl`, not
  part of `make`) did not get through: `repair_timing` crashed (signal 11)
  with buffer removal allowed, and stopped with RSZ-0074 without it, since
  it rebuilds nets from global routes that no longer match the routed
  wires. A repair by Vt swaps alone, which needs no new wires, stopped at
  once, because `-sequence` refused the move name `VTSwapSpeed` that
  RSZ-0100 prints. The name that it accepts was not found yet.
- Hold at TT and FF (-8.3 and -12.1 ps, 16 endpoints), on scan-in paths.
- Clock slew at TT (114.8 ps against 60 ps at 206 clock pins).
- 11 ports with no buffer between them and the logic.
- IR drop of 3.14% (`VDD`) and 4.32% (`VSS`) at the east payload macros,
  with a 43.2 um bump array (doc/integration.rst). Wider M8 and M9 straps
  and a feed nearer the east edge are the proposed cure.
- The SDC sets no clock-path slew limit, so there is no own clock-slew
  script. The clock-tree stage builds to 60 ps at SS.
- In signoff's mutant netlist a per-master subset pointer reads a part
  select with a negative start index as 0, so the pointer does not advance
  there. The bench sends its probes back to back, so the mutants are still
  caught. No check fails because of it, so it has no `tool:` row.
- CI takes 26 minutes, over the 20 minutes aimed at, mostly global
  placement of about 80,000 cells.
