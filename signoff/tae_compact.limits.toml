# Rancocas-TAE compact derivative: the specification's limits, with the smaller outline

kind = "block"
kit = "asap7"

# Size bar: twice the planned 50,000 instances, since synthesis settings
# alone move the count by half. The size check allows 1.5 times this.
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeregfile_64x64 = 1.5 }

# Clocks: setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "clk_smp"
modes = ["func", "shift", "capture"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028235]

[[timing.clock]]
name = "clk_dec"
modes = ["func", "shift", "capture"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# West edge, clk_smp: samples in, equalizer coefficient writes out
[[timing.port]]
name = ["smp_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.376]
against = "mean"

[[timing.port]]
name = ["eqw_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.376]
against = "mean"

# East edge, clk_dec: validated bits in, predictor coefficients and responses out
[[timing.port]]
name = ["vb_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
against = "mean"

[[timing.port]]
name = ["pc_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
against = "mean"

# Scan shift: every timed port against scan_clk, 40% of its period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
against = "mean"

# Neighbours' drivers and loads, clocks included
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained workload: one equalizer, target and context update per clk_smp cycle
[[goal]]
figure = "bench_update_rate_pct"
min = 100.0

# Compact outline: a 2:1 rectangle for 62% utilization of the 1.0 cells and macros,
# core 95.742 x 191.430 um in a 1.08 um ring, so the die is 97.902 x 193.590 um
[[goal]]
figure = "die_area_um2"
max = 18953.0
