#!/bin/sh
set -u
out=$1
results=${FLOW_RESULTS:?}
tech=${FLOW_TECH:?}
: "${FLOW_HOME:?}"
: "${CORRELATION_ROUTER:?}"
routed=${CORRELATION_ROUTED_DEF:-$results/6_final.def}
cts=${CORRELATION_CTS_DEF:-$results/cts.def}
estimate=${CORRELATION_WIRE_ESTIMATE:-flow/tech/wire_estimate.tcl}
# the layer ranges of the long nets, as the flow wrote them beside each layout
: "${CORRELATION_NET_LAYERS:?}"
routed_ranges=${CORRELATION_ROUTED_RANGES:-$results/6_final.ranges}
cts_ranges=${CORRELATION_CTS_RANGES:-$results/cts.ranges}
inputs=$out/inputs
mkdir -p "$inputs"
rm -f "$out"/*.verdict "$out"/*.status

# each case runs one session at a time on one thread, and up to three cases go side by side
check() {
    name=$1
    shift
    mkdir -p "$out/$name"
    status=0
    env CORRELATION_OUT="$out/$name" CORRELATION_LAYER_RC="$tech/layer_rc.tcl" CORRELATION_ROUTED_DEF="$routed" \
        CORRELATION_CTS_DEF="$cts" CORRELATION_SDC=constraints/func.sdc CORRELATION_WIRE_ESTIMATE="$estimate" \
        CORRELATION_ROUTED_RANGES="$routed_ranges" CORRELATION_CTS_RANGES="$cts_ranges" \
        CORRELATION_THREADS=1 CORRELATION_JOBS=1 \
        "$@" timeout 3600 python3 checks/correlation/correlate.py > "$out/$name.log" 2>&1 || status=$?
    echo $status > "$out/$name.status"
}

derive() {
    name=$1
    shift
    mkdir -p "$out/$name"
    rm -f "$out/$name/wire_estimate.tcl"
    status=0
    timeout 3600 python3 checks/correlation/derive.py --layout "$routed" --run "case $name" --sdc constraints/func.sdc \
        --layer-rc "$tech/layer_rc.tcl" --out "$out/$name" --estimate "$out/$name/wire_estimate.tcl" "$@" \
        > "$out/$name.log" 2>&1 || status=$?
    echo $status > "$out/$name.status"
}

figure() {
    awk -v name="$2" '$1 == name { print $2 }' "$out/$1/correlation.figures" 2>/dev/null
}

expect() {
    name=$1
    code=$2
    pattern=$3
    status=$(cat "$out/$name.status")
    line=$(grep -E -m1 "$pattern" "$out/$name.log")
    if [ "$status" -ne "$code" ]; then
        echo "MISS $name: exit $status, expected $code (see $out/$name.log)"
        return 1
    fi
    if [ -z "$line" ]; then
        echo "MISS $name: no line matching '$pattern' (see $out/$name.log)"
        return 1
    fi
    echo "ok $name: $line"
}

# the bad figure must lie between low and high times the good one, both taken as 1 + error
scaled() {
    name=$1
    key=$2
    low=$3
    high=$4
    good=$(figure good "$key")
    bad=$(figure "$name" "$key")
    if [ -z "$good" ] || [ -z "$bad" ]; then
        echo "MISS $name: $key is missing from the good or the bad figures"
        return 1
    fi
    if awk -v good="$good" -v bad="$bad" -v low="$low" -v high="$high" \
        'BEGIN { ratio = (100 + bad) / (100 + good); exit !(ratio >= low && ratio <= high) }'; then
        echo "ok $name: $key $good -> $bad %"
    else
        echo "MISS $name: $key $good -> $bad %, expected a factor of $low to $high"
        return 1
    fi
}

# good input
check good CORRELATION_JOBS=2
expect good 0 '^3 passed, 0 failed$' > "$out/good.verdict"
spef=$out/good/routed.spef
if [ ! -s "$spef" ]; then
    echo "the good case extracted no SPEF, so the other cases cannot run"
    cat "$out/good.verdict"
    echo "0 passed, 1 failed"
    exit 1
fi

# bad inputs, written here from the good ones
awk '$1 == "set_layer_rc" && $3 == "M6" {
        for (i = 1; i < NF; i++) if ($i == "-capacitance") $(i + 1) = sprintf("%.5e", $(i + 1) * 1.2)
    }
    { print }' "$tech/layer_rc.tcl" > "$inputs/layer_rc_m6_capacitance.tcl"
# the estimate of a net with a layer range takes the range's layer values
awk '$1 == "set_layer_rc" && ($3 == "M6" || $3 == "M7") {
        for (i = 1; i < NF; i++) if ($i == "-resistance") $(i + 1) = sprintf("%.5e", $(i + 1) * 2)
    }
    { print }' "$tech/layer_rc.tcl" > "$inputs/layer_rc_range_resistance.tcl"
awk '$1 == "set_wire_rc" && $2 == "-signal" {
        for (i = 3; i < NF; i++) if ($i ~ /^-([hv]_)?resistance$/) $(i + 1) = sprintf("%.5e", $(i + 1) * 2)
    }
    { print }' "$estimate" > "$inputs/wire_estimate_resistance.tcl"
{ cat "$estimate"; echo "set_wire_rc -signal -h_resistance 1e-2 -v_resistance 1e-2"; } \
    > "$inputs/wire_estimate_twice.tcl"
{ cat "$estimate"; echo "set_layer_rc -layer M2 -capacitance 2.0e-01"; } > "$inputs/wire_estimate_layer.tcl"
awk '/^\*CAP/ { section = 1; print; next }
    /^\*/ { section = 0 }
    section && $1 ~ /^[0-9]+$/ { $NF = $NF * 2 }
    { print }' "$spef" > "$inputs/slow.spef"
