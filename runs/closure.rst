Closure of the first sign-off run's misses
==========================================

``signoff-1`` (``final-1``, flow inputs of 9691f1d) failed four checks: hold at FF by
17.2 ps on 58 endpoints into the macros, 21 signal slews over 0.32 ns at SS, 8 clock-pin
slews over 60 ps at TT, and the run record. The project's clock report also found 17 of
1,116 ``clk`` port registers more than 30 ps from the mean at SS. This record gives the
cause found for each class, the change made in the flow that builds the database, and
the figures before and after. The runs are in ``runs/runs.csv``. The build was rerun
from synthesis on a new machine, and placement came out exactly as ``place-6``
(``place-7``: -24.1 ps, 445.7 ps total).

Clock-pin slew
--------------

The worst clock pins of ``final-1`` were not on leaves of too many registers. They were
on the tree's last H-tree branches below a few clock gates (the lanes' ``stage_clock``,
``lane_clock`` and the merge's ``header_clock``), which drive 5 to 19 registers each but
were placed at the branch points, up to half the die away from their registers. On the
clock-tree database the estimate gave 77.4 ps at SS on
``g_lane[0].u_lane.stage_source[30]`` (``clknet_4_1_0``, fanout 8), and 94 pins over
50 ps. Sink clustering does not reach these nets: with clusters of 12 registers and
30 um (``cts-10``) the same pin and slew came out, and the port registers got worse, so
that variant was dropped.

``flow/cts_post.tcl`` now splits every leaf whose registers see more than 35 ps at SS on
estimated wires. The registers are divided by location into groups of at most 10 and
30 um, and each group gets a ``BUFx12`` at its centre. The limit is 35 ps because
extraction read ``merge_pointer[17]``'s leaf at 74.1 ps at TT where the estimate gave
55 ps at SS. A first limit of 45 ps (``cts-11``) left 81 pins between 35 and 44 ps, which
by that ratio would have reached the sign-off limit.

=========================  ===========  ===========  ===========
Worst clock-pin slew       ``cts-9``    ``cts-11``   ``cts-12``
=========================  ===========  ===========  ===========
Leaves split or moved      0            17           29
SS, estimated              77.4 ps      43.7 ps      34.7 ps
Pins over 50 ps at SS      94           0            0
=========================  ===========  ===========  ===========

The routed result is below, from the clock report on extraction.

Routing the clock nets on M4 to M7 (``set_routing_layers -clock``) was meant to keep the
leaves on the resistance the tree was built with. It binds only the nets above the
leaves: the global route of ``grt-5`` still put the leaves on M2 and M3. It does move the
long nets to the macros' clock buffers, which is where the hold gap at the macros was
expected.

Port registers against the mean
--------------------------------

The port registers over 30 ps were the ends of scan chains in the merge's slots and the
input queue's entries, each behind its own clock gate. A clock gate's branch is built
and balanced by the tree builder before anything knows which of its registers face a
port. Two steps now follow the tree. Each port register over 20 ps from the ``clk`` mean
moves to a leaf of its own gate's branch within 15 um whose registers arrive nearer the
mean, at most two to a leaf. A gate whose port registers are still over 20 ps out has its
clock input moved to another net of the ungated tree, by the mean deviation of all the
port registers behind it. In ``cts-12`` this re-tapped seven gates, among them the
merge's ``g_slot[0]`` and ``g_slot[11]`` and the input queue's entries.

=====================================  ==========  ==========
``clk`` port registers at SS           before      after
=====================================  ==========  ==========
Over 20 ps from the mean (estimated)   159         10
Worst (estimated)                      +44.8 ps    -27.0 ps
=====================================  ==========  ==========

A register may move only within the branch of its own gate, so that gating stays as
synthesized. The first version of the step (``cts-9``) chose among the leaves of the
ungated tree for every register, so it could move a gated register onto an ungated leaf,
which would clock it on every edge. That database was not routed.

Insertion
---------

