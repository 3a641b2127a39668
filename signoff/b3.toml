include = ["signoff/pte-b3.limits.toml", "signoff/l_bumps.toml"]
design = "designs/b3.json"

# SHIFT MODE CLOCKS
# Shift mode leaves the scan enable free, so the functional paths between the two clocks are
# searched there too. The tester drives both clock ports with the one shift clock, at most 10 ps
# apart, so the two are of a fixed phase, as in functional mode, where axi_clk is generated.
related_clocks = [["clk", "axi_clk"]]

[vars]
b3_dir = "build/b3/results/asap7/pte/base"     # where make b3 leaves the layout

# MODES
# The constraints at B3's period, with A0's absolute setup uncertainty. Shift mode leaves the scan
# enable free and times it against its 50% port budget.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "943" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SCAN_ENABLE_FREE = "1" }

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943              # 1.06 GHz
uncertainty_ns = [0.008, 0.0294]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.886              # half the core clock
uncertainty_ns = [0.008, 0.0588]

[files]
synth = "$b3_dir/1_2_yosys.v"
def = "$b3_dir/6_final.def"
gds = "$b3_dir/6_final.gds"

# RESETS IN SHIFT MODE
# With the scan enable free, each reset pin's first synchronizer stage is searched in shift mode as
# in functional mode.
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "both resets are asynchronous at the port and enter through two-flop synchronizers, which shift mode times with the scan enable free"

# POWER RULES
# The design's bench with the record bank and counter gate rules bound to the macros and gates.
[[extra_bench]]
top = "pte_rules_tb"
files = ["build/b3/source/tb/pte_model.sv", "build/b3/source/tb/pte_tb.sv", "tests/pte_rules_tb.sv"]
plusargs = [
    "+test=workload",
    "+test=burst +then=ready_dips",
    "+test=slot_races",
    "+test=health",
    "+test=same_bank",
    "+test=core_reset +then=axi_phase",
    "+test=axi_reset",
    "+test=both_resets +seed=3",
    "+test=backpressure",
    "+test=random +seed=1",
    "+test=health_rate",
    "+test=filter_shift_race",
]

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/b3/*.lef"
built = "build/views/b3/*.lef"

[[rebuilt]]
committed = "views/b3/*.lib"
built = "build/views/b3/*.lib"

[[rebuilt]]
committed = "views/b3/*.sdc"
built = "build/views/b3/*.sdc"

[[rebuilt]]
committed = "views/b3/*.txt"
built = "build/views/b3/*.txt"
