#!/bin/sh
set -u
netlist=$1
out=$2
cases=tests/cases/reset_x
cells=${FLOW_PLATFORM:?}/verilog/stdcell
check="python3 checks/scan/gate_check.py reset-x"
mkdir -p "$out"

expect() {
    name=$1
    topic=$2
    log=$out/$name.log
    if [ "$3" -eq 0 ]; then
        echo "MISS $name: the check passed"
        return 1
    fi
    if grep -q "^FAIL $topic" "$log"; then
        echo "ok $name: $(grep -m1 "^FAIL $topic" "$log")"
        return 0
    fi
    echo "MISS $name: the check failed, but not on $topic (see $log)"
    return 1
}

run_case() {
    path=$1
    name=$(basename "$path" .case)
    topic=$(sed -n 's/^# fails: //p' "$path" | head -1)
    python3 tests/cases/scan/mutate.py --netlist "$netlist" --case "$path" --out "$out/$name.v" \
        --cells "$cells" --macros macros/*.v > "$out/$name.edit.log" 2>&1 || {
        echo "MISS $name: the edit did not run (see $out/$name.edit.log)"
        return 1
    }
    status=0
    $check --netlist "$out/$name.v" --out "$out/$name" > "$out/$name.log" 2>&1 || status=$?
    rm -f "$out/$name.v"
    expect "$name" "$topic" $status
}

# the netlist as it is must pass
good() {
    status=0
    $check --netlist "$netlist" --out "$out/good" > "$out/good.log" 2>&1 || status=$?
    if [ $status -eq 0 ] && grep -q '^PASS reset$' "$out/good.log"; then
        echo "ok good: PASS reset"
        return 0
    fi
    echo "MISS good: the netlist as it is failed (see $out/good.log)"
    return 1
}

# a check that cannot run must fail
failing_simulator() {
    status=0
    env GATE_SIMULATION=false $check --netlist "$netlist" --out "$out/failing_simulator" \
        > "$out/failing_simulator.log" 2>&1 || status=$?
    expect failing_simulator reset $status
}

rm -f "$out"/*.verdict
total=0
for step in good failing_simulator $cases/*.case; do
    case $step in
    *.case) run_case "$step" > "$out/$(basename "$step" .case).verdict" ;;
    *) $step > "$out/$step.verdict" ;;
    esac
    total=$((total + 1))
done

cat "$out"/*.verdict
passed=$(cat "$out"/*.verdict | grep -c '^ok ')
failed=$(cat "$out"/*.verdict | grep -c '^MISS ')
echo "$passed passed, $failed failed"
if [ $((passed + failed)) -ne $total ]; then
    echo "$((total - passed - failed)) cases gave no verdict"
    exit 1
fi
[ "$failed" -eq 0 ]
