#!/bin/sh
# Place and route of the PHY-only top on the real pins, speed 8 and 7 side by side
set -e
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
SEED=${SEED:-1}
OUT=${OUT:-build/phy/pins}
mkdir -p $OUT

SOURCES="rtl/common/vsw_sync2.v rtl/common/vsw_pulse_sync.v rtl/common/vsw_reset_sync.v"
SOURCES="$SOURCES rtl/link/vsw_phy_rx.v rtl/link/vsw_phy_tx.v rtl/top/vsw_clocks.v tests/unit/phy/phy_pin_top.v"

yosys -q -l $OUT/synth_g8.log -p "read_verilog -Irtl/include $SOURCES; chparam -set CORE_MHZ 90 phy_pin_top;
    synth_ecp5 -nowidelut -top phy_pin_top -json $OUT/phy_g8.json; tee -o $OUT/phy_g8.stat stat"
yosys -q -l $OUT/synth_g7.log -p "read_verilog -Irtl/include $SOURCES; chparam -set CORE_MHZ 75 phy_pin_top;
    synth_ecp5 -nowidelut -top phy_pin_top -json $OUT/phy_g7.json; tee -o $OUT/phy_g7.stat stat"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $OUT/phy_g8.json --lpf constraints/vsw_pins.lpf \
    --seed $SEED --report $OUT/phy_g8_s$SEED.json -l $OUT/phy_g8_s$SEED.log > /dev/null 2>&1 &
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $OUT/phy_g7.json --lpf constraints/vsw_pins.lpf \
    --seed $SEED --report $OUT/phy_g7_s$SEED.json -l $OUT/phy_g7_s$SEED.log > /dev/null 2>&1 &
wait

for grade in 8 7; do
    echo "speed $grade, seed $SEED"
    grep "Max frequency" $OUT/phy_g${grade}_s$SEED.log | tail -7
done
