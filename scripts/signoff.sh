#!/usr/bin/env bash
# Rebuilds both levels to GDS, applies the ECO to the top, signs off the tile and
# the ECO top one after the other, and runs the project's own checks of what
# sign-off does not measure. Every step runs, and the
# summary lists each with its verdict; the exit status is that of the worst.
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

# Layouts and sign-off: the tile first, since the top's run needs its verdict, then
# release 1.2's top, the ECO on it, and the ECO top, which is release 1.3's.
# Release 1.2's own top sign-off stays as make signoff-top-1.2.
step tile_flow      make final-tile
step tile_signoff   signoff run signoff/qht_tile.toml -j 6 --record
step top_flow       make final-top
step eco1_flow      make eco1-final
step power_sources  make power-sources
step scan_order     make eco1-check-scan-order
step eco1_signoff   signoff run signoff/qht_top_eco1.toml -j 6 --record

# the project's own checks, of the tile here and of the ECO top in its patched copy
step scan_tile      make scan-check-tile
step scan_top       make eco1-check-scan-check-top
step shift_tile     make scan-shift-tile
step shift_top      make eco1-check-scan-shift-top
step targets_tile   make targets-tile
step targets_top    make eco1-check-targets-top
step xcheck_top     make eco1-check-xcheck-top
step bist_gate_top  make eco1-check-bist-gate-top
step bist_fault_top make eco1-check-bist-fault-gate-top
step workload_gate  make eco1-check-workload-gate-top
step tap_rtl        make eco1-check-tap-rtl
step tap_gate_top   make eco1-check-tap-gate-top
step flat_timing    make eco1-check-flat-timing
step sram_corners   make eco1-check-sram-corners
step clock_skew     make eco1-check-clock-skew
step tile_id        python3 scripts/check_tile_id.py build/eco1/flow/results/6_final.v
step equiv_tile     make equiv-tile
step equiv_top      make eco1-check-equiv-top
step views          make eco1-check-views

cat "$results"
passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
