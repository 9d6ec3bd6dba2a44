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

# The testbench runs the whole top, so the other partition's memory is
# simulated from its model too.
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc  = ["constraints/ebro_chase.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ebro_chase.shift.sdc"]

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no reset synchronizer or test multiplexer; the port keeps one test interface for every partition, and its clock gates take scan_en alone"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the layout flow after synthesis"

# ----------------------------------------------------------------------------
# Port budgets of this level, as constraints/ebro_chase.sdc sets them
# ----------------------------------------------------------------------------

[[timing.port]]
name     = "soft_*"
input_ns = [0.0, 0.405]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name     = "stall_*"
input_ns = [0.0, 0.595]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.335]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name     = "chase_*"
output_ns = [0.0, 0.61]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name     = "stat_*"
output_ns = [0.0, 0.46]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name     = "scan_in"
modes    = ["func"]
input_ns = [0.0, 0.515]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name     = "scan_out"
modes    = ["func"]
output_ns = [0.0, 0.515]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name     = "scan_in"
modes    = ["shift"]
input_ns = [0.0, 2.175]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name     = "scan_out"
modes    = ["shift"]
output_ns = [0.0, 2.175]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name     = "*"
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4