The clock report on ``cts-9`` split the ``clk`` insertion at SS into 4.9 ps from the port
to the root buffer, 30.6 ps in the root buffer, and 312.7 ps in the tree, through 6 to 9
levels of ``BUFx12``. The ``aclk`` tree is shorter and takes 7 delay buffers (159.8 ps) at
its root to match. Most of the levels come from the clock gates. The tree builder builds
each gated net's branch as a tree of its own (``CTS-0010``, 45 gated nets on ``clk`` and 16 on ``aclk``) and
then balances the branches against the deepest one with delay buffers above the gates
(the ``delaynet_*`` nets, ``CTS-0033``). The plan's 250 ps counted a tree of about four
levels without gates. The insertion was not cut in this round, so the OCV that the
uncommon part of each path sees stays at about 5% of 350 ps.

Hold at the macros' inputs
--------------------------

The clock-tree and global-route repairs saw the macros' inputs at +5 ps on estimated
wires, and extraction found them 20 ps short. A macro's clock runs from a net of the
register tree through a long wire to a ``BUFx12`` at the macro's pin, and the tree's
estimate takes M5's resistance for clock wires, while the router had used M2 and M3,
with twice that. A later clock at the macro makes hold at its inputs harder. Two changes
were made. The clock nets above the leaves, those long wires included, route on M4 to
M7. The repairs after the tree and at global route see 20 ps more hold uncertainty at the
nine macro clock pins (``flow/macro_hold_margin.tcl``). The stage checks that the worst
macro input's slack falls by exactly 20 ps when it is set, and takes it off before the
constraints are written::

    macro_hold_margin: 20 ps more hold uncertainty at the macro clock pins, u_pointer_map.u_macro/addr_in[7] 4.9 -> -15.1 ps
    macro_hold_margin: taken off, worst macro input hold slack 24.5 ps

The margin cost about 950 more hold buffers at the tree (3,590 in ``cts-12`` against
2,597 in ``cts-8``).

Signal slew
-----------

Global-route repair now aims 20% under the slew and capacitance limits
(``SLEW_MARGIN`` and ``CAP_MARGIN`` in ``flow/route.mk``), which covers the 14% that
extraction added in ``final-1``. The flow's constraints leave ``scan_en`` free, so its
buffer tree is repaired with the rest, and the global-route hook reports it::

    global_route_post: scan_en tree of 229 nets, worst slew 244.8 ps at u_load.u_beat_gate.u_icg/SE

Global route
------------

``grt-6`` routed ``cts-12`` with no overflow (M2 43.4%, M3 38.4% of capacity), setup
+4.9 ps at SS, hold +16.1 ps at SS and +4.7 ps at FF, 53,623 cells.

Detailed route
--------------

``route-5`` routed ``grt-6`` on eight threads in 2 h 36 min (peak 23.1 GB), with no
violation after its sixth pass and no antenna violation::

    pass          0      1      2    3   4   5
    violations 18,256  3,119  2,344  149  3   0

ECO stage
---------

The ECO stage (``make eco``, runs/eco.rst) extracted ``5_route.odb`` in a session of its
own and timed it at SS and FF::

    eco: before setup SS 8.2 ps, hold SS 9.2 ps, hold FF -3.0 ps
    eco: before 0 slew and 0 capacitance misses at SS, clock-pin slew 42.0 ps SS, 34.8 ps FF

The worst hold slack at FF fell by 7.7 ps from the global-route estimate to extraction,
against 19.6 ps from ``grt-3`` to ``final-1``, and no slew or load came within 5% of its
limit (21 slews were over it in ``final-1``). The clock-pin slew at SS was 42.0 ps.

