#!/bin/bash
# Usage: lane_fill_probe.sh OUT_DIR [DESIGN]
# Probe of design review R-16: a copy of the testbench whose lane_wait_bound fills its held returns
# at full rate (tests/cases/lane_fill_full_rate.patch), run in test=same_bank on the RTL at 980 ps
# with traffic seeds 1 to 6 from the zero start, and at 1.100 ns from starts 0 to 3. Each run's line
# gives its verdict, its first failure and the returns_dropped counter against the model's count at
# the first counter check that failed on it (the difference is the returns of live paths that the
# lanes dropped), or at lane_wait_bound's last check when none failed.
# The script fails when any run fails or gives no verdict, so it fails while R-16 is open.
# DESIGN (or LANE_FILL_DESIGN) names another design file, whose own bench runs unchanged on its own
# RTL: B2's (designs/b2.json) fills at full rate already.
set -u
out=$1
design=${2:-${LANE_FILL_DESIGN:-design.json}}
project=$(cd "$(dirname "$0")/.." && pwd)
cd "$project"
rm -rf "$out"
mkdir -p "$out"
if [ "$design" = design.json ]; then
    mkdir -p "$out/copy/tb"
    cp tb/*.sv "$out/copy/tb/"
    patch -d "$out/copy" -p1 --no-backup-if-mismatch < tests/cases/lane_fill_full_rate.patch > /dev/null \
        || { echo "LANE FILL PROBE FAIL: the patch does not apply"; exit 1; }
    ! cmp -s tb/pte_tb.sv "$out/copy/tb/pte_tb.sv" || { echo "LANE FILL PROBE FAIL: the copy is unchanged"; exit 1; }
    export BENCH_TB_DIR=$out/copy/tb
fi

export BENCH_DESIGN=$design BENCH_RUNS='^\+test=same_bank$' BENCH_JOBS=${BENCH_JOBS:-4}
PERIOD_NS=0.980 STARTS=0 BENCH_SEEDS="1 2 3 4 5 6" tools/bench_period.sh "$out/980ps" > "$out/980ps.log" 2>&1
PERIOD_NS=1.100 STARTS="0 1 2 3" tools/bench_period.sh "$out/1100ps" > "$out/1100ps.log" 2>&1

# TABLE
expected=10
rows=0
failed=0
printf '%-8s %-6s %-26s %-7s %-30s %s\n' period start run verdict returns_dropped first_failure > "$out/table.txt"
for result in "$out"/980ps/start*/*.result "$out"/1100ps/start*/*.result; do
    [ -f "$result" ] || continue
    log=${result%.result}.log
    period=$(basename "$(dirname "$(dirname "$result")")")
    read -r verdict _ start name _ < "$result"
    counter=$(grep -m 1 -o 'counter returns_dropped reads [0-9]*, expected [0-9]*\.\.[0-9]*' "$log" \
        | sed -E 's/counter returns_dropped reads ([0-9]+), expected ([0-9]+)\.\.([0-9]+)/\1 \3/' \
        | awk '{ printf "%d (model %d, %d more)", $1, $2, $1 - $2 }')
    if [ -z "$counter" ]; then
        counter=$(grep 'lane_wait_bound: counters' "$log" | tail -n 1 | grep -o 'dropped [0-9]*' | tr -dc '0-9')
        [ -n "$counter" ] && counter="$counter (as the model)"
    fi
    first=$(grep -m 1 -o 'BENCH FAIL.*' "$log" | cut -c1-110)
    case "$verdict" in PASS|FAIL) ;; *) verdict=NONE ;; esac
    [ "$verdict" = PASS ] || failed=$((failed + 1))
    rows=$((rows + 1))
    printf '%-8s %-6s %-26s %-7s %-30s %s\n' "$period" "$start" "$name" "$verdict" "${counter:-unread}" "${first:--}" \
        >> "$out/table.txt"
done
cat "$out/table.txt"
echo "lane fill at full rate: $failed of $rows runs fail ($expected expected)"
[ "$rows" -eq "$expected" ] && [ "$failed" -eq 0 ]
