include = ["signoff/pte-rect.limits.toml", "signoff/rect_bumps.toml"]
design = "designs/rect.json"

[vars]
rect_dir = "build/rect/results/asap7/pte/base"   # where make rect leaves the layout

# MODES
# B0's constraints at B0's period, with A0's absolute setup uncertainty.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "943" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
synth = "$rect_dir/1_2_yosys.v"
def = "$rect_dir/6_final.def"
gds = "$rect_dir/6_final.gds"

# POWER RULES
# The design's bench with the record bank and counter gate rules bound to the macros and gates.
[[extra_bench]]
top = "pte_rules_tb"
files = ["build/b1/source/tb/pte_model.sv", "build/b1/source/tb/pte_tb.sv", "tests/pte_rules_tb.sv"]
plusargs = [
    "+test=workload",
    "+test=burst",
    "+test=ready_dips",
    "+test=slot_races",
    "+test=health",
    "+test=same_bank",
    "+test=axi_phase",
    "+test=core_reset",
    "+test=axi_reset",
    "+test=both_resets +seed=3",
    "+test=backpressure",
    "+test=random +seed=1",
]

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/rect/*.lef"
built = "build/views/rect/*.lef"

[[rebuilt]]
committed = "views/rect/*.lib"
built = "build/views/rect/*.lib"

[[rebuilt]]
committed = "views/rect/*.sdc"
built = "build/views/rect/*.sdc"

[[rebuilt]]
committed = "views/rect/*.txt"
built = "build/views/rect/*.txt"
