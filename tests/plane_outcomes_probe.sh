#!/bin/bash
# Usage: plane_outcomes_probe.sh OUT_DIR DESIGN
# The rows of the specification's outcome table for dead planes (section Slot-bank order), and the held
# bank's returned shares, each run by tests/plane_failure_probe.sh (ten runs over seeds and starts) on a
# grade's own RTL. One line a row: the dead set, TIMEOUT, round trip and run length that the row holds for,
# then the range over its runs of the returns dropped, the fullest bank and the probes per 1,000 cycles,
# and the runs that met the plane rules. A row whose runs cannot all be read fails the probe.
# PLANE_OUTCOMES_ROWS, a regular expression, picks rows by name. The held bank's rows return each
# probe on a lane drawn at random.
set -u
[ $# -eq 2 ] || { echo "usage: $0 OUT_DIR DESIGN"; exit 2; }
out=$1
design=$2
project=$(cd "$(dirname "$0")/.." && pwd)
cd "$project"
rm -rf "$out"
mkdir -p "$out"

# name | plusargs
rows=$(cat <<'ROWS'
plane16_t1000|+plane_bits=4 +plane_timeout=1000 +plane_timeouts=4
plane8_t1000|+plane_bits=3 +plane_timeout=1000 +plane_timeouts=4
plane4_t300|+plane_bits=2 +plane_timeout=300 +plane_timeouts=4
plane4_t1000|+plane_bits=2 +plane_timeout=1000 +plane_timeouts=4
destination_t1000|+plane_dead=destination +plane_timeout=1000 +plane_timeouts=4
quarter_t300|+plane_dead=random +plane_timeout=300 +plane_timeouts=4
plane4_loss10_t300|+plane_bits=2 +plane_loss=10 +plane_timeout=300 +plane_timeouts=4
plane4_t300_rt184|+plane_bits=2 +plane_timeout=300 +plane_timeouts=4 +plane_delay_min=184 +plane_delay_max=184
plane4_loss10_t300_rt396|+plane_bits=2 +plane_loss=10 +plane_timeout=300 +plane_timeouts=4 +plane_delay_min=396 +plane_delay_max=396
plane4_t300_rt184_x20|+plane_bits=2 +plane_timeout=300 +plane_timeouts=20 +plane_delay_min=184 +plane_delay_max=184
plane4_loss10_t300_rt396_x20|+plane_bits=2 +plane_loss=10 +plane_timeout=300 +plane_timeouts=20 +plane_delay_min=396 +plane_delay_max=396
held_bank_back90|+plane_dead=bank +plane_loss=10 +plane_timeout=300 +plane_timeouts=4 +plane_delay_min=50 +plane_delay_max=300 +plane_lane_random=1
held_bank_back85|+plane_dead=bank +plane_loss=15 +plane_timeout=300 +plane_timeouts=4 +plane_delay_min=50 +plane_delay_max=300 +plane_lane_random=1
held_bank_back80|+plane_dead=bank +plane_loss=20 +plane_timeout=300 +plane_timeouts=4 +plane_delay_min=50 +plane_delay_max=300 +plane_lane_random=1
held_bank_back75|+plane_dead=bank +plane_loss=25 +plane_timeout=300 +plane_timeouts=4 +plane_delay_min=50 +plane_delay_max=300 +plane_lane_random=1
held_bank_back70|+plane_dead=bank +plane_loss=30 +plane_timeout=300 +plane_timeouts=4 +plane_delay_min=50 +plane_delay_max=300 +plane_lane_random=1
held_bank_back65|+plane_dead=bank +plane_loss=35 +plane_timeout=300 +plane_timeouts=4 +plane_delay_min=50 +plane_delay_max=300 +plane_lane_random=1
held_bank_back60|+plane_dead=bank +plane_loss=40 +plane_timeout=300 +plane_timeouts=4 +plane_delay_min=50 +plane_delay_max=300 +plane_lane_random=1
ROWS
)

status=0
printf '%-26s %-11s %-11s %-11s %-9s %s\n' row dropped fullest per_kcycle rules_met plusargs > "$out/table.txt"
while IFS='|' read -r name plusargs; do
    [ -n "$name" ] || continue
    [[ "$name" =~ ${PLANE_OUTCOMES_ROWS:-.} ]] || continue
    PLANE_FAILURE_PLUSARGS="$plusargs" tests/plane_failure_probe.sh "$out/$name" "$design" > "$out/$name.log" 2>&1
    table=$out/$name/table.txt
    if [ ! -f "$table" ] || [ "$(tail -n +2 "$table" | wc -l)" -ne 10 ]; then
        printf '%-26s %s\n' "$name" "UNREAD: the row's ten runs could not all be read" >> "$out/table.txt"
        status=1
        continue
    fi
    range() { tail -n +2 "$table" | awk -v c="$1" '$c ~ /^[0-9]+$/ {n++; if (n == 1 || $c < lo) lo = $c; if (n == 1 || $c > hi) hi = $c}
        END {if (n < 10) print "unread"; else if (lo == hi) print lo; else print lo ".." hi}'; }
    dropped=$(range 4)
    fullest=$(range 5)
    rate=$(range 9)
    met=$(tail -n +2 "$table" | awk '$3 == "PASS"' | wc -l)
    for figure in "$dropped" "$fullest" "$rate"; do [ "$figure" != unread ] || status=1; done
    printf '%-26s %-11s %-11s %-11s %-9s %s\n' "$name" "$dropped" "$fullest" "$rate" "$met/10" "$plusargs" >> "$out/table.txt"
done <<< "$rows"
cat "$out/table.txt"
echo "plane outcomes on $design: $( [ $status -eq 0 ] && echo every row read || echo a row could not be read)"
exit $status
