#!/usr/bin/env bash
# The spare report on a level's DEF as built and on broken copies of it
# usage: spare_report_fail.sh OUT_DIR CLUSTERS FLOPS DEF LEF...
set -uo pipefail
if [ $# -lt 5 ]; then
    echo "usage: $0 OUT_DIR CLUSTERS FLOPS DEF LEF..."
    exit 2
fi
out=$1
clusters=$2
flops=$3
def=$4
shift 4
report="python3 $(dirname "$0")/spare_report.py --lef $* --flops $flops"
mkdir -p "$out"
failures=0

# $1 case, $2 expected exit (pass or fail), $3 line the report must hold, then the report's own options
run_case() {
    local name=$1
    local expected=$2
    local wanted=$3
    shift 3
    $report "$@" --report "$out/$name.txt" --json "$out/$name.json" > "$out/$name.log" 2>&1
    local status=$?
    local outcome=fail
    [ $status -eq 0 ] && outcome=pass
    if [ "$outcome" != "$expected" ]; then
        echo "FAIL spare-report-fail/$name: the report gave $outcome (exit status $status), $expected expected, see $out/$name.log"
        failures=$((failures + 1))
    elif ! grep -qF -- "$wanted" "$out/$name.log"; then
        echo "FAIL spare-report-fail/$name: the report gave $outcome without '$wanted', see $out/$name.log"
        failures=$((failures + 1))
    else
        echo "PASS spare-report-fail/$name: $outcome, $(grep -F -- "$wanted" "$out/$name.log" | head -1 | cut -c1-160)"
    fi
}

if [ ! -f "$def" ]; then
    echo "FAIL spare-report-fail: no DEF $def"
    exit 1
fi

run_case as_built pass "PASS spares/ties" --def "$def" --clusters "$clusters"

# One input of cluster 0's flop left open. The copy must differ from the DEF by
# that term alone, or the case proves nothing.
term="( spare_0_SDFHx2_0 SE )"
found=$(grep -oF -- "$term" "$def" | wc -l)
if [ "$found" -ne 1 ]; then
    echo "FAIL spare-report-fail/open_input: the DEF holds '$term' $found times, once expected"
    failures=$((failures + 1))
else
    sed "s/ ( spare_0_SDFHx2_0 SE )//" "$def" > "$out/open_input.def"
    run_case open_input fail "spare_0_SDFHx2_0/SE on no net" --def "$out/open_input.def" --clusters "$clusters"
fi

# one cluster more expected than placed, as if one were lost
run_case lost_cluster fail "FAIL spares/clusters" --def "$def" --clusters $((clusters + 1))

# a DEF cut short
head -c $(($(stat -c %s "$def") / 2)) "$def" > "$out/truncated.def"
run_case truncated fail "FAIL spares/input" --def "$out/truncated.def" --clusters "$clusters"

rm -f "$out/open_input.def" "$out/truncated.def"
if [ $failures -gt 0 ]; then
    echo "spare report on broken inputs: $failures cases wrong"
    exit 1
fi
echo "spare report on broken inputs: every case as expected"
