# Release 1.1: the reserved-bits ECO on 1.0's database
# The sections below the files are those of crop.toml, which stays as 1.0
# was signed off.
include = ["signoff/crop.limits.toml", "signoff/crop_bumps.toml"]
name = "crop-eco1"
design = "eco/design.json"
patience = 4

# clk and aclk come from one source outside the block, and every aclk edge
# falls on a clk edge, so paths between them are timed as ordinary paths.
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/crop/results/asap7/crop/eco1/1_2_yosys.v"
odb = "build/crop/results/asap7/crop/eco1/6_final.odb"
gds = "build/crop/results/asap7/crop/eco1/6_final.gds"

# Power from the workload run. The feed points are the bump pads in
# crop_bumps.toml.
[power]
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/crop_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crop_shift.sdc"]

# Own macro model: the kit's ORs writes into the stored word
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis, so the RTL ties scan_out low and leaves scan_in unread"

# AXI4-Lite answers only OKAY (00) and SLVERR (10)
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register file answers only OKAY and SLVERR, so bit 0 of each response is always 0"

# Registers are 32-bit words
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word, so the interface ignores address bits 1:0"

# The layout against 1.0's
[frozen]
start = "build/crop/results/asap7/crop/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Ceilings from the patched synthesis against 1.0's (scripts/eco1_estimate.py):
# in the fan-in of the pointer registers, 237 cells have a function that
# 1.0's netlist lacks, 244 lose theirs, and the new cells touch 486 nets.
# The ECO moves and resizes no cell.
[[goal]]
figure = "cells_added"
max = 237

[[goal]]
figure = "cells_removed"
max = 244

[[goal]]
figure = "nets_rerouted"
max = 486

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
