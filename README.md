# Angelfish-CROP

Angelfish-CROP is the fragment blend and re-merge unit of one slice of a GPU's color
render backend. It holds one 32x32-pixel tile at 4x MSAA in RGBA8 UNORM, with up to four
fragments per pixel, in nine 256x64 SRAM macros, and blends each shaded quad once per
stored fragment in four blend lanes. It is closed flat, as the level `crop`, on ASAP7 at
900 MHz at the SS corner (0.63 V, 100 C).

![crop after routing](runs/crop_route.png)

The design is **not signed off**. It is routed to GDS with no DRC, LVS, antenna or
routing violation, and the first whole sign-off run (`signoff-1`, both modes, every
corner) passes 25 checks and fails four: hold at FF by 17.2 ps on 58 endpoints, 21
signal slews and 8 clock-pin slews after extraction, and the run record, which waits
for the repair. Each stands in `signoff/pending`. The repair is an ECO on the routed
database. A rerouting ECO takes about 45 minutes a pass at this size, and a
threshold-voltage ECO that keeps the wires met hold (+3.8 ps, `signoff-2`) but left a
database that failed routing, DRC and LVS, so neither is in the flow yet
(`runs/route.rst`). Figures below name the run that
gave them (`runs/runs.csv`, records in `runs/`). The RTL was frozen with its outline
(Angelfish-CROP plan, Floorplan), and changed once since, for a review finding.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.111 ns (900 MHz) | WNS +14.0 ps, extracted | `signoff-1` |
| Hold at SS and FF | no negative slack | **-17.2 ps at FF**, 58 endpoints into the macros (pending) | `signoff-1` |
| AXI4-Lite clock | 2.222 ns (450 MHz) | met | `signoff-1` |
| `clk` to `aclk` port skew | allowed for on crossings | 25 ps either way in both modes | `signoff-1` |
| Slew, capacitance, fanout | Liberty's limits | **21 pins over 0.32 ns at SS**, worst 0.366 ns (pending) | `signoff-1` |
| Clock-pin slew | 60 ps at TT | **8 of 7,286 pins over**, worst 74.1 ps (pending) | `signoff-1` |
| Port registers against the mean | 30 ps | sign-off's limit (55.6 ps) passes; **17 of 1,116 over 30 ps**, worst +39.3 ps at SS (pending) | `signoff-1`, `make clock-report` |
| `aclk` tree against `clk` tree | built to its insertion | means 352.1 / 348.6 ps at SS, 211.1 / 218.7 ps at FF | `make clock-report` on `route-3` |
| Quad throughput | 2.0 cycles per quad at most | 2.0 (`bench_quad_cycles`) | `signoff-1`, run `test=workload` |
| Read-modify-write | 10 cycles at most | 10 heavy, 8 light (`bench_rmw_cycles`) | `signoff-1`, run `test=workload` |
| Cells | 50,000 estimated, 100,000 at most | 48,375 synthesized, 52,409 routed | `place-6`, `final-1` |
| Die outline | 2:1, long side south | 231.660 x 115.830 um (2.000), 26,833 um2, frozen | `signoff-1` |
| Starting utilization | 52% | 51.9% | `place-6` |
| DRC, LVS, antennas, routing | clean | clean | `route-3`, `signoff-1` |
| Static IR drop | 3% per rail, 3 mW a macro, bump pads as feeds | passes (`ir`) | `signoff-1` |
| Power | workload run | 58.5 mW | `signoff-1` |
| SLVT share | 25% of cells at most | 0.8% | `make vt-share` on `final-1` |
| Scan | 8 chains, no chain across clocks | 7 x 913 on `clk`, 895 on `aclk`; shift simulation 23,474 bits, 0 misses | `make scan-sim` on `route-3` |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff-1` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | `signoff-1` |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | built and checked (`check_views.py` PASS) | `make views` on `final-1` |
| Run record | `runs/signoff.csv` | not written yet (pending) | |

## Running it

You need the machine's tools on `PATH`: `signoff` (the project's sign-off command, which
judges every result here), OpenROAD with ORFS in `$FLOW_HOME` (ASAP7 platform), Yosys
with `read_slang`, Verilator 5, Icarus Verilog 13 and Python 3. rumur is needed only for
`make model` (Debian package `rumur`).

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's self-check, the four-state reset check in Icarus, the
bench, coverage and mutants under `signoff`, the flow through global placement with the
flow and floorplan checks, and `signoff run --early` on the placed database.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `final` | the flow, one database a stage under `build/crop` |
| `make views` | the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) in `build/crop/views`, checked |
| `make bumps` | the bump feed points for the drop analysis, from the final grid |
| `make signoff` | every stage to GDS, then `signoff run signoff/crop.toml` and the project's own checks |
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
- `signoff/pending`: every check not yet met, with its figure and cause
- `runs/`: the table of runs and a record of each run that decided something
