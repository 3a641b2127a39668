import collections
import re
import sys

# Standard cells by unit, from the instance paths of the flat netlist (write_netlist -flat -paths).
cell = re.compile(r"^\s+(\w+_ASAP7_75t_\w+|fake\w+)\s+(\\?\S+)\s*\(")
counts = collections.Counter()
vt = collections.Counter()
with open(sys.argv[1]) as netlist:
    for line in netlist:
        match = cell.match(line)
        if not match:
            continue
        master, name = match.groups()
        name = name.lstrip("\\")
        unit = name.split(".")[0] if "." in name else "(top)"
        unit = re.sub(r"\[\d+\]$", "[*]", unit)
        counts[unit] += 1
        if "_ASAP7_75t_" in master:
            vt[master.rsplit("_", 1)[1]] += 1
total = sum(counts.values())
for unit, count in counts.most_common():
    print(f"{unit:40s} {count:8d}")
print(f"{'total':40s} {total:8d}")
cells = sum(vt.values())
for name, count in sorted(vt.items()):
    print(f"threshold {name:4s} {count:8d} {100.0 * count / cells:6.1f}%")
