include = "signoff/l_bumps.toml"
design = "designs/b1.json"

[vars]
b1_dir = "build/b1/final"      # where make b1 leaves the layout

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

[[goal]]
figure = "period_ns"
max = 0.943

# ECO START
# A metal-only change of B0: the same cells in the same places, and only the wires of the
# rerouted nets differ. The layers listed are those that the ECO leaves exactly as B0 has them;
# M1 counts the vias that land on its pins, which every new connection changes.
[frozen]
start = "build/b0/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]

[files]
synth = "build/b1/synth/1_2_yosys.v"
def = "$b1_dir/6_final.def"
gds = "$b1_dir/6_final.gds"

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
committed = "views/b1/*.lef"
built = "build/views/b1/*.lef"

[[rebuilt]]
committed = "views/b1/*.lib"
built = "build/views/b1/*.lib"

[[rebuilt]]
committed = "views/b1/*.sdc"
built = "build/views/b1/*.sdc"

[[rebuilt]]
committed = "views/b1/*.txt"
built = "build/views/b1/*.txt"
