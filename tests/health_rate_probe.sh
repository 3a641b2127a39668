#!/bin/bash
set -u
[ $# -ge 1 ] || { echo "usage: $0 OUT_DIR [DESIGN]"; exit 2; }
out=$1
design=${2:-designs/b3.json}
pipes_list=${HEALTH_RATE_PIPES:-4 2}
project=$(cd "$(dirname "$0")/.." && pwd)
cd "$project"
rm -rf "$out"
mkdir -p "$out/copy/tb"

# BENCH COPY
# The sign-off allows the bench no parameter on the design, so a copy of the bench takes FILTER_PIPES as a
# parameter of its own, hands it to the design and prints it.
bench_dir=$(python3 -c 'import json, os, sys; print(os.path.dirname(json.load(open(sys.argv[1]))["bench"]["files"][0]))' "$design") \
    || { echo "HEALTH RATE PROBE FAIL: cannot read $design"; exit 1; }
cp "$bench_dir"/*.sv "$out/copy/tb/" || { echo "HEALTH RATE PROBE FAIL: no bench in $bench_dir"; exit 1; }
grep -q 'task automatic test_health_rate' "$out/copy/tb/pte_tb.sv" \
    || { echo "HEALTH RATE PROBE FAIL: the bench in $bench_dir has no health_rate test"; exit 1; }
python3 - "$out/copy/tb/pte_tb.sv" <<'PYTHON' || { echo "HEALTH RATE PROBE FAIL: cannot give the bench copy FILTER_PIPES"; exit 1; }
import sys
path = sys.argv[1]
text = open(path).read()
edits = [
    ("module pte_tb;\n", "module pte_tb #(\n  parameter int FILTER_PIPES = 4\n);\n"),
    ("  pte dut (\n", "  initial $display(\"FILTER_PIPES %0d\", FILTER_PIPES);\n\n  pte #(\n    .FILTER_PIPES (FILTER_PIPES)\n  ) dut (\n"),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(1)
    text = text.replace(old, new)
open(path, "w").write(text)
PYTHON
# The runs, separated by semicolons: by default every path up with each return on its path's own lane, and one
# dead plane with random lanes. HEALTH_RATE_RUNS names others, such as the field case with random lanes.
runs=${HEALTH_RATE_RUNS:-+test=health_rate; +test=health_rate +rate_plane=3 +rate_cycles=60000 +rate_lane_random=1}
python3 - "$design" "$out/design.json" "$runs" <<'PYTHON'
import json, sys
design = json.load(open(sys.argv[1]))
design["bench"]["plusargs"] = [run.strip() for run in sys.argv[3].split(";")]
json.dump(design, open(sys.argv[2], "w"), indent=1)
PYTHON
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

# RUNS
# Every case at each FILTER_PIPES: traffic seeds 1 to 3 from the zero start, and starts 1 and 2 with seeds 4 and 5.
# HEALTH_RATE_SEEDS and HEALTH_RATE_STARTS (random starts, each with seed start + 3) name others.
export BENCH_DESIGN=$out/design.json BENCH_TB_DIR=$out/copy/tb BENCH_JOBS=${BENCH_JOBS:-4}
seeds=${HEALTH_RATE_SEEDS:-1 2 3}
starts=${HEALTH_RATE_STARTS-1 2}
expected=0
for pipes in $pipes_list; do
    export BENCH_PARAMETERS="FILTER_PIPES=$pipes"
    PERIOD_NS=$period STARTS=0 BENCH_SEEDS="$seeds" tools/bench_period.sh "$out/pipes$pipes/zero" \
        > "$out/pipes$pipes-zero.log" 2>&1
    for start in $starts; do
        PERIOD_NS=$period STARTS=$start BENCH_SEEDS=$((start + 3)) tools/bench_period.sh "$out/pipes$pipes/random$start" \
            > "$out/pipes$pipes-random$start.log" 2>&1
    done
    expected=$((expected + ($(echo $seeds | wc -w) + $(echo $starts | wc -w)) * $(echo "$runs" | tr ';' '\n' | grep -c .)))
done

# TABLE
rows=0
failed=0
printf '%-5s %-5s %-53s %-7s %-11s %-10s %-14s %-7s %-8s %-9s %s\n' pipes start run verdict dropped per_kcycle \
    timeouts/dead clears restores live_down first_failure > "$out/table.txt"
for pipes in $pipes_list; do
    for result in "$out"/pipes$pipes/*/start*/*.result; do
        [ -f "$result" ] || continue
        log=${result%.result}.log
        read -r verdict _ start name _ < "$result"
        summary=$(grep -m 1 -o 'health_rate: [a-z].* cycles of traffic, .*' "$log")
        dropped=$(echo "$summary" | grep -o 'dropped [0-9]* ([0-9]* before' | tr -dc '0-9 ' | awk '{print $1 "(" $2 ")"}')
        rate=$(echo "$summary" | grep -o 'filtered_per_kcycle [0-9]*' | tr -dc '0-9')
        timeouts=$(echo "$summary" | grep -o 'timeouts [0-9]* for [0-9]*' | tr -dc '0-9 ' | awk '{print $1 "/" $2}')
        clears=$(echo "$summary" | grep -o 'clears [0-9]*' | tr -dc '0-9')
        restores=$(echo "$summary" | grep -o 'restores [0-9]*' | tr -dc '0-9')
        live=$(echo "$summary" | grep -o 'live paths down [0-9]*' | tr -dc '0-9')
        seen=$(grep -m 1 -o '^FILTER_PIPES [0-9]*' "$log" | tr -dc '0-9')
        first=$(grep -m 1 -o 'BENCH FAIL.*' "$log" | sed 's/BENCH FAIL cycle [0-9]* test [a-z_]*: //' | cut -c1-100)
        case "$verdict" in PASS|FAIL) ;; *) verdict=NONE ;; esac
        if [ "$seen" != "$pipes" ]; then
            verdict=NONE
            first="the bench ran with FILTER_PIPES ${seen:-unread}"
        fi
        [ "$verdict" = PASS ] || failed=$((failed + 1))
        rows=$((rows + 1))
        printf '%-5s %-5s %-53s %-7s %-11s %-10s %-14s %-7s %-8s %-9s %s\n' "$pipes" "$start" "$name" "$verdict" \
            "${dropped:-unread}" "${rate:-unread}" "${timeouts:-unread}" "${clears:-unread}" "${restores:-unread}" \
            "${live:-unread}" "${first:--}" >> "$out/table.txt"
    done
done
cat "$out/table.txt"
echo "dropped counts every return dropped, with those before the walk's fourth lap in brackets"
echo "health rate on $design${BENCH_RTL_DIR:+ with RTL from $BENCH_RTL_DIR} at $period ns, FILTER_PIPES $pipes_list: $failed of $rows runs fail ($expected expected)"
[ "$rows" -eq "$expected" ] && [ "$failed" -eq 0 ]
