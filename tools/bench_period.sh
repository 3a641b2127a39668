#!/bin/bash
# Usage: bench_period.sh OUT_DIR
# Settings come from the environment: BENCH_DESIGN, PERIOD_NS, STARTS, and optionally BENCH_RTL_DIR,
# BENCH_TB_DIR, BENCH_RUNS, BENCH_SEEDS, BENCH_JOBS and BENCH_PARAMETERS (NAME=VALUE settings of the bench's
# top-level parameters, for a copy of the bench that has them).
set -u
out=$1
project=$(cd "$(dirname "$0")/.." && pwd)
kit_cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
cd "$project"
mkdir -p "$out"

# SOURCES
# A design file's RTL and bench, each folder replaced where asked (a patched copy, B1's bench on B0's RTL)
python3 - "$BENCH_DESIGN" "${BENCH_RTL_DIR:-}" "${BENCH_TB_DIR:-}" "$out" <<'EOF'
import json, os, sys
design_file, rtl_dir, tb_dir, out = sys.argv[1:5]
design = json.load(open(design_file))
def moved(names, folder):
    return [os.path.join(folder, os.path.basename(name)) if folder else name for name in names]
rtl = moved(design["files"], rtl_dir)
bench = moved(design["bench"]["files"], tb_dir)
with open(os.path.join(out, "files.txt"), "w") as handle:
    handle.write("\n".join(rtl + bench) + "\n")
with open(os.path.join(out, "runs.txt"), "w") as handle:
    handle.write("\n".join(design["bench"]["plusargs"]) + "\n")
EOF
if [ -n "${BENCH_RUNS:-}" ]; then
    grep -E -e "$BENCH_RUNS" "$out/runs.txt" > "$out/runs.selected" || { echo "BENCH PERIOD FAIL: no run matches $BENCH_RUNS"; exit 1; }
    mv "$out/runs.selected" "$out/runs.txt"
fi
for name in $(cat "$out/files.txt"); do
    [ -f "$name" ] || { echo "BENCH PERIOD FAIL: missing source $name"; exit 1; }
done

# BUILDS
# Start 0 is the sign-off's own: every register at zero and the RTL's assertions on. Starts 1 and up
# draw registers, memories and the bench's own variables at random, as gate simulation does. Those
# builds leave out the RTL's assertions, because they fire at the first edge on a random state,
# before the reset synchronizers have acted.
parameters=()
for setting in ${BENCH_PARAMETERS:-}; do
    parameters+=("-G$setting")
done
build() {
    poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --x-initial unique --x-assign unique --top-module pte_tb --Mdir "$out/$1" -o bench "${@:2}" "${parameters[@]}" \
        rtl/models/*.sv "$kit_cells" $(cat "$out/files.txt") > "$out/$1.log" 2>&1 \
        || { tail -n 20 "$out/$1.log"; echo "BENCH PERIOD FAIL: build $1"; exit 1; }
}
starts=" $STARTS "
[[ "$starts" == *" 0 "* ]] && build obj_zero
[[ "$starts" =~ \ [1-9] ]] && build obj_random --no-assert

# RUNS
# One line a run: start, name and plusargs. Every $error is reported, not only the first. BENCH_SEEDS,
# when set, runs each selected run once for each traffic seed in it (+seed=N added to its plusargs).
rm -f "$out"/*.result
for start in $STARTS; do
    while read -r plusargs; do
        [ -n "$plusargs" ] || continue
        for seed in ${BENCH_SEEDS:--}; do
            [ "$seed" = - ] || plusargs_seeded="$plusargs +seed=$seed"
            [ "$seed" != - ] || plusargs_seeded="$plusargs"
            name=$(echo "$plusargs_seeded" | sed 's/^+//; s/ +/,/g')
            echo "$start|$name|$plusargs_seeded"
        done
    done < "$out/runs.txt"
done > "$out/jobs.txt"

run_one() {
    IFS='|' read -r start name plusargs <<< "$1"
    if [ "$start" = 0 ]; then
        binary=$out/obj_zero/bench
        random="+verilator+seed+1"
    else
        binary=$out/obj_random/bench
        random="+verilator+rand+reset+2 +verilator+seed+$start"
    fi
    log=$out/start$start/$name.log
    mkdir -p "$out/start$start"
    echo "cd $project && $binary $random +verilator+error+limit+100 $plusargs +period_ns=$PERIOD_NS" > "$log.cmd"
    begin=$(date +%s%N)
    status=0
    timeout 600 $binary $random +verilator+error+limit+100 $plusargs +period_ns=$PERIOD_NS > "$log" 2>&1 || status=$?
    milliseconds=$((($(date +%s%N) - begin) / 1000000))
    last=$(grep -v -e '^- ' -e '^-Info' -e '^ *$' "$log" | tail -n 1)
    finish_ps=$(grep -o 'finish at [0-9]*' "$log" | tail -n 1 | tr -dc '0-9')
    verdict=PASS
    if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' "$log"; then verdict=FAIL; fi
    first=$(grep -m 1 -o 'BENCH FAIL.*' "$log" || grep -m 1 -o '%Error.*' "$log")
    first=${first:0:200}
    printf '%s start %s %-22s exit %s %3d.%01d s %4d us %s\n' "$verdict" "$start" "$name" "$status" \
        $((milliseconds / 1000)) $((milliseconds % 1000 / 100)) $((${finish_ps:-0} / 1000000)) "$first" \
        > "$out/start$start/$name.result"
}
export -f run_one
export out project PERIOD_NS
tr '\n' '\0' < "$out/jobs.txt" | xargs -0 -P "${BENCH_JOBS:-4}" -I{} bash -c 'run_one "$1"' _ {}

# SUMMARY
cat "$out"/start*/*.result | sort -k3,3n -k4,4 > "$out/summary.txt"
echo "bench of $BENCH_DESIGN${BENCH_RTL_DIR:+ on $BENCH_RTL_DIR}${BENCH_TB_DIR:+ with $BENCH_TB_DIR}${BENCH_PARAMETERS:+ ($BENCH_PARAMETERS)} at $PERIOD_NS ns, starts $STARTS${BENCH_SEEDS:+, seeds $BENCH_SEEDS}"
cat "$out/summary.txt"
runs=$(wc -l < "$out/summary.txt")
failed=$(grep -c '^FAIL' "$out/summary.txt")
expected=$(wc -l < "$out/jobs.txt")
echo "bench period $PERIOD_NS ns: $((runs - failed)) of $expected runs passed"
[ "$runs" -eq "$expected" ] && [ "$failed" -eq 0 ]
