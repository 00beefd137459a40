#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

top=${TOP:-pair_arbiter}
seeds=${SEEDS:-1 2}
out=${BUILD:-build}/pair/ooc-$top
mkdir -p "$out"
export TMPDIR=/tmp

sources="rtl/pair/pair_pkg.sv rtl/pair/pair_tables.sv rtl/pair/pair_engine.sv rtl/pair/pair_explain.sv"
sources="$sources rtl/pair/pair_boundary.sv rtl/pair/pair_arbiter.sv"
lpf=syn/pair/ooc.lpf
if [ "$top" = pair_top ]; then
    sources="rtl/common/sync_2ff.sv rtl/common/reset_sync.sv rtl/common/async_fifo.sv $sources rtl/pair/pair_top.sv"
    lpf=syn/pair/ooc_top.lpf
fi

# the engines stay separate modules until the statistics are taken, so the arbiter's own share
# can be read off; the netlist is flattened before place and route
yosys -q -l "$out/synth.log" -p "
read_slang --keep-hierarchy $sources --top $top
hierarchy -check -top $top
synth_ecp5 -nowidelut -noflatten -top $top
tee -q -o $out/stat.txt stat
flatten
opt_clean
check -assert
write_json $out/$top.json
"

# one block alone with its ports unplaced; reserved bits of the candidate word and exchange
# fields that the other arbiter does not read have no logic, so they may stay unconstrained
# here and only here
for seed in $seeds; do
    run=$out/seed$seed
    mkdir -p "$run"
    rm -f "$run/pnr.status" "$run/report.json"
    ( nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
          --json "$out/$top.json" --lpf "$lpf" --lpf-allow-unconstrained --router router2 \
          --seed "$seed" --report "$run/report.json" -l "$run/pnr.log" >/dev/null 2>&1 \
          || echo "nextpnr exit $?" > "$run/pnr.status" ) &
done
wait

status=0
for seed in $seeds; do
    echo "seed $seed"
    ${PYTHON:-python3} syn/pair/ooc_summary.py "$out" "$out/seed$seed" "$lpf" || status=1
done
exit $status
