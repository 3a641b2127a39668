include = "signoff/l_bumps.toml"
design = "design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/flow/results/asap7/pte/base/1_2_yosys.v"
def = "build/flow/results/asap7/pte/base/6_final.def"
gds = "build/flow/results/asap7/pte/base/6_final.gds"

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
committed = "views/a0/*.lef"
built = "build/views/a0/*.lef"

[[rebuilt]]
committed = "views/a0/*.lib"
built = "build/views/a0/*.lib"

[[rebuilt]]
committed = "views/a0/*.sdc"
built = "build/views/a0/*.sdc"

[[rebuilt]]
committed = "views/a0/*.txt"
built = "build/views/a0/*.txt"
