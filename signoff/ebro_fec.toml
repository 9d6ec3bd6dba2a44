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
lef  = "build/pnr/ebro_lane/abstract/ebro_lane.lef"
gds  = "build/pnr/ebro_lane/final.gds"
lib  = { slow = "build/pnr/ebro_lane/abstract/ebro_lane_SS.lib", typical = "build/pnr/ebro_lane/abstract/ebro_lane_TT.lib", fast = "build/pnr/ebro_lane/abstract/ebro_lane_FF.lib" }

[[macro]]
name = "ebro_chase"
lef  = "build/pnr/ebro_chase/abstract/ebro_chase.lef"
gds  = "build/pnr/ebro_chase/final.gds"
lib  = { slow = "build/pnr/ebro_chase/abstract/ebro_chase_SS.lib", typical = "build/pnr/ebro_chase/abstract/ebro_chase_TT.lib", fast = "build/pnr/ebro_chase/abstract/ebro_chase_FF.lib" }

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

# ----------------------------------------------------------------------------
# Port budgets of this level, as constraints/ebro_fec.sdc sets them
# ----------------------------------------------------------------------------

[[timing.port]]
name     = "scan_in"
modes    = ["func"]
input_ns = [0.0, 0.235]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name     = "scan_out"
modes    = ["func"]
output_ns = [0.0, 0.235]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name     = "scan_in"
modes    = ["shift"]
input_ns = [0.0, 2.0]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name     = "scan_out"
modes    = ["shift"]
output_ns = [0.0, 2.0]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name     = "soft_*"
modes    = ["shift"]
input_ns = [0.0, 0.38]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name     = "dec_*"
modes    = ["shift"]
output_ns = [0.0, 0.47]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 10

[[timing.port]]
name     = "ahb_*"
modes    = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name     = "rst_n"
modes    = ["shift"]
input_ns = [0.0, 2.0]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4
