#!/bin/sh
set -u
out=$1
good=$2
top=$3
design=$4
cases=tests/cases/views
jobs=${CASE_JOBS:-3}
: "${VIEW_CHECK:?}"
mkdir -p "$out"
rm -f "$out"/*.verdict

# the check as make runs it, on another views folder, whose later options win
check() {
    views=$1
    shift
    eval "$VIEW_CHECK --views \"\$views\" --work \"\$views/check\" \"\$@\"" 2>&1
}

run_case() {
    name=$1
    part=$2
    text=$3
    folder=$out/$name
    rm -rf "$folder"
    mkdir -p "$folder"
    for file in "$good"/"$top"*; do
        [ -f "$file" ] && { ln "$file" "$folder/" 2>/dev/null || cp "$file" "$folder/"; }
    done
    if ! python3 $cases/mutate.py "$name" "$folder" "$top" "$design" > "$out/$name.edit.log" 2>&1; then
        echo "MISS $name: the edit did not run (see $out/$name.edit.log)"
        return
    fi
    status=0
    check "$folder" --only "$part" --jobs 1 --work "$out/$name.check" > "$out/$name.log" || status=$?
    rm -rf "$folder"
    if [ $status -eq 0 ]; then
        echo "MISS $name: the check passed"
    elif grep -q "^FAIL $part: " "$out/$name.log" && grep -qF "$text" "$out/$name.log"; then
        echo "ok $name: FAIL $part ($text)"
    else
        echo "MISS $name: the check failed, but not on $part with '$text' (see $out/$name.log)"
    fi
}

# the good views pass every part
status=0
check "$good" > "$out/good.log" || status=$?
if [ $status -eq 0 ] && grep -q '^8 passed, 0 failed$' "$out/good.log"; then
    echo "ok good: passed" > "$out/good.verdict"
else
    echo "MISS good: the check did not pass (see $out/good.log)" > "$out/good.verdict"
fi

# each bad view fails its part
running=0
python3 $cases/mutate.py --list > "$out/cases.txt"
while IFS="$(printf '\t')" read -r name part text; do
    run_case "$name" "$part" "$text" > "$out/$name.verdict" &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
        wait
        running=0
    fi
done < "$out/cases.txt"
wait

cat "$out"/*.verdict
passed=$(cat "$out"/*.verdict | grep -c '^ok ')
failed=$(cat "$out"/*.verdict | grep -c '^MISS ')
expected=$(($(wc -l < "$out/cases.txt") + 1))
echo "$passed passed, $failed failed"
if [ $((passed + failed)) -ne "$expected" ]; then
    echo "$((expected - passed - failed)) cases gave no verdict"
    exit 1
fi
[ "$failed" -eq 0 ]
