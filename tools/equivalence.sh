#!/bin/bash
set -euo pipefail
if [ $# -ne 2 ]; then
    echo "usage: equivalence.sh NAME NETLIST" >&2
    exit 2
fi
name=$1
netlist=$(realpath "$2")
project=$(cd "$(dirname "$0")/.." && pwd)
results=$project/build/flow/results/asap7/pte/base
lib_dir=/opt/orfs/flow/platforms/asap7/lib/NLDM
threads=${THREADS:-4}

# eqcheck refuses a path through a link (build/ is one) and inputs in its own folder, so it runs in
# the real folder with its inputs one level down. EQUIVALENCE_WORK names another folder for it.
work=$(realpath -m "${EQUIVALENCE_WORK:-$project/build/equivalence/$name}")
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# The scan outputs leave the copy of the netlist as they leave the reference. Their nets stay as wires.
python3 - "$netlist" in/net.v <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module pte\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text = re.sub(r"\boutput\s+(\[15:0\]\s*)scan_out;", r"wire \1scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
EOF
grep -q 'wire \[15:0\] scan_out;' in/net.v

# REFERENCE
libs=()
for vt in RVT LVT SLVT; do
    libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz" "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeram_256x64.lib" "$lib_dir/fakeram7_256x34.lib" "$lib_dir/fakeregfile_64x64.lib")

# EQUIVALENCE_DESIGN names another design file (B1's patched RTL), and EQUIVALENCE_STAGES the
# stages of its own synthesis.
cd "$project"
design=${EQUIVALENCE_DESIGN:-design.json}
stages=$(realpath "${EQUIVALENCE_STAGES:-$results/1_2_stages}")
gatesyn ref --top pte $(printf -- "--lib %s " "${libs[@]}") --remove-port scan_out --findings "$work/findings.txt" \
    -o "$work/in/ref.v" $(python3 tools/rtl_files.py "$design") > "$work/ref.log" 2>&1
cd "$work"
cp -r "$stages" in/st

# JOB
# Two clocks leave the pulse rule off, and eqcheck then counts no reset ticks but starts both
# designs from the reset. Under golden_x: free the netlist must agree whatever an x of the
# reference holds.
lib_list=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: pte
verilog_design2_top: pte
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk, axi_clk]
control_rule: off
reset: {rst_n: 0, axi_rst_n: 0}
reset_cycles: 3
constants: {scan_enable: 0}
hints: ['in/st']
budget_wall_s: ${BUDGET_WALL_S:-900}
threads: $threads
report_json: report.json
log_file: eqcheck.log
EOF

# PROOF
# Only exit 0 is a proof. An undecided search (2) fails like a difference: a gate changed on
# purpose beside an entropy RAM was seen to end that way, with no trace, after 40 minutes. The
# fault of make equivalence-fault, next to an AXI output register, is refuted in about 2 minutes.
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h 'Verdict' eqcheck.log || tail -n 5 eqcheck.out
echo "equivalence of $name netlist: exit $status, report in $work"
exit $status
