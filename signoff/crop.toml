include = "signoff/crop.limits.toml"
design = "design.json"
patience = 4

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
