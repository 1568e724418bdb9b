#!/bin/sh
set -u
out=$1
good=$2
tech=${FLOW_TECH:?}
lef=${FLOW_LEF:?}
macros=${CHECK_MACROS:?}
cases=tests/cases/cells
mkdir -p "$out"

check() {
    timeout 300 python3 checks/cell_lists.py --def "$1" --tech "$tech" --lef $lef --macros $macros \
        --clocks clk ring_clk --figures "$2"
}

passed=0
failed=0
verdict() {
    echo "$1"
    case $1 in
    ok*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
    esac
}

# the good layout passes
status=0
check "$good" "$out/good.figures" > "$out/good.log" 2>&1 || status=$?
if [ $status -eq 0 ] && grep -q '^3 passed, 0 failed$' "$out/good.log"; then
    verdict "ok good: passed"
else
    verdict "MISS good: the check did not pass (see $out/good.log)"
fi

# each bad layout fails on its topic
for line in $(python3 $cases/mutate.py --list | tr ' ' '_'); do
    name=${line%%:*}
    topic=$(echo "${line#*:}" | tr '_' ' ')
    log=$out/$name.log
    if ! python3 $cases/mutate.py "$name" "$good" "$out/$name.def" > "$out/$name.edit.log" 2>&1; then
        verdict "MISS $name: the edit did not run (see $out/$name.edit.log)"
        continue
    fi
    status=0
    check "$out/$name.def" "$out/$name.figures" > "$log" 2>&1 || status=$?
    rm -f "$out/$name.def"
    if [ $status -eq 0 ]; then
        verdict "MISS $name: the check passed"
    elif grep -q "^FAIL $topic" "$log"; then
        verdict "ok $name: FAIL $topic"
    else
        verdict "MISS $name: the check failed, but not on $topic (see $log)"
    fi
done

# a layout that is not there
status=0
check "$out/missing.def" "$out/missing.figures" > "$out/missing_input.log" 2>&1 || status=$?
if [ $status -ne 0 ] && grep -q '^FAIL check' "$out/missing_input.log"; then
    verdict "ok missing_input: FAIL check"
else
    verdict "MISS missing_input: the check did not fail on the missing layout"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
