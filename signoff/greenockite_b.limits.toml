kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the specification's drop basis, 2.5 mW for each 256x128 macro and 1.0 mW for each smaller one at
# 1,105.92 MHz, scaled by 10/9 to the 1,228.8 MHz speed grade of release 3.0. The sign-off adds macro_mw
# to each macro's own Liberty power at the workload, so the drop is judged at no less than the basis.
[power]
macro_mw.fakeram_256x128 = 2.78
macro_mw.fakeram7_256x32 = 1.11
macro_mw.fakeram_32x46 = 1.11

# crossings are bounded by one period of the faster clk
[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = "clk"
modes = ["func"]
# release 3.0 speed grade: ten times the 122.88 MHz sample rate, 1,228.8 MHz
period_ns = 0.8138
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = "tone_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "report_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[goal]]
figure = "bench_group_cycles"
max = 2700

# outline at the specification's starting utilization, derived at the RTL freeze of release 2.0; release 3.0
# derives its own at its RTL freeze
[[goal]]
figure = "die_area_um2"
max = 71209
