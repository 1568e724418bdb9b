#!/bin/sh
set -u
out=$1
good=$2
shift 2
cases=tests/cases/layout_figures
jobs=${CASE_JOBS:-3}
: "${FLOW_LEF:?}" "${FLOW_TECH:?}" "${FLOW_LIBERTY:?}"
mkdir -p "$out"
rm -f "$out"/*.verdict

# two threads a case
figures() {
    name=$1
    shift
    env FIGURES_CORNER=SS FIGURES_DEF=$good FIGURES_SDC=constraints/func.sdc FIGURES_LIBERTY="$FLOW_LIBERTY" \
        FIGURES_CLOCKS="clk ring_clk" FIGURES_OUT=$out/$name.figures "$@" \
        timeout 1200 openroad -exit -no_init -threads 2 checks/layout_figures.tcl > "$out/$name.log" 2>&1
}

expect_pass() {
    name=$1
    status=$2
    if [ "$status" -eq 0 ] && grep -q '^clk_registers_sinks [1-9]' "$out/$name.figures" 2>/dev/null; then
        echo "ok $name: passed"
    else
        echo "MISS $name: no figures (see $out/$name.log)"
    fi
}

expect_fail() {
    name=$1
    pattern=$2
    status=$3
    if [ "$status" -eq 0 ]; then
        echo "MISS $name: the figures were written"
    elif grep -q "^FAIL $pattern" "$out/$name.log"; then
        echo "ok $name: FAIL $pattern"
    else
        echo "MISS $name: it failed, but not on '$pattern' (see $out/$name.log)"
    fi
}

pattern_of() {
    sed -n 's/^# fails: //p' "$1" | head -1
}

run_case() {
    case=$1
    status=0
    case $case in
    good)
        figures good || status=$?
        expect_pass good $status
        ;;
    spef)
        sed -n '/^create_clock/p' constraints/func.sdc > "$out/clocks.sdc"
        env CASE_INPUT=$good CASE_SDC=$out/clocks.sdc CASE_OUTPUT=$out/good.spef \
            timeout 600 openroad -exit -no_init -threads 2 $cases/spef.tcl > "$out/spef.edit.log" 2>&1 || {
            echo "MISS spef: no SPEF was written (see $out/spef.edit.log)"
            echo "MISS spef_without_clock_net: no SPEF was written"
            return
        }
        figures good_spef FIGURES_SPEF=$out/good.spef || status=$?
        expect_pass good_spef $status
        awk '/^\*D_NET clk / { skip = 1 } !skip { print } /^\*END/ { skip = 0 }' "$out/good.spef" > "$out/bare.spef"
        status=0
        figures spef_without_clock_net FIGURES_SPEF=$out/bare.spef || status=$?
        expect_fail spef_without_clock_net "check: nets of clk without parasitics (1), driven by clk$" $status
        rm -f "$out/good.spef" "$out/bare.spef"
        ;;
    *.tcl)
        name=$(basename "$case" .tcl)
        env CASE_INPUT=$good CASE_EDIT=$case CASE_OUTPUT=$out/$name.def \
            timeout 600 openroad -exit -no_init tests/cases/floorplan/mutate.tcl > "$out/$name.edit.log" 2>&1 || {
            echo "MISS $name: the edit did not run (see $out/$name.edit.log)"
            return
        }
        figures "$name" FIGURES_DEF=$out/$name.def || status=$?
        expect_fail "$name" "$(pattern_of "$case")" $status
        rm -f "$out/$name.def"
        ;;
    ideal_clocks.sed)
        sed -f $cases/ideal_clocks.sed constraints/func.sdc > "$out/ideal_clocks.sdc"
        figures ideal_clocks FIGURES_SDC=$out/ideal_clocks.sdc || status=$?
        expect_fail ideal_clocks "$(pattern_of $cases/ideal_clocks.sed)" $status
        ;;
    macro_without_halo.sed)
        sed -f $cases/macro_without_halo.sed "$good" > "$out/macro_without_halo.def"
        if cmp -s "$out/macro_without_halo.def" "$good"; then
            echo "MISS macro_without_halo: the edit changed nothing"
            return
        fi
        figures macro_without_halo FIGURES_DEF=$out/macro_without_halo.def || status=$?
        expect_fail macro_without_halo "$(pattern_of $cases/macro_without_halo.sed)" $status
        rm -f "$out/macro_without_halo.def"
        ;;
    wrong_corner)
        figures wrong_corner FIGURES_CORNER=FF || status=$?
        expect_fail wrong_corner "check: .* is not a FF Liberty file" $status
        ;;
    missing_spef)
        figures missing_spef FIGURES_SPEF=$out/missing.spef || status=$?
        expect_fail missing_spef "check: cannot read" $status
        ;;
    missing_def)
        figures missing_def FIGURES_DEF=$out/missing.def || status=$?
        expect_fail missing_def "check: cannot read" $status
        ;;
    esac
}

if [ $# -eq 0 ]; then
    set -- good spef $cases/no_clock_tree.tcl $cases/ring_clk_without_sinks.tcl ideal_clocks.sed \
        macro_without_halo.sed wrong_corner missing_spef missing_def
fi
running=0
for case in "$@"; do
    run_case "$case" > "$out/$(basename "$case" | tr . _).verdict" &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
        wait
        running=0
    fi
done
wait

cat "$out"/*.verdict
passed=$(cat "$out"/*.verdict | grep -c '^ok ')
failed=$(cat "$out"/*.verdict | grep -c '^MISS ')
silent=0
for verdict in "$out"/*.verdict; do
    [ -s "$verdict" ] || silent=$((silent + 1))
done
echo "$passed passed, $failed failed"
if [ $silent -gt 0 ]; then
    echo "$silent cases gave no verdict"
    exit 1
fi
[ "$failed" -eq 0 ]
