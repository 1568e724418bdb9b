#!/bin/bash
# Sign-off DRC draws on the current build, one folder a seed:
#   runs/drc_seeds.sh OUT FIRST LAST [PARALLEL] [CORES]
#   runs/drc_seeds.sh OUT --seeds N... (PARALLEL and CORES from DRC_PARALLEL and DRC_CORES)
# runs `signoff run signoff/partitioner.toml --only drc --seed N --out OUT/seedN -j CORES` for N from FIRST
# to LAST, or for the seeds listed, PARALLEL at a time (default 2 at 4 cores), skips a seed whose folder
# already holds a report or whose run is in flight, and prints each seed's verdict line. runs/drc_windows.py then lists the windows
# that the folders drew.
set -uo pipefail
if [ $# -lt 3 ]; then sed -n 2,8p "$0"; exit 2; fi
out=$1
if [ "$2" = "--seeds" ]; then
  shift 2; seeds="$*" parallel=${DRC_PARALLEL:-2} cores=${DRC_CORES:-4}
else
  seeds=$(seq "$2" "$3") parallel=${4:-2} cores=${5:-4}
fi
mkdir -p "$out"
run_seed() {
  local seed=$1 folder="$out/seed$1"
  if [ -f "$folder/report.json" ]; then echo "seed $seed: kept $folder"; return 0; fi
  # a run in flight holds its folder; another list of seeds beside this one then leaves the seed to it
  if ! mkdir "$folder.tmp" 2>/dev/null; then echo "seed $seed: in flight elsewhere"; return 0; fi
  local start=$SECONDS
  signoff run signoff/partitioner.toml --only drc --seed "$seed" -j "$cores" --out "$folder.tmp" > "$out/seed$seed.log" 2>&1
  local status=$?
  rm -rf "$folder" && mv "$folder.tmp" "$folder"
  echo "seed $seed: exit $status, $((SECONDS - start)) s, $(grep -m1 -E '^(PASS|FAIL|ERROR) +drc' "$out/seed$seed.log" || echo 'no drc line')"
}
export -f run_seed
export out cores
printf '%s\n' $seeds | xargs -P "$parallel" -I{} bash -c 'run_seed {}'
