include = ["signoff/pte-c0.limits.toml", "signoff/l_bumps.toml"]
design = "designs/c0.json"

[vars]
c0_dir = "build/c0/results/asap7/pte/base"     # where make c0 leaves the layout

# MODES
# The constraints at C0's period, with A0's absolute setup uncertainty (3.4% of 869 ps).
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "869" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.869              # 1.15 GHz
uncertainty_ns = [0.008, 0.0294]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.738              # half the core clock
uncertainty_ns = [0.008, 0.0588]

[files]
synth = "$c0_dir/1_2_yosys.v"
def = "$c0_dir/6_final.def"
gds = "$c0_dir/6_final.gds"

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
committed = "views/c0/*.lef"
built = "build/views/c0/*.lef"

[[rebuilt]]
committed = "views/c0/*.lib"
built = "build/views/c0/*.lib"

[[rebuilt]]
committed = "views/c0/*.sdc"
built = "build/views/c0/*.sdc"

[[rebuilt]]
committed = "views/c0/*.txt"
built = "build/views/c0/*.txt"
