#!/usr/bin/env python3
import argparse
import glob
import gzip
import json
import os
import random
import re
import subprocess
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WIDTH = 64 * 64
MASK = (1 << WIDTH) - 1
SEED = 2026
ROUNDS = 16
CLOCKS = ("clk", "axi_clk", "rclk", "wclk")

parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("--design", default=os.path.join(ROOT, "designs/b2.json"))
parser.add_argument("--final", default=os.path.join(ROOT, "build/b2/final"))
parser.add_argument("--work", default=os.path.join(ROOT, "build/b3/taps"))
parser.add_argument("--reuse", action="store_true", help="keep an earlier reference synthesis")
args = parser.parse_args()
os.makedirs(args.work, exist_ok=True)
started = time.time()
lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
design = json.load(open(args.design))
macros = design["macros"]
densities = {}


# PATTERNS
def word(round_number, vector, index):
    # Every block of 64 patterns gives all bits of one vector (a bus, a register word or a macro
    # pin) one density, so that wide compares such as a counter at zero are also exercised.
    generator = random.Random(f"{SEED}:{round_number}:{vector}:{index}")
    uniform, sparse, dense = (generator.getrandbits(WIDTH) for _ in range(3))
    for _ in range(5):
        sparse &= generator.getrandbits(WIDTH)
        dense |= generator.getrandbits(WIDTH)
    key = (round_number, vector)
    if key not in densities:
        blocks = random.Random(f"{SEED}:{round_number}:{vector}").choices((0, 0, 1, 2), k=WIDTH // 64)
        densities[key] = [sum(((1 << 64) - 1) << (64 * b) for b, mode in enumerate(blocks) if mode == m)
                          for m in range(3)]
    masks = densities[key]
    return (uniform & masks[0]) | (sparse & masks[1]) | (dense & masks[2])


# EVALUATION
def levelize(cells):
    driver = {net: index for index, cell in enumerate(cells) for net in cell[2]}
    order, state = [], [0] * len(cells)
    for start in range(len(cells)):
        stack = [start]
        while stack:
            index = stack[-1]
            if state[index] == 0:
                state[index] = 1
                for net in cells[index][1]:
                    child = driver.get(net)
                    if child is not None and state[child] == 1:
                        raise SystemExit(f"combinational loop through {net}")
                    if child is not None and state[child] == 0:
                        stack.append(child)
            else:
                stack.pop()
                if state[index] == 1:
                    state[index] = 2
                    order.append(index)
    return order


def run(cells, order, values):
    for index in order:
        function, inputs, outputs = cells[index]
        for net, value in zip(outputs, function(*[values[n] for n in inputs])):
            values[net] = value
    return values


def fanout(cells, order, nets):
    reached, found = set(nets), []
    for index in order:
        if any(net in reached for net in cells[index][1]):
            found.append(index)
            reached.update(cells[index][2])
    return found


# REFERENCE SYNTHESIS
# The taps are kept as wires so that their names survive the clean-up.
TAPS = ["free_list.allocate_take", "free_list.reset"]
sources = [os.path.join(ROOT, name) for name in design["files"]]
macro_libraries = [os.path.join(lib_dir, f"{name}.lib") for name in macros]
reference_json = os.path.join(args.work, "reference.json")
script = os.path.join(args.work, "reference.ys")
with open(script, "w") as out:
    out.write(f"read_liberty -lib {' '.join(macro_libraries)} {lib_dir}/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib\n")
    out.write(f"read_slang --threads 4 --top {design['top']} -G FILTER_PIPES=4 --ignore-assertions "
              f"{' '.join(sources)}\n")
    out.write(f"hierarchy -top {design['top']}\nproc\nmemory_map\nopt_clean\n")
    out.write("setattr -set keep 1 " + " ".join(f"w:{name}" for name in TAPS) + "\n")
    out.write(f"techmap\nopt_clean\ntee -q attrmap -remove src\nwrite_json {reference_json}\n")
if not (args.reuse and os.path.exists(reference_json)):
    subprocess.run(["yosys", "-q", "-l", os.path.join(args.work, "reference.log"), script],
                   check=True, stdout=subprocess.DEVNULL)
reference = json.load(open(reference_json))["modules"][design["top"]]

# REFERENCE NETLIST
gates = {
    "$_NOT_": (["A"], lambda a: (a ^ MASK,)),
    "$_AND_": (["A", "B"], lambda a, b: (a & b,)),
    "$_OR_": (["A", "B"], lambda a, b: (a | b,)),
    "$_XOR_": (["A", "B"], lambda a, b: (a ^ b,)),
    "$_MUX_": (["A", "B", "S"], lambda a, b, s: ((a & ~s) | (b & s),)),
}
named_bits = {(name, index): bit for name, net in reference["netnames"].items()
              for index, bit in enumerate(net["bits"])}
widths = {name: len(net["bits"]) for name, net in reference["netnames"].items()}
reference_cells, reference_registers, reference_cuts, reference_macro_inputs = [], {}, [], {}
for name, cell in reference["cells"].items():
    kind, pins = cell["type"], cell["connections"]
    if kind in gates:
        inputs, function = gates[kind]
        reference_cells.append((function, [pins[p][0] for p in inputs], [pins["Y"][0]]))
    elif kind == "$_DFF_P_":
        reference_registers[pins["Q"][0]] = pins["D"][0]
    elif kind in macros:
        for pin, direction in cell["port_directions"].items():
            for index, bit in enumerate(pins[pin]):
                if direction == "output":
                    reference_cuts.append((f"{name}.{pin}", index, bit))
                elif pin not in CLOCKS:
                    reference_macro_inputs[(name, pin, index)] = bit
    elif kind.startswith("ICG"):
        reference_cuts.append((None, 0, pins["GCLK"][0]))
    else:
        raise SystemExit(f"unexpected reference cell {name} of type {kind}")
reference_outputs = {}
for name, port in reference["ports"].items():
    for index, bit in enumerate(port["bits"]):
        if port["direction"] == "input":
            reference_cuts.append((None if name in CLOCKS or name == "scan_enable" else name, index, bit))
        elif name != "scan_out":
            reference_outputs[(name, index)] = bit

# LIBERTY FUNCTIONS
cell_pins = {}
for path in sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_TT_nldm_*.lib*"))) + macro_libraries:
    text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
    cell = pin = None
    for group, name, attribute, value in re.findall(
            r"\b(cell|pin|bus|pg_pin)\s*\(\s*\"?(\w+)|\b(direction|function)\s*:\s*\"?([^\";]*)", text):
        if group == "cell":
            cell, pin = name, None
            cell_pins[cell] = {}
        elif group:
            pin = name if group != "pg_pin" else None
            cell_pins[cell].setdefault(pin, {})
        elif pin:
            cell_pins[cell][pin][attribute] = value.strip()
compiled = {}


def cell_function(kind):
    if kind not in compiled:
        pins = cell_pins[kind]
        outputs = sorted(p for p, a in pins.items() if a.get("direction") == "output" and "function" in a)
        inputs = sorted(p for p, a in pins.items() if a.get("direction") == "input")
        terms = []
        for pin in outputs:
            text = re.sub(r"\b([A-Za-z_]\w*)\b", r"p_\1", pins[pin]["function"])
            text = re.sub(r"\b1\b", "MASK", text.replace("!", "~").replace("*", "&").replace("+", "|"))
            terms.append(f"({text}) & MASK")
        source = f"lambda {', '.join('p_' + p for p in inputs)}: ({', '.join(terms)},)"
        compiled[kind] = (inputs, outputs, eval(source, {"MASK": MASK}))
    return compiled[kind]


# START NETLIST
netlist = open(os.path.join(args.final, "6_final.v")).read()


def net_names(text):
    names = re.findall(r"\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)", text.strip().strip("{}"))
    return [escaped or plain for escaped, plain in names]


ports = {}
for direction, bus, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", netlist, re.M):
    for index in range(int(bus or 0) + 1):
        ports[f"{name}[{index}]" if bus else name] = (direction, name, index)
instances = {}
body = netlist[netlist.index(";", netlist.index("wire ")):]
for kind, name, connections in re.findall(r"^\s*(\w+)\s+\\?(\S+)\s*\((.*?)\);", body, re.M | re.S):
    pins = {pin: net_names(text) for pin, text in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", connections)}
    instances[name] = (kind, pins)

layout_cells, layout_registers, layout_cuts, layout_macro_inputs, drivers, loads, cell_index = [], {}, [], {}, {}, {}, {}
for name, (kind, pins) in instances.items():
    for pin, nets in pins.items():
        direction = cell_pins.get(kind, {}).get(pin, {}).get("direction")
        for index, net in enumerate(reversed(nets)):
            entry = (name, kind, pin if len(nets) == 1 else f"{pin}[{index}]")
            if direction == "output":
                drivers[net] = entry
            else:
                loads.setdefault(net, []).append(entry)
            if kind in macros and direction == "output":
                layout_cuts.append((f"{name}.{pin}", index, net))
            elif kind in macros and pin not in CLOCKS:
                layout_macro_inputs[(name, pin, index)] = net
    if kind.startswith("SDFH"):
        layout_registers[name] = pins
    elif kind.startswith("ICG"):
        layout_cuts.append((None, 0, pins["GCLK"][0]))
    elif kind not in macros:
        inputs, outputs, function = cell_function(kind)
        if outputs:
            cell_index[name] = len(layout_cells)
            layout_cells.append((function, [pins.get(p, [None])[0] for p in inputs],
                             [pins.get(p, [None])[0] for p in outputs]))
for net, (direction, name, index) in ports.items():
    if direction == "input":
        layout_cuts.append((None if name in CLOCKS or name == "scan_enable" else name, index, net))

# REGISTER PAIRS
# A register of the start layout drives QN, the complement of the value that the RTL register holds.
register_pairs, unpaired_layout = {}, []
for name, pins in layout_registers.items():
    base = re.sub(r"\$_\w+_$", "", name)
    found = re.match(r"^(.*)\[(\d+)\]$", base)
    vector, index = (found.group(1), int(found.group(2))) if found and found.group(1) in widths else (base, 0)
    bit = named_bits.get((vector, index))
    if bit in reference_registers:
        register_pairs[name] = bit
        reference_cuts.append((vector, index, bit))
        layout_cuts.append((vector, -1 - index, pins["QN"][0]))
    else:
        unpaired_layout.append(name)
        layout_cuts.append((f"unpaired {name}", 0, pins["QN"][0]))
unpaired_reference = sorted(set(reference_registers) - set(register_pairs.values()))
reference_cuts += [(f"unpaired {bit}", 0, bit) for bit in unpaired_reference]

observed = [(reference_registers[bit], layout_registers[name]["D"][0], name) for name, bit in register_pairs.items()]
observed += [(bit, layout_macro_inputs[key], ".".join(map(str, key))) for key, bit in reference_macro_inputs.items()
             if key in layout_macro_inputs]
observed += [(bit, f"{name}[{index}]" if widths[name] > 1 else name, name) for (name, index), bit in
             reference_outputs.items()]


def cut_values(cuts, round_number):
    # A negative index marks a register output of the start layout, which is the complement of the stored bit.
    values = {"0": 0, "1": MASK, "x": 0, "z": 0, None: 0}
    for vector, index, net in cuts:
        if vector is None:
            values[net] = 0
        elif index < 0:
            values[net] = word(round_number, vector, -1 - index) ^ MASK
        else:
            values[net] = word(round_number, vector, index)
    return values


# UNDRIVEN NETS
undriven = {}
for label, cells, cuts in (("reference", reference_cells, reference_cuts), ("layout", layout_cells, layout_cuts)):
    driven = {net for cell in cells for net in cell[2]} | {net for _, _, net in cuts} | {"0", "1", "x", "z", None}
    undriven[label] = sorted({net for cell in cells for net in cell[1]} - driven, key=str)
    cuts += [(None, 0, net) for net in undriven[label]]
reference_order = levelize(reference_cells)
layout_order = levelize(layout_cells)


# TARGETS
def reference_signal(values, name, index=0):
    return values[named_bits[(name, index)]]


def targets(values):
    return {"allocate_take": reference_signal(values, "free_list.allocate_take"),
            "reset": reference_signal(values, "free_list.reset")}


# SIMULATION
# Each round keeps the start layout's values and the reference values that the analysis needs.
rounds, differing, enable_active = [], set(), set()
enable_nets = {pins["SE"][0] for kind, pins in instances.values() if "SE" in pins}
for round_number in range(ROUNDS):
    reference_values = run(reference_cells, reference_order, cut_values(reference_cuts, round_number))
    layout_values = run(layout_cells, layout_order, cut_values(layout_cuts, round_number))
    differing |= {label for ref_net, layout_net, label in observed if reference_values[ref_net] != layout_values[layout_net]}
    enable_active |= {net for net in enable_nets if layout_values[net]}
    record = {"layout": layout_values, "targets": targets(reference_values)}
    rounds.append(record)
    del reference_values
print(f"simulated {ROUNDS * WIDTH} patterns in {time.time() - started:.0f} s")

# MATCHES
# The first round proposes every net with an equal or complementary word, and later rounds drop
# the nets that then disagree.
matches, rejected, nearest, by_word = {}, {}, {}, {}
for net, value in rounds[0]["layout"].items():
    if isinstance(net, str) and value not in (0, MASK):
        by_word.setdefault(value, []).append(net)
for label, value in rounds[0]["targets"].items():
    matches[label] = [(net, "true") for net in by_word.get(value, [])]
    matches[label] += [(net, "complement") for net in by_word.get(value ^ MASK, [])]
    rejected[label] = []
    for record in rounds[1:]:
        for net, polarity in list(matches[label]):
            if record["layout"][net] != record["targets"][label] ^ (0 if polarity == "true" else MASK):
                matches[label].remove((net, polarity))
                rejected[label].append(net)
    if not matches[label]:
        distance, net, polarity = min(min(((layout ^ value).bit_count(), net, "true"),
                                          ((layout ^ value ^ MASK).bit_count(), net, "complement"))
                                      for net, layout in rounds[0]["layout"].items() if isinstance(net, str))
        nearest[label] = {"net": net, "polarity": polarity, "differing_patterns_of_first_round": distance}
ones = {label: sum(record["targets"][label].bit_count() for record in rounds) / (ROUNDS * WIDTH) for label in matches}


# LOCATIONS
def_text = open(os.path.join(args.final, "6_final.def")).read()
section = def_text[def_text.index("\nCOMPONENTS "):def_text.index("\nEND COMPONENTS")]
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
locations = {name.replace("\\", ""): (int(x) / units, int(y) / units, orientation) for name, x, y, orientation in
             re.findall(r"^\s*-\s+(\S+)\s+\S+.*?(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                        section, re.M)}
del def_text, section


def describe(net, polarity=None):
    driver = drivers.get(net)
    found = {"net": net}
    if polarity:
        found["polarity"] = polarity
    if driver:
        x, y, orientation = locations.get(driver[0], (None, None, None))
        found["driver"] = {"instance": driver[0], "cell": driver[1], "pin": driver[2], "x_um": x, "y_um": y,
                           "orientation": orientation}
    else:
        found["driver"] = {"port": net}
    found["loads"] = [{"instance": instance, "cell": kind, "pin": pin} for instance, kind, pin in loads.get(net, [])]
    found["load_units"] = sorted({instance.split(".")[0] if "." in instance else "top" for instance, _, _ in
                                  loads.get(net, [])})
    return found


# REPORT
enable_roots = {}
for net in enable_nets:
    root, inversions = net, 0
    while root in drivers and drivers[root][0] in cell_index and len(layout_cells[cell_index[drivers[root][0]]][1]) == 1:
        inversions += drivers[root][1].startswith("INV")
        root = layout_cells[cell_index[drivers[root][0]]][1][0]
    parity = "an odd" if inversions % 2 else "an even"
    enable_roots.setdefault(f"{root} through {parity} number of inverters", []).append(net)
report = {
    "seed": SEED,
    "patterns": ROUNDS * WIDTH,
    "checks": {
        "registers": {"layout": len(layout_registers), "reference": len(reference_registers), "paired": len(register_pairs),
                      "unpaired_layout": unpaired_layout, "unpaired_reference": [str(bit) for bit in unpaired_reference]},
        "observation_points": len(observed),
        "differing_observation_points": sorted(differing),
        "undriven_nets": {label: len(nets) for label, nets in undriven.items()},
        "scan_enable": {"se_nets": len(enable_nets), "roots": {root: len(nets) for root, nets in enable_roots.items()},
                        "nets_not_zero": sorted(enable_active)},
    },
    "signals": {label: {"ones": round(ones[label], 4),
                        "nets": [describe(net, polarity) for net, polarity in matches[label]],
                        "rejected_after_first_round": rejected[label],
                        "nearest": nearest.get(label)} for label in matches},
    "seconds": round(time.time() - started),
}
os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
with open(args.output, "w") as out:
    json.dump(report, out, indent=1)

print(f"registers paired {len(register_pairs)} of {len(layout_registers)}, observation points differing "
      f"{len(differing)} of {len(observed)}, SE nets at one {len(enable_active)} of {len(enable_nets)}")
for label in matches:
    shown = []
    for net, polarity in matches[label][:3]:
        instance, kind, _ = drivers.get(net, ("port", "", ""))
        x, y, _ = locations.get(instance, ("?", "?", ""))
        shown.append(f"{net}{'' if polarity == 'true' else ' (inv)'} from {instance} {kind} at {x},{y}")
    more = f" and {len(matches[label]) - 3} more" if len(matches[label]) > 3 else ""
    print(f"{label:18} " + ("; ".join(shown) + more if shown else "no net"))
print(f"wrote {args.output} in {time.time() - started:.0f} s")
