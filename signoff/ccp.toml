include = "signoff/ccp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/syn/ccp.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# the kit's macro, simulated with the project's own model
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the 16 chains stitched after the floorplan"
