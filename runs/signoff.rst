Sign-off runs
=============

The first whole sign-off run
----------------------------

``signoff-1`` ran ``signoff run signoff/crop.toml`` on the final database of ``final-1``
(built from the flow inputs of commit ``9691f1d``, with the state copied at acceptance; no later commit changes them), in both modes, ``func``
and ``shift``, at SS, TT and FF, with parasitics extracted afresh. It took about 24
minutes beside other work. Its verdict was FAIL on four checks::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 45 s
    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  design       14 of 14 items passed, 69 s
    PASS  macros       7 of 7 items passed, 84 s
    PASS  crossings    2 of 2 items passed, 122 s
    PASS  equiv        6 of 6 items passed, 161 s
    PASS  bench        15 of 15 items passed, 166 s
    PASS  coverage     3 of 3 items passed, 167 s
    PASS  parasitics   3 of 3 items passed, 208 s
    FAIL  electrical   11 of 13 items passed, 209 s
    FAIL  slack        34 of 36 items passed, 210 s
    PASS  corners      11 of 11 items passed, 210 s
    PASS  lvs          7 of 7 items passed, 382 s
    PASS  gatesim      22 of 22 items passed, 969 s
    PASS  rtl          6 of 6 items passed, 1144 s
    PASS  mutants      2 of 2 items passed, 1176 s
    PASS  routing      6 of 6 items passed, 1186 s
    PASS  drc          3 of 3 items passed, 1193 s
    PASS  exceptions   3 of 3 items passed, 1205 s
    PASS  constrained  19 of 19 items passed, 1205 s
    FAIL  clocks       14 of 16 items passed, 1205 s
    PASS  sdc          21 of 21 items passed, 1206 s
    PASS  power        4 of 4 items passed, 1239 s
    PASS  ir           2 of 2 items passed, 1405 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s

The failures, with their causes:

- ``slack``: hold at FF misses on 58 of 15,279 endpoints, worst -17.2 ps, 0.310 ns in
  all. The worst path ends on a macro's write enable::

      fail hold/func/FF: -0.017157 ns (at least 0), u_load.write_enable[3]$_SDFF_PP0_/QN to u_color_p1_lo.u_macro/we_in; 58 of 15279 endpoints miss, by 0.3098 ns in all

  The macros' Liberty asks for about 50 ps of hold on every input, and the global-route
  repair met it on estimated wires. With extracted wires the short paths into the
  macros' pins on M4 are faster than estimated. Setup at SS passes with +14.0 ps.
- ``electrical``: 21 signal pins exceed the 0.32 ns slew limit at SS, the worst at
  0.366 ns (``place3919/A``). These nets are long buffered wires that the global-route
  repair judged within the limit on estimated parasitics.
- ``clocks``: 8 of 7,286 register clock pins exceed the 60 ps slew limit at TT, the
  worst 74.1 ps at ``u_datapath.u_merge.merge_pointer[17]``. Registers on port paths
  lie within the limit of 5% of the period, and both trees are built and propagated.
- ``record``: no ``runs/signoff.csv`` yet, since the figures will move with the repair.

The first three need a repair on the routed database: hold buffers at the macro inputs,
``repair_design`` on the slow nets and a larger leaf buffer on one clock branch. That
ECO stage is not working yet (runs/route.rst, Final stage), so each miss stands in
``signoff/pending``.

Everything else passed: DRC with the kit's deck on the GDS, LVS (pins and nets traced
from the GDS, since ASAP7 has no LVS deck), routing, the grid, static IR drop with the
bump pads as feed points, power on the workload run (58.5 mW), equivalence and the RTL
match with ``scan_en`` at 0, gate-level simulation, crossings, the bench, coverage and
mutants.

Figures::

    bench_quad_cycles=2 bench_rmw_cycles=10 synth_cells=48366 die_area_um2=26833
    core_area_um2=25351 cell_area_um2=7331.4 wire_length_um=4.376e+05 power_mw=58.49
    period_ns=1.111 setup_slack_ns=0.013982 hold_slack_ns=-0.017157 die_aspect=2

The project's own checks on the same database:

==========================  ==================================================================
Check                       Result
==========================  ==================================================================
Scan shift simulation       PASS, 23,474 bits on 8 chains, no miss (routed database)
SLVT share                  PASS, 0.8% of 52,431 cells
``aclk`` against ``clk``    PASS, means 352.1 and 348.6 ps at SS, 211.1 and 218.7 ps at FF
Port registers, 30 ps       FAIL, 17 of 1,116 ``clk`` port registers over 30 ps at SS, worst +39.3 ps
Four-state reset check      PASS (``make xprop``, in CI)
Floorplan and scan targets  PASS (``make check-floorplan``, in CI)
==========================  ==================================================================

The threshold-voltage ECO trial
-------------------------------

``signoff-2`` ran on ``final-2``, the routed database after the threshold-voltage ECO
trial (runs/route.rst). Hold passed at every corner (+3.8 ps at FF) and setup stayed at
+13.9 ps, but ``routing`` (15,514 M2 minimum-area violations among others), ``drc`` and
``lvs`` (6 M2 shapes of the database missing from the GDS) failed, where ``signoff-1``
had passed them. ``electrical`` still found 13 slews over the limit, now on the
``scan_en`` tree (worst 0.323 ns), and ``clocks`` 8 clock pins over 60 ps at TT (worst
72.8 ps)::

    FAIL  routing      fail rules/Min_Area/M2: 15514 in .../routing/violations.txt
    FAIL  drc
    FAIL  lvs          fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS
    PASS  slack
    OPEN  electrical   fail slew/func/SS: 13 pins over; worst u_input_queue.g_entry[2].entry_state[42]$_DFF_P_/SE 0.3228 ns
    OPEN  clocks       fail slew/func/TT: 72.759 ps (at most 60), u_datapath.u_merge.merge_pointer[17]$_DFF_P_/CLK

The trial was not kept, so the flow's final stage and the pending list stand as for
``signoff-1``.

