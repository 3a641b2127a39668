#!/bin/bash
set -euo pipefail
if [ $# -lt 4 ]; then
    echo "usage: power_rules.sh DESIGN_JSON OUT STARTS FILE..." >&2
    exit 2
fi
design=$(realpath "$1")
out=$2
starts=$3
shift 3
project=$(cd "$(dirname "$0")/.." && pwd)
jobs=${POWER_RULES_JOBS:-4}
expect=${EXPECT_RULE:-}

period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design")
mapfile -t plusargs < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design")

rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")
for file in "$@"; do realpath "$file"; done > "$out/files.f"

# RUNS
# Start 0 is poppy's four-state start, in which every flop and memory word is x until reset. Starts
# 1 to STARTS draw every flop of the cells at random (-initreg); the memories stay x, because
# poppy's random start of a module (--two-state) does not combine with -initreg.
for start in $(seq 0 "$starts"); do
    for args in "${plusargs[@]}"; do
        name="start$start.$(echo "$args" | tr -d '+' | tr ' ' ',')"
        initreg=""
        [ "$start" -gt 0 ] && initreg="-initreg random:$start"
        echo "cd $project && start=\$(date +%s) && { poppy sim -f $out/files.f --top pte_rules_tb -nospecify --seed 1 $initreg $args +period_ns=$period +rules_summary > $out/$name.log 2>&1; echo \$? > $out/$name.rc; } && echo \$(( \$(date +%s) - start )) > $out/$name.seconds"
    done
done > "$out/runs.sh"

begin=$(date +%s)
xargs -d '\n' -P "$jobs" -n 1 bash -c < "$out/runs.sh"
wall=$(( $(date +%s) - begin ))

# RESULTS
# A run passes when it ends with BENCH PASS before the summary, exits 0, names no POWER RULE and
# found every checker. With EXPECT_RULE set, a run counts only when it fails with that rule.
for log in "$out"/start*.log; do
    name=$(basename "$log" .log)
    rc=$(cat "$out/$name.rc")
    seconds=$(cat "$out/$name.seconds")
    summary=$(grep -m 1 '^RULES SUMMARY' "$log" | sed 's/^RULES SUMMARY //' || true)
    if [ -n "$expect" ]; then
        if [ "$rc" -ne 0 ] && grep -q "POWER RULE $expect:" "$log"; then
            result=CAUGHT
        else
            result=MISSED
        fi
        summary=$(grep -m 1 "POWER RULE" "$log" | sed 's/.*POWER RULE //' | cut -c 1-160 || true)
    elif [ "$rc" -eq 0 ] && ! grep -q "POWER RULE" "$log" \
        && [ "$(grep -B 1 '^RULES SUMMARY' "$log" | head -n 1)" = "BENCH PASS" ] \
        && grep -q 'record banks 8,.*counter gates 12,' <<< "$summary"; then
        result=PASS
    else
        result=FAIL
        summary="$(grep -m 1 -E 'POWER RULE|BENCH FAIL|Error|error' "$log" | cut -c 1-200 || true) | $summary"
    fi
    printf '%-6s %-36s %5ss  %s\n' "$result" "$name" "$seconds" "$summary"
done | tee "$out/results.txt"

total=$(wc -l < "$out/results.txt")
failed=$(grep -c -E '^(FAIL|MISSED) ' "$out/results.txt" || true)
echo "$total runs, $failed failed, $wall s with $jobs at a time, period $period ns"
verdict="POWER RULES"
[ -n "$expect" ] && verdict="FAULT $expect"
if [ "$failed" -ne 0 ]; then
    echo "$verdict FAIL"
    exit 1
fi
echo "$verdict PASS"
