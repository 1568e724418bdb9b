BLOCK = partitioner
BLOCK_DIR = blocks/$(BLOCK)
include $(BLOCK_DIR)/block.mk

THREADS = 8
BUILD = build
RESULTS = $(BUILD)/$(BLOCK)
TECH = $(BUILD)/tech
STAMPS = $(RESULTS)/stamps

# the command that writes the technology setup into $(TECH)
TECH_COMMAND = python3 flow/tech/make_tech.py --out $(TECH)

RTL_FILES = $(shell test -f $(RTL_LIST) && sed -e 's:\(//\|\#\).*::' $(RTL_LIST) | tr -s ' \t' '\n\n' | grep -v '^[-+]')
SIGNOFF = signoff/$(TOP).toml
SIGNOFF_FAST = signoff/$(TOP)_fast.toml
SIGNOFF_CONFIGURATIONS = $(SIGNOFF) $(SIGNOFF_FAST)

SYNTH_TIMEOUT = 3600
LAYOUT_TIMEOUT = 7200
EQUIV_WALL = 3600

# kit views: slow corner, every flavour, memories last
FLOW_HOME ?= /opt/orfs/flow
PLATFORM = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM)/lib/NLDM
CELL_LIBERTY = $(foreach vt,RVT LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,\
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
CELL_LIBERTY_FAST = $(subst _SS_,_FF_,$(CELL_LIBERTY))
MACRO_LIBERTY = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
LEF = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)

include tools/tools.mk
include tools/estimate.mk

export FLOW_BLOCK_DIR = $(BLOCK_DIR)
export FLOW_TOP = $(TOP)
export FLOW_PLATFORM = $(PLATFORM)
export FLOW_TECH = $(TECH)
export FLOW_RESULTS = $(RESULTS)
export FLOW_THREADS = $(THREADS)
export FLOW_LEF = $(LEF)
export FLOW_LIBERTY = $(CELL_LIBERTY) $(MACRO_LIBERTY)
export FLOW_LIBERTY_FAST = $(CELL_LIBERTY_FAST) $(MACRO_LIBERTY)
export FLOW_SDC = $(SDC_FUNC)
export FLOW_NETLIST = $(RESULTS)/synth/synth.v
export FLOW_WIRE_ESTIMATE = flow/tech/wire_estimate.tcl

TECH_FILES = $(TECH)/dont_use.tcl $(TECH)/layer_rc.tcl $(TECH)/m7_reservation.tcl
LAYOUT_SCRIPTS = flow/lib/setup.tcl $(SDC_INCLUDED) $(BLOCK_SETTINGS) $(FLOW_WIRE_ESTIMATE) $(FLOW_NET_LAYERS) $(FLOW_SETUP_REPAIR)
OPENROAD = timeout $(LAYOUT_TIMEOUT) openroad -exit -no_init -threads $(THREADS)
# the two modes' checks may run side by side within the eight threads
CHECK_OPENROAD = timeout $(LAYOUT_TIMEOUT) openroad -exit -no_init -threads $(shell expr $(THREADS) / 2)

.PHONY: hold-buffers all ci ci-function ci-flow sim bench-cases copy-life workload-random-lines tech tech-check wire-estimate synth floorplan place cts route eco gds signoff channels equivalence-final scan-shift reset-x gate-cases cells figures layout-cases correlation correlation-cases correlation-record equivalence-job equivalence-cases early equivalence check check-cases flow-ci bench model picture versions clean FORCE
.DELETE_ON_ERROR:
.PRECIOUS: $(STAMPS)/check.%

all: place check equivalence picture

