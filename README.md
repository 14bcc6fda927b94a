# Angelfish-CROP

Angelfish-CROP is the fragment blend and re-merge unit of one slice of a GPU's color
render backend. It holds one 32x32-pixel tile at 4x MSAA in RGBA8 UNORM, with up to four
fragments per pixel, in nine 256x64 SRAM macros, and blends each shaded quad once per
stored fragment in four blend lanes. It is closed flat, as the level `crop`, on ASAP7 at
900 MHz at the SS corner (0.63 V, 100 C).

![crop after detailed placement](runs/crop_place.png)

The design is **not signed off**. It has been taken through the clock tree and global
routing, which meet setup and hold at SS and FF with no overflow. Detailed routing, the
GDS and the whole sign-off run are still to come: the one detailed route so far was cut
off in its third pass (`route-1`, 4,558 violations left). Figures below name the run that
gave them (`runs/runs.csv`, records in `runs/`). The RTL is frozen, and the outline with
it (`doc/plan.rst`, Floorplan).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.111 ns (900 MHz) | WNS +5.4 ps, TNS 0 (flow's timing, estimated parasitics) | `grt-2` |
| Hold at SS and FF | no negative slack | +8.1 ps at SS, +5.0 ps at FF | `grt-2` |
| AXI4-Lite clock | 2.222 ns (450 MHz) | met in the same run | `grt-2` |
| Quad throughput | 2.0 cycles per quad at most | 2.0 (`bench_quad_cycles`) | `make bench`, run `test=workload` |
| Read-modify-write | 10 cycles at most | 10 heavy, 8 light (`bench_rmw_cycles`) | `make bench`, run `test=workload` |
| Cells | 50,000 estimated, 100,000 at most | 48,718 synthesized, 52,569 after global route | `make synth`, `grt-2` |
| Die outline | 2:1, long side south | 231.660 x 115.830 um (2.000), 26,833 um2, frozen | `make floorplan` |
| Starting utilization | 52% | 51.8% | `make floorplan` |
| `aclk` tree against `clk` tree | built to its insertion | mean +4.2 ps at SS, -5.1 ps at FF; `clk` skew 82.5 ps at SS | `grt-2`, `make clock-report` |
| SLVT share | 25% of cells at most | 0.8% | `grt-2` |
| Scan | 8 chains, no chain across clocks | 7 x 878 to 879 on `clk`, 895 on `aclk`; shift simulation 23,138 bits, 0 misses | `grt-2`, `make scan-sim` |
| Coverage | 90% of lines and branches | 100% and 100% | `make mutants` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | `make mutants` |
| Sign-off timing (extracted, both modes, every corner) | no negative slack, port registers within 30 ps | not yet run | |
| Static IR drop | 3% per rail, 3 mW a macro | not yet run | |
| DRC, LVS, antennas | clean | not yet run | |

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow, one database a stage under `build/crop` |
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
- `runs/`: the table of runs and a record of each run that decided something
