kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000, since synthesis settings alone move the count by half

# CLOCKS
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.960              # half the core clock
uncertainty_ns = [0.008, 0.0588]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.980              # 1.02 GHz
uncertainty_ns = [0.008, 0.0294]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.300]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = "return*"
modes = ["func"]
input_pct = [0, 45]

[[timing.port]]
name = "descriptor*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "bitmap*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "nic_time"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# POWER
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x34 = 2.0
macro_mw.fakeregfile_64x64 = 1.5

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# THROUGHPUT
[[goal]]
figure = "bench_probes_per_kcycle"
min = 1000                     # one probe issued every cycle

[[goal]]
figure = "bench_filtered_per_kcycle"
min = 999                      # one return filtered every cycle; the window holds up to 100 returns in flight at its ends

# OUTLINE
# Fixed at RTL freeze: the L that the scan netlist, taps and macros fill to 52%. The figure is the
# bounding box, a 220.32 um square, of which the northeast quarter is the scheduler's notch.
[[goal]]
figure = "die_area_um2"
max = 48541
