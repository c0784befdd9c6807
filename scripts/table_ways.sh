#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# table_ways.sh  Sustained bench runs at three to six table ways
# ----------------------------------------------------------------------------

set -u

# Output folder from the first argument, and lists that the environment can
# replace
ROOT=$(cd "$(dirname "$0")/.." && pwd)
OUT=$(mkdir -p "${1:-$ROOT/build/ways}" && cd "${1:-$ROOT/build/ways}" && pwd)
WAYS=${WAYS:-"3 4 5 6"}
RUNS=${RUNS:-"hot"}
SUSTAINED="hot contexts alternate workload"
JOBS=4
BUILD_SECONDS=1800
RUN_SECONDS=900

# ============================================================================
# Sources
# ============================================================================

cd "$ROOT"
mapfile -t DESIGN_FILES < <(jq -r '.files[]' design.json)
mapfile -t BENCH_FILES < <(jq -r '.bench.files[]' design.json)
BENCH_TOP=$(jq -r '.bench.top' design.json)
TIMESCALE=$(jq -r '.bench.timescale' design.json)
PERIOD_NS=$(jq -r '.clocks[] | select(.port == "core_clk") | .period_ns' design.json)

# Macro models, and a latch model of the kit's clock gate, which the
# testbench needs in place of the kit's timing model
MODELS=$OUT/models.sv
{
    echo '/* verilator coverage_off */ /* verilator tracing_off */'
    for model in "$ROOT"/tb/models/*.sv; do
        echo '`default_nettype wire'
        echo "\`timescale $TIMESCALE"
        echo "\`include \"$model\""
    done
    echo '`default_nettype wire'
    echo "\`timescale $TIMESCALE"
    cat <<'EOF'
module ICGx1_ASAP7_75t_L(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF
} > "$MODELS"

# ============================================================================
# Build and run
# ============================================================================

throttle() {
    while (( $(jobs -rp | wc -l) >= JOBS )); do wait -n; done
}

# The bench instantiates the top level with its defaults, so each build
# compiles a copy of the top level whose TABLE_WAYS default is changed
build() {
    local dir=$OUT/$1
    local top=$dir/katun_aoe.sv
    local files=()
    rm -rf "$dir"
    mkdir -p "$dir"
    sed -E "s/(parameter int TABLE_WAYS = )[0-9]+/\\1$1/" "$ROOT/rtl/katun_aoe.sv" > "$top"
    for file in "${DESIGN_FILES[@]}"; do
        [[ $file == rtl/katun_aoe.sv ]] && files+=("$top") || files+=("$ROOT/$file")
    done
    {
        grep -q "parameter int TABLE_WAYS = $1\$" "$top" &&
        timeout "$BUILD_SECONDS" verilator --timing --timescale "$TIMESCALE" \
            -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
            -DFUNCTIONAL -DUNIT_DELAY= \
            --Mdir "$dir/obj" --cc --main --exe --prefix Vbench --top-module "$BENCH_TOP" -o bench \
            --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
            -I"$ROOT/tb" -I"$ROOT/rtl" -I"$ROOT" \
            "$MODELS" "${files[@]}" "${BENCH_FILES[@]/#/$ROOT/}" &&
        timeout "$BUILD_SECONDS" make -s -C "$dir/obj" -f Vbench.mk -j 1 \
            OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=
    } > "$dir/build.log" 2>&1
    echo $? > "$dir/build.status"
}

run() {
    local dir=$OUT/$1
    local log=$dir/run.test=$2.log
    timeout "$RUN_SECONDS" prlimit --fsize=50000000 --core=0 --stack=1000000000 \
        "$dir/obj/bench" +verilator+seed+1 "+test=$2" "+period_ns=$PERIOD_NS" > "$log" 2>&1
    echo $? > "$log.status"
}

for ways in $WAYS; do
    throttle
    build "$ways" &
done
wait

for ways in $WAYS; do
    [[ $(cat "$OUT/$ways/build.status") == 0 && -x $OUT/$ways/obj/bench ]] || continue
    for test in $RUNS; do
        throttle
        run "$ways" "$test" &
    done
done
wait

# ============================================================================
# Report
# ============================================================================

# One row per run and figure, one column per TABLE_WAYS value
status=0
table=$OUT/figures.txt
: > "$table"
for ways in $WAYS; do
    dir=$OUT/$ways
    if [[ $(cat "$dir/build.status") != 0 || ! -x $dir/obj/bench ]]; then
        echo "TABLE_WAYS $ways: build failed, see $dir/build.log"
        status=1
        continue
    fi
    for test in $RUNS; do
        log=$dir/run.test=$test.log
        code=$(cat "$log.status")
        if [[ " $SUSTAINED " == *" $test "* ]] &&
           { ! grep -q '^FIGURE events_per_cycle ' "$log" || ! grep -q '^FIGURE responses_per_cycle ' "$log"; }; then
            echo "TABLE_WAYS $ways, $test: no FIGURE line, see $log"
            status=1
        fi
        if [[ $code != 0 ]] || ! grep -q '^BENCH PASS$' "$log" || grep -q '^BENCH FAIL' "$log"; then
            echo "TABLE_WAYS $ways, $test: failed (exit $code), $(grep -m1 '^BENCH FAIL' "$log" || echo 'no pass line')"
            status=1
            result=FAIL
        else
            result=PASS
        fi
        awk -v ways="$ways" -v test="$test" '/^FIGURE .*_per_cycle / { print test, $2, ways, $3 }' "$log" >> "$table"
        echo "$test result $ways $result" >> "$table"
    done
done

echo
awk -v ways="$WAYS" '
    BEGIN { count = split(ways, column, " ") }
    {
        row = $1 " " $2
        if (!(row in seen)) { seen[row] = 1; order[++rows] = row }
        if (length(row) > width) width = length(row)
        value[row, $3] = $4
    }
    END {
        printf "%-*s", width, "Run and figure"
        for (c = 1; c <= count; c++) printf "  %7s", "ways " column[c]
        printf "\n"
        for (r = 1; r <= rows; r++) {
            printf "%-*s", width, order[r]
            for (c = 1; c <= count; c++) {
                cell = ((order[r], column[c]) in value) ? value[order[r], column[c]] : "-"
                printf "  %7s", cell
            }
            printf "\n"
        }
    }' "$table"

exit $status
