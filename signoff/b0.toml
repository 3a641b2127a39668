include = "signoff/l_bumps.toml"
design = "designs/b0.json"

[vars]
b0_dir = "build/b0"            # where make b0 leaves the layout; -D b0_dir=... reads a copy elsewhere

# MODES
# The constraints take the core period from CLK_PERIOD and keep A0's absolute setup uncertainty
# (29.4 ps on clk, 58.8 ps on axi_clk), so the port budgets follow the new period.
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

[[goal]]
figure = "period_ns"
max = 0.943

# ECO START
# Only sizes, buffers, clones and like-pin swaps may differ from the A0 layout. Placement is not
# kept, because that item allows no start cell to move, and the ECO may move up to 4% of A0's
# instances; cells_moved counts them against that bound.
[frozen]
start = "build/flow/results/asap7/pte/base/6_final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]

[files]
synth = "build/flow/results/asap7/pte/base/1_2_yosys.v"
def = "$b0_dir/6_final.def"
gds = "$b0_dir/6_final.gds"

# POWER RULES
# The design's bench with the record bank and counter gate rules bound to the macros and gates.
[[extra_bench]]
top = "pte_rules_tb"
files = ["tb/pte_model.sv", "tb/pte_tb.sv", "tests/pte_rules_tb.sv"]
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
committed = "views/b0/*.lef"
built = "build/views/b0/*.lef"

[[rebuilt]]
committed = "views/b0/*.lib"
built = "build/views/b0/*.lib"

[[rebuilt]]
committed = "views/b0/*.sdc"
built = "build/views/b0/*.sdc"

[[rebuilt]]
committed = "views/b0/*.txt"
built = "build/views/b0/*.txt"