head -n $(($(wc -l < "$spef") / 2)) "$spef" > "$inputs/truncated.spef"
{ cat "$routed_ranges"; printf 'no_such_net\tM6-M7\n'; } > "$inputs/ranges_unknown_net"
for edited in layer_rc_m6_capacitance.tcl layer_rc_range_resistance.tcl wire_estimate_resistance.tcl slow.spef; do
    original=$tech/layer_rc.tcl
    [ "$edited" = wire_estimate_resistance.tcl ] && original=$estimate
    [ "$edited" = slow.spef ] && original=$spef
    if cmp -s "$inputs/$edited" "$original"; then
        echo "the edit of $edited changed nothing"
        exit 1
    fi
done

check layer_capacitance CORRELATION_PARTS=layers CORRELATION_LAYER_RC="$inputs/layer_rc_m6_capacitance.tcl" &
check wire_resistance CORRELATION_PARTS=wires CORRELATION_SPEF="$spef" \
    CORRELATION_WIRE_ESTIMATE="$inputs/wire_estimate_resistance.tcl" &
check range_resistance CORRELATION_PARTS=wires CORRELATION_SPEF="$spef" \
    CORRELATION_LAYER_RC="$inputs/layer_rc_range_resistance.tcl" &
wait
check estimate_twice CORRELATION_PARTS=wires CORRELATION_WIRE_ESTIMATE="$inputs/wire_estimate_twice.tcl"
check estimate_layer CORRELATION_PARTS=wires CORRELATION_WIRE_ESTIMATE="$inputs/wire_estimate_layer.tcl"
check missing_estimate CORRELATION_PARTS=slack CORRELATION_WIRE_ESTIMATE="$out/missing_estimate.tcl"
derive truncated_derivation --spef "$inputs/truncated.spef" &
check slow_parasitics CORRELATION_PARTS=slack CORRELATION_SPEF="$inputs/slow.spef" &
check truncated_parasitics CORRELATION_PARTS=wires CORRELATION_SPEF="$inputs/truncated.spef" &
check missing_layout CORRELATION_PARTS=wires CORRELATION_ROUTED_DEF="$out/missing.def"
wait
check unrouted_layout CORRELATION_PARTS=timers CORRELATION_ROUTED_DEF="$cts" &
check estimate_model CORRELATION_PARTS=wires CORRELATION_ESTIMATE_MODEL=fitted &
check rules_in_openroad CORRELATION_PARTS=timers CORRELATION_ESTIMATE_MODEL=rules &
check unknown_ranged_net CORRELATION_PARTS=timers CORRELATION_ROUTED_RANGES="$inputs/ranges_unknown_net" &
wait

