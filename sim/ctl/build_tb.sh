#!/usr/bin/env bash
# build one testbench; parallel make targets share the binary, so the
# second caller waits for the lock and reuses a binary newer than its sources
set -euo pipefail
cd "$(dirname "$0")/../.."

top=$1
out=${CTL_OUT:-${BUILD:-build}/ctl/$top}
mkdir -p "$out"
common="rtl/common/sync_2ff.sv rtl/common/reset_sync.sv rtl/common/pulse_sync.sv"
case $top in
    tb_ctl)
        sources="$common rtl/ctl/*.sv sim/ctl/dtr_model.sv sim/ctl/qspi_flash_model.sv
                 sim/ctl/tb_domain.sv sim/ctl/tb_capture_stub.sv sim/ctl/tb_ctl.sv" ;;
    tb_scan)
        sources="$common rtl/ctl/ctl_counter.sv rtl/ctl/ctl_scan.sv sim/ctl/tb_scan.sv" ;;
    tb_scan_grade7)
        # the pixel sequencer with the grade 7 spacing of 2,550 dp_clk cycles
        sources="$common rtl/ctl/ctl_counter.sv rtl/ctl/ctl_scan.sv sim/ctl/tb_scan.sv"
        module=tb_scan
        flags=-GSPACING=2550 ;;
    *)
        echo "unknown testbench $top" >&2
        exit 1 ;;
esac
rtl_dir=${CTL_RTL_DIR:-rtl/ctl}
sources=${sources//rtl\/ctl\//$rtl_dir/}

exec 9>"$out/build.lock"
flock 9
if [ -x "$out/$top" ] && [ -z "$(find $sources sim/ctl/*.svh -newer "$out/$top" -print -quit)" ]; then
    exit 0
fi
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --assert \
    -Isim/ctl -CFLAGS -O1 --Mdir "$out" -o "$top" --top-module "${module:-$top}" ${flags:-} $sources > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; exit 1; }
