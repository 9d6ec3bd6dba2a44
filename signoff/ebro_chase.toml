# ============================================================================
# ebro_chase.toml : sign-off configuration of the Chase partition
# ============================================================================

include = "signoff/ebro_chase.limits.toml"
design  = "designs/ebro_chase.json"

[files]
synth = "build/synth/ebro_chase/netlist.v"
def   = "build/pnr/ebro_chase/final.def"
gds   = "build/pnr/ebro_chase/final.gds"

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc  = ["constraints/ebro_chase.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ebro_chase.shift.sdc"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the layout flow after synthesis"
