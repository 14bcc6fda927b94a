# Angelfish-CROP

Angelfish-CROP is the fragment blend and re-merge unit of one slice of a GPU's color
render backend. It holds one 32x32-pixel tile at 4x MSAA in RGBA8 UNORM, with up to four
fragments per pixel, in nine 256x64 SRAM macros, and blends each shaded quad once per
stored fragment in four blend lanes. It is closed flat, as the level `crop`, on ASAP7 at
900 MHz at the SS corner (0.63 V, 100 C).

![crop after routing (final-5)](runs/crop_route.png)

The design is **signed off**. `signoff-5`, the release run, ended `SIGNOFF PASS crop: 28
passed` in both modes (`func` and `shift`) at SS, TT and FF, and the project's own checks
(scan shift simulation, clock report, SLVT share, four-state check) pass on the same
database, `final-5`; `signoff/pending` is empty. The release run was one `make signoff`
from a clean checkout of da95498 with an empty build folder, then `make views` in the
same checkout. Every database it built, from placement to the routed and the ECO's,
equals the one of the run before (`signoff-4`, built in two parts at 281cd0f and
e2e62db), and every figure is the same (`runs/closure.rst`, One make signoff from a clean
checkout). The flow splits slow clock leaves, re-taps clock gates and delays early port registers behind clock buffers of
their own; global routing repairs with a 20 ps hold margin at the macros and 20% slew
margin; and an ECO stage on the routed database mends the last setup and hold misses by
threshold-voltage swaps that keep every wire (`runs/closure.rst`, `runs/eco.rst`).
Figures below name the run that gave them (`runs/runs.csv`, records in `runs/`). The RTL
was frozen with its outline (Angelfish-CROP plan, Floorplan), and changed once since, for
a review finding.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.111 ns (900 MHz) | WNS +4.9 ps, extracted | `signoff-5` |
| Hold at SS and FF | no negative slack | +2.5 ps at FF, +18.4 ps at SS (`eco-7`: 6 cells made faster for setup, 34 slower for hold) | `signoff-5` |
| AXI4-Lite clock | 2.222 ns (450 MHz) | met | `signoff-5` |
| `clk` to `aclk` port skew | allowed for on crossings | 25 ps either way in both modes | `signoff-5` |
| Slew, capacitance, fanout | Liberty's limits | no pin over, both modes | `signoff-5` |
| Clock-pin slew | 60 ps at TT | worst 37.4 ps at TT, 41.9 ps at SS, extracted | `signoff-5`, `make clock-report` on `final-5` |
| Port registers against the mean | 30 ps | 0 of 1,116 `clk` port registers over 30 ps: worst -20.5 ps at SS, +17.8 ps at FF; `aclk` +20.7 ps | `make clock-report` on `final-5` |
| `aclk` tree against `clk` tree | built to its insertion | means 352.2 / 347.5 ps at SS, 211.0 / 217.8 ps at FF | `make clock-report` on `final-5` |
| Quad throughput | 2.0 cycles per quad at most | 2.0 (`bench_quad_cycles`) | `signoff-5`, run `test=workload` |
| Read-modify-write | 10 cycles at most | 10 heavy, 8 light (`bench_rmw_cycles`) | `signoff-5`, run `test=workload` |
| Cells | 50,000 estimated, 100,000 at most | 48,366 synthesized, 53,622 routed | `signoff-5` |
| Die outline | 2:1, long side south | 231.660 x 115.830 um (2.000), 26,833 um2, frozen | `signoff-5` |
| Starting utilization | 52% | 51.9% | `place-9` |
| DRC, LVS, antennas, routing | clean | clean (0 DRC after detailed routing, no antenna violation) | `route-7`, `signoff-5` |
| Static IR drop | 3% per rail, 3 mW a macro, bump pads as feeds | worst 9.27 mV (1.32%) on VDD, 9.51 mV (1.36%) on VSS | `signoff-5` |
| Power | workload run | 58.7 mW | `signoff-5` |
| SLVT share | 25% of cells at most | 0.8% | `make vt-share` on `final-5` |
| Scan | 8 chains, no chain across clocks | 7 x 913 on `clk`, 895 on `aclk`; shift simulation 23,474 bits, 0 misses | `make scan-sim` on `final-5` |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff-5` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | `signoff-5` |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes | built and checked (`check_views.py` PASS, pin order, port budgets and both modes' SDC included) | `make views` on `final-5` |
| Run record | `runs/signoff.csv` | written with `--record` (15 figures) | `signoff-5` |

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
| `make views` | the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes) in `build/crop/views`, checked |
| `make eco` | the ECO stage on the routed database: extraction, then threshold-voltage swaps (faster for setup, slower for hold) and buffers where timing or slew still misses, or the database passed on unchanged |
| `make correlate` | the global-route estimate against extraction: the worst hold paths term by term and the highest slews |
| `make macro-timing` | worst setup and hold into and out of the macros at SS and FF |
| `make bumps` | the bump feed points for the drop analysis, from the final grid |
| `make signoff` | every stage to GDS, then `signoff run signoff/crop.toml --record` and the project's own checks |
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
  ECO stage)
