#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${BUILD:-build}/cfar/ooc
mkdir -p "$out"
export TMPDIR=/tmp

cells=$(yosys-config --datdir)/ecp5/cells_bb.v

yosys -q -l "$out/synth.log" -p "
read_slang -v $cells -I rtl/cfar $(ls rtl/cfar/*.sv | tr '\n' ' ') rtl/common/ebr_512x36.sv rtl/fft/fft_multiplier.sv --top cfar
hierarchy -check -top cfar
synth_ecp5 -nowidelut -top cfar -json $out/cfar.json
check -assert
tee -q -o $out/stat.json stat -json
"

# nextpnr runs on one core, so the seeds run side by side, two at a time on
# the shared machine
for pair in "1 2" "3 4"; do
    for seed in $pair; do
        nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 160 --seed "$seed" \
            --json "$out/cfar.json" --report "$out/report-$seed.json" --log "$out/pnr-$seed.log" \
            > /dev/null 2>&1 &
    done
    wait || true
done

${PYTHON:-python3} syn/cfar/area.py "$out/cfar.json" cfar > "$out/area.txt"

${PYTHON:-python3} syn/cfar/summary.py "$out" | tee "$out/summary.txt"
