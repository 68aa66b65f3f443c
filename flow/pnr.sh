#!/bin/sh
# Place and route one grade and seed: pnr.sh GRADE SEED NETLIST OUTDIR [FLOORPLAN]
grade=$1
seed=$2
netlist=$3
out=$4
floorplan=${5:-0}
mkdir -p "$out"
rm -f "$out/report.json" "$out/exit_status" "$out/vsw_top.bit" "$out/vsw_top.config" \
    "$out/placed.json" "$out/route.json" "$out/floorplan.json" "$out/regions.md" "$out/placed.png" \
    "$out/free.json" "$out/released.json"
start=$(date +%s)

# placement with every block RAM and reset synchronizer locked in its region,
# every cell labelled with its unit
VSW_FLOORPLAN=anchor VSW_FLOORPLAN_RECORD="$out/floorplan.json" \
nextpnr-ecp5 --85k --package CABGA554 --speed "$grade" \
    --json "$netlist" \
    --lpf constraints/vsw_pins.lpf \
    --pre-place flow/floorplan.py \
    --placer static --seed "$seed" --no-route \
    --write "$out/free.json" \
    --log "$out/place_free.log"
status=$?

# Loading a placed design skips packing, where the derived clock constraints
# come from, so both later steps take them from the first placement's log.
if [ "$status" -eq 0 ]; then
    python3 scripts/route_settings.py "$out/place_free.log" "$out/free.json" \
        "$out/free_settings.json" "$out/route.lpf"
    status=$?
fi

# With the floorplan, cells outside their regions are moved beside their
# neighbours inside them. Without it the free placement is routed as it is.
if [ "$status" -eq 0 ] && [ "$floorplan" != 1 ]; then
    cp "$out/free_settings.json" "$out/placed.json"
fi
if [ "$status" -eq 0 ] && [ "$floorplan" = 1 ]; then
    python3 flow/floorplan.py release "$out/free_settings.json" "$out/released.json"
    status=$?
fi
if [ "$status" -eq 0 ] && [ "$floorplan" = 1 ]; then
    VSW_FLOORPLAN=place \
    nextpnr-ecp5 --85k --package CABGA554 --speed "$grade" --no-pack \
        --json "$out/released.json" \
        --lpf constraints/vsw_pins.lpf --lpf "$out/route.lpf" \
        --run flow/floorplan.py \
        --placer static --seed "$seed" \
        --write "$out/placed.json" \
        --log "$out/place.log"
    status=$?
fi
date +%s > "$out/placed_at"

# every cell inside its region (block RAM only when anchored), and the picture by unit
if [ "$status" -eq 0 ] && [ "$floorplan" = 1 ]; then
    python3 scripts/region_report.py "$out/placed.json" "$out/floorplan.json" > "$out/regions.md"
    status=$?
    cat "$out/regions.md"
fi
if [ "$status" -eq 0 ] && [ "$floorplan" != 1 ]; then
    python3 scripts/region_report.py --anchored "$out/placed.json" "$out/floorplan.json" \
        > "$out/regions.md"
    status=$?
fi
if [ "$status" -eq 0 ]; then
    python3 scripts/placement_png.py "$out/placed.json" "$out/floorplan.json" "$out/placed.png"
fi

# longest core paths of the placement, by the placer's delay estimates
if [ "$status" -eq 0 ]; then
    VSW_ARCS_OUT="$out/arcs.json" \
    nextpnr-ecp5 --85k --package CABGA554 --speed "$grade" --no-pack --no-place --no-route \
        --json "$out/placed.json" \
        --lpf constraints/vsw_pins.lpf --lpf "$out/route.lpf" \
        --run flow/arc_dump.py \
        --log "$out/arcs.log" &&
    python3 scripts/placed_paths.py "$out/arcs.json" '$glbnet$core_clk' --paths 20 \
        > "$out/placed_paths.txt"
    status=$?
    rm -f "$out/arcs.json"
fi

# router settings
if [ "$status" -eq 0 ]; then
    python3 scripts/route_settings.py "$out/place_free.log" "$out/placed.json" \
        "$out/route.json" "$out/route.lpf"
    status=$?
fi

# routing, with the routed arcs dumped for the list of longest core paths
if [ "$status" -eq 0 ]; then
    VSW_ARCS_OUT="$out/routed_arcs.json" \
    nextpnr-ecp5 --85k --package CABGA554 --speed "$grade" --no-pack --no-place \
        --json "$out/route.json" \
        --lpf constraints/vsw_pins.lpf --lpf "$out/route.lpf" \
        --post-route flow/arc_dump.py \
        --report "$out/report.json" --detailed-timing-report \
        --textcfg "$out/vsw_top.config" \
        --log "$out/nextpnr.log"
    status=$?
fi

# the twenty longest core paths with their routed net delays; a routed run
# without them fails
if [ -f "$out/vsw_top.config" ]; then
    python3 scripts/placed_paths.py "$out/routed_arcs.json" '$glbnet$core_clk' --paths 20 \
        > "$out/routed_paths.txt" || status=1
    rm -f "$out/routed_arcs.json"
fi
echo "$status" > "$out/exit_status"
echo $(( $(date +%s) - start )) > "$out/seconds"

# A timing failure makes nextpnr exit non-zero after it wrote the routed
# configuration, so the bitstream is packed whenever the configuration exists.
if [ -f "$out/vsw_top.config" ] && grep -q "Routing complete" "$out/nextpnr.log"; then
    ecppack --compress "$out/vsw_top.config" "$out/vsw_top.bit" || status=1
fi
rm -f "$out/free.json" "$out/free_settings.json" "$out/released.json" "$out/placed.json" \
    "$out/route.json"
exit "$status"
