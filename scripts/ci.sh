#!/usr/bin/env bash
# Runs the integration checks in order and ends with the count of passed and failed steps.
set -uo pipefail
cd "$(dirname "$0")/.."
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
        tail -n 25 "$logs/$name.log" | sed 's/^/    /'
    fi
}


step lock          signoff run signoff/qht_top.toml --only lock --out build/ci/so_lock
step top_bench     signoff run signoff/qht_top.toml --only design,bench,mutants --out build/ci/so_top_bench
step tile_bench    signoff run signoff/qht_tile.toml --only lock,design,bench --out build/ci/so_tile_bench
step model         make model
step tile_place    make place-tile
step tile_early    make early-tile
step tile_checks   make check-tile
step top_place     make place-top
step top_early     make early-top
step top_checks    make check-top

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