The stage's first run, with a 5 ps hold margin, brought hold at FF to 4.8 ps by
threshold-voltage swaps and then went on to buffer one path, which needs a detailed
route of the whole block. It was stopped there, and the margin was set to 3 ps, because
sign-off's own extraction had read hold within 0.2 ps of this stage's on the earlier
swap trial (3.8 against 4.0 ps). The second run mended hold by swaps alone and kept
every wire::

    eco: swap round 1, 54 paths under the hold margin, 54 cells slowed, 0 drivers strengthened
    eco: swap round 2, 13 paths under the hold margin, 13 cells slowed, 0 drivers strengthened
    eco: swap round 3, 1 paths under the hold margin, 1 cells slowed, 0 drivers strengthened
    eco: 708 routing violations in the router's check, 708 before
    compare_wires: PASS, every signal net outside the exception list has the same wires
    eco: PASS, 68 cells swapped, 0 added

===========================  ========  ========
``eco-1``                    before    after
===========================  ========  ========
Setup at SS                  +8.2 ps   +8.2 ps
Hold at SS                   +9.2 ps   +20.5 ps
Hold at FF                   -3.0 ps   +3.0 ps
Slew and load misses at SS   0         0
Clock-pin slew at SS         42.0 ps   42.0 ps
===========================  ========  ========

The router's own check finds 708 violations on the routed database, which the detailed
route ended with none. That count did not change, and the sign-off run judges the
routing on its own. The second run's repair session was started by hand on the SPEF of
the first run's extraction step, which ``make eco`` would have written again unchanged
from the same ``5_route.odb``.

Estimate against extraction
---------------------------

``make correlate`` timed the ten worst hold paths of the final database at FF term by
term on ``grt-6``'s estimate and on extraction (runs/correlate.rst). None of them ends
on a macro now; the macros' inputs kept the margin they were repaired with. On these
register paths extraction makes both clocks earlier (launch by 8 to 19 ps, capture by 5
to 16 ps), and the launch more, so each loses 3 to 5 ps of hold. Data paths and hold
requirements agree within 2 ps. The scan-enable pins see the largest slew gap: 200 ps
estimated against 276 ps extracted at the flush queue's ``SE`` pins, which the 20% slew
margin kept under the 320 ps limit.

Clock report on the final database
----------------------------------

``make clock-report`` on ``final-3``, extracted, one corner a session:

=====================================  ===================  ===================
Figure                                 SS                   FF
=====================================  ===================  ===================
``clk`` mean / skew                    343.8 / 112.1 ps     214.7 / 80.4 ps
``aclk`` mean / skew                   351.8 / 30.2 ps      210.8 / 17.5 ps
``aclk`` less ``clk``                  +8.0 ps              -3.9 ps
Worst clock-pin slew                   42.0 ps              34.8 ps
``clk`` port registers over 30 ps      5 of 1,116, -32.7    0 of 1,116, -26.5
=====================================  ===================  ===================

At TT the worst clock-pin slew is 36.2 ps (``u_axi_regs.g_state[3].constant[20]``),
against 74.1 ps in ``final-1`` and the 60 ps limit, with no pin over 50 ps. The ``clk``
insertion at SS is 343.8 ps: 4.1 ps from the port to the root buffer, 28.1 ps in it and
311.6 ps in 6 to 9 levels of the tree. The ``aclk`` tree takes 158.8 ps in its 7 delay
buffers.

The five ``clk`` port registers still over 30 ps (``u_load.number`` and ``u_load.group``)
are now early, not late. They hang on two leaves of the ungated tree (``clk_regs``) that
the estimate put within 20 ps of the mean. That was the first attempt at this class, and
the item stood in ``signoff/pending`` with its figure until the second attempt, below,
passed in ``final-4``.

Sign-off
--------

``signoff-3`` ran ``make signoff`` on ``final-3``: the sign-off command in both modes at
SS, TT and FF with its own extraction, then the project's own checks. The rows of
``signoff/pending`` for hold, slew, clock-pin slew and the record were removed once its
first start showed nothing failing under them, and the run was started again::

    PASS  electrical   13 of 13 items passed, 282 s
    PASS  slack        36 of 36 items passed, 290 s
    PASS  clocks       16 of 16 items passed, 1077 s
    PASS  drc          3 of 3 items passed, 1134 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=58.66 period_ns=1.111 setup_slack_ns=0.008246 hold_slack_ns=0.003017 ...
    SIGNOFF PASS crop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================  ====================  ====================
