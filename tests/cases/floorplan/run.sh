#!/bin/sh
set -u
out=$1
results=${FLOW_RESULTS:?}
cases=tests/cases/floorplan
mkdir -p "$out"

# four cases at a time with two threads each stay within the eight threads of a run
check="timeout 1200 openroad -exit -no_init -threads 2 checks/placed.tcl"
batch=4

expect() {
    name=$1
    topic=$2
    log=$out/$name.log
    if [ "$3" -eq 0 ]; then
        echo "MISS $name: the check passed"
        return 1
    fi
    if grep -q "^FAIL $topic" "$log"; then
        echo "ok $name: FAIL $topic"
        return 0
    fi
    echo "MISS $name: the check failed, but not on $topic (see $log)"
    return 1
}

topic_of() {
    sed -n 's/^# fails: //p' "$1" | head -1
}

run_case() {
    path=$1
    name=$(basename "$path" | sed 's/\.[a-z]*$//')
    topic=$(topic_of "$path")
    log=$out/$name.log
    case $path in
    *.tcl)
        env CASE_INPUT=$results/placed.def CASE_EDIT=$path CASE_OUTPUT=$out/$name.def \
            timeout 600 openroad -exit -no_init $cases/mutate.tcl > "$out/$name.edit.log" 2>&1 || {
            echo "MISS $name: the edit did not run (see $out/$name.edit.log)"
            return 1
        }
        status=0
        env CHECK_DEF=$out/$name.def CHECK_SDC=constraints/func_fast.sdc CHECK_FIGURES=$results/floorplan.figures \
            $check > "$log" 2>&1 || status=$?
        ;;
    *.sed)
        # the flow's functional constraints with the shared interface file in place of its source line,
        # so that the edit reaches the port budgets and the copy can stand in another folder
        awk '/^source \[file join \[file dirname \[info script\]\] func_interface.sdc\]$/ {
                while ((getline line < "constraints/func_interface.sdc") > 0) print line; next } { print }' \
            constraints/func_fast.sdc > "$out/$name.base.sdc"
        sed -f "$path" "$out/$name.base.sdc" > "$out/$name.sdc"
        if cmp -s "$out/$name.sdc" "$out/$name.base.sdc"; then
            echo "MISS $name: the edit changed nothing in the functional constraints"
            return 1
        fi
        status=0
        env CHECK_DEF=$results/placed.def CHECK_SDC=$out/$name.sdc CHECK_FIGURES=$results/floorplan.figures \
            $check > "$log" 2>&1 || status=$?
        ;;
    *.sdc)
        status=0
        env CHECK_DEF=$results/placed.def CHECK_SDC=$path CHECK_FIGURES=$results/floorplan.figures \
            $check > "$log" 2>&1 || status=$?
        ;;
    esac
    expect "$name" "$topic" $status
}

missing_input() {
    status=0
    env CHECK_DEF=$out/missing.def CHECK_SDC=constraints/func_fast.sdc CHECK_FIGURES=$results/floorplan.figures \
        $check > "$out/missing_input.log" 2>&1 || status=$?
    expect missing_input check $status
}

rm -f "$out"/*.verdict
total=0
running=0
for path in $cases/*.tcl $cases/*.sdc $cases/*.sed missing_input; do
    [ "$(basename "$path")" = mutate.tcl ] && continue
    if [ "$path" = missing_input ]; then
        missing_input > "$out/missing_input.verdict" &
    else
        run_case "$path" > "$out/$(basename "$path" | sed 's/\.[a-z]*$//').verdict" &
    fi
    total=$((total + 1))
    running=$((running + 1))
    if [ $running -ge $batch ]; then
        wait
        running=0
    fi
done
wait

cat "$out"/*.verdict
passed=$(grep -c '^ok ' "$out"/*.verdict | awk -F: '{ sum += $2 } END { print sum }')
failed=$(grep -c '^MISS ' "$out"/*.verdict | awk -F: '{ sum += $2 } END { print sum }')
echo "$passed passed, $failed failed"
if [ $((passed + failed)) -ne $total ]; then
    echo "$((total - passed - failed)) cases gave no verdict"
    exit 1
fi
[ "$failed" -eq 0 ]
