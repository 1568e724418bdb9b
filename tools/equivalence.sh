#!/bin/sh
# eqcheck refuses inputs in its working folder and paths through links: it runs in the real folder,
# with everything one folder below
set -eu
run=$(realpath -m "$1")
rm -rf "$run"
mkdir -p "$run/in"

boxes=""
for macro in $EQUIV_MACROS; do boxes="$boxes --blackbox $macro"; done
libs=""
for liberty in $EQUIV_LIBERTY; do libs="$libs --lib $liberty"; done

gatesyn ref --top "$EQUIV_TOP" $libs $boxes --remove-port scan_out \
    --findings "$run/in/findings.txt" -o "$run/in/ref.v" -f "$EQUIV_FILE_LIST" > "$run/ref.log" 2>&1
python3 tools/drop_ports.py "$EQUIV_NETLIST" "$run/in/net.v" scan_out
cp -r "$EQUIV_STAGES" "$run/in/stages"

quoted=$(for liberty in $EQUIV_LIBERTY; do printf "'%s', " "$liberty"; done | sed 's/, $//')
sed -e "s|@TOP@|$EQUIV_TOP|g" -e "s|@LIBERTY@|$quoted|" -e "s|@THREADS@|$EQUIV_THREADS|" \
    -e "s|@WALL@|$EQUIV_WALL|" tools/eqcheck.yaml > "$run/job.yaml"

cd "$run"
status=0
timeout $((EQUIV_WALL + 600)) eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep 'Verdict' run.log || true

# the result in plain words for the project's cases: 1 is a proven difference, anything else but 0 no answer
case $status in
    0) echo "equivalent" ;;
    1) echo "not equivalent" ;;
    *) echo "no answer" ;;
esac > result.txt
exit $status
