#!/bin/sh
# One unit out of context at speed 8 and 7: ooc_unit.sh TOP AIM8 AIM7 [PARAM=VALUE ...]
# OOC_SEED, OOC_LIMIT (seconds per placement) and OOC_DIR (output, build/ooc) from the environment
top=$1
freq8=$2
freq7=$3
shift 3
name=$top
chparam=""
sources=$(find rtl -name '*.v' | sort | tr '\n' ' ')
placement="--out-of-context"
out=${OOC_DIR:-build/ooc}
mkdir -p "$out"
for param in "$@"; do
    name="${name}_${param%%=*}${param##*=}"
    if [ "$param" = LPF=1 ]; then
        # a top whose I/O cells need their pads, placed on the real pins
        sources="$sources tests/unit/phy/$top.v"
        placement="--lpf constraints/vsw_pins.lpf"
    elif [ "$param" = EBR=1 ]; then
        # block RAMs locked beside one tile, as the full flow anchors them
        placement="$placement --pre-place flow/ooc_ebr.py"
    else
        chparam="$chparam chparam -set ${param%%=*} ${param##*=} $top;"
    fi
done
rm -f $out/${name}_s8.json $out/${name}_s7.json
yosys -q -p "read_verilog -Irtl/include $sources; $chparam synth_ecp5 -nowidelut -top $top -json $out/$name.json; tee -q -o $out/$name.stat stat" || exit 1

# A placement that does not converge would hold the whole run, so each has a
# time limit and leaves no report when it is hit, which the summary fails on.
# The routed arcs go to scripts/placed_paths.py for the worst path into each
# register.
for speed in 8 7; do
    if [ "$speed" = 8 ]; then freq=$freq8; else freq=$freq7; fi
    VSW_ARCS_OUT=$out/${name}_s$speed.arcs.json \
    timeout "${OOC_LIMIT:-2400}" nextpnr-ecp5 --85k --package CABGA554 --speed $speed $placement \
        --json $out/$name.json --freq "$freq" --placer static --seed "${OOC_SEED:-1}" \
        --report $out/${name}_s$speed.json --log $out/${name}_s$speed.log \
        --post-route flow/arc_dump.py \
        --timing-allow-fail || rm -f $out/${name}_s$speed.json
    echo "$freq" > $out/${name}_s$speed.aim
done
