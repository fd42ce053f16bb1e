#!/usr/bin/env bash
# Rebuilds both levels to GDS, signs off the tile and then the top under the
# release bars, and runs the project's own checks of what sign-off does not
# measure. Every step runs, and the summary lists each with its verdict; the exit
# status is that of the worst.
set -uo pipefail
cd "$(dirname "$0")/.."
logs=build/signoff_logs
mkdir -p "$logs"
results=$logs/results
: > "$results"

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$logs/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" >> "$results"
    else
        echo "FAIL $name ($((SECONDS - start)) s), see $logs/$name.log" >> "$results"
        grep -E '^(FAIL|SIGNOFF)|fail ' "$logs/$name.log" | head -n 12 | sed 's/^/    /' >> "$results"
    fi
}

# Layouts and sign-off. The tile's sign-off runs beside the top's layout, which
# needs only the tile's final layout, and the top's sign-off waits for the
# tile's verdict. A release run applies every check of a plain run and the
# release bars on top, among them the record: the figures must lie within 2% of
# runs/signoff.csv, which is written beforehand by runs with --record.
step tile_flow      make final-tile
step tile_signoff   signoff run signoff/qht_tile.toml -j 6 --release &
tile_signoff=$!
step top_flow       make final-top
step power_sources  make power-sources
step scan_order     make scan-order
wait $tile_signoff
step top_signoff    signoff run signoff/qht_top.toml -j 6 --release &
top_signoff=$!

# the project's own checks, beside the top's sign-off
step spares_tile    make spare-report-tile
step spares_top     make spare-report-top
step spares_fail    make spare-report-fail
step scan_tile      make scan-check-tile
step scan_top       make scan-check-top
step scan_doc       make scan-doc
step shift_tile     make scan-shift-tile
step shift_top      make scan-shift-top
step targets_tile   make targets-tile
step xcheck_top     make xcheck-top
step bist_gate_top  make bist-gate-top
step bist_fault_top make bist-fault-gate-top
step workload_gate  make workload-gate-top
step tap_rtl        make tap-rtl
step tap_gate_top   make tap-gate-top
step flat_timing    make flat-timing
step sram_corners   make sram-corners
step clock_skew     make clock-skew
step tile_id        python3 scripts/check_tile_id.py build/flow_top/qht_top/results/6_final.v
step equiv_tile     make equiv-tile
step equiv_top      make equiv-top
step views          make views
wait $top_signoff

# the drop at 1.25 times the power reads the top's sign-off report
step targets_top    make targets-top

cat "$results"
passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
