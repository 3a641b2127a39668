#!/bin/bash
set -uo pipefail
if [ $# -ne 3 ]; then
    echo "usage: views.sh VIEWS_FOLDER FINAL_DEF OUT_FOLDER" >&2
    exit 2
fi
views=$1
def=$2
out=$3
checks=$(cd "$(dirname "$0")" && pwd)
openroad=${OPENROAD:-openroad}
sta=${STA:-sta}
tech_lef=${TECH_LEF:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef}
mkdir -p "$out"
status=0

# PORTS OF THE NETLIST
if ! NETLIST=$views/pte.v PORTS_FILE=$out/ports.txt "$sta" -no_init -no_splash -exit "$checks/view_ports.tcl" \
    > "$out/ports.log" 2>&1; then
    tail -n 5 "$out/ports.log"
    echo "VIEW CHECK FAIL: the netlist's ports could not be listed"
    exit 1
fi

# ABSTRACT
TECH_LEF=$tech_lef VIEW_LEF=$views/pte.lef PORTS_FILE=$out/ports.txt DEF_FILE=$def \
    "$openroad" -no_init -exit "$checks/view_lef.tcl" > "$out/lef.log" 2>&1 || status=1
grep -E '^(pins|obstructions|VIEW CHECK FAIL|LEF PASS)' "$out/lef.log" || tail -n 5 "$out/lef.log"
grep -q '^LEF PASS' "$out/lef.log" || status=1

# TIMING MODELS
# Clock-to-output must fall from SS to TT to FF.
declare -A clock_to_output
for corner in ss tt ff; do
    LIBERTY=$views/pte_$corner.lib PORTS_FILE=$out/ports.txt WRAPPER_FILE=$out/wrapper_$corner.v \
        "$sta" -no_init -no_splash -exit "$checks/view_liberty.tcl" > "$out/$corner.log" 2>&1 || status=1
    echo "$corner:"
    grep -E '^(pins|clock to output|VIEW CHECK FAIL|LIBERTY PASS)' "$out/$corner.log" || tail -n 5 "$out/$corner.log"
    grep -q '^LIBERTY PASS' "$out/$corner.log" || status=1
    clock_to_output[$corner]=$(sed -n 's/^clock to output: //p' "$out/$corner.log")
done
if ! awk -v ss="${clock_to_output[ss]}" -v tt="${clock_to_output[tt]}" -v ff="${clock_to_output[ff]}" \
    'BEGIN { exit !(ss != "" && tt != "" && ff != "" && ff + 0 < tt + 0 && tt + 0 < ss + 0) }'; then
    echo "VIEW CHECK FAIL: clock to output is not FF < TT < SS (ss ${clock_to_output[ss]:-none}, tt ${clock_to_output[tt]:-none}, ff ${clock_to_output[ff]:-none})"
    status=1
fi

# CONSTRAINTS BY MODE
# Each SDC is read on the netlist with the SS libraries, and a name that matches nothing fails.
nldm=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libraries="$(echo "$nldm"/asap7sc7p5t_*VT_SS_nldm_2*.lib* "$nldm"/fakeram_256x64.lib "$nldm"/fakeram7_256x34.lib "$nldm"/fakeregfile_64x64.lib)"
for mode in func shift; do
    LIBERTY_FILES=$libraries NETLIST=$views/pte.v SDC_FILE=$views/pte_$mode.sdc \
        "$sta" -no_init -no_splash -exit "$checks/view_sdc.tcl" > "$out/$mode.log" 2>&1 || status=1
    echo "$mode:"
    if grep -E '^(Warning 36[3-8]|Error)' "$out/$mode.log"; then
        echo "VIEW CHECK FAIL: pte_$mode.sdc names objects that the netlist lacks"
        status=1
    elif ! grep '^clocks:' "$out/$mode.log"; then
        tail -n 5 "$out/$mode.log"
        status=1
    fi
done

if [ $status -ne 0 ]; then
    exit 1
fi
echo "VIEW CHECK PASS"
