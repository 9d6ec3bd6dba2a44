# Ebro-FEC chase partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 38000                      # twice the partition's estimate of 19,000

[limits]
ir_drop_pct = 1.0                  # partition's share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

[[goal]]                           # outline at 52% utilization of the frozen netlist
figure = "die_area_um2"
max = 27500
