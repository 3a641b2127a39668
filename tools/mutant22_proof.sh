#!/bin/bash
set -euo pipefail
if [ $# -ne 2 ]; then
    echo "usage: mutant22_proof.sh NAME PATCH" >&2
    exit 2
fi
name=$1
patch_file=$(realpath "$2")
project=$(cd "$(dirname "$0")/.." && pwd)
lib_dir=/opt/orfs/flow/platforms/asap7/lib/NLDM
threads=${THREADS:-4}
budget=${BUDGET_WALL_S:-2700}

# eqcheck refuses a path through a link (build/ is one) and inputs in its own folder, so it runs in
# the real folder with its inputs one level down.
work=$(realpath -m "$project/build/mutant22/$name")
rm -rf "$work"
mkdir -p "$work/in" "$work/changed"
cd "$work"

# SOURCES
# The changed copy is the RTL with the patch. Both get the top that draws axi_clk from clk.
cp -r "$project/rtl" changed/
patch -d changed -p1 --no-backup-if-mismatch < "$patch_file" > patch.log
design_files=()
changed_files=()
for file in $(python3 "$project/tools/rtl_files.py" "$project/design.json"); do
    design_files+=("$project/$file")
    changed_files+=("$work/changed/$file")
done
top=pte_axi_from_core
design_files+=("$project/tests/cases/$top.sv")
changed_files+=("$project/tests/cases/$top.sv")

libs=()
for vt in RVT LVT SLVT; do
    libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz" "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeram_256x64.lib" "$lib_dir/fakeram7_256x34.lib" "$lib_dir/fakeregfile_64x64.lib")
lib_options=$(printf -- "--lib %s " "${libs[@]}")

# SCOPE
# Every unit outside the register block, the bridge, the record window and the filters is a box,
# whose outputs are free in every cycle and whose inputs are compared.
boxes=(probe_generator slot_free_list slot_table match_lane timeout_scanner entropy_table health_unit
       bitmap_port event_counters init_sequencer time_register)
box_options="$(printf -- "--blackbox %s " "${boxes[@]}") --boxes-by-parameters"

# REFERENCES AND THE CHANGED NETLIST
gatesyn ref --top $top $lib_options $box_options --findings design_findings.txt \
    -o in/design.v "${design_files[@]}" > design_ref.log 2>&1
gatesyn ref --top $top $lib_options $box_options --findings changed_findings.txt \
    -o in/changed_ref.v "${changed_files[@]}" > changed_ref.log 2>&1
gatesyn --top $top $lib_options $box_options --same-polarity --provable --block --threads "$threads" \
    --stages in/stages -o in/changed.v "${changed_files[@]}" > changed_synth.log 2>&1

# JOBS
# The core reset and the AXI reset are held for 8 clk cycles, the AXI reset's minimum of 4 axi_clk
# cycles, at the start and are free inputs after it, so either may come alone, at any length and in any cycle. The axi_clk
# toggle of the top has no reset, and unset_registers: coupled lets it power up alike in both
# designs. Scan shift is another mode, so scan_enable is held at 0.
lib_list=$(printf "'%s', " "${libs[@]}")
write_job() {
    cat > "$1.yaml" <<EOF
input_paths:
  - ['in/$2', 'in/design.v.boxes']
  - ['in/changed.v', 'in/design.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [${lib_list%, }]
mode: $3
unset_registers: coupled
golden_x: free
coarse_cells: true
clock: [clk]
control_rule: off
reset: {rst_n: 0, axi_rst_n: 0, axi_clock_start: 1}
reset_cycles: 8
constants: {scan_enable: 0}
hints: [$5]
budget_wall_s: $4
threads: $threads
report_json: $1.json
log_file: $1.log
trace_vcd: $1.vcd
EOF
}

# SYNTHESIS OF THE CHANGED COPY
# The changed netlist must equal its own RTL before it stands for that RTL in the proof.
write_job synthesis changed_ref.v reset 900 "'in/stages'"
status=0
eqcheck --config synthesis.yaml > synthesis.out 2>&1 || status=$?
grep -h 'Verdict' synthesis.log || tail -n 5 synthesis.out
if [ $status -ne 0 ]; then
    echo "$name: the changed netlist is not proved equal to its RTL (exit $status)"
    exit 4
fi

# PROOF
write_job proof design.v reset "$budget" ""
status=0
/usr/bin/time -f '%e s wall, %M kB' -o proof.time eqcheck --config proof.yaml > proof.out 2>&1 || status=$?
grep -h 'Verdict' proof.log || tail -n 5 proof.out
echo "$name: exit $status after $(tail -n 1 proof.time), report in $work"
exit $status
