# Angelfish-CROP

Angelfish-CROP is the fragment blend and re-merge unit of one slice of a GPU's color
render backend. It holds one 32x32-pixel tile at 4x MSAA in RGBA8 UNORM, with up to four
fragments per pixel, in nine 256x64 SRAM macros, and blends each shaded quad once per
stored fragment in four blend lanes. It is closed flat, as the level `crop`, on ASAP7 at
900 MHz at the SS corner (0.63 V, 100 C).

![crop after routing, release 1.1 (eco1-7)](runs/crop_eco1_route.png)

Release 1.1 is the current release and is **signed off**. It makes a pointer field with
a reserved bit set illegal (`doc/interface.rst`, Load checks and repair) and was made as
an ECO on release 1.0's signed-off database: 24 cells and 72 rerouted nets, with every
other cell, wire, pin and the clock tree kept (`runs/eco1.rst`). Its release run, one
`make signoff` from a clean checkout of 4b9f7d4 with an empty build folder, rebuilt
1.0 and signed it off (`signoff-7`), then ran the ECO (`eco1-7`) and its sign-off
`signoff-eco1-4`, which ended `SIGNOFF PASS crop-eco1: 29 passed` in both modes at SS,
TT and FF; the project's own checks passed on both databases, and `make views` then
built both releases' views.

Release 1.0 is **signed off** and still builds byte for byte from this checkout. `make
check-frozen` holds every file of 1.0 that its stages, own checks and sign-off read to
`eco/frozen_1.0.sha256`: RTL, testbench, model, cases, flow, constraints, scripts, the
design description and the sign-off configuration. Three files are shared by both
releases and changed for 1.1, so they are not frozen: the `Makefile` (1.1's targets),
and `scripts/views.mk` and `scripts/check_views.py`, which write and check the views of
both releases. Its release run,
one `make signoff` from a clean checkout of da95498, ended `signoff-5` with `SIGNOFF
PASS crop: 28 passed` in both modes (`func` and `shift`) at SS, TT and FF, and its own
checks passed (`doc/release.rst`, `runs/closure.rst`). 1.1's release run rebuilt it
and signed it off again with the same figures (`signoff-7`). The flow splits slow clock
leaves, re-taps clock gates and delays early port registers behind clock buffers of
their own; global routing repairs with a 20 ps hold margin at the macros and 20% slew
margin; and an ECO stage on the routed database mends the last setup and hold misses by
threshold-voltage swaps that keep every wire (`runs/closure.rst`, `runs/eco.rst`).

The table gives release 1.1's figures, each with the run that gave it (`runs/runs.csv`,
records in `runs/`), and 1.0's where they differ.

| Target | Specification | Measured (1.1) | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.111 ns (900 MHz) | WNS +4.6 ps, extracted (1.0: +4.9 ps); estimate: the worst path starts at a macro whose only timing view is typical, derated by 10% | `signoff-eco1-4` |
| Hold at SS and FF | no negative slack | +2.4 ps at FF, +18.3 ps at SS (1.0: +2.5 and +18.4 ps) | `signoff-eco1-4` |
| AXI4-Lite clock | 2.222 ns (450 MHz) | met | `signoff-eco1-4` |
| `clk` to `aclk` port skew | allowed for on crossings | 25 ps either way in both modes | `signoff-eco1-4` |
| Slew, capacitance, fanout | Liberty's limits | no pin over, both modes | `signoff-eco1-4` |
| Clock-pin slew | 60 ps at TT | worst 37.4 ps at TT, 41.9 ps at SS, extracted | `signoff-eco1-4`, `make eco1-own-checks` on `eco1-7` |
| Port registers against the mean | 30 ps | 0 of 1,116 `clk` port registers over 30 ps: worst -20.6 ps at SS, +17.7 ps at FF; `aclk` +20.7 ps | `make eco1-own-checks` on `eco1-7` |
| Quad throughput | 2.0 cycles per quad at most | 2.0 (`bench_quad_cycles`) | `signoff-eco1-4`, run `test=workload` |
| Read-modify-write | 10 cycles at most | 10 heavy, 8 light (`bench_rmw_cycles`) | `signoff-eco1-4`, run `test=workload` |
| Cells | 50,000 estimated, 100,000 at most | 48,402 synthesized, 53,646 placed | `signoff-eco1-4` |
| ECO size | the estimate from the patched synthesis: 237 added, 244 removed, 486 nets | 24 added, 0 removed, resized or moved, 72 nets rerouted | `signoff-eco1-4` (`frozen`) |
| Kept layout | 1.0's ports, pins, outline, clock tree, placement and other wires | kept (`frozen` PASS; `compare_wires` PASS on every other net) | `signoff-eco1-4`, `make eco1-report` |
| Die outline | 2:1, long side south | 231.660 x 115.830 um (2.000), 26,833 um2, frozen | `signoff-eco1-4` |
| Routing, DRC | clean | clean: 0 router violations, 0 DRC violations, LVS clean; the router's own check finds no marker between a new and a kept wire | `signoff-eco1-4`, `make eco1-markers` on `eco1-7` |
| Static IR drop | 3% per rail, 3 mW a macro, bump pads as feeds | worst 9.27 mV (1.32%) on VDD, 9.51 mV (1.36%) on VSS; estimate: the macros' power rests on their typical-only view and 3 mW a macro | `signoff-eco1-4` |
| Power | workload run | 58.7 mW; estimate: the macros' power rests on their typical-only view and 3 mW a macro | `signoff-eco1-4` |
| SLVT share | 25% of cells at most | 0.8% | `make eco1-own-checks` on `eco1-7` |
| Scan | 8 chains, no chain across clocks | 1.0's chains; shift simulation 23,474 bits, 0 misses | `make eco1-own-checks` on `eco1-7` |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff-eco1-4` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | `make eco1-function` |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes | 1.1's views built and checked (`check_views.py` PASS), every LEF pin equal to 1.0's (`compare_lef_pins.py` PASS), both SDC views plain SDC that source nothing, every port delay a number against a register clock pin of the netlist; 1.0's views still build | `make views` on `eco1-8` and `final-8` |
| Run record | `runs/signoff.csv` | written with `--record` (15 figures of `crop-eco1`) | `signoff-eco1-4` |