# a stage is redone when the content of its inputs changes: its stamp is rewritten only then
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.files
	@{ printf '%s\n' $(2); cat $@.files; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# runs a step with its log, and shows the end of the log when it fails
define logged
	@mkdir -p $(dir $(2))
	@echo "log: $(2)"
	@$(1) > $(2) 2>&1 || { status=$$?; tail -30 $(2); exit $$status; }
endef

# technology setup
tech: $(TECH)/tech.json

$(STAMPS)/tech: FORCE
	$(call stamp,$(filter-out $(FLOW_WIRE_ESTIMATE),$(wildcard flow/tech/*)),$(TECH_COMMAND))

ifneq ($(strip $(TECH_COMMAND)),)
$(TECH)/tech.json: $(STAMPS)/tech
	$(TECH_COMMAND)
	@test -f $@
else
$(TECH)/tech.json:
	@echo "TECH_COMMAND is empty: set it to the command that writes $(TECH)"; exit 1
endif

$(TECH_FILES) $(TECH)/dont_use_synthesis.txt: $(TECH)/tech.json

# the technology setup's own checks on good and bad inputs, the M7 trial among them
tech-check: $(TECH)/tech.json
	python3 flow/tech/selftest.py --out $(TECH)

# synthesis
synth: $(RESULTS)/synth/synth.v

$(STAMPS)/synth: FORCE $(TECH)/dont_use_synthesis.txt
	$(call stamp,$(RTL_LIST) $(RTL_FILES) $(SDC_FUNC) $(SDC_INCLUDED) tools/synth.tcl tools/tools.mk \
		$(TECH)/dont_use_synthesis.txt $(CELL_LIBERTY) $(MACRO_LIBERTY),$(TOP) $(THREADS) $(MACROS))

$(RESULTS)/synth/synth.v: $(STAMPS)/synth
	$(call logged,$(RUN_SYNTHESIS),$(RESULTS)/synth.log)

# floorplan: outline, macros, bands, taps, pins, grid and scan flops
floorplan: $(RESULTS)/floorplan.def

$(STAMPS)/floorplan: FORCE $(RESULTS)/synth/synth.v $(TECH_FILES)
	$(call stamp,$(RESULTS)/synth/synth.v $(SDC_FUNC) $(LAYOUT_SCRIPTS) flow/lib/floorplan.tcl \
		$(BLOCK_FLOORPLAN) flow/lib/scan.tcl $(TECH_FILES) $(LEF) $(FLOW_LIBERTY),$(THREADS))

$(RESULTS)/floorplan.def: $(STAMPS)/floorplan
	$(call logged,$(RUN_LAYOUT) flow/lib/floorplan.tcl,$(RESULTS)/floorplan.log)

$(RESULTS)/floorplan.figures: $(RESULTS)/floorplan.def

# placement
place: $(RESULTS)/placed.def

$(STAMPS)/place: FORCE $(RESULTS)/floorplan.def
	$(call stamp,$(RESULTS)/floorplan.def $(SDC_FUNC) $(LAYOUT_SCRIPTS) flow/lib/place.tcl flow/lib/long_nets.tcl flow/lib/spares.tcl $(BLOCK_PLACE) flow/lib/report.tcl \
		$(TECH_FILES) $(LEF) $(FLOW_LIBERTY),$(THREADS))

$(RESULTS)/placed.def: $(STAMPS)/place
	$(call logged,$(RUN_LAYOUT) flow/lib/place.tcl,$(RESULTS)/place.log)

# clock trees, setup repair, and hold repair at both corners
cts: $(RESULTS)/cts.def

$(STAMPS)/cts: FORCE $(RESULTS)/placed.def
	$(call stamp,$(RESULTS)/placed.def $(SDC_FUNC) $(LAYOUT_SCRIPTS) flow/lib/cts.tcl flow/lib/report.tcl \
		$(TECH_FILES) $(TECH)/cells_clock.txt $(TECH)/cells_hold.txt $(LEF) $(FLOW_LIBERTY) $(FLOW_LIBERTY_FAST),$(THREADS))

$(RESULTS)/cts.def: $(STAMPS)/cts
	$(call logged,$(RUN_LAYOUT) flow/lib/cts.tcl,$(RESULTS)/cts.log)

# global and detailed routing, and extraction
route: $(RESULTS)/routed.def

$(STAMPS)/route: FORCE $(RESULTS)/cts.def
	$(call stamp,$(RESULTS)/cts.def $(SDC_FUNC) $(LAYOUT_SCRIPTS) flow/lib/route.tcl flow/lib/report.tcl \
		$(TECH_FILES) $(TECH)/cells_hold.txt $(LEF) $(FLOW_LIBERTY) $(FLOW_LIBERTY_FAST),$(THREADS))

$(RESULTS)/routed.def: $(STAMPS)/route
	$(call logged,$(RUN_LAYOUT) flow/lib/route.tcl,$(RESULTS)/route.log)

# repair of the routed database where its extracted timing misses the block's targets, then fillers and
# extraction
eco: $(RESULTS)/6_final.def

$(STAMPS)/eco: FORCE $(RESULTS)/routed.def
	$(call stamp,$(RESULTS)/routed.def $(RESULTS)/routed.spef $(SDC_FUNC) $(LAYOUT_SCRIPTS) flow/lib/eco.tcl \
		flow/lib/report.tcl $(BLOCK_ECO) $(TECH_FILES) $(TECH)/cells_hold.txt $(TECH)/cells_physical.txt $(LEF) \
		$(FLOW_LIBERTY) $(FLOW_LIBERTY_FAST),$(THREADS))

$(RESULTS)/6_final.def: $(STAMPS)/eco
	$(call logged,$(RUN_LAYOUT) flow/lib/eco.tcl,$(RESULTS)/eco.log)

# the layout streamed with the kit's cell layouts; the memories have none, and keep their LEF view
CELL_GDS = $(foreach flavour,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
KLAYOUT_TECH = $(PLATFORM)/KLayout/asap7.lyt

gds: $(RESULTS)/6_final.gds

$(STAMPS)/gds: FORCE $(RESULTS)/6_final.def
	$(call stamp,$(RESULTS)/6_final.def flow/lib/gds.py $(KLAYOUT_TECH) $(LEF) $(CELL_GDS),$(TOP))

$(RESULTS)/6_final.gds: $(STAMPS)/gds
	$(call logged,python3 flow/lib/gds.py --def $(RESULTS)/6_final.def --tech $(KLAYOUT_TECH) --lef $(LEF) \
		--gds $(CELL_GDS) --top $(TOP) --allow-empty '^fake(ram|regfile)' --out $@,$(RESULTS)/gds.log)

# checks of the placed block against the floorplan, scan and constraint targets, in each mode
SDC_func = $(SDC_FUNC)
SDC_shift = $(SDC_SHIFT)

check: $(RESULTS)/placed.func.check $(RESULTS)/placed.shift.check

$(STAMPS)/check.%: FORCE $(RESULTS)/placed.def
	$(call stamp,$(RESULTS)/placed.def $(RESULTS)/floorplan.figures checks/placed.tcl checks/channels.py $(LAYOUT_SCRIPTS) \
		$(SDC_$*) $(TECH)/tech.json $(LEF) $(FLOW_LIBERTY),$(THREADS))

$(RESULTS)/placed.%.check: $(STAMPS)/check.%
	$(call logged,env CHECK_SDC=$(SDC_$*) CHECK_DEF=$(RESULTS)/placed.def CHECK_FIGURES=$(RESULTS)/floorplan.figures $(CHECK_OPENROAD) checks/placed.tcl,$@.log)
	@mv $@.log $@

check-cases: check
	sh tests/cases/floorplan/run.sh $(RESULTS)/cases

flow-ci: check check-cases
	$(MAKE) --no-print-directory spares-cases SPARE_LAYOUT=$(RESULTS)/placed.def

# the hold buffers of the routed layout by the kind of path they sit on, counted against the cell check
hold-buffers: $(RESULTS)/6_final.cells
	env HOLD_ODB=$(RESULTS)/6_final.odb HOLD_TECH=$(TECH) HOLD_OUT=$(RESULTS)/hold_buffers.tsv \
		HOLD_EXPECT=$$(awk '$$1 == "cells_hold" {print $$2}' $(RESULTS)/6_final.cells) \
		$(RUN_LAYOUT) runs/hold_buffers.tcl

# the M7 channels on the routed layout, by the same check as on the placed one
channels: $(RESULTS)/channels.check

$(RESULTS)/channels.check: $(RESULTS)/6_final.def checks/channels.py $(TECH)/tech.json
	$(call logged,python3 checks/channels.py --def $(RESULTS)/6_final.def --tech $(TECH)/tech.json --lef $(LEF),$@.log)
	@mv $@.log $@

# continuous integration: the bench and its mutants beside the flow through placement
SIGNOFF_CORES = 4

ci-function:
	signoff run $(SIGNOFF) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-function

ci-flow: tech tech-check flow-ci equivalence early

ci:
	$(MAKE) -j2 ci-function ci-flow sim bench-cases

# the bench's runs in the four-state simulator, each ending in BENCH PASS
sim:
	@mkdir -p $(BUILD)/sim
	@passed=0; failed=0; \
	while read -r run; do \
	  log=$(BUILD)/sim/$$(echo "$$run" | tr -c 'a-z0-9_\n' '_').log; \
	  if $(RUN_SIMULATION) $$run +period_ns=1 > $$log 2>&1 && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "failed: $$run ($$log)"; failed=$$((failed + 1)); \
	  fi; \
	done < tb/runs.txt; \
	echo "simulator: $$passed passed, $$failed failed"; \
	[ $$passed -gt 0 ] && [ $$failed -eq 0 ]

early: $(RESULTS)/placed.def
	@status=0; \
	for configuration in $(SIGNOFF_CONFIGURATIONS); do \
	  signoff run $$configuration --early $(RESULTS)/placed.def --out $(BUILD)/signoff/early_$$(basename $$configuration .toml) || status=1; \
	done; \
	exit $$status

# equivalence of the synthesized netlist with the RTL
equivalence: $(RESULTS)/equivalence/report.json

$(STAMPS)/equivalence: FORCE $(RESULTS)/synth/synth.v
	$(call stamp,$(RESULTS)/synth/synth.v $(RTL_LIST) $(RTL_FILES) $(EQUIVALENCE_FILES) tools/tools.mk \
		$(CELL_LIBERTY) $(MACRO_LIBERTY),$(TOP) $(THREADS) $(MACROS) $(EQUIV_WALL))

$(RESULTS)/equivalence/report.json: $(STAMPS)/equivalence
	$(call logged,$(RUN_EQUIVALENCE),$(RESULTS)/equivalence.log)

bench:
	signoff run $(SIGNOFF) --only lock,design,bench

# the bench's bad cases: each breaks a copy of the RTL or selects a wrong memory model, and must make
# its check fail
bench-cases:
	env BENCH_SIMULATION='$(BENCH_SIMULATION)' sh tests/cases/bench/run.sh $(BUILD)/bench_cases

# the life of a copy entry in test=workload, by parts, with the probe that names the block's own events
copy-life:
	@mkdir -p $(BUILD)/sim
	$(RUN_SIMULATION) tb/copy_life_probe.sv +test=workload +period_ns=1 > $(BUILD)/sim/copy_life.log 2>&1; \
		status=$$?; grep "copy life\|FIGURE" $(BUILD)/sim/copy_life.log; exit $$status

# test=workload with random lines on both ports, so that same-line pairs meet at stage 1; its figure
# stands beside the goal's, which the workload measures with the ports on even and odd lines
workload-random-lines:
	@mkdir -p $(BUILD)/sim
	@log=$(BUILD)/sim/workload_random_lines.log; \
	$(RUN_SIMULATION) +test=workload +random_lines +period_ns=1 > $$log 2>&1; status=$$?; \
	grep "^FIGURE" $$log; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] || { echo "failed: $$log"; exit 1; }

# equivalence of the routed netlist with the RTL, scan held off
equivalence-final: $(RESULTS)/equivalence_final/report.json

$(STAMPS)/equivalence_final: FORCE $(RESULTS)/6_final.def
	$(call stamp,$(RESULTS)/6_final.v $(RTL_LIST) $(RTL_FILES) $(EQUIVALENCE_FILES) tools/tools.mk \
		$(CELL_LIBERTY) $(MACRO_LIBERTY),$(TOP) $(THREADS) $(MACROS) $(EQUIV_WALL))

$(RESULTS)/equivalence_final/report.json: $(STAMPS)/equivalence_final
	$(call logged,$(RUN_EQUIVALENCE_FINAL),$(RESULTS)/equivalence_final.log)

# gate-level checks of a netlist: scan shift through every chain, and known control outputs out of reset
NETLIST ?= $(RESULTS)/6_final.v
GATE_OUT = $(BUILD)/gate/$(basename $(notdir $(NETLIST)))
GATE_CHECK = env GATE_SIMULATION='$(GATE_SIMULATION)' python3 checks/scan/gate_check.py

scan-shift:
	$(GATE_CHECK) shift --netlist $(NETLIST) --out $(GATE_OUT)/shift

reset-x:
	$(GATE_CHECK) reset-x --netlist $(NETLIST) --out $(GATE_OUT)/reset_x

gate-cases:
	env GATE_SIMULATION='$(GATE_SIMULATION)' sh tests/cases/scan/run.sh $(NETLIST) $(GATE_OUT)/cases/scan
	env GATE_SIMULATION='$(GATE_SIMULATION)' sh tests/cases/reset_x/run.sh $(NETLIST) $(GATE_OUT)/cases/reset_x

# cell lists and clock-tree cells of a layout
CELL_LISTS = timeout 600 python3 checks/cell_lists.py --tech $(TECH) --lef $(LEF) --macros $(MACROS) --clocks clk ring_clk

cells: $(RESULTS)/cts.cells $(RESULTS)/6_final.cells

$(RESULTS)/%.cells: $(RESULTS)/%.def checks/cell_lists.py $(TECH)/tech.json
	$(call logged,$(CELL_LISTS) --def $< --figures $@,$@.log)

# areas and clock arrivals of a layout at each corner, from the stage's SPEF where it has one
FIGURES_RUN = FIGURES_SDC=$(SDC_FUNC) FIGURES_CLOCKS="clk ring_clk" $(CHECK_OPENROAD) checks/layout_figures.tcl

figures: $(foreach stage,cts 6_final,$(RESULTS)/$(stage).ss.figures $(RESULTS)/$(stage).ff.figures)

$(RESULTS)/%.ss.figures: $(RESULTS)/%.def checks/layout_figures.tcl $(SDC_FUNC) $(TECH)/layer_rc.tcl $(FLOW_WIRE_ESTIMATE)
	$(call logged,env FIGURES_CORNER=SS FIGURES_LIBERTY="$(FLOW_LIBERTY)" FIGURES_DEF=$< FIGURES_SPEF=$(wildcard $(RESULTS)/$*.spef) FIGURES_OUT=$@ $(FIGURES_RUN),$@.log)

$(RESULTS)/%.ff.figures: $(RESULTS)/%.def checks/layout_figures.tcl $(SDC_FUNC) $(TECH)/layer_rc.tcl $(FLOW_WIRE_ESTIMATE)
	$(call logged,env FIGURES_CORNER=FF FIGURES_LIBERTY="$(FLOW_LIBERTY_FAST)" FIGURES_DEF=$< FIGURES_SPEF=$(wildcard $(RESULTS)/$*.spef) FIGURES_OUT=$@ $(FIGURES_RUN),$@.log)

# bad layouts made from the good ones at run time, each of which must fail its check
layout-cases: $(RESULTS)/6_final.cells $(RESULTS)/cts.ss.figures
	env CHECK_MACROS="$(MACROS)" sh tests/cases/cells/run.sh $(RESULTS)/cases/cells $(RESULTS)/6_final.def
	sh tests/cases/layout_figures/run.sh $(RESULTS)/cases/layout_figures $(RESULTS)/cts.def

# estimates before routing against the kit's extraction of the routed block, at SS in func
correlation: $(RESULTS)/correlation.check

CORRELATION_DERIVATION = checks/correlation/2026-12-21-signoff-2.derivation.figures
CORRELATION_RECORDS = $(addprefix checks/correlation/,2026-12-21-signoff-2.layers.figures \
	2026-12-21-signoff-2.derived.figures channel-grid-trial.layers.figures channel-grid-trial.derived.figures \
	2026-12-21-signoff-3.layers.figures 2026-12-21-signoff-3.derived.figures 2026-12-21-signoff-3.rules.figures \
	2026-12-21-release-1.0.rules.figures 2026-12-22-release-1.1.derived.figures 2026-12-22-ranges-trial-1.derived.figures \
	2026-12-22-ranges-trial-1.rules.figures 2026-12-22-ranges-trial-2.derived.figures \
	2026-12-22-ranges-trial-2.rules.figures 2026-12-22-release-1.2.rules.figures)
CORRELATION_COLUMN ?= final sign-off run

$(STAMPS)/correlation: FORCE $(RESULTS)/6_final.def $(RESULTS)/cts.def $(TECH)/tech.json
	$(call stamp,$(RESULTS)/6_final.def $(RESULTS)/cts.def $(RESULTS)/6_final.ranges $(RESULTS)/cts.ranges \
		$(TECH)/layer_rc.tcl $(FLOW_WIRE_ESTIMATE) $(FLOW_NET_LAYERS) $(SDC_FUNC) \
		$(wildcard checks/correlation/*) tools/estimate.mk flow/tech/check_layer_rc.py flow/tech/layer_rc.py \
		flow/tech/rc_structures.py flow/tech/extract.tcl $(LEF) $(FLOW_LIBERTY) $(PLATFORM)/rcx_patterns.rules,$(THREADS))

# a miss leaves the report in $(RESULTS)/correlation; only a pass writes the target. The tables of
# doc/correlation.rst are rewritten whenever the check wrote its figures, pass or miss
$(RESULTS)/correlation.check: $(STAMPS)/correlation
	@mkdir -p $(@D)
	@echo "log: $@.log"
	@status=0; \
	env CORRELATION_OUT=$(RESULTS)/correlation CORRELATION_LAYER_RC=$(TECH)/layer_rc.tcl \
		CORRELATION_WIRE_ESTIMATE=$(FLOW_WIRE_ESTIMATE) CORRELATION_COLUMN="$(CORRELATION_COLUMN)" \
		CORRELATION_ROUTER="$(ESTIMATE_TIMER)" \
		CORRELATION_ROUTED_DEF=$(RESULTS)/6_final.def CORRELATION_CTS_DEF=$(RESULTS)/cts.def \
		CORRELATION_NET_LAYERS=$(FLOW_NET_LAYERS) CORRELATION_ROUTED_RANGES=$(RESULTS)/6_final.ranges \
		CORRELATION_CTS_RANGES=$(RESULTS)/cts.ranges \
		CORRELATION_SDC=$(SDC_FUNC) CORRELATION_JOBS=4 CORRELATION_THREADS=$(shell expr $(THREADS) / 4) \
		FLOW_HOME=$(FLOW_HOME) timeout $(LAYOUT_TIMEOUT) python3 checks/correlation/correlate.py \
		> $@.log 2>&1 || status=$$?; \
	python3 checks/correlation/tables.py doc/correlation.rst --derivation $(CORRELATION_DERIVATION) \
		$(addprefix --record ,$(CORRELATION_RECORDS)) --final $(RESULTS)/correlation/correlation.figures \
		--final-column "$(CORRELATION_COLUMN)" >> $@.log 2>&1 || status=1; \
	if [ $$status -ne 0 ]; then tail -30 $@.log; exit 1; fi
	@mv $@.log $@

correlation-cases: $(RESULTS)/6_final.def $(RESULTS)/cts.def
	FLOW_HOME=$(FLOW_HOME) CORRELATION_WIRE_ESTIMATE=$(FLOW_WIRE_ESTIMATE) CORRELATION_ROUTER="$(ESTIMATE_TIMER)" \
		CORRELATION_NET_LAYERS=$(FLOW_NET_LAYERS) CORRELATION_ROUTED_RANGES=$(RESULTS)/6_final.ranges \
		CORRELATION_CTS_RANGES=$(RESULTS)/cts.ranges sh tests/cases/correlation/run.sh $(RESULTS)/correlation_cases

# the check's figures for another estimate or layout, kept as checks/correlation/RECORD.figures for the
# tables of doc/correlation.rst; ESTIMATE_MODEL is values for set_wire_rc lines, rules for the router's
# estimate from the kit's rules (ESTIMATE=$(ESTIMATE_FROM_RULES)); RECORD_LAYOUT names a routed DEF of
# another build, with cts.def beside it, and the layer ranges of both where its flow gave any
ESTIMATE ?= $(FLOW_WIRE_ESTIMATE)
ESTIMATE_MODEL ?= values
RECORD_LAYOUT ?= $(RESULTS)/6_final.def
RECORD_RANGES ?= $(wildcard $(basename $(RECORD_LAYOUT)).ranges)
RECORD_CTS_RANGES ?= $(wildcard $(dir $(RECORD_LAYOUT))cts.ranges)
correlation-record: $(RECORD_LAYOUT) $(dir $(RECORD_LAYOUT))cts.def $(TECH)/tech.json
	@test -n "$(RECORD)" && test -n "$(RECORD_COLUMN)" || { echo "RECORD and RECORD_COLUMN name the record"; exit 1; }
	@mkdir -p $(RESULTS)/records
	env CORRELATION_OUT=$(RESULTS)/records/$(RECORD) CORRELATION_LAYER_RC=$(TECH)/layer_rc.tcl \
		CORRELATION_WIRE_ESTIMATE=$(ESTIMATE) CORRELATION_ESTIMATE_MODEL=$(ESTIMATE_MODEL) \
		CORRELATION_PARTS="$(if $(filter rules,$(ESTIMATE_MODEL)),layers wires slack,layers wires slack timers)" \
		CORRELATION_COLUMN="$(RECORD_COLUMN)" CORRELATION_ROUTER="$(ESTIMATE_TIMER)" \
		CORRELATION_ROUTED_DEF=$(RECORD_LAYOUT) CORRELATION_CTS_DEF=$(dir $(RECORD_LAYOUT))cts.def \
		CORRELATION_NET_LAYERS=$(FLOW_NET_LAYERS) CORRELATION_ROUTED_RANGES=$(RECORD_RANGES) \
		CORRELATION_CTS_RANGES=$(RECORD_CTS_RANGES) \
		CORRELATION_SDC=$(SDC_FUNC) CORRELATION_JOBS=4 CORRELATION_THREADS=$(shell expr $(THREADS) / 4) \
		FLOW_HOME=$(FLOW_HOME) timeout $(LAYOUT_TIMEOUT) python3 checks/correlation/correlate.py \
		> $(RESULTS)/records/$(RECORD).log 2>&1; status=$$?; tail -n 40 $(RESULTS)/records/$(RECORD).log; \
		test $$status -le 1 && cp $(RESULTS)/records/$(RECORD)/correlation.figures checks/correlation/$(RECORD).figures

# the wire estimate before routing, derived from the build's routed layout of the run that ESTIMATE_RUN
# names; the new estimate must then be scored on another routed layout
wire-estimate: $(RESULTS)/6_final.def
	@test -n "$(ESTIMATE_RUN)" || { echo "ESTIMATE_RUN names the run of $(RESULTS)/6_final.def"; exit 1; }
	python3 checks/correlation/derive.py --layout $(RESULTS)/6_final.def --run $(ESTIMATE_RUN) \
		--sdc $(SDC_FUNC) --layer-rc $(TECH)/layer_rc.tcl --out $(RESULTS)/wire_estimate \
		--estimate $(FLOW_WIRE_ESTIMATE) --threads 4
	cp $(RESULTS)/wire_estimate/derive.figures checks/correlation/$(ESTIMATE_RUN).derivation.figures

# the equivalence proof on a netlist that a case names, and the cases that must fail it
equivalence-job:
	@test -n "$(EQUIV_CASE_NETLIST)" && test -n "$(EQUIV_CASE_OUT)"
	$(call EQUIVALENCE_ON,$(EQUIV_CASE_NETLIST),$(EQUIV_CASE_OUT))

equivalence-cases: $(RESULTS)/6_final.def
	sh tests/cases/equivalence/run.sh $(RESULTS)/6_final.v $(RESULTS)/cases/equivalence

# the block's views for chip integration, and their own check
include flow/lib/views.mk
include checks/spares.mk

# metal-only changes on the spare cells of a routed release (Flow reference, Metal-only ECO)
include tools/eco.mk
include flow/eco.mk

# the whole sign-off run on the routed block, then the project's own checks of it; every step runs, and
# the target fails if any of them failed
PROJECT_CHECKS = channels spares equivalence-final scan-shift reset-x cells figures correlation views-check

signoff: $(RESULTS)/6_final.gds $(RESULTS)/6_final.def
	@status=0; \
	for configuration in $(SIGNOFF_CONFIGURATIONS); do signoff run $$configuration --record || status=1; done; \
	for check in $(PROJECT_CHECKS); do $(MAKE) --no-print-directory $$check || { echo "failed: $$check"; status=1; }; done; \
	exit $$status


ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model/model.mk is not present"; exit 1
endif

picture: doc/images/layout.png

$(STAMPS)/picture: FORCE $(RESULTS)/6_final.def
	$(call stamp,$(RESULTS)/6_final.def flow/lib/picture.tcl flow/lib/mark_spares.py $(LEF),)

doc/images/layout.png: $(STAMPS)/picture
	@mkdir -p $(@D)
	$(call logged,env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/6_final.def PICTURE=$@ $(OPENROAD) flow/lib/picture.tcl,$(RESULTS)/picture.log)
	python3 flow/lib/mark_spares.py $@ $(RESULTS)/6_final.def spare 0.25

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(RESULTS)

FORCE:
