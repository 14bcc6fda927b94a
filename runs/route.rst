Routing runs
============

The first detailed route
------------------------

``route-1`` started from the first global route (``grt-1``: no overflow, 22.7% usage,
setup and hold met at SS and FF) with eight threads. It was cut off at the start of its
third pass, when the session that ran it ended, so it left no database. What it showed
before then decided the next run. Most violations, and most of the time, were on M2::

    [INFO DRT-0199]   Number of violations = 22249.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0      0   1459      0    245      0    116      0     17      0      0      0      6
    Metal Spacing      111      0    573      0   1137      0    414      0     60      0      3      0      6
    Short                0      1   1997     73    494     12    375     20     70     13    119      8      1
    eolKeepOut           0      0   7833      0    847      0    584      0     69      0      3      0     18
    [INFO DRT-0267] cpu time = 04:26:50, elapsed time = 00:34:32, memory = 17883.05 (MB), peak = 19449.87 (MB)

    [INFO DRT-0199]   Number of violations = 4558.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    EOL                  0    427      0     71      0     38      0      0      0      1      0
    Metal Spacing       56    113      0    463      0     58      0     12      0      1      0
    Short                0    288      2    127      1     61      0      1      0      0      0
    eolKeepOut           0   1950      0    241      0    172      0      0      0      3      0
    [INFO DRT-0267] cpu time = 05:41:22, elapsed time = 00:43:58, memory = 19265.67 (MB), peak = 22113.43 (MB)

The route was converging, but at about 40 minutes a pass it would not have ended in the
time left. Two causes are visible in the runs before it:

- The clock-tree repair inserted 4,978 hold buffers, and global-route repair 568 more,
  into a design of about 49,600 cells. Most sit on scan-in pins. The chains were stitched
  by location alone, so consecutive flops often hang on different clock-gate branches,
  whose arrivals differ by about 65 ps at SS, and each such hop needs hold buffers. They
  crowd the rows and add short M2 nets.
- Global routing left M2 at 35% and M3 at 33% usage with the platform's adjustment of
  0.25 on every layer, while M5 to M7 carried little. Detailed routing then found most of
  its violations on M2 and M3.

The next run took both fixes: the chains are stitched branch by branch of the clock
tree, each branch in bands by location (``flow/scan_stitch.tcl``), which leaves one
crossing hop for each branch in a chain, and global routing was to take 50% of M2's
capacity and 35% of M3's. Both were judged at global route before another detailed
route.

Scan order by clock branch
--------------------------

``cts-7`` and ``grt-2`` rebuilt placement, clock tree and global route with the chains
stitched by branch. Placement ran on 4 threads and the clock tree and routing on 8, as
the Makefile now pins them. Hold repair needed half as many buffers::

    cts-6  [INFO RSZ-0046] Found 3210 endpoints with hold violations.
           [INFO RSZ-0032] Inserted 4978 hold buffers.
    cts-7  [INFO RSZ-0046] Found 1561 endpoints with hold violations.
           [INFO RSZ-0032] Inserted 2731 hold buffers.
    grt-1  [INFO RSZ-0032] Inserted 568 hold buffers.
    grt-2  [INFO RSZ-0032] Inserted 187 hold buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers
     - Cells
     - Cell area (um2)
     - Setup WNS at SS (ps)
     - Hold WNS, SS / FF (ps)
     - M2 / total usage
     - Wire (mm)
   * - ``grt-1``
     - 5,546
     - 55,173
     - 7,471
     - +4.6
     - +13.7 / +3.8
     - 37.1% / 22.7%
     - 519
   * - ``grt-2``
     - 2,918
     - 52,569
     - 7,285
     - +5.4
     - +8.1 / +5.0
     - 38.3% / 23.2%
     - 527

The placement before the tree came out worse with the new order (WNS -49.8 ps against
-14.1 ps after detailed placement), on the lane stage-2 paths into the merge bank, and
the clock-tree repair closed it. Wire grew by 1.6%, from the hops between branches.

On ``grt-2`` the project's checks pass: the scan shift simulation checks 23,138 bits on
all eight chains with no miss, SLVT is 0.8% of the cells, and the clock report gives::

    clock_report: slow clk             6151    312.0    350.9    394.5     82.5
    clock_report: slow aclk             895    347.9    355.1    361.3     13.4
    clock_report: fast clk             6151    194.4    216.8    239.5     45.1
    clock_report: fast aclk             895    207.7    211.8    215.9      8.2

The ``clk`` registers still spread by 82.5 ps at SS across the clock-gate branches, which
the sign-off limit of 30 ps for registers on port paths may not allow.

The M2 and M3 adjustment did not take effect: both runs report the same M2 capacity
(527,676 and 527,672), because this ORFS reads ``FASTROUTE_TCL`` once, at the
floorplan, and keeps the adjustments in the database. The change was taken out again.
It has to go into a global-route hook, and it has not been run.

