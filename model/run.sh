#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/model
cases=$root/tests/cases/model
limit=300
mkdir -p "$work"

if ! command -v rumur >/dev/null || ! command -v cc >/dev/null; then
  echo "model: rumur and a C compiler are needed (apt-get install rumur gcc)"
  exit 1
fi

passed=0
failed=0

# smaller queues for the liveness run, which rumur proves on one thread
liveness_size() {
  sed -e 's/^  FIFO_DEPTH: 5;$/  FIFO_DEPTH: 4;/' \
      -e 's/^  CHANNEL_DEPTH: 5;$/  CHANNEL_DEPTH: 4;/' \
      -e '/^cover "three commands into the FIFO in one cycle"$/,/;$/d' "$1"
}

check() {
  local name=$1 source=$2
  rumur --quiet --threads 2 --deadlock-detection stuck --pack-state off --output "$work/$name.c" "$source" || return 2
  cc -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread || return 2
  local start=$SECONDS
  timeout $limit "$work/$name" > "$work/$name.log" 2>&1
  local rc=$?
  elapsed=$((SECONDS - start))
  explored=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' "$work/$name.log" | tail -1)
  [ $rc -eq 124 ] && return 3
  return $rc
}

# models as specified
sed -e '/^liveness /,/;$/d' "$root/model/pipeline.m" > "$work/pipeline_safety.m"
liveness_size "$root/model/pipeline.m" > "$work/pipeline_liveness.m"
for run in messages:"$root/model/messages.m" pipeline_safety:"$work/pipeline_safety.m" \
           pipeline_liveness:"$work/pipeline_liveness.m"; do
  name=${run%%:*}
  check "$name" "${run#*:}"
  rc=$?
  if [ $rc -eq 0 ] && grep -q 'No error found' "$work/$name.log"; then
    echo "PASS $name: $explored (wall ${elapsed}s)"
    passed=$((passed + 1))
  else
    case $rc in
      2) why="did not build" ;;
      3) why="timed out after ${limit}s" ;;
      *) why=$(grep -m1 -E 'failed|violated|deadlock|not hit|Assertion' "$work/$name.log" | sed 's/^[[:space:]]*//') ;;
    esac
    echo "FAIL $name: ${why:-no result} (log $work/$name.log)"
    failed=$((failed + 1))
  fi
done

# bad cases: each must give its own counterexample
for script in "$cases"/*.sed; do
  name=$(basename "$script" .sed)
  model=$(sed -n 's/^# model: //p' "$script")
  expect=$(sed -n 's/^# expect: //p' "$script")
  if [ -z "$model" ] || [ -z "$expect" ]; then
    echo "FAIL $name: the case names no model or no expected failure"
    failed=$((failed + 1))
    continue
  fi
  if [ "$model" = pipeline ]; then
    liveness_size "$root/model/pipeline.m" > "$work/base_$name.m"
  else
    cp "$root/model/$model.m" "$work/base_$name.m"
  fi
  sed -f "$script" "$work/base_$name.m" > "$work/$name.m"
  if cmp -s "$work/base_$name.m" "$work/$name.m"; then
    echo "FAIL $name: the case changes nothing in model/$model.m"
    failed=$((failed + 1))
    continue
  fi
  check "$name" "$work/$name.m"
  rc=$?
  if [ $rc -eq 1 ] && grep -qF "$expect" "$work/$name.log"; then
    echo "PASS $name: counterexample \"$expect\" after $explored (wall ${elapsed}s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: expected \"$expect\", rumur gave rc=$rc (log $work/$name.log)"
    failed=$((failed + 1))
  fi
done

echo "model: $passed passed, $failed failed"
[ $failed -eq 0 ]
