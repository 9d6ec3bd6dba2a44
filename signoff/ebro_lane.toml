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

# The testbench runs the whole top, so the other partition's memory is
# simulated from its model too.
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc  = ["constraints/ebro_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ebro_lane.shift.sdc"]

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
# Port budgets of this level, as constraints/ebro_lane.sdc sets them
# ----------------------------------------------------------------------------

[[timing.port]]
name     = "soft_*"
input_ns = [0.0, 0.54]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name     = "flip_in_*"
input_ns = [0.0, 0.635]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.485]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name     = "chase_*"
input_ns = [0.0, 0.57]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name     = "cfg_*"
input_ns = [0.0, 0.62]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name     = "lane_id"
input_ns = [0.0, 0.62]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name     = "dec_*"
output_ns = [0.0, 0.335]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name     = "flip_out_*"
output_ns = [0.0, 0.415]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name     = "stall_*"
output_ns = [0.0, 0.61]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name     = "stat_*"
output_ns = [0.0, 0.54]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name     = "scan_in"
modes    = ["func"]
input_ns = [0.0, 0.52]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name     = "scan_out"
modes    = ["func"]
output_ns = [0.0, 0.52]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name     = "scan_in"
modes    = ["shift"]
input_ns = [0.0, 2.15]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name     = "scan_out"
modes    = ["shift"]
output_ns = [0.0, 2.15]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name     = "*"
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

# ----------------------------------------------------------------------------
# Targets of the flip credits
# ----------------------------------------------------------------------------

[[goal]]                           # sustained workload: four credits held 655 decodes
figure = "bench_held_decodes"
max = 65

[[goal]]                           # sustained workload
figure = "bench_output_bits_per_cycle"
min = 256