``route-2``, the detailed route of ``grt-2``, repeated ``route-1``'s first pass almost
exactly (22,748 violations against 22,249, 8,091 of them eolKeepOut on M2, 38 minutes),
so halving the hold buffers did not ease M2. It was stopped in its second pass when the
RTL changed, and left no database.

State copy at acceptance
------------------------

The RTL changed after the freeze for one reason from a review: a quad now copies its
blend state when it is accepted, not when it issues (Angelfish-CROP design review,
R15). The same run took the 25 ps allowance for skew between the ``clk`` and ``aclk``
ports on every crossing (R16), the outline fixed at freeze, and the M2 and M3
adjustment, now set in a global-route hook (``flow/global_route_pre.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Cell area (um2)
     - Setup WNS at SS (ps)
     - Hold WNS, SS / FF (ps)
     - Hold buffers
   * - ``place-6``
     - 48,375 synthesized
     - 6,830 at scan-flop area (51.9%)
     - -24.1
     -
     -
   * - ``cts-8``
     - 52,019
     - 7,302
     - +3.5
     - +6.2 / +3.7
     - 2,597
   * - ``grt-3``
     - 52,409
     - 7,330
     - +5.2
     - +15.8 / +2.4
     - 389 more

The adjustment took effect this time. Global routing had no overflow, and demand moved
from M2 and M3 to the layers above::

    grt-2  M2 202,041  M3 245,455  M4 155,047  M5 64,408  M6 79,600  M7 5,065
    grt-3  M2 149,925  M3 223,844  M4 182,164  M5 89,712  M6 102,136  M7 10,158

The clock report on ``grt-3`` now also checks the registers on port paths against their
clock's mean arrival. Two ``clk`` port registers miss the project's 30 ps at SS, both
scan-chain ends in the merge (``u_merge.g_slot[11].color[3]`` at +42.8 ps and
``g_slot[0].color[0]`` at +42.6 ps), which the placement chose before the tree existed.
At FF the worst is +24.4 ps, and every ``aclk`` port register lies within 6.2 ps::

    clock_report: slow port clk       1116    317.4    350.5    384.4    341.6    +42.8
    clock_report: slow port aclk       575    344.4    350.7    354.9    350.6     -6.2
    clock_report: fast port clk       1116    193.6    218.4    237.9    213.4    +24.4

Detailed routing of ``grt-3``
-----------------------------

``route-3`` routed ``grt-3`` on eight threads in 2 h 19 min (peak 22.4 GB) and ended
with no violation in its eighth pass. The eased M2 started it with a fifth fewer
violations than ``route-2`` (18,318 against 22,748; eolKeepOut on M2 6,477 against
8,091, shorts on M2 1,129 against 2,071), and it then converged::

    pass          0      1      2    3   4   5   6   7
    violations 18,318  3,257  2,266  99   5   3   3   0

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

The first two passes took 36 and 45 minutes, the rest about 10 minutes together.

Final stage
-----------

``final-1`` extracted the routed database and timed it at both corners in the flow's
own report::

    corner_report: 6_final slow, setup wns 14.0 ps tns 0.0 ps, hold wns 8.5 ps
    corner_report: 6_final fast, setup wns 213.6 ps tns 0.0 ps, hold wns -17.2 ps
    corner_report: 6_final 52409 cells, 7330.4 um2, SLVT 404 (0.8%), RVT 2986

Setup gained 8.8 ps over the global-route estimate, but 95 endpoints at FF miss hold,
the worst by 17.2 ps, most of them into the macros' inputs, whose Liberty asks for
about 50 ps of hold. The flow's own drop analysis, which feeds every M9 strap, reads
1.02% on VDD and 0.97% on VSS. The sign-off run uses the bump pads instead.

ECO on the routed database
--------------------------

A rerouting ECO came first: hold buffers, then a detailed route of the nets they touch.
It inserted 17 buffers, but its detailed route revisits every region of the block,
about 45 minutes for the first pass even on an unchanged database, and the first try,
which let the placer move neighbours of the new cells, reported 699,149 violations at
40% and was stopped. It is not in the flow.

A threshold-voltage ECO was tried next (``flow/eco_swap.tcl`` at commit ``c2e6c1c``).
An ASAP7 cell has the same layout in LVT, RVT and SLVT apart from its implant, so a
swap should keep every wire. On each path that misses hold at FF by less than a 4 ps
margin, the LVT cell with the most setup slack (at least 40 ps) became RVT, round by
round. Drivers of nets within 20 ps of the 320 ps slew limit, and of clock branches
whose slew at SS reached 60 ps, became SLVT. ``final-2``::

    eco_swap: hold round 1, 121 paths under 4 ps, 121 cells made RVT
    eco_swap: hold round 2, 45 paths under 4 ps, 45 cells made RVT
    eco_swap: hold round 3, 17 paths under 4 ps, 17 cells made RVT
    eco_swap: hold round 4, 5 paths under 4 ps, 5 cells made RVT
    eco_swap: 6 drivers of slow nets made SLVT
    eco_swap: 3 clock drivers made SLVT
    corner_report: 6_final slow, setup wns 13.9 ps tns 0.0 ps, hold wns 18.1 ps
    corner_report: 6_final fast, setup wns 211.0 ps tns 0.0 ps, hold wns 4.0 ps

Sign-off on ``final-2`` (``signoff-2``) confirmed the timing: setup +13.9 ps and hold
+3.8 ps, so ``slack`` passed in both modes at every corner. But the database it wrote
broke checks that had passed on ``final-1``::

    fail rules/Min_Area/M2: 15514 in .../routing/violations.txt: _00074_ at 40.689 27.621 um, ...
    fail rules/Min_Area/M3: 1014 ...
    fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS: on M2 at 70.674 6.363 um, ...

``routing``, ``drc`` and ``lvs`` failed, and the cause was not found in the time left.
The script changed nothing but masters, so the next step is to compare the wires of
``5_route.odb`` and the ECO's output net by net. The script also missed 13 slews on the ``scan_en`` tree, because it timed with
``scan_en`` held low, and the clock-pin slew fell only from 74.1 to 72.8 ps. The final
stage was therefore returned to the routed database without an ECO, and ``signoff-1``
stands as the result of the flow.

The first two tries of this script crashed OpenSTA (a swap, and then a slack query,
invalidated the paths still being read), and the third found only part of the cells,
since odb's name lookup missed names with brackets.

The router's markers
--------------------

The router's own check (``drt::check_drc``) reads 697 markers on ``route-7``'s routed
database, while the detailed route's last pass ended with none::

    [INFO DRT-0195] Start 6th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

The check was run on the databases that each step after that pass writes, one session a
database (about 8 minutes and up to 36 GB each, so never two at once):

============================================  =======  ==========================
Database                                      Markers  Step that wrote it
============================================  =======  ==========================
``5_2_route.odb``                             697      detailed route, before fill
``5_3_fillcell.odb`` (``5_route.odb``)        697      fill
``5_eco.odb``                                 697      ECO stage (``eco-7``)
============================================  =======  ==========================

The three lists hold the same markers: 478 ``Lef58EolKeepOut``, 104 metal spacing, 50
end-of-line spacing, 42 corner spacing and 23 minimum width, on M2 (347), M3 (245), M4
(48), M5 (47), M6 (8) and M1 (2). So no step after the router adds them. They are in
the database as the router wrote it, and the router's passes, which check the wires
of each region they route, did not report them.

Read against the layout, they are small features where a net's via enclosures meet its
own wire, and a few corners between two nets:

- Markers 0, 104 and 154 (metal spacing, end-of-line spacing, end-of-line keep-out) all
  mark one 18 x 8 nm box on M3 of ``net6092`` at (7.992, 45.455) um. Two stacked
  ``VIA23`` of the net sit 36 nm apart on one M3 wire, and their 28 nm enclosures
  leave an 8 nm notch, 5 nm deep, in the 18 nm wire between them.
- Marker 1 (metal spacing on M2, ``_06676_`` at 7.295 um, 39.870 um) is the same kind
  of notch between the M2 enclosures of a ``VIA12`` and a ``VIA23`` of one net, 8 nm
  apart and 2 nm deep.
- Marker 655 (corner spacing on M3) is the one kind between two nets: the ``VIA23``
  enclosures of ``_41266_`` and ``_43987_`` face each other corner to corner, 8 nm apart
  in x and in y, against the 20 nm of the LEF's ``LEF58_CORNERSPACING``.
- Marker 632 (minimum width on M3, ``_40731_``) marks an 18 x 9 nm piece of M3 at the
  enclosure of a ``VIA34``, where the net's M3 wire ends.

These are rules of the technology LEF (``LEF58_EOLKEEPOUT``, ``LEF58_SPACING``
end-of-line, ``LEF58_CORNERSPACING``). The kit's sign-off deck, which holds the layout
rules (M2.S.1 to M2.S.6 and M3.S.6 among them), finds none of these shapes in any
sign-off run (``signoff-3`` to ``signoff-5``), so they are not listed as errors in
``signoff/pending``.

A detailed route started on a routed database visits every region of the block in its
first pass, whatever changed (``eco-4`` stopped at 70% of that pass after 26 minutes),
and may rip up and reroute any net there. The release 1.1 ECO therefore routes its nets
with every other net held as fixed special wiring (Release 1.1 ECO). Its record gives
the router's check on 1.0's and 1.1's databases, and the ECO allows no marker between
one of its nets and another net.
