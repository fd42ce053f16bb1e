#!/usr/bin/env bash
# Read-back of both levels' hand-off views, from the settings that views.mk passes
set -u

report=$VIEWS/check.txt
logs=$VIEWS/check
rm -rf "$logs" && mkdir -p "$logs/qht_tile" "$logs/qht_top"
: > "$report"

kit() {
    sed -n "s/^$1: //p" "$KIT"
}
kit_lefs="$(kit TECH_LEF) $(kit SC_LEF) $(kit ADDITIONAL_LEFS)"
tile=$VIEWS/qht_tile
top=$VIEWS/qht_top
corners="slow:WC typical:TC fast:BC"

# A step's verdict goes to the report. A step fails that ends badly or prints
# no verdict of its own.
verdict() {
    local name=$1
    shift
    local output status
    output=$("$@" 2>&1)
    status=$?
    [ -n "$output" ] && echo "$output" >> "$report"
    if ! grep -q "^FAIL $name" <<< "$output"; then
        if [ $status -ne 0 ]; then
            echo "FAIL $name: exit status $status" >> "$report"
        elif ! grep -q "^PASS $name" <<< "$output"; then
            echo "FAIL $name: no verdict" >> "$report"
        fi
    fi
}

# One session of views_check.tcl: the tool, the step's name, then the verdict's
# options. The session's settings come from the environment.
session() {
    local tool=$1 name=$2
    shift 2
    $tool scripts/views_check.tcl > "$logs/$name.log" 2>&1
    verdict "$name" python3 scripts/views_check.py log --name "$name" --log "$logs/$name.log" --status $? "$@"
}
openroad="openroad -no_splash -threads $THREADS -exit"

same() {
    if cmp -s "$2" "$3"; then
        echo "PASS $1: the same bytes as $3" >> "$report"
    else
        echo "FAIL $1: $2 differs from $3, or one of them is missing" >> "$report"
    fi
}

allow_physical="ORD-2011\] LEF master $PHYSICAL_CELLS has no liberty cell"
export PLATFORM_DIR

# the tile's views against the copies that the top was built with
for file in qht_tile.gds qht_tile.lef qht_tile_slow.lib qht_tile_typical.lib qht_tile_fast.lib; do
    same "qht_tile/copy/$file" "$tile/$file" "$TILE_VIEWS/$file"
done

# GDS
verdict qht_tile/gds "$PYTHON_EXE" scripts/views_check.py gds --name qht_tile/gds --gds "$tile/qht_tile.gds" \
    --lef "$tile/qht_tile.lef" --cell qht_tile
verdict qht_top/gds "$PYTHON_EXE" scripts/views_check.py gds --name qht_top/gds --gds "$top/qht_top.gds" \
    --lef "$top/qht_top.lef" --cell qht_top --block qht_tile --count 8 --block-gds "$tile/qht_tile.gds"

# The tile's abstract and timing views at each corner, linked into the top's
# netlist and timed with the top's parasitics and functional constraints
for corner in $corners; do
    name=${corner%%:*}
    CHECK_LEFS="$kit_lefs $tile/qht_tile.lef $SRAM_LEF" \
    CHECK_LIBS="$(kit ${corner##*:}_NLDM_LIB_FILES) $tile/qht_tile_$name.lib $SRAM_LIB" \
    CHECK_NETLIST=$top/qht_top.v CHECK_DESIGN=qht_top CHECK_MACRO=qht_tile \
    CHECK_SPEF=$top/qht_top.spef CHECK_SDC=$top/qht_top_func.sdc CHECK_REPORT=$logs/qht_tile/timing_$name.rpt \
    session "$openroad" "qht_tile/timing_$name" --macro qht_tile --macro-count 8 --report --unannotated-limit "$UNANNOTATED"
done

# The top's abstract and timing views at each corner, as a cell in a wrapper
verdict qht_top/wrapper python3 scripts/views_check.py wrapper --name qht_top/wrapper \
    --netlist "$top/qht_top.v" --cell qht_top --out "$logs/qht_top/wrapper.v"
for corner in $corners; do
    name=${corner%%:*}
    CHECK_LEFS="$kit_lefs $top/qht_top.lef" CHECK_LIBS="$(kit ${corner##*:}_NLDM_LIB_FILES) $top/qht_top_$name.lib" \
    CHECK_NETLIST=$logs/qht_top/wrapper.v CHECK_DESIGN=qht_top_wrapper CHECK_MACRO=qht_top \
    CHECK_CLOCKS="clk clk 740.7 tck tck 40000" CHECK_REPORT=$logs/qht_top/timing_$name.rpt \
    session "$openroad" "qht_top/timing_$name" --macro qht_top --macro-count 1 --report \
        --note "ports at zero delay"
done

# Each level's netlists, its parasitics and the constraints of each mode at the
# slow corner. Only the physical cells have no Liberty.
for level in qht_tile qht_top; do
    lefs="$kit_lefs"
    libs="$(kit WC_NLDM_LIB_FILES)"
    modes="func shift capture"
    def=$TILE_DEF
    if [ $level = qht_top ]; then
        lefs="$lefs $tile/qht_tile.lef $SRAM_LEF"
        libs="$libs $tile/qht_tile_slow.lib $SRAM_LIB"
        modes="func shift capture bist"
        def=$TOP_DEF
    fi
    CHECK_LEFS=$lefs CHECK_LIBS=$libs CHECK_NETLIST=$VIEWS/$level/${level}_physical.v CHECK_DESIGN=$level \
    session "$openroad" "$level/netlist_physical" --allow "$allow_physical"
    # The parasitics come from openroad's extractor, so the layout tool reads them.
    CHECK_LEFS=$lefs CHECK_LIBS=$libs CHECK_NETLIST=$VIEWS/$level/$level.v CHECK_DESIGN=$level \
    CHECK_SPEF=$VIEWS/$level/$level.spef session "$LAYOUT_RUN" "$level/spef" --unannotated-limit "$UNANNOTATED"
    for mode in $modes; do
        CHECK_LEFS=$lefs CHECK_LIBS=$libs CHECK_NETLIST=$VIEWS/$level/$level.v CHECK_DESIGN=$level \
        CHECK_SPEF=$VIEWS/$level/$level.spef CHECK_SDC=$VIEWS/$level/${level}_$mode.sdc \
        session "$openroad" "$level/$mode" --unannotated-limit "$UNANNOTATED"
    done
    verdict "$level/netlists" python3 scripts/views_check.py netlist --name "$level/netlists" --def "$def" \
        --physical-log "$logs/$level/netlist_physical.log" --logical-log "$logs/$level/func.log" \
        --physical-cells "$VIEWS/$level/${level}_physical_cells.txt" --physical-pattern "^$PHYSICAL_CELLS\$"
done

cat "$report"
echo "report: $report"
if grep -q '^FAIL ' "$report" || ! grep -q '^PASS ' "$report"; then
    exit 1
fi