Check                             ``signoff-1``         ``signoff-3``
================================  ====================  ====================
Setup at SS                       +14.0 ps              +8.2 ps
Hold, worst corner                -17.2 ps (FF)         +3.0 ps (FF)
Slews over 0.32 ns at SS          21                    0
Clock pins over 60 ps at TT       8 (worst 74.1 ps)     0 (worst 36.2 ps)
Power                             58.5 mW               58.7 mW
Static drop VDD / VSS             passes                1.32% / 1.36%
Verdict                           FAIL                  PASS
================================  ====================  ====================

The project's own checks on the same database (``make own-checks``): scan shift
simulation PASS (23,474 bits on 8 chains, no miss), SLVT share PASS (0.8%), four-state
reset check PASS, and the clock report FAIL on the port registers alone, as above.


Port registers, second attempt
------------------------------

The clock report on ``final-3``, listing the 40 ``clk`` port registers furthest from the
mean at SS on extraction, showed that every one over 20 ps was early, and that the early
ones sat on leaves of the ungated tree (``clk_regs``) that no move could reach:

==========================================================  ======================  ==================
Registers (``final-3``, extracted, SS)                      Leaf                    From the mean
==========================================================  ======================  ==================
``u_load.number[1..2]``                                     ``leaf_10_clk_regs``    -32.7 ps
``u_load.group[3..5]``                                      ``leaf_12_clk_regs``    -32.4 to -32.5 ps
``u_input_queue.count``, ``write_pointer``, ``quad_ready``  ``leaf_7_clk_regs``     -26.5 to -26.8 ps
``u_input_queue.g_entry[3].entry``                          its gate's leaves       -16.1 to -19.6 ps
==========================================================  ======================  ==================

``cts-12`` had put ``u_load.number`` and ``u_load.group`` at -23.8 and -23.3 ps (late
arrival with the 5% derate), logged with "no nearer leaf of clk within 15 um", so
extraction read them about 10 ps earlier than the estimate. The latest register on the
late side was +14.0 ps (351.1 ps against the mean of 337.1 ps).

The cause is that the ungated leaves are shallower than the gated branches that make up
most of the mean, and a register facing a port has no later leaf nearby to move to. The
fix adds delay where it is needed: after the moves and the re-tapped gates,
``flow/cts_post.tcl`` gives every ``clk`` port register still over 12 ps early a clock
buffer of its own between its leaf and it. Each leaf's early registers are grouped by
location (at most 10 and 30 um across), each group behind one buffer at its centre. The
aim is the mean itself, because extraction reads these leaves earlier still. Every group
starts on a ``BUFx2``, and one that lands over 8 ps late takes the next stronger buffer
(``BUFx4f``, then ``BUFx12``).

On ``place-7`` (``cts-13``) this delayed 17 registers in 5 groups:

=================================  ===========  ==========================  ===================
Group                              Buffer       From                        After (estimated)
=================================  ===========  ==========================  ===================
``u_load.number[1..2]``            ``BUFx2``    ``leaf_10_clk_regs``        -3.7 ps
``u_load.group[3..5]``             ``BUFx2``    ``leaf_12_clk_regs``        -1.7 ps
``u_input_queue`` (5 registers)    ``BUFx2``    ``leaf_7_clk_regs``         +6.3 to +6.4 ps
``u_flush`` (6 registers)          ``BUFx4f``   ``leaf_16_clk_regs``        +6.7 to +6.9 ps
``u_merge.write_colors[427]``      ``BUFx4f``   the write gate's leaf 24    +7.0 ps
=================================  ===========  ==========================  ===================

