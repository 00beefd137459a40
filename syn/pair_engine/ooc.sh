#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

beams=${BEAMS:-2}
out=${BUILD:-build}/pair_engine/ooc-beams$beams
mkdir -p "$out"
rm -f "$out"/seed*.status "$out"/seed*.json
export TMPDIR=/tmp

sources="rtl/pair/pair_pkg.sv rtl/pair/pair_engine.sv"

yosys -q -l "$out/synth.log" -p "
read_slang $sources --top pair_engine -G BEAMS=$beams
hierarchy -check -top pair_engine
synth_ecp5 -nowidelut -top pair_engine -json $out/pair_engine.json
check -assert
tee -q -o $out/stat.txt stat
"
${PYTHON:-python3} syn/pair_engine/area.py "$out/pair_engine.json" pair_engine > "$out/area.txt"
${PYTHON:-python3} syn/pair_engine/depth.py "$out/pair_engine.json" pair_engine 7.0 > "$out/depth.txt"

# the engine alone, two seeds side by side; out of context its ports are no pads and have no
# pins, so they stay unconstrained here and only here
for seed in 1 2; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
        --json "$out/pair_engine.json" --lpf syn/pair_engine/ooc.lpf --lpf-allow-unconstrained \
        --seed "$seed" --report "$out/seed$seed.json" -l "$out/seed$seed.log" >/dev/null 2>&1 \
        || echo "nextpnr exit $?" > "$out/seed$seed.status" &
done
wait

${PYTHON:-python3} syn/pair_engine/ooc_summary.py "$out" 1 2
