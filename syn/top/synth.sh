#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${TOP_OUT:-${BUILD:-build}/top}
mkdir -p "$out"
export TMPDIR=/tmp
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
parameters=${TOP_PARAMETERS--G WITH_PAIRING=0}

# make synth and make pack may start together, so the second one waits and
# reuses a netlist that is newer than every source
exec 9>"$out/synth.lock"
flock 9
if [ -f "$out/synth.ok" ] && [ -z "$(find rtl syn/top -newer "$out/synth.ok" -print -quit)" ]; then
    cat "$out/synth-fit.txt"
    exit 0
fi
rm -f "$out/synth.ok"

# magnitude compares become LUT trees before alumacc, because a compare on a
# carry chain needs a feed-out cell after packing (whole design 77,612 to
# 75,394 logic cells at 658d85c)
yosys -q -l "$out/synth.log" -p "
read_slang -v $cells -I rtl/cfar $(syn/top/sources.sh | tr '\n' ' ') --top bamburgh_top --allow-use-before-declare $parameters
hierarchy -check -top bamburgh_top
synth_ecp5 -nowidelut -top bamburgh_top -run begin:coarse
proc; opt_expr; opt_clean; opt; wreduce; peepopt; opt_clean
techmap -map +/techmap.v t:\$lt t:\$le %u t:\$gt %u t:\$ge %u
synth_ecp5 -nowidelut -top bamburgh_top -json $out/bamburgh_top.json -run coarse:
check -assert
tee -q -o $out/synth-stat.json stat -json
"

${PYTHON:-python3} syn/top/check_fit.py synth "$out/synth-stat.json" | tee "$out/synth-fit.txt"
touch "$out/synth.ok"
