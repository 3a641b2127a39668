[files]
synth = "build/flow/results/asap7/pte/base/1_2_yosys.v"
def = "build/flow/results/asap7/pte/base/6_final.def"
gds = "build/flow/results/asap7/pte/base/6_final.gds"
