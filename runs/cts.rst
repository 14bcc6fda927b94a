Clock tree runs
===============

Six runs built the clock trees of the placed ``crop`` (``place-4``). The sixth is the one
kept (``cts-6`` in ``runs.csv``). Each decision below came from the run before it.

Root and macro clocks
---------------------

The first tree hung the macros on the nearest ungated leaf net, 53 to 96 um from its
driver, and the port's ``BUFx2`` drove the long wire to the tree's root::

    clk (in)  102.5 ps at SS
    cts_post: tree built, mean arrival clk 390.0 / 228.1 ps, aclk 184.9 / 107.1 ps (slow / fast)

A ``BUFx12`` now stands at each clock pin as the tree's root, which took the ``clk`` mean
arrival at SS from 390.0 to 348.1 ps. With the macros still on a leaf wire, the pointer
map's clock arrived late and slow, and its read into the split failed by 122 ps::

    u_pointer_map.u_macro/rd_out[3] -> u_datapath.u_split.table_position[7]
    macro clk at 448.2 ps with 191.7 ps slew (96 um of leaf wire), capture flop at 326.3 ps

Each macro's clock now goes through its own ``BUFx12`` at the macro pin, fed from the
ungated register-tree net whose arrival plus a wire estimate comes nearest the target.
In ``cts-6`` the macro clocks arrive at 352.6 to 398.0 ps at SS, against a register mean
of 348.0 ps.

Balancing ``aclk`` to ``clk``
-----------------------------

The two trees share no path, and the ``aclk`` tree, with 895 sinks, came out about 160 ps
shorter than the ``clk`` tree, which every ``aclk`` to ``clk`` path would lose at the fast
corner (design review R9). Seven ``BUFx12`` delay buffers at the ``aclk`` root, added in
one step, bring it to the ``clk`` tree's insertion::

    cts_post: root buffers at the pins, mean arrival clk 348.0 / 218.2 ps, aclk 191.8 / 113.9 ps (slow / fast)
    cts_post: 7 aclk delay buffers added, mean arrival clk 348.0 / 218.2 ps, aclk 347.1 / 207.7 ps (slow / fast)

``scripts/clock_report.tcl`` on ``4_cts.odb``, one corner a session and without derates:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` min / mean / max / skew (ps)
     - ``aclk`` min / mean / max / skew (ps)
     - ``aclk`` - ``clk`` (ps)
   * - slow
     - 324.1 / 360.1 / 422.6 / 98.4
     - 347.1 / 354.9 / 360.6 / 13.5
     - -5.2
   * - fast
     - 201.6 / 224.7 / 269.1 / 67.5
     - 207.2 / 211.6 / 215.9 / 8.6
     - -13.1

Repair
------

After the tree the SDC is sourced again, so the port budgets count from the built tree's
mean arrival, and setup and hold are repaired at both corners. Hold buffers may be RVT
from this stage on. Setup repair closed the split path with 86 Vt swaps::

    corner_report: 4_1_cts_before_repair slow, setup wns -81.8 ps tns -2102.2 ps, hold wns -72.5 ps
    corner_report: 4_1_cts_before_repair fast, setup wns 185.7 ps tns 0.0 ps, hold wns -65.6 ps
    [INFO RSZ-0051] Resized 92 instances: 6 up, 0 up match, 0 down, 86 VT
    [INFO RSZ-0046] Found 3210 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4978 hold buffers.
    corner_report: 4_1_cts slow, setup wns 5.8 ps tns 0.0 ps, hold wns 9.0 ps
    corner_report: 4_1_cts fast, setup wns 189.1 ps tns 0.0 ps, hold wns 3.5 ps
    corner_report: 4_1_cts 54605 cells, 7428.2 um2, SLVT 370 (0.7%), RVT 4978

Most hold buffers sit on scan-in pins between flops of different clock-gate branches,
because the ``clk`` registers' arrivals spread by about 65 ps at SS. That spread (98 ps
of skew at SS) is the weak point of this tree: it costs hold buffers and it may break the
sign-off limit of 30 ps for registers on port paths, which the sign-off run will show.

Runs 2, 4 and 5 were stopped before repair: run 2 because one ``aclk`` delay buffer per
timing update would have taken twenty updates, run 4 because most macros fell back to
the nearest net whatever its arrival, and run 5 on a selection fault in the hook that
hung every macro on the last net found (638.5 ps at SS).
