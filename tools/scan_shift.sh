#!/bin/bash
set -euo pipefail
if [ $# -ne 3 ]; then
    echo "usage: scan_shift.sh NETLIST CHAINS LOG" >&2
    exit 2
fi
netlist=$(realpath "$1")
chains=$(realpath "$2")
log=$3
project=$(cd "$(dirname "$0")/.." && pwd)
cells=$project/build/checks/cells
kit=/opt/orfs/flow/platforms/asap7/verilog/stdcell

# CELL MODELS
# The kit models only the RVT cells, so the LVT and SLVT names are copies of them. The clock gate
# comes from the SEQ file, the macros from the project's own models.
mkdir -p "$cells"
for file in "$kit"/asap7sc7p5t_*.v "$kit/empty.v"; do
    name=$(basename "$file" .v)
    for vt in R L SL; do
        sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$cells/${name}_$vt.v"
    done
done

ls "$cells"/*.v "$project"/rtl/models/*.sv > "$cells/files.f"
echo "$netlist" >> "$cells/files.f"
echo "$project/tests/scan_shift_tb.sv" >> "$cells/files.f"

# SIMULATION
# The flops start at x, so a chain that is broken or joined to the wrong place shows x or a wrong
# bit at scan_out.
mkdir -p "$(dirname "$log")"
cd "$project"
poppy sim -f "$cells/files.f" --top scan_shift_tb -nospecify --seed 1 +chains="$chains" > "$log" 2>&1 || true
tail -n 22 "$log"
grep -q '^SCAN SHIFT PASS' "$log"
