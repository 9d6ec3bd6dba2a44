# ============================================================================
# ebro_fec.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/ebro_fec.limits.toml"
design  = "designs/ebro_fec.json"

[files]
synth = "build/synth/ebro_fec/netlist.v"
def   = "build/pnr/ebro_fec/final.def"
gds   = "build/pnr/ebro_fec/final.gds"

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "ebro_lane"
lef  = "build/pnr/ebro_lane/ebro_lane.lef"
gds  = "build/pnr/ebro_lane/final.gds"
lib  = { slow = "build/pnr/ebro_lane/ebro_lane_slow.lib", typical = "build/pnr/ebro_lane/ebro_lane_typical.lib", fast = "build/pnr/ebro_lane/ebro_lane_fast.lib" }

[[macro]]
name = "ebro_chase"
lef  = "build/pnr/ebro_chase/ebro_chase.lef"
gds  = "build/pnr/ebro_chase/final.gds"
lib  = { slow = "build/pnr/ebro_chase/ebro_chase_slow.lib", typical = "build/pnr/ebro_chase/ebro_chase_typical.lib", fast = "build/pnr/ebro_chase/ebro_chase_fast.lib" }

[[mode]]
name = "func"
sdc  = ["constraints/ebro_fec.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ebro_fec.shift.sdc"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out[40]", "scan_out[41]", "scan_out[42]", "scan_out[43]"]
stage  = "layout"
reason = "the top's own chains are stitched by the layout flow after synthesis"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ahb_hresetn"]
modes  = ["func"]
reason = "asynchronous reset pins, released through two-stage synchronizers"
