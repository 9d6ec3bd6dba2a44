# ============================================================================
# ebro_lane.toml : sign-off configuration of the lane partition
# ============================================================================

include = "signoff/ebro_lane.limits.toml"
design  = "designs/ebro_lane.json"

[files]
synth = "build/synth/ebro_lane/netlist.v"
def   = "build/pnr/ebro_lane/final.def"
gds   = "build/pnr/ebro_lane/final.gds"

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc  = ["constraints/ebro_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ebro_lane.shift.sdc"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the layout flow after synthesis"
