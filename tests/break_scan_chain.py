import re
import sys


def scan_input(text, flop):
    name = "\\" + flop.replace("\\", "") + " "
    start = text.index(name)
    match = re.compile(r"\.SI\(([^()]*)\)").search(text, start)
    return match.start(1), match.end(1)


if len(sys.argv) < 5:
    sys.exit("usage: break_scan_chain.py IN.v OUT.v swap FLOP FLOP | cut FLOP (names as the layout database gives them)")
source, target, action, *flops = sys.argv[1:]
with open(source) as handle:
    text = handle.read()

spans = [scan_input(text, flop) for flop in flops]
nets = [text[start:end] for start, end in spans]
if action == "swap":
    nets.reverse()
elif action == "cut":
    nets = [""]
else:
    sys.exit(f"unknown action {action}")

for (start, end), net in sorted(zip(spans, nets), reverse=True):
    text = text[:start] + net + text[end:]
with open(target, "w") as handle:
    handle.write(text)
print(f"{action}: {' '.join(flops)} in {target}")