=====================================  ==============  ==============
``clk`` port registers at SS           ``cts-12``      ``cts-13``
=====================================  ==============  ==============
Over 20 ps from the mean (estimated)   10              0
Worst (estimated)                      -27.0 ps        +16.5 ps
Setup / hold at FF after repair        +5.3 / 4.9 ps   +5.3 / 4.9 ps
=====================================  ==============  ==============

Global route on it (``grt-7``) came out as ``grt-6``: setup +5.3 ps, hold 16.3 ps at SS
and 5.0 ps at FF, no overflow. The clock report on ``grt-7`` (estimated wires, without
derates) put the worst ``clk`` port register at +15.6 ps (``u_load.beat_data``, late),
and the ``aclk`` tree 6.4 ps after ``clk``.

Release run
-----------

The release run was ``make signoff`` from a clean checkout of 281cd0f (the delayed port
registers and detailed routing on 12 threads) with an empty build folder. Placement
(``place-8``) and the clock tree (``cts-14``) came out as identical databases to
``place-7`` and ``cts-13``, and global route (``grt-8``) with the figures of ``grt-7``.
Detailed routing on 12 threads (``route-6``) took 1 h 46 min, against 2 h 36 min on 8,
and ended with no violation.

Extraction of ``route-6`` read setup at SS at -7.7 ps on one path, from the read port of
``u_pointer_map``'s macro through 17 cells to ``u_datapath.u_split.heavy_hold``, where
``route-5`` had left +8.2 ps: the same placement routed on another thread count took
other detours. The ECO stage mended only hold and slew, so it stopped there
(``eco-2``). It now first swaps cells on each path within 3 ps of setup at SS to the
faster flavor: the three with the largest delay a round, where the worst hold slack
through the cell leaves 10 ps over the hold margin, so that no cell of the clock tree and
no cell near a hold miss changes. A swap keeps every wire. The first version read each
path's pins in the wrong order (they run from the endpoint back into the launching
clock tree) and found no cell (``eco-3``). With that mended, the stage was run again by
``make signoff`` in the same checkout, which reran the ECO stage and everything after
it; the earlier stages' inputs were unchanged, so their databases stood.

In ``eco-4`` the setup swaps took setup at SS from -7.7 to +4.9 ps with 6 cells, but the
hold swaps stopped at 2.9 ps at FF, under the stage's 3 ps hold margin, with no cell of
40 ps setup slack left on two paths. The buffering that followed began an incremental
detailed route that rerouted around the whole design (70% of its first pass after
26 minutes), and was stopped. The hold swaps now ask for half as much setup slack, down
to 15 ps, before any buffering, and keep to the data path from the endpoint back to the
launching clock pin. At 15 ps the two paths still had no cell (``eco-5``, stopped at the
same buffering). The hold margin is now 2.5 ps: sign-off's own extraction read hold equal
to the stage's in ``signoff-3`` (3.0 ps) and within 0.2 ps on the earlier swap trial. At
e2e62db the stage passed (``eco-6``)::

    eco: figure                       before      after
    eco: setup SS (ps)                  -7.7        4.9
    eco: hold SS (ps)                    8.6       18.4
    eco: hold FF (ps)                   -3.6        2.5
    eco: clock-pin slew SS (ps)         41.9       41.9
    eco: clock-pin slew FF (ps)         36.2       36.2
    eco: slew misses SS                    0          0
    eco: capacitance misses SS             0          0
    eco: cells swapped                               40
    eco: cells added                                  0
    eco: nets routed again                            0
    compare_wires: PASS, every signal net outside the exception list has the same wires

The signed-off database is therefore what ``make signoff`` builds from e2e62db, but it was
not built by one ``make signoff`` from a clean checkout of that commit: the stages up to
detailed routing ran from a clean checkout of 281cd0f, whose inputs to them e2e62db keeps
unchanged, and the ECO stage and what follows ran four more times in that checkout.

