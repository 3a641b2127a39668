import sys
from decimal import Decimal, InvalidOperation

# A copy of a block abstract with the shapes of one signal pin moved by an offset in microns.
if len(sys.argv) != 6:
    sys.exit("usage: move_lef_pin.py IN.lef OUT.lef PIN DX DY")
source, target, name = sys.argv[1:4]
try:
    offset = (Decimal(sys.argv[4]), Decimal(sys.argv[5]))
except InvalidOperation:
    sys.exit(f"move_lef_pin: offset {sys.argv[4]} {sys.argv[5]} is not two numbers")
with open(source) as handle:
    lines = handle.read().splitlines(keepends=True)

found = False
inside = False
moved = 0
for index, line in enumerate(lines):
    words = line.split()
    if words == ["PIN", name]:
        found = inside = True
    elif inside and words == ["END", name]:
        inside = False
    elif inside and words[:2] in (["USE", "POWER"], ["USE", "GROUND"]):
        sys.exit(f"move_lef_pin: {name} is a supply pin")
    elif inside and words[:1] in (["RECT"], ["POLYGON"]) and words[-1] == ";":
        coordinates = [Decimal(word) + offset[position % 2] for position, word in enumerate(words[1:-1])]
        indent = line[:len(line) - len(line.lstrip())]
        lines[index] = f"{indent}{words[0]} {' '.join(map(str, coordinates))} ;\n"
        moved += 1

if not found:
    sys.exit(f"move_lef_pin: no pin {name} in {source}")
if moved == 0 or offset == (0, 0):
    sys.exit(f"move_lef_pin: no shape of {name} changed")
with open(target, "w") as handle:
    handle.write("".join(lines))
print(f"{target}: {moved} shapes of {name} moved by {offset[0]} {offset[1]} um")
