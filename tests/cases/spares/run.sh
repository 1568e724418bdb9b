#!/bin/sh
# every layout after the good one must fail on its groups
set -u
out=$1
good=$2
shift 2
lef=${FLOW_LEF:?}
plan=${SPARE_PLAN:?}
cases=tests/cases/spares
jobs=${CASE_JOBS:-2}
mkdir -p "$out"
rm -f "$out"/*.verdict

check() {
    timeout 600 python3 checks/spares.py --def "$1" --lef $lef --plan "$plan"
}

expect_fail() {
    name=$1
    item=$2
    status=$3
    if [ "$status" -eq 0 ]; then
        echo "MISS $name: the check passed"
    elif ! grep -q "^FAIL $item" "$out/$name.log"; then
        echo "MISS $name: the check failed, but not on $item (see $out/$name.log)"
    elif [ "${item#check}" = "$item" ] && ! grep -q "^PASS $item" "$out/good.log"; then
        echo "MISS $name: FAIL $item, but the good layout fails on $item too"
    else
        echo "ok $name: FAIL $item"
    fi
}

run_case() {
    name=$1
    item=$2
    status=0
    case $name in
    good)
        check "$good" > "$out/good.log" 2>&1 || status=$?
        if [ $status -eq 0 ] && grep -q '^SPARES PASS: 5 passed, 0 failed$' "$out/good.log"; then
            echo "ok good: passed"
        else
            echo "MISS good: the check did not pass (see $out/good.log)"
        fi
        ;;
    missing_layout)
        check "$out/missing.def" > "$out/$name.log" 2>&1 || status=$?
        expect_fail "$name" "check: cannot read" $status
        ;;
    layout_*)
        check "$item" > "$out/$name.log" 2>&1 || status=$?
        expect_fail "$name" groups $status
        ;;
    *)
        if ! python3 $cases/mutate.py "$name" "$good" "$out/$name.def" "$plan" "$lef" > "$out/$name.edit.log" 2>&1; then
            echo "MISS $name: the edit did not run (see $out/$name.edit.log)"
            return
        fi
        check "$out/$name.def" > "$out/$name.log" 2>&1 || status=$?
        rm -f "$out/$name.def"
        expect_fail "$name" "$item" $status
        ;;
    esac
}

# the good layout first, since every case is judged against it
run_case good - > "$out/good.verdict"
set -- $(python3 $cases/mutate.py --list) missing_layout:- $(
    number=0
    for layout in "$@"; do
        number=$((number + 1))
        echo "layout_$number:$layout"
    done)
running=0
for entry in "$@"; do
    name=${entry%%:*}
    run_case "$name" "${entry#*:}" > "$out/$name.verdict" &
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
