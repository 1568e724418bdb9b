#!/bin/sh
# each case changes one cell of the routed netlist, and the equivalence proof must then fail
set -u
netlist=$1
out=$2
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

run_case() {
    name=$1
    pattern=$2
    replacement=$3
    case_netlist="$out/$name.v"
    if ! grep -q "$pattern" "$netlist"; then
        echo "FAIL $name: the netlist has no line matching '$pattern'"
        failed=$((failed + 1))
        return
    fi
    sed "0,/$pattern/s//$replacement/" "$netlist" > "$case_netlist"
    if cmp -s "$netlist" "$case_netlist"; then
        echo "FAIL $name: the netlist was not changed"
        failed=$((failed + 1))
        return
    fi
    make --no-print-directory equivalence-job EQUIV_CASE_NETLIST="$case_netlist" \
        EQUIV_CASE_OUT="$out/$name" > "$out/$name.log" 2>&1
    status=$?
    result=$(cat "$out/$name/result.txt" 2>/dev/null)
    if [ "$status" -ne 0 ] && [ "$result" = "not equivalent" ]; then
        echo "ok $name: $result"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status, '${result:-no result}'"
        failed=$((failed + 1))
    fi
    rm -f "$case_netlist"
}

run_case inverter_as_buffer ' INVx1_ASAP7_75t_R ' ' BUFx2_ASAP7_75t_R '
run_case nand_as_nor ' NAND2xp5_ASAP7_75t_R ' ' NOR2xp33_ASAP7_75t_R '

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
