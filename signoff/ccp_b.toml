include = "signoff/ccp_b.limits.toml"
name = "ccp_b"
design = "design.json"
patience = 3

[files]
synth = "build/syn/ccp.v"
def = "build/eco_b/final.def"
gds = "build/eco_b/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the 16 chains stitched after the floorplan"

# RTL, clock tree, macros, pins and the upper power grid stay as routed in the A-stepping
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
except = ["FILLER_*"]
reason = "filler cells are taken out and placed again around the new hold cells"

# at most 2% of the placed standard cells move
[[goal]]
figure = "moved_cells_pct"
value = "100.0 * cells_moved / placed_cells"
max = 2.0
