import re
import sys
from collections import defaultdict

# Reads the waves that eqcheck writes for a difference and prints the inputs at every rising edge of
# clk that changed since the edge before. With --boxes the outputs of the boxes, which stand for the
# units outside the scope, are listed too. Only inputs are printed: the waves' inner nets and outputs
# are not read, and the difference is the one that the waves' comment names.

if len(sys.argv) not in (2, 3) or len(sys.argv) == 3 and sys.argv[1] != "--boxes":
    sys.exit("usage: trace_table.py [--boxes] WAVES.vcd")
boxes_too = len(sys.argv) == 3

codes = {"golden": {}, "candidate": {}}
scope = None
changes = defaultdict(dict)
time = 0
comment = ""
with open(sys.argv[-1]) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$comment":
            comment = " ".join(words[1:-1])
        elif words[0] == "$scope":
            scope = words[2]
        elif words[0] == "$upscope":
            scope = None
        elif words[0] == "$var" and scope in codes:
            codes[scope].setdefault(words[3], []).append(" ".join(words[4:-1]))
        elif words[0].startswith("#"):
            time = int(words[0][1:])
        elif re.fullmatch(r"[01xz]\S+", words[0]):
            changes[time][words[0][1:]] = words[0][0]
        elif words[0][0] == "b" and len(words) == 2:
            changes[time][words[1]] = words[0][1:]

# BITS INTO WORDS
def words_of(design):
    named = defaultdict(dict)
    for code, names in codes[design].items():
        for name in names:
            match = re.fullmatch(r"(.*)\[(\d+)\]", name)
            if match:
                named[match.group(1)][int(match.group(2))] = code
            else:
                named[name][0] = code
    return named

golden = words_of("golden")
ports = ["rst_n", "axi_rst_n", "axi_clock_start", "s_axi_arvalid", "s_axi_araddr", "s_axi_rready",
         "s_axi_awvalid", "s_axi_awaddr", "s_axi_wvalid", "s_axi_wdata", "s_axi_wstrb", "s_axi_bready"]
inputs = [name for name in ports if name in golden]
if boxes_too:
    inputs += sorted(name for name in golden if name.startswith("$box."))

values = {}
frames = []
for frame in range(max(changes) + 1):
    values.update(changes.get(frame, {}))
    frames.append(dict(values))

def word(state, bits):
    text = "".join(state.get(bits[index], "x") for index in sorted(bits, reverse=True))
    if len(bits) == 1:
        return text
    if "x" in text:
        return text
    return "%d'h%x" % (len(text), int(text, 2))

# EDGES
clock = golden["clk"][0]
previous = {}
edge = 0
print(comment)
print("edge  frame  inputs that changed")
for frame in range(1, len(frames)):
    if frames[frame - 1].get(clock) != "0" or frames[frame].get(clock) != "1":
        continue
    edge += 1
    changed = []
    for name in inputs:
        value = word(frames[frame], golden[name])
        if previous.get(name) != value:
            changed.append("%s=%s" % (name.replace("$box.module:", "").replace("$box.cell:", ""), value))
        previous[name] = value
    print("%4d  %5d  %s" % (edge, frame, " ".join(changed) or "-"))
print("last frame %d" % (len(frames) - 1))