## Running it

You need the machine's tools on `PATH`: `signoff` (the project's sign-off command, which
judges every result here), OpenROAD with ORFS in `$FLOW_HOME` (ASAP7 platform), Yosys
with `read_slang`, Verilator 5, Icarus Verilog 13 and Python 3. rumur is needed only for
`make model` (Debian package `rumur`).

The test command, which CI runs through `.ci/run`:

    make ci

It runs two groups side by side. The function group checks that release 1.0's sources
are unchanged (`make check-frozen`, against `eco/frozen_1.0.sha256`) and that the check
stops on a copy with the `clk` period changed (`make check-frozen-fault`), runs the reference
model's self-check, the four-state reset check in Icarus and 1.0's bench under
`signoff`, then applies release 1.1's patches to a copy, runs the patched model's
self-check, and runs `lock`, `design`, `bench`, `coverage` and `mutants` on the ECO's
configuration `signoff/crop_eco1.toml`. The layout group runs 1.0's flow through global
placement with the flow and floorplan checks, and `signoff run --early` on the placed
database. Coverage and mutants of 1.0 itself are not rerun in CI: its RTL and testbench
are frozen byte for byte, which the first check confirms, and the patched copy that CI
does run holds every 1.0 module with only the load's field check changed. `make
signoff` runs them on 1.0 in full. `.ci/run` on a clean clone of f3770de with an empty `HOME` took 4 min 48 s beside `make views`; on the machines of earlier sessions it took 5 min 57 s for 8b04ad4 with nothing else running and 17 min 22 s for cb50165.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `final` | the flow, one database a stage under `build/crop` |
| `make views` | the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes) of 1.0 in `build/crop/views` and of 1.1 in `build/crop/views_1.1`, checked, with 1.1's LEF pins compared with 1.0's; the SDC views are written on the final database with every port delay resolved, and source nothing |
| `make check-views-fault`, `check-pin-order-fault`, `check-budget-fault`, `check-sdc-fault` | show the view check stopping on a copy of the views with a pin missing, two pins swapped, a setup arc over its budget, or the committed constraints as SDC views |
| `make eco` | the ECO stage on the routed database: extraction, then threshold-voltage swaps (faster for setup, slower for hold) and buffers where timing or slew still misses, or the database passed on unchanged |
| `make correlate` | the global-route estimate against extraction: the worst hold paths term by term and the highest slews |
| `make macro-timing` | worst setup and hold into and out of the macros at SS and FF |
| `make bumps` | the bump feed points for the drop analysis, from the final grid |
| `make signoff` | every stage to GDS, then `signoff run signoff/crop.toml --record` and the project's own checks, then release 1.1's ECO and the same on its database |
| `make eco1-sources`, `eco1-synth` | release 1.1's patched copy of the sources in `build/eco1`, with its cases, and its synthesis with 1.0's settings |
| `make eco1` | release 1.1's ECO on 1.0's final database, into the flow variant `eco1`, through extraction, reports and GDS |
| `make eco1-report`, `eco1-markers` | the ECO's wire comparison and the timing of its paths before and after, and the router's check on both databases |
| `make eco1-signoff` | `make eco1` and `eco1-report`, then `signoff run signoff/crop_eco1.toml --record`, the project's own checks on the ECO's database and patched RTL, and `eco1-markers` |
| `make check-frozen` | checks that release 1.0's sources are unchanged; `make check-frozen-fault` shows it stopping on a copy with one constraint changed |
| `make own-checks` | scan shift simulation, clock report, SLVT share and the four-state check on the latest database |
| `make bench`, `mutants` | `signoff` on the sources only |
| `make model` | the two Murphi models of the fragment store's access rules |
| `make images` | the picture of the placed design |
| `make check-withdrawn-macro` | shows that a 256x128 macro stops synthesis |

A stage reruns when the content of its inputs changes. Keep `build/` as a link to a
folder of its own if you want it to outlive a checkout.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, formats and the outcome where requests meet
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `doc/protocol_models.rst`: the Murphi models and their findings
- `doc/integration.rst`: what chip integration must provide and the hand-off views
- `doc/memory.rst`: the fragment store for the memory and integration teams
- `doc/release.rst`: the release note
- `signoff/pending`: every check not yet met, with its figure and cause
- `runs/`: the table of runs and a record of each run that decided something
  (`closure.rst` for the repair of the first sign-off run's misses, `eco.rst` for the
  timing ECO stage, `eco1.rst` for release 1.1's ECO, `route.rst` with the router's
  markers, `views.rst` for the constraint views)
- `eco/`: release 1.1's patches, its design description and the list of 1.0's frozen
  sources
