#!/bin/bash
# Screening of sign-off DRC draws on the current build, to find seeds that reach the windows that no run
# has drawn yet:
#   runs/drc_screen.sh OUT FIRST LAST [PARALLEL]
# starts `signoff run signoff/partitioner.toml --only drc --seed N -j 1 --out OUT/screenN` for N from FIRST
# to LAST, PARALLEL at a time (default 6), stops each run once the check has cut its window layouts and
# started the deck on them (its first command file appears), reads the windows with runs/drc_windows.py
# --screen, and deletes all of the run's folder but those windows (drawn_windows.txt). A stopped run has
# no verdict: the seeds that the screen selects are run in full by runs/drc_seeds.sh, and only those
# runs' verdicts count.
set -uo pipefail
if [ $# -lt 3 ]; then sed -n 2,12p "$0"; exit 2; fi
out=$1 first=$2 last=$3 parallel=${4:-6}
mkdir -p "$out"
screen_seed() {
  local seed=$1 folder="$out/screen$1"
  if [ -f "$folder/drawn_windows.txt" ]; then return 0; fi
  rm -rf "$folder"
  setsid signoff run signoff/partitioner.toml --only drc --seed "$seed" -j 1 --out "$folder" > "$out/screen$seed.log" 2>&1 &
  local pid=$! waited=0
  until compgen -G "$folder/drc/window*.log.cmd" > /dev/null; do
    if ! kill -0 $pid 2>/dev/null || [ $waited -ge 900 ]; then
      kill -- -$pid 2>/dev/null; echo "seed $seed: the run ended or took over 900 s before its deck started"; return 1
    fi
    sleep 2; waited=$((waited + 2))
  done
  kill -- -$pid 2>/dev/null; wait $pid 2>/dev/null
  python3 runs/drc_windows.py --screen "$DEF" "$folder" > /dev/null || return 1
  # the stopped run's layouts and reports take about 300 MB a seed: only its windows are kept
  find "$folder" -mindepth 1 -maxdepth 1 ! -name drawn_windows.txt -exec rm -rf {} +
  echo "seed $seed: $(tr '\n' ' ' < "$folder/drawn_windows.txt")"
}
export -f screen_seed
export out
export DEF=${DEF:-build/partitioner/6_final.def}
seq "$first" "$last" | xargs -P "$parallel" -I{} bash -c 'screen_seed {}'
