run,stage,wns_ps,tns_ps,worst_hold_ps,overflow,drc,cell_area_um2,note
place-1,detailed placement,-99.0,-421.1,,,,,density 0.60; flush_ready into the beat counter
place-2,detailed placement,-59.1,-155.4,11.1,0,,,density 0.50
place-3,detailed placement,-54.8,-159.1,,0,,,RTL with the final datapath
place-4,detailed placement,-14.1,-63.2,,0,,6798,flush_ready registered before the beat counter
cts-6,clock tree and repair,5.8,0.0,3.5,,,7428,hold is the worse of SS and FF
grt-1,global route and repair,4.6,0.0,3.8,0,,7471,
route-1,detailed route (cut off in pass 3),,,,,4558,,from grt-1; violations after pass 2
place-5,detailed placement,-49.8,-803.4,,,,,scan chains stitched by clock branch
cts-7,clock tree and repair,4.1,0.0,3.7,,,7267,scan chains stitched by clock branch
grt-2,global route and repair,5.4,0.0,5.0,0,,7285,2918 hold buffers against 5546 in grt-1
route-2,detailed route (stopped in pass 2),,,,,22748,,from grt-2; violations after pass 1; stopped when the RTL changed
place-6,detailed placement,-24.1,-445.7,,,,6830,state copied at acceptance; 25 ps port skew on crossings
cts-8,clock tree and repair,3.5,0.0,3.7,,,7302,2597 hold buffers
grt-3,global route and repair,5.2,0.0,2.4,0,,7330,M2 0.5 and M3 0.35 adjustment in a global-route hook
route-3,detailed route,,,,,0,,from grt-3; 0 violations in pass 7 and no antenna violation; 2 h 19 min on 8 threads
final-1,extraction at SS and FF,14.0,0.0,-17.2,,0,7330,flow's own report; hold misses at FF into the macros
signoff-1,sign-off run of final-1,14.0,0.0,-17.2,,0,7331,FAIL on slack (hold FF) electrical (21 slews) clocks (8 clock-pin slews at TT) and record; 25 checks pass
final-2,threshold-voltage ECO trial (c2e6c1c),13.9,0.0,4.0,,,7330,188 cells to RVT and 9 drivers to SLVT; not kept
signoff-2,sign-off run of final-2,13.9,0.0,3.8,,,7331,slack passes; routing (15514 M2 min-area) drc and lvs fail; trial dropped
place-7,detailed placement,-24.1,-445.7,,,,6830,rebuilt from 416c151's inputs on a new machine; same figures as place-6
cts-9,clock tree and repair,5.3,0.0,4.7,,,7368,port registers moved within their gate's branch (over 20 ps at SS 148 -> 36); 20 ps hold margin at the macros (3516 hold buffers); clock-pin slew 77.4 ps at SS estimated
cts-10,clock tree and repair,5.1,0.0,4.7,,,7339,cts-9 with sink clusters of 12 and 30 um; same worst clock-pin slew and port registers worse (132 over 20 ps); dropped
cts-11,clock tree and repair,5.3,0.0,5.0,,,7381,slow leaves split at 45 ps (17) and 7 clock gates re-tapped; clock-pin slew 43.7 ps; port registers 8 over 20 ps worst -26.6
grt-4,global route and repair,5.3,0.0,5.0,0,,7422,from cts-11; stopped in its own report (scan_en net lookup) before writing the database
grt-5,global route and repair,5.3,0.0,5.0,0,,7422,from cts-11; clock leaves still on M2 and M3 (set_routing_layers -clock binds only non-leaf clock nets)
route-4,detailed route (stopped at once),,,,,,,from grt-5; stopped to split leaves over 35 ps
cts-12,clock tree and repair,5.3,0.0,4.9,,,7390,slow leaves split at 35 ps (29); clock-pin slew 34.7 ps at SS estimated; port registers 10 over 20 ps worst -27.0; 3590 hold buffers
grt-6,global route and repair,4.9,0.0,4.7,0,,7433,from cts-12; no overflow; 20 ps hold margin at the macros (worst macro input +24.5 ps at FF without it); scan_en tree worst slew 244.8 ps
route-5,detailed route,,,,,0,,from grt-6; 0 violations in pass 5 and no antenna violation; 2 h 36 min on 8 threads
eco-1,ECO on the routed database,8.2,0.0,3.0,,,,extracted before: hold at FF -3.0 ps and no slew miss; 68 cells made slower by threshold-voltage swaps; every wire kept; the first try at a 5 ps margin was stopped before buffering
final-3,extraction at SS and FF,8.2,0.0,3.0,,,7433,flow's own report on eco-1's database
signoff-3,sign-off run of final-3,8.2,0.0,3.0,,0,7434,SIGNOFF PASS (28 passed) in both modes at SS TT and FF; runs/signoff.csv recorded; own clock report fails on 5 port registers (-32.7 ps)
cts-13,clock tree and repair,5.3,0.0,4.9,,,7390,from place-7; port registers over 12 ps early delayed behind a clock buffer of their own (17 registers in 5 groups); port registers 0 over 20 ps worst +16.5 (estimated); 3586 hold buffers
grt-7,global route and repair,5.3,0.0,5.0,0,,7431,from cts-13; no overflow; clock report on estimated wires: clk port registers worst +15.6 ps; scan_en tree worst slew 242.4 ps
place-8,detailed placement,-24.1,-445.7,,,,6830,release run from a clean checkout of 281cd0f with an empty build folder; database identical to place-7
cts-14,clock tree and repair,5.3,0.0,4.9,,,7390,release run; database identical to cts-13
grt-8,global route and repair,5.3,0.0,5.0,0,,7431,release run; same figures as grt-7
route-6,detailed route,,,,,0,,release run from grt-8 on 12 threads; 18224 violations then 2947 2387 89 4 4 and 0; 1 h 46 min; peak 23.8 GB
eco-2,ECO on the routed database,-7.7,,2.9,,,,stopped: extracted before setup at SS -7.7 ps (one path from u_pointer_map's macro to u_split.heavy_hold) and hold at FF -3.6 ps; the stage had no setup repair
eco-3,ECO on the routed database,-7.7,,,,,,stopped: the new setup step read each path's pins in the wrong direction and found no cell to swap
eco-4,ECO on the routed database,4.9,,2.9,,,,stopped: 6 cells made faster mended setup at SS (-7.7 to +4.9 ps); hold swaps stopped at 2.9 ps at FF under the 3 ps margin; and the buffering's incremental detailed route rerouted around the whole design (70% of its first pass after 26 min)
eco-5,ECO on the routed database,4.9,,2.9,,,,stopped: hold swaps asked for 40 then 20 then 15 ps of setup slack and found no cell on the last two paths at FF (2.9 ps); buffering below the 3 ps margin began the whole-design reroute again
eco-6,ECO on the routed database,4.9,0.0,2.5,,,,release run at e2e62db: extracted before setup at SS -7.7 ps and hold at FF -3.6 ps; 6 cells made faster for setup and 34 slower for hold; no cell added; every wire kept (compare_wires PASS); router check 697 before and after
final-4,extraction at SS and FF,4.9,0.0,2.5,,,7431,flow's own report on eco-6's database; SLVT 434 (0.8%)
signoff-4,sign-off run of final-4,4.9,0.0,2.5,,0,7432,release run: SIGNOFF PASS (28 passed) in both modes at SS TT and FF; runs/signoff.csv recorded; own checks PASS (clock report: clk port registers worst -20.5 ps at SS); views PASS
place-9,detailed placement,-24.1,-445.7,,,,6830,release run from a clean checkout of da95498 with an empty build folder; database identical to place-8
cts-15,clock tree and repair,5.3,0.0,4.9,,,7390,release run; database identical to cts-14
grt-9,global route and repair,5.3,0.0,5.0,0,,7431,release run; same figures as grt-8
route-7,detailed route,,,,,0,,release run from grt-9 on 12 threads; 18224 violations then the passes of route-6 to 0; 2 h 02 min; database identical to route-6
eco-7,ECO on the routed database,4.9,0.0,2.5,,,,release run: the swaps of eco-6 (6 faster for setup and 34 slower for hold); no cell added; every wire kept (compare_wires PASS); database identical to eco-6
final-5,extraction at SS and FF,4.9,0.0,2.5,,,7431,flow's own report on eco-7's database; database and netlist identical to final-4; GDS and SPEF differ only in time stamps
signoff-5,sign-off run of final-5,4.9,0.0,2.5,,0,7432,release run (one make signoff from a clean checkout of da95498): SIGNOFF PASS (28 passed) in both modes at SS TT and FF; runs/signoff.csv recorded with the same 15 figures; own checks PASS with the figures of final-4; views PASS
synth-eco1-1,synthesis of the patched RTL,,,,,,,"release 1.1's RTL (eco/01) with 1.0's synthesis settings: 48,411 cells against 1.0's 48,375; scripts/eco1_estimate.py: 237 cells added, 244 removed and 486 nets in the fan-in of the pointer registers"
eco1-1,ECO on 1.0's final database,,,,,2,,"24 cells (8 OR3x1, 8 NAND3x1, 8 NAND2x1) behind the 8 legality nets; any free site; 72 nets routed with every other net held as special wiring; 2 M2 shorts left after 64 passes (28 min) where two NAND3 cells sat under other nets' M2; stopped"
eco1-2,ECO on 1.0's final database,,,,,0,,"placement skips sites where another net's M2 crosses a signal pin; route clean after 4 passes (7 min 44 s); finish stopped at do-6_final.sdc (no 5_route.sdc), then finished; OR3 output nets named after their cells, so OpenSTA misread their SPEF nodes (STA-1652)"
eco1-3,ECO on 1.0's final database,4.6,0.0,2.1,,0,7434,nets renamed; flow's report at SS and FF; compare_wires PASS (72 nets excepted); changed paths setup SS 300.9 -> 264.3 ps and hold FF 8.9 -> 14.2 ps; own checks PASS
signoff-eco1-1,sign-off run of eco1-3,4.6,0.0,2.1,,8,7435,"SIGNOFF FAIL crop-eco1: 27 passed (frozen, equiv, rtl, gatesim, slack and goals among them); routing failed on 30 router-rule markers between ECO nets and held nets (corner spacing M2 3, M3 23, M4 1; end-of-line keep-out M5 3) and drc on 8 M3.S.6 in 58 of 288 windows"
eco1-4,ECO on 1.0's final database,,,,,,,route loop with the router's check; took markers within one net too and was stopped
eco1-5,ECO on 1.0's final database,4.6,0.0,2.1,,0,7434,"route loop: after each route the router's check on the whole design; markers between an ECO net and another net become obstructions and the net is routed again; route 1 left 1 (corner spacing M2 on _02297_), route 2 none, but that check ran in the route session and missed corners against the held wires (make eco1-markers in its own session: 730 markers, 697 on 1.0, 30 between ECO nets and others); taps set LOCKED again after the DEF read; compare_wires PASS; changed paths setup SS 264.3 ps and hold FF 14.2 ps; own checks PASS"
signoff-eco1-2,sign-off run of eco1-5,4.6,0.0,2.1,,7,7435,"SIGNOFF FAIL crop-eco1 (27 passed): routing and drc fail as in signoff-eco1-1 (the same 30 router-rule markers between ECO nets and held nets, 7 M3.S.6 in 58 of 288 windows); listed in signoff/pending"
eco1-trial-1,ECO route with only the ECO's guides,,,,,,,"on eco1-5's edited database: every other net ordinary, its global-route guides removed; stopped at 10% of the detailed route's first pass to leave the machine to signoff-eco1-2"
eco1-trial-2,ECO route with only the ECO's guides,,,,,,,"the same, beside CI and the views; 20% of the first pass in 16 min, since the pass visits every region with every net's shapes; stopped"
final-6,extraction at SS and FF,4.9,0.0,2.5,,,7432,"release 1.0 rebuilt by make signoff on a clean clone of 9997910 with build/ empty (the checkout moved to 0fac226 during placement, a change of flow/eco1.tcl only); 1.0's flow stages to GDS in 1 h 50 min on a faster machine, detailed route 57 min on 12 threads, 0 violations after its stubborn-tiles pass"
signoff-6,sign-off run of final-6,4.9,0.0,2.5,,0,7432,"SIGNOFF PASS crop: 28 passed, in both modes at SS TT and FF; runs/signoff.csv rows of crop unchanged, the same 15 figures as signoff-5; own checks PASS"
eco1-6,ECO on 1.0's final database,4.6,0.0,2.4,,0,7435,"route loop with the router's check in a session of its own, in two boxes (4,006 um2) 1 um around the ECO's nets: route 1, 31 markers between an ECO net and another net (the 30 of signoff-eco1-2 and one on _02297_); route 2, 13; route 3, none; 17 min for the loop; changed paths setup SS 264.1 ps and hold FF 14.2 ps; compare_wires PASS"
signoff-eco1-3,sign-off run of eco1-6,4.6,0.0,2.4,,0,7435,"SIGNOFF FAIL crop-eco1 (27 passed), routing and drc failing only because nothing failed under their rows in signoff/pending (""remove the row""); the rows were removed; own checks PASS on eco1-6"
final-7,extraction at SS and FF,4.9,0.0,2.5,,,7432,"release run: make signoff on a clean clone of 4b9f7d4 with build/ empty; 1.0's 6_final.odb identical to final-6's (sha256)"
signoff-7,sign-off run of final-7,4.9,0.0,2.5,,0,7432,"SIGNOFF PASS crop: 28 passed, in both modes at SS TT and FF; runs/signoff.csv rows of crop unchanged; own checks PASS"
eco1-7,ECO on 1.0's final database,4.6,0.0,2.4,,0,7435,"release run, after signoff-7 in the same make signoff: route loop 31, 13, then 0 markers between an ECO net and another net, as in eco1-6; 6_final.odb identical to eco1-6's (sha256); compare_wires PASS"
signoff-eco1-4,sign-off run of eco1-7,4.6,0.0,2.4,,0,7435,"SIGNOFF PASS crop-eco1: 29 passed, in both modes at SS TT and FF; frozen: 24 cells added, 0 removed, resized or moved, 72 nets rerouted; runs/signoff.csv rows of crop-eco1 written; own checks PASS; eco1-markers PASS (700 markers, 697 on 1.0, none between an ECO net and another net); make signoff 129 min 38 s in all; then make views PASS for both releases in 2 min 18 s, 547 LEF pins of 1.1 equal to 1.0's"
final-8,extraction at SS and FF,4.9,0.0,2.5,,,7431,"make final eco1 with build/ empty on a new machine, at f1a0695, whose flow inputs equal those of later commits; corner report 53600 cells, 7431.3 um2; routed picture identical to final-7's (cmp); 6_final.odb sha256 1a55d390333724f3"
eco1-8,ECO on 1.0's final database,4.6,0.0,2.4,,0,7434,"same make as final-8: route loop 31, 13, then 0 markers between an ECO net and another net, as in eco1-7; corner report 53624 cells, 7434.0 um2; routed picture identical to eco1-7's (cmp); 6_final.odb sha256 0beda606393b79de"
views-8,hand-off views of final-8 and eco1-8,,,,,,,"make views at f3770de: check_views PASS for both releases, 547 LEF pins of 1.1 equal to 1.0's, 5 min 13 s beside CI; SDC views written by flow/views_sdc.tcl; check-sdc-fault, check-views-fault, check-pin-order-fault and check-budget-fault PASS; sta with 1.1's netlist, SPEF and crop.sdc: setup +4.62 ps, hold +18.35 ps at SS"