``signoff-4`` ran the sign-off command on ``final-4`` (setup +4.9 ps at SS, hold +2.5 ps
at FF in the flow's own report)::

    PASS  slack        36 of 36 items passed, 299 s
    PASS  routing      6 of 6 items passed, 924 s
    PASS  drc          3 of 3 items passed, 1054 s
    figures: ... power_mw=58.67 period_ns=1.111 setup_slack_ns=0.004931 hold_slack_ns=0.002539 ...
    SIGNOFF PASS crop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same database all passed (``make own-checks``): scan shift
simulation (23,474 bits, no miss), SLVT share (0.8%), four-state reset check, and the
clock report, whose port registers the second attempt brought within the limit:

=====================================  ==================  ==================
``make clock-report``, extracted       ``final-3``         ``final-4``
=====================================  ==================  ==================
``clk`` port registers over 30 ps      5 of 1,116          0 of 1,116
Worst ``clk`` port register, SS        -32.7 ps            -20.5 ps
Worst ``clk`` port register, FF        -26.5 ps            +17.8 ps
``clk`` mean / skew at SS              343.8 / 112.1 ps    347.5 / 115.5 ps
``aclk`` less ``clk`` at SS            +8.0 ps             +4.6 ps
Worst clock-pin slew at TT             36.2 ps             37.4 ps
=====================================  ==================  ==================

``signoff/pending`` is empty.

One ``make signoff`` from a clean checkout
------------------------------------------

The record above built the signed-off database in two parts. The release run was
therefore repeated as one ``make signoff`` from a clean checkout of da95498 (the flow of
e2e62db, with the documents and records of ``signoff-4``) with an empty build folder,
then ``make views`` in the same checkout. Every database came out as in the run before:

==================  ==================  ============================================
Stage               Run                 Against the run before
==================  ==================  ============================================
Placement           ``place-9``         ``3_place.odb`` identical to ``place-8``
Clock tree          ``cts-15``          ``4_cts.odb`` identical to ``cts-14``
Global route        ``grt-9``           the figures of ``grt-8`` (setup +5.3 ps, hold 16.3 / 5.0 ps)
Detailed route      ``route-7``         ``5_route.odb`` identical to ``route-6``, the same violation counts each pass
ECO                 ``eco-7``           ``5_eco.odb`` identical to ``eco-6``, the same 6 + 34 swaps
Final               ``final-5``         ``6_final.odb`` and netlist identical to ``final-4``; GDS and SPEF the same apart from their time stamps
==================  ==================  ============================================

Detailed routing took 2 h 02 min on 12 threads this time, against 1 h 46 min in
``route-6``, for the same result. ``signoff-5`` ran the sign-off command on ``final-5``::

    PASS  slack        36 of 36 items passed, 249 s
    PASS  routing      6 of 6 items passed, 964 s
    PASS  drc          3 of 3 items passed, 1046 s
    figures: ... power_mw=58.67 period_ns=1.111 setup_slack_ns=0.004931 hold_slack_ns=0.002539 ...
    SIGNOFF PASS crop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are those of ``signoff-4``, and ``--record`` wrote the same 15 figures to
``runs/signoff.csv``. The project's own checks on ``final-5`` (``make own-checks``, run
by ``make signoff``) passed with the figures of ``final-4``::

    SCAN PASS: 23474 bits checked on 8 chains
    clock_report: slow port clk       1116    320.3    336.4    360.5    340.8    -20.5
    clock_report: slow mean clk 347.5 aclk 352.2 difference 4.6 ps
    clock_report: typical slew worst 37.4 ps at u_axi_regs.g_state[3].constant[20]$_SDFFE_PP0P_/CLK, 0 of 7295 clock pins over 50 ps
    clock_report: PASS, aclk within 30.0 ps of clk and port registers within 30.0 ps of the mean at SS and FF, clock-pin slew within 60.0 ps at TT
    vt_share: PASS, SLVT 0.8% of the cells, at most 25%
    xprop: PASS
    own-checks: PASS

``make views`` in the same checkout then built the eight views, and ``check_views.py``
passed with the lines given in the release note. ``signoff/pending`` stays empty.
