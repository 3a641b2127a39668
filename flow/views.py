import argparse
import decimal
import sys

OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}
COMMENT = {"lef": "# {}", "sdc": "# {}", "lib": "/* {} */", "txt": "# {}"}


def microns(value, units):
    text = format(decimal.Decimal(value) / decimal.Decimal(units), "f")
    return text.rstrip("0").rstrip(".") if "." in text else text


def generator_line(kind, text):
    return COMMENT[kind].format(text) + "\n"


# The layout tool's first line names itself and its version; ours names the make target instead.
def replace_generator(lines, kind, text):
    if lines and "generated-by" in lines[0]:
        lines = lines[1:]
    return [generator_line(kind, text)] + lines


def read_supply(path):
    units = None
    outline = None
    shapes = []
    with open(path) as supply:
        for line in supply:
            fields = line.split()
            if fields[0] == "units":
                units = int(fields[1])
            elif fields[0] == "outline":
                outline = [int(value) for value in fields[1:]]
            else:
                net, layer = fields[:2]
                shapes.append((net, layer, tuple(int(value) for value in fields[2:])))
    if not units or not outline or len(outline) < 8:
        sys.exit(f"{path}: no units or no outline")
    for net in SUPPLY_USE:
        for layer in ("M8", "M9"):
            if not any(shape[0] == net and shape[1] == layer for shape in shapes):
                sys.exit(f"{path}: no {net} strap on {layer}")
    return units, outline, sorted(set(shapes))


def supply_pins(shapes, units):
    text = []
    for net, use in SUPPLY_USE.items():
        text += [f"  PIN {net}\n", "    DIRECTION INOUT ;\n", f"    USE {use} ;\n", "    PORT\n"]
        for layer in ("M8", "M9"):
            text.append(f"      LAYER {layer} ;\n")
            for shape_net, shape_layer, box in shapes:
                if shape_net == net and shape_layer == layer:
                    text.append(f"        RECT {' '.join(microns(value, units) for value in box)} ;\n")
        text += ["    END\n", f"  END {net}\n"]
    return text


def obstructions(outline, units):
    polygon = " ".join(microns(value, units) for value in outline)
    text = ["  OBS\n"]
    for layer in OBSTRUCTED_LAYERS:
        text += [f"    LAYER {layer} ;\n", f"      POLYGON {polygon} ;\n"]
    return text + ["  END\n"]


def without_pin(lines, name):
    stripped = [line.strip() for line in lines]
    if f"PIN {name}" not in stripped:
        return lines
    start = stripped.index(f"PIN {name}")
    end = stripped.index(f"END {name}", start)
    return lines[:start] + lines[end + 1:]


# The abstract obstructs every layer over the bounding box, the notch included, and gives the
# supply pins only their M9 straps. The pins are written again with the M8 and M9 straps, and M1
# to M7 are obstructed over the outline alone. The kit's technology LEF has no OVERLAP layer, so
# SIZE stays the bounding box.
def finish_lef(arguments):
    with open(arguments.abstract) as abstract:
        lines = abstract.readlines()
    units, outline, shapes = read_supply(arguments.supply)
    for net in SUPPLY_USE:
        lines = without_pin(lines, net)
    stripped = [line.strip() for line in lines]
    if stripped.count("OBS") != 1:
        sys.exit(f"{arguments.abstract}: expected one OBS section")
    start = stripped.index("OBS")
    end = stripped.index("END", start)
    lines = lines[:start] + supply_pins(shapes, units) + obstructions(outline, units) + lines[end + 1:]
    with open(arguments.output, "w") as output:
        output.writelines(replace_generator(lines, "lef", arguments.generator))


def finish_text(arguments):
    with open(arguments.input) as source:
        lines = source.readlines()
    with open(arguments.output, "w") as output:
        output.writelines(replace_generator(lines, arguments.kind, arguments.generator))


# The chains and the flop order of checks/scan_chains.tcl, in one list. The layout database
# escapes the brackets in a flop's name, which the netlist's escaped identifier does not.
def chain_list(arguments):
    with open(arguments.chains) as chains:
        chain_lines = [line.split() for line in chains if line.strip()]
    with open(arguments.order) as order:
        flop_lines = [line.split() for line in order if line.strip()]
    for chain, length, _ in chain_lines:
        count = sum(1 for flop in flop_lines if flop[0] == chain)
        if count != int(length):
            sys.exit(f"chain {chain}: {length} flops listed against {count} in the order")
    text = [
        generator_line("txt", arguments.generator),
        "# chain scan_in scan_out flops inverted (1: scan_out carries the complement of the data shifted in)\n",
    ]
    text += [f"chain {chain} scan_in[{chain}] scan_out[{chain}] {length} {inverted}\n"
             for chain, length, inverted in chain_lines]
    text.append("# flop chain position instance cell (position 1 takes scan_in; names as in the netlist)\n")
    for chain, position, instance, cell in flop_lines:
        name = instance.replace("\\", "")
        text.append(f"flop {chain} {position} {name} {cell}\n")
    with open(arguments.output, "w") as output:
        output.writelines(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef")
    lef.add_argument("abstract")
    lef.add_argument("supply")
    lef.add_argument("output")
    lef.add_argument("--generator", required=True)
    lef.set_defaults(run=finish_lef)

    text = commands.add_parser("text")
    text.add_argument("kind", choices=["lib", "sdc"])
    text.add_argument("input")
    text.add_argument("output")
    text.add_argument("--generator", required=True)
    text.set_defaults(run=finish_text)

    chains = commands.add_parser("chains")
    chains.add_argument("chains")
    chains.add_argument("order")
    chains.add_argument("output")
    chains.add_argument("--generator", required=True)
    chains.set_defaults(run=chain_list)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
