run,stage,wns_ps,tns_ps,worst_hold_ps,overflow,drc,cell_area_um2,note
place-1,detailed placement,-99.0,-421.1,,,,,density 0.60; flush_ready into the beat counter
place-2,detailed placement,-59.1,-155.4,11.1,0,,,density 0.50
place-3,detailed placement,-54.8,-159.1,,0,,,RTL with the final datapath
place-4,detailed placement,-14.1,-63.2,,0,,6798,flush_ready registered before the beat counter
cts-6,clock tree and repair,5.8,0.0,3.5,,,7428,hold is the worse of SS and FF
grt-1,global route and repair,4.6,0.0,3.8,0,,7471,
