#!/bin/bash
# The worst setup paths at SS of a routed build, as the run records read them:
#   runs/worst_paths.sh [RESULTS]     (default build/partitioner)
# times RESULTS/6_final.def with the flow's extraction (6_final.spef) and the functional constraints at SS
# in OpenROAD, and prints the 20 worst endpoints of each clock, the three worst endpoints of the copier's
# issue counter and the whole path to its bit 24 (the worst path of release 1.2).
set -euo pipefail
results=${1:-build/partitioner}
for file in 6_final.def 6_final.spef; do
  [ -f "$results/$file" ] || { echo "worst_paths.sh: no $results/$file"; exit 1; }
done
lists=$(make -s --no-print-directory -f - worst-path-lists <<'MAKE'
include Makefile
worst-path-lists:
	@echo "$(LEF)|$(FLOW_LIBERTY) $(MACRO_LIBERTY)|$(SDC_FUNC)"
MAKE
)
lists=$(printf '%s\n' "$lists" | tail -1)
IFS='|' read -r lefs libs sdc <<< "$lists"
[ -n "$lefs" ] && [ -n "$libs" ] && [ -n "$sdc" ] || { echo "worst_paths.sh: no LEF, Liberty or SDC from the Makefile"; exit 1; }
script=$(mktemp)
trap 'rm -f "$script"' EXIT
cat > "$script" <<TCL
foreach lef {$lefs} { read_lef \$lef }
foreach lib {$libs} { read_liberty \$lib }
read_def $results/6_final.def
read_spef $results/6_final.spef
set clock_tree_built 1
read_sdc $sdc
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -to [get_pins {u_copier.issue_q[*]\$_DFFE_PP_/D}] -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -path_delay max -to [get_pins {u_copier.issue_q[24]\$_DFFE_PP_/D}] -fields {fanout} -digits 1
TCL
timeout 900 openroad -no_init -exit -threads 4 "$script" 2>&1 | grep -v -E '^\[(INFO|WARNING) (ODB|STA)-|^OpenROAD|^Features|^This program|^Components of'
