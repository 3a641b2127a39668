#!/bin/bash
set -u
[ $# -ge 1 ] || { echo "usage: $0 OUT_DIR [DESIGN]"; exit 2; }
out=$1
design=${2:-${PLANE_FAILURE_DESIGN:-design.json}}
project=$(cd "$(dirname "$0")/.." && pwd)
cd "$project"
rm -rf "$out"
mkdir -p "$out/copy/tb"

# BENCH COPY
# A bench without the test gets it from tests/cases/plane_failure.patch.
bench_dir=$(python3 -c 'import json, os, sys; print(os.path.dirname(json.load(open(sys.argv[1]))["bench"]["files"][0]))' "$design") \
    || { echo "PLANE FAILURE PROBE FAIL: cannot read $design"; exit 1; }
cp "$bench_dir"/*.sv "$out/copy/tb/" || { echo "PLANE FAILURE PROBE FAIL: no bench in $bench_dir"; exit 1; }
if ! grep -q 'task automatic test_plane_failure' "$out/copy/tb/pte_tb.sv"; then
    patch -d "$out/copy" -p1 --no-backup-if-mismatch < tests/cases/plane_failure.patch > /dev/null \
        || { echo "PLANE FAILURE PROBE FAIL: the patch does not apply to $bench_dir"; exit 1; }
fi
plusargs="+test=plane_failure ${PLANE_FAILURE_PLUSARGS:-}"
python3 - "$design" "$out/design.json" "$plusargs" <<'PYTHON'
import json, sys
design = json.load(open(sys.argv[1]))
design["bench"]["plusargs"] = [sys.argv[3].strip()]
json.dump(design, open(sys.argv[2], "w"), indent=1)
PYTHON
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

# RUNS
# Traffic seeds 1 to 6 from the zero start, and starts 1 to 4 with seeds 7 to 10.
export BENCH_DESIGN=$out/design.json BENCH_TB_DIR=$out/copy/tb BENCH_JOBS=${BENCH_JOBS:-4}
PERIOD_NS=$period STARTS=0 BENCH_SEEDS="1 2 3 4 5 6" tools/bench_period.sh "$out/zero" > "$out/zero.log" 2>&1
for start in 1 2 3 4; do
    PERIOD_NS=$period STARTS=$start BENCH_SEEDS=$((start + 6)) tools/bench_period.sh "$out/random$start" \
        > "$out/random$start.log" 2>&1 &
done
wait

# TABLE
expected=10
rows=0
failed=0
printf '%-5s %-44s %-7s %-7s %-7s %-6s %-11s %-7s %-10s %s\n' start run verdict dropped fullest share full_cycles cleared \
    per_kcycle first_failure > "$out/table.txt"
for result in "$out"/zero/start*/*.result "$out"/random*/start*/*.result; do
    [ -f "$result" ] || continue
    log=${result%.result}.log
    read -r verdict _ start name _ < "$result"
    summary=$(grep -m 1 -o 'plane_failure: [0-9]* cycles, .*' "$log")
    dropped=$(echo "$summary" | grep -o 'dropped [0-9]*' | tr -dc '0-9')
    fullest=$(echo "$summary" | grep -o 'with [0-9]* dead probes' | tr -dc '0-9')
    share=$(echo "$summary" | grep -o 'largest share [0-9.]*' | grep -o '[0-9.]*$')
    full=$(echo "$summary" | grep -o '[0-9]* cycles with a bank' | tr -dc '0-9')
    cleared=$(echo "$summary" | grep -o 'cleared [0-9]*' | tr -dc '0-9')
    rate=$(grep -o 'FIGURE plane_failure_probes_per_kcycle [0-9]*' "$log" | tr -dc '0-9')
    first=$(grep -m 1 -o 'BENCH FAIL.*' "$log" | cut -c1-110)
    case "$verdict" in PASS|FAIL) ;; *) verdict=NONE ;; esac
    [ "$verdict" = PASS ] || failed=$((failed + 1))
    rows=$((rows + 1))
    printf '%-5s %-44s %-7s %-7s %-7s %-6s %-11s %-7s %-10s %s\n' "$start" "$name" "$verdict" "${dropped:-unread}" \
        "${fullest:-unread}" "${share:-unread}" "${full:-unread}" "${cleared:-unread}" "${rate:-unread}" "${first:--}" \
        >> "$out/table.txt"
done
cat "$out/table.txt"
echo "plane failure on $design at $period ns ($plusargs): $failed of $rows runs fail ($expected expected)"
[ "$rows" -eq "$expected" ] && [ "$failed" -eq 0 ]
