#!/bin/sh
# Every full-size result from committed files, outside CI
#
# Place and route at both grades and the two 512-DP runs go first, side by
# side, because they are the longest. The simulations and the units out of
# context follow, also side by side. Every stage runs even when an earlier
# one failed, and the summary lists each with its exit status and minutes.
export TMPDIR=/tmp
out=build/release
mkdir -p "$out"
: > "$out/summary.txt"

stage() {
    name=$1
    shift
    start=$(date +%s)
    "$@" > "$out/$name.log" 2>&1
    status=$?
    minutes=$(( ($(date +%s) - start + 59) / 60 ))
    echo "$name exit $status, $minutes min" >> "$out/summary.txt"
    return $status
}

git rev-parse HEAD > "$out/commit" 2>/dev/null || echo "no git checkout" > "$out/commit"
git status --porcelain > "$out/tree_changes" 2>/dev/null

# synthesis once for each grade before the seeds share it
stage synth_g8 make synth GRADE=8
stage synth_g7 make synth GRADE=7

stage seeds_g8 make seeds GRADE=8 &
stage seeds_g7 make seeds GRADE=7 &
stage full_90 python3 tests/top/run_full.py 90 &
stage full_75 python3 tests/top/run_full.py 75 &

stage model make model
stage model_planted make -C model planted &
stage rates make rates &
stage resets make toptb-resets &
# the two trace runs share one simulator build
(stage trace_long make trace-long; stage trace_cap make trace-cap) &
stage fourstate make fourstate &
stage phy_models make phy-models &
stage coverage make coverage &
stage netlist_smoke make netlist-smoke &
stage ooc env OOC_JOBS=4 make ooc &
wait

stage latency_bound python3 scripts/latency_bound.py --check doc/spec/latency_table.rst

cat "$out/summary.txt"
! grep -qv " exit 0," "$out/summary.txt"
