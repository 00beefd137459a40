#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${TOP_OUT:-${BUILD:-build}/top}
seeds=${SEEDS:-1 2 3 4}
committed=${seeds%% *}

# results of an earlier run must not stand in for a seed that fails to report
for seed in $seeds; do
    rm -f "$out/seed$seed.status" "$out/seed$seed-report.json" "$out/seed$seed.config" \
        "$out/seed$seed-placement.tsv" "$out/seed$seed.stalled"
done
rm -f "$out/pnr-summary.txt" "$out/placement.svg" "$out/placement.png"

# HeAP stops in its first legalisation on this design, so the static
# placer is kept. Router1 routed 7,600 of 330,000 arcs in 12 minutes on the
# whole design with the pairing unit (top-pnr-7), so router2 is used. With
# its default weights the overused wires turn after iteration 6 or 7 and
# rise, while with the alternate weights they fall further before they
# level off (top-pnr-9).
threads=${PNR_THREADS:-2}
declare -A jobs
for seed in $seeds; do
    PLACEMENT_DUMP="$out/seed$seed-placement.tsv" nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
        --json "$out/bamburgh_top.json" --lpf rtl/top/bamburgh.lpf \
        --pre-place syn/top/floorplan.py --placer static --router router2 --router2-alt-weights --threads "$threads" --seed "$seed" \
        --pre-route syn/top/placement_dump.py \
        --textcfg "$out/seed$seed.config" --report "$out/seed$seed-report.json" --detailed-timing-report \
        -l "$out/seed$seed.log" >"$out/seed$seed.out" 2>&1 &
    jobs[$seed]=$!
done

# The static legaliser searches without end for a cluster that has no legal
# place left, so a seed whose log stays unchanged for STALL_MINUTES is
# stopped, and the summary fails it.
stall_minutes=${STALL_MINUTES:-30}
running=$seeds
while [ -n "$running" ]; do
    sleep 20
    active=""
    for seed in $running; do
        kill -0 "${jobs[$seed]}" 2>/dev/null || continue
        if [ -z "$(find "$out/seed$seed.log" -mmin "-$stall_minutes" 2>/dev/null)" ]; then
            echo "stopped after $stall_minutes min without output" > "$out/seed$seed.stalled"
            kill "${jobs[$seed]}"
            continue
        fi
        active="$active $seed"
    done
    running=$active
done

for seed in $seeds; do
    status=0
    wait "${jobs[$seed]}" || status=$?
    echo "$status" > "$out/seed$seed.status"
done

status=0
${PYTHON:-python3} syn/top/timing_summary.py "$out" $seeds | tee "$out/pnr-summary.txt" || status=$?

# placement picture of the committed seed, one colour per unit
if [ ! -f "$out/seed$committed-placement.tsv" ]; then
    echo "seed $committed was not placed, so no placement picture" >&2
    exit 1
fi
${PYTHON:-python3} syn/top/placement_picture.py "$out/seed$committed-placement.tsv" "$out/placement.svg"
rsvg-convert --width 800 "$out/placement.svg" -o "$out/placement.png"
exit $status
