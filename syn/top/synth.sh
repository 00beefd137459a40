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

# Magnitude compares become LUT trees before alumacc, because a compare on a
# carry chain needs a feed-out cell after packing (whole design 77,612 to
# 75,394 logic cells at 658d85c). Adders with a constant carry-in take the
# carry map of syn/top and their open carry ends are cut from the netlist,
# because nextpnr otherwise adds a feed-in and a feed-out cell to every chain
# (4,464 logic cells at 65f14e5).
yosys -q -l "$out/synth.log" -p "
read_slang -v $cells -I rtl/cfar $(syn/top/sources.sh | tr '\n' ' ') --top bamburgh_top --allow-use-before-declare $parameters
hierarchy -check -top bamburgh_top
synth_ecp5 -nowidelut -top bamburgh_top -run begin:coarse
proc; opt_expr; opt_clean; opt; wreduce; peepopt; opt_clean
techmap -map +/techmap.v t:\$lt t:\$le %u t:\$gt %u t:\$ge %u
synth_ecp5 -nowidelut -top bamburgh_top -run coarse:map_gates
techmap -map syn/top/carry_map.v t:\$alu
synth_ecp5 -nowidelut -top bamburgh_top -json $out/bamburgh_top.json -run map_gates:
check -assert
tee -q -o $out/synth-stat.json stat -json
"
${PYTHON:-python3} syn/top/open_carries.py "$out/bamburgh_top.json" | tee "$out/carries.txt"

${PYTHON:-python3} syn/top/check_fit.py synth "$out/synth-stat.json" | tee "$out/synth-fit.txt"
touch "$out/synth.ok"