only_m6='^FAIL layers: M6 capacitance off by \+[0-9.]+% at 30 um; M6 capacitance off by \+[0-9.]+% at 150 um$'
expect layer_capacitance 1 "$only_m6" > "$out/layer_capacitance.verdict"
# wire delay goes with R at a fixed C, so doubled R doubles 1 + error whatever the good figure is. The
# values per micron reach the nets without a layer range, where the short arcs lie; the long arcs lie on
# the nets of the range, whose estimate takes the layer values of M6 and M7
{
    expect wire_resistance 1 '^FAIL wire delay: ' &&
        scaled wire_resistance wire_short_median_error_pct 1.8 2.2
} > "$out/wire_resistance.verdict"
{
    expect range_resistance 1 '^FAIL wire delay: long arcs' &&
        scaled range_resistance wire_long_median_error_pct 1.8 2.2
} > "$out/range_resistance.verdict"
# doubled capacitance must cost the routed layout far more than the limit against the good run
{
    expect slow_parasitics 1 '^FAIL slack: ' && {
        good=$(figure good slack_median_difference_ps)
        bad=$(figure slow_parasitics slack_median_difference_ps)
        if [ -n "$good" ] && [ -n "$bad" ] &&
            awk -v good="$good" -v bad="$bad" 'BEGIN { exit !(bad < good - 25) }'; then
            echo "ok slow_parasitics: median difference $good -> $bad ps"
        else
            echo "MISS slow_parasitics: median difference '$good' -> '$bad' ps, expected 25 ps lower"
        fi
    }
} > "$out/slow_parasitics.verdict"
expect truncated_parasitics 2 '^FAIL check: ' > "$out/truncated_parasitics.verdict"
expect estimate_twice 2 '^FAIL check: .*a second set_wire_rc -signal' > "$out/estimate_twice.verdict"
expect estimate_layer 2 '^FAIL check: .*not a set_wire_rc -signal or -clock line: set_layer_rc' \
    > "$out/estimate_layer.verdict"
expect missing_estimate 2 '^FAIL check: cannot read .*missing_estimate\.tcl' > "$out/missing_estimate.verdict"
expect truncated_derivation 2 '^FAIL derive: .*truncated\.spef:[0-9]+: the file ends inside a net$' > "$out/truncated_derivation.verdict"
if [ -e "$out/truncated_derivation/wire_estimate.tcl" ]; then
    echo "MISS truncated_derivation: an estimate was written" >> "$out/truncated_derivation.verdict"
fi
expect missing_layout 2 '^FAIL check: cannot read .*missing\.def' > "$out/missing_layout.verdict"
expect unrouted_layout 2 '^FAIL check: .*: no routed net$' > "$out/unrouted_layout.verdict"
expect estimate_model 2 '^FAIL check: CORRELATION_ESTIMATE_MODEL is fitted, not values or rules$' \
    > "$out/estimate_model.verdict"
expect rules_in_openroad 2 '^FAIL check: the timers part needs an estimate of values' > "$out/rules_in_openroad.verdict"
expect unknown_ranged_net 2 '^FAIL check: .*names net no_such_net, which the layout lacks' \
    > "$out/unknown_ranged_net.verdict"

# the report's tables: a record without a figure stops the writer, which leaves the document as it was
cp doc/correlation.rst "$inputs/correlation.rst"
grep -v '^wire_long_median_error_pct ' checks/correlation/channel-grid-trial.derived.figures > "$inputs/no_long_median.figures"
status=0
python3 checks/correlation/tables.py "$inputs/correlation.rst" \
    --derivation "$(ls checks/correlation/*.derivation.figures | head -n 1)" \
    --record "$inputs/no_long_median.figures" > "$out/tables_missing_figure.log" 2>&1 || status=$?
echo $status > "$out/tables_missing_figure.status"
{
    expect tables_missing_figure 2 '^FAIL tables: .*no figure wire_long_median_error_pct$' && {
        if cmp -s "$inputs/correlation.rst" doc/correlation.rst; then
            echo "ok tables_missing_figure: the document is unchanged"
        else
            echo "MISS tables_missing_figure: the document was changed"
        fi
    }
} > "$out/tables_missing_figure.verdict"

cat "$out"/*.verdict
missed=$(cat "$out"/*.verdict | grep -c '^MISS ')
cases=$(ls "$out"/*.verdict | wc -l)
passed=$((cases - $(grep -l '^MISS ' "$out"/*.verdict | wc -l)))
echo "$passed passed, $((cases - passed)) failed"
[ "$missed" -eq 0 ]
