#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

map=${1:-syn/top/carry_map.v}
out=${TOP_OUT:-${BUILD:-build}/top}/carry-map
mkdir -p "$out"

# one module per width, operand shape, signedness, constant carry-in and
# inversion, with every output of its $alu visible
index=0
gold_names=""
gate_names=""
proofs=""
: > "$out/alus.v"
for width in 5 6 7 8 9 12 17; do
    for shape in "$((width - 1)) $width $((width + 1))" "$width $width $width" "$((width + 2)) $((width + 1)) $width"; do
        read -r a_width b_width y_width <<< "$shape"
        for signedness in 0 1; do
            for carry in 0 1; do
                for invert in 0 1 select; do
                    inverted=$([ "$invert" = select ] && echo "select" || echo "1'b$invert")
                    cat >> "$out/alus.v" <<VERILOG
module alu$index (input [$((a_width - 1)):0] a, input [$((b_width - 1)):0] b, input select, output [$((y_width - 1)):0] y, x, co);
    \\\$alu #(.A_SIGNED($signedness), .B_SIGNED($signedness), .A_WIDTH($a_width), .B_WIDTH($b_width), .Y_WIDTH($y_width))
        alu (.A(a), .B(b), .CI(1'b$carry), .BI($inverted), .X(x), .Y(y), .CO(co));
endmodule
VERILOG
                    gold_names+="
rename alu$index gold$index"
                    gate_names+="
rename alu$index gate$index"
                    proofs+="
miter -equiv -flatten -make_outputs gold$index gate$index miter$index
sat -verify -prove trigger 0 miter$index"
                    index=$((index + 1))
                done
            done
        done
    done
done

# the generic gate map is the reference; the carry map is flattened through
# the CCU2C simulation model of the Yosys library
yosys -q -l "$out/check.log" -p "
read_verilog -icells $out/alus.v
design -save start
techmap
$gold_names
design -stash gold
design -load start
techmap -map $map t:\$alu
select -assert-none t:\$alu
select -assert-count $index a:carry_generator
read_verilog -D NO_INCLUDES +/lattice/common_sim.vh +/lattice/ccu2c_sim.vh
hierarchy
flatten
techmap
select -assert-none t:CCU2C
$gate_names
design -stash gate
design -copy-from gold *
design -copy-from gate *
$proofs
"
echo "carry map equal to the generic \$alu in $index cases"
