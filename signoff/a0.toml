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
