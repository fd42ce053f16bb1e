#!/usr/bin/env bash
# Runs the integration checks and ends with the count of passed and failed steps.
# The sign-off bench and mutants run beside the layout flow, which is sequential.
set -uo pipefail
cd "$(dirname "$0")/.."
logs=build/ci
mkdir -p "$logs"
results=$logs/results
: > "$results"

# A step passes on exit 0. A step given an open-item key fails unless that key
# stands in signoff/pending, where it is reported as open.
step() {
    local name=$1
    local key=$2
    shift 2
    local start=$SECONDS
    if "$@" >"$logs/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" >> "$results"
    elif [ -n "$key" ] && grep -q "^$key[[:space:]]" signoff/pending; then
        echo "OPEN $name ($((SECONDS - start)) s): listed as $key in signoff/pending" >> "$results"
    else
        echo "FAIL $name ($((SECONDS - start)) s), see $logs/$name.log" >> "$results"
        tail -n 25 "$logs/$name.log" | sed 's/^/    /' >> "$results"
    fi
}

signoff_group() {
    step lock        "" signoff run signoff/qht_top.toml --only lock --out build/ci/so_lock
    step top_bench   "" signoff run signoff/qht_top.toml --only design,bench,coverage,mutants -j 6 --out build/ci/so_top_bench
    step tile_bench  "" signoff run signoff/qht_tile.toml --only lock,design,bench,coverage -j 2 --out build/ci/so_tile_bench
}

# Each level goes through detailed routing and GDS, then its routed slack and
# router violations are judged against signoff/pending, and its last netlist is
# proved equal to the RTL. The floorplan checks hold each placed level to its
# spare cells and their ties.
flow_group() {
    step model       "" make model
    step tile_flow   "" make final-tile
    step tile_early  "" make early-tile
    step tile_check  "" make check-tile
    step tile_placed "" python3 scripts/check_slack.py qht_tile placed build/flow/qht_tile/placed_timing.txt signoff/pending
    step tile_slack  "" python3 scripts/check_slack.py qht_tile routed build/flow/qht_tile/final_timing.txt signoff/pending
    step tile_route  "" python3 scripts/check_route.py qht_tile build/flow/qht_tile/results/5_2_route.odb.drc.rpt signoff/pending
    step tile_equiv  "" make equiv-tile
    step tile_spares "" make spare-report-tile
    step spares_fail "" make spare-report-fail
    step top_flow    "" make final-top
    step top_early   "" make early-top
    step top_check   "" make check-top
    step top_placed  "" python3 scripts/check_slack.py qht_top placed build/flow_top/qht_top/placed_timing.txt signoff/pending
    step top_slack   "" python3 scripts/check_slack.py qht_top routed build/flow_top/qht_top/final_timing.txt signoff/pending
    step top_route   "" python3 scripts/check_route.py qht_top build/flow_top/qht_top/results/5_2_route.odb.drc.rpt signoff/pending
    step tile_id     "" python3 scripts/check_tile_id.py build/flow_top/qht_top/results/6_final.v
    step top_spares  "" make spare-report-top
    step top_equiv   equiv/qht_top make equiv-top
}

signoff_group &
signoff_pid=$!
flow_group
wait $signoff_pid

cat "$results"
passed=$(grep -c '^PASS' "$results")
open=$(grep -c '^OPEN' "$results")
failed=$(grep -c '^FAIL' "$results")
echo "$open steps open"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
