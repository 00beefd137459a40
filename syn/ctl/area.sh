#!/usr/bin/env bash
# LUTs of each control design shared out among the registers they feed
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${BUILD:-build}/ctl/area
mkdir -p "$out"
export TMPDIR=/tmp
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
common="rtl/common/sync_2ff.sv rtl/common/reset_sync.sv"

# abc9 drops the register names, so the netlist before LUT mapping is kept too
area() {
    local top=$1
    shift
    yosys -q -l "$out/$top.log" -p "
read_slang -v $cells $* --top $top
hierarchy -check -top $top
synth_ecp5 -nowidelut -top $top -run begin:map_luts
select $top
write_json -selected $out/$top-unmapped.json
select -clear
synth_ecp5 -nowidelut -top $top -run map_luts:check
select $top
write_json -selected $out/$top-mapped.json
"
    ${PYTHON:-python3} syn/ctl/area_report.py "$out/$top-mapped.json" "$out/$top-unmapped.json" $top \
        > "$out/$top-registers.txt"
    ${PYTHON:-python3} syn/ctl/area_report.py "$out/$top-mapped.json" "$out/$top-unmapped.json" $top --depth 1 \
        > "$out/$top-units.txt"
    head -12 "$out/$top-units.txt"
}

area ctl_top $common rtl/common/pulse_sync.sv rtl/ctl/*.sv
area ctl_dp_ooc $common rtl/ctl/ctl_counter.sv rtl/ctl/ctl_scan.sv rtl/ctl/ctl_hs_slave.sv syn/ctl/ctl_dp_ooc.sv
