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
