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
