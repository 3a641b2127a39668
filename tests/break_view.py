import re
import sys

# A copy of a hand-off view with one pin taken out: a LEF PIN block, or a Liberty pin group.
if len(sys.argv) != 5 or sys.argv[1] not in ("lef", "lib"):
    sys.exit("usage: break_view.py lef|lib IN OUT PIN")
kind, source, target, pin = sys.argv[1:]
with open(source) as handle:
    text = handle.read()

if kind == "lef":
    start = text.index(f"  PIN {pin}\n")
    end = text.index(f"  END {pin}\n", start) + len(f"  END {pin}\n")
else:
    start = re.search(r'^\s*pin\("' + re.escape(pin) + r'"\)\s*\{', text, re.MULTILINE).start()
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    end = text.index("\n", end) + 1

with open(target, "w") as handle:
    handle.write(text[:start] + text[end:])
print(f"{target}: {pin} taken out ({text[start:end].count(chr(10))} lines)")
