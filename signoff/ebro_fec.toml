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

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the register block holds no field above bit 1, and NONSEQ and SEQ transfers are told from IDLE and BUSY by htrans[1] alone"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.ctrl", "u_ahb_regs.request", "u_core_status.acknowledge", "u_reset.partition_stage"]
reason = "control bits, the counter-read request and its acknowledge, and core_ready, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.request_index", "u_ahb_regs.request_clear"]
to     = ["u_core_status.holding", "u_core_status.clear"]
reason = "the fabric holds the counter index and the clear flag while request is high; the core takes them only on capture, which follows from the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_core_status.holding"]
to     = ["u_ahb_regs.read_data"]
reason = "the core holds the captured counter while acknowledge is high; the fabric reads it only once the synchronized acknowledge is seen"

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

# ----------------------------------------------------------------------------
# Targets of the flip credits
# ----------------------------------------------------------------------------

[[goal]]                           # sustained workload: four credits held 655 decodes
figure = "bench_held_decodes"
max = 65

[[goal]]                           # sustained workload
figure = "bench_output_bits_per_cycle"
min = 256
