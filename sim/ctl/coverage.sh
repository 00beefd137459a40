#!/usr/bin/env bash
# line coverage of rtl/ctl over every control test
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${BUILD:-build}/ctl/coverage
images=${BUILD:-build}/ctl/images
rm -rf "$out"
mkdir -p "$out"
export TMPDIR=/tmp
common="rtl/common/sync_2ff.sv rtl/common/reset_sync.sv rtl/common/pulse_sync.sv"
flags="--binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --coverage-line -Isim/ctl -CFLAGS -O1"

verilator $flags --Mdir "$out/tb_ctl" -o tb_ctl --top-module tb_ctl $common rtl/ctl/*.sv \
    sim/ctl/dtr_model.sv sim/ctl/qspi_flash_model.sv sim/ctl/tb_domain.sv \
    sim/ctl/tb_capture_stub.sv sim/ctl/tb_ctl.sv > "$out/build.log" 2>&1
verilator $flags --Mdir "$out/tb_scan" -o tb_scan --top-module tb_scan $common rtl/ctl/ctl_counter.sv rtl/ctl/ctl_scan.sv \
    sim/ctl/tb_scan.sv >> "$out/build.log" 2>&1

run() {
    local bench=$1 test=$2 image=${3:-}
    "$out/$bench/$bench" +test="$test" ${image:++image=$images/$image} +words="$images/good_words.txt" \
        +verilator+coverage+file+"$out/$bench-$test.dat" > "$out/$bench-$test.log" 2>&1
}

for test in blocks stopped resets ctlreset health align; do
    run tb_ctl "$test" &
done
run tb_ctl flash_host good.hex &
run tb_ctl flash_good good.hex &
run tb_ctl flash_crc crc.hex &
run tb_ctl flash_magic magic.hex &
run tb_ctl flash_version version.hex &
run tb_ctl flash_length length.hex &
run tb_scan strobes &
run tb_scan sides &
run tb_scan clears &
wait

# a test that does not pass still counts as a failure of the run
status=0
for log in "$out"/*.log; do
    [ "$log" = "$out/build.log" ] && continue
    grep -qx "1 passed, 0 failed" "$log" || { echo "FAIL: $(basename "$log" .log)"; status=1; }
done

verilator_coverage --write "$out/merged.dat" "$out"/*.dat
verilator_coverage --annotate "$out/annotated" --annotate-min 1 "$out/merged.dat" > /dev/null
${PYTHON:-python3} - "$out/annotated" <<'PY'
import pathlib, re, sys
covered = missed = 0
for path in sorted(pathlib.Path(sys.argv[1]).glob("ctl_*.sv")):
    lines = [l for l in path.read_text().splitlines() if re.match(r"^[ %]\d+\s", l)]
    hit = sum(1 for l in lines if l.startswith(" "))
    covered, missed = covered + hit, missed + len(lines) - hit
    print(f"{path.name:20s} {hit:5d} of {len(lines):5d} lines  {100 * hit / len(lines):5.1f} %")
if covered + missed == 0:
    sys.exit("no coverage data for rtl/ctl")
print(f"{'rtl/ctl':20s} {covered:5d} of {covered + missed:5d} lines  {100 * covered / (covered + missed):5.1f} %")
PY
exit $status
