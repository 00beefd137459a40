#!/usr/bin/env bash
# out-of-context synthesis and place and route of the control unit:
# ctl_top on ctl_clk, and the scanner port with a register slave on dp_clk
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${BUILD:-build}/ctl/ooc
mkdir -p "$out"
export TMPDIR=/tmp
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
seed=${SEED:-1}

# synthesis
yosys -q -l "$out/ctl_top-synth.log" -p "
read_slang -v $cells rtl/common/sync_2ff.sv rtl/common/reset_sync.sv rtl/common/pulse_sync.sv rtl/ctl/*.sv --top ctl_top
hierarchy -check -top ctl_top
synth_ecp5 -nowidelut -top ctl_top -json $out/ctl_top.json
check -assert
tee -q -o $out/ctl_top-stat.txt stat
"

yosys -q -l "$out/ctl_dp-synth.log" -p "
read_slang -v $cells rtl/common/sync_2ff.sv rtl/common/reset_sync.sv rtl/ctl/ctl_counter.sv rtl/ctl/ctl_scan.sv rtl/ctl/ctl_hs_slave.sv syn/ctl/ctl_dp_ooc.sv --top ctl_dp_ooc
hierarchy -check -top ctl_dp_ooc
synth_ecp5 -nowidelut -top ctl_dp_ooc -json $out/ctl_dp.json
check -assert
tee -q -o $out/ctl_dp-stat.txt stat
"

# place and route, both at once
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
    --json "$out/ctl_top.json" --pre-pack syn/ctl/ctl_top_clocks.py \
    --seed "$seed" --report "$out/ctl_top-report.json" \
    -l "$out/ctl_top-pnr.log" >/dev/null 2>&1 &
top_job=$!
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
    --json "$out/ctl_dp.json" --pre-pack syn/ctl/ctl_dp_clocks.py \
    --seed "$seed" --report "$out/ctl_dp-report.json" \
    -l "$out/ctl_dp-pnr.log" >/dev/null 2>&1 &
dp_job=$!

top_status=0
wait $top_job || top_status=$?
dp_status=0
wait $dp_job || dp_status=$?

${PYTHON:-python3} syn/ctl/ooc_summary.py "$out" ctl_top:$top_status ctl_dp:$dp_status | tee "$out/summary.txt"
