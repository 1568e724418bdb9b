TOOL_VERSIONS = gatesyn --version; laypnr --version; eqcheck --version; poppy --version

RUN_SYNTHESIS = SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(TOP) SYNTH_FILE_LIST=$(RTL_LIST) \
	SYNTH_LIBS="$(CELL_LIBERTY)" SYNTH_MACRO_LIBS="$(MACRO_LIBERTY)" SYNTH_MACROS="$(MACROS)" \
	SYNTH_DONT_USE_FILE=$(TECH)/dont_use_synthesis.txt SYNTH_SDC=$(SDC_FUNC) SYNTH_OUT=$(RESULTS)/synth \
	timeout $(SYNTH_TIMEOUT) gatesyn tools/synth.tcl

RUN_LAYOUT = timeout $(LAYOUT_TIMEOUT) laypnr -exit

# the options of the setup repair before detailed routing (clock-tree and routing stages)
export FLOW_SETUP_REPAIR = tools/setup_repair.tcl

# the router's trials, in which the metal-only ECO stage times a spare assignment and takes it back
export FLOW_ECO_TRIAL = tools/eco_trial.tcl

# the equivalence job's own files, whose content reruns it
EQUIVALENCE_FILES = tools/equivalence.sh tools/eqcheck.yaml tools/drop_ports.py

# $(1) the netlist, $(2) the job's folder
EQUIVALENCE_ON = EQUIV_THREADS=$(THREADS) EQUIV_TOP=$(TOP) EQUIV_FILE_LIST=$(RTL_LIST) \
	EQUIV_LIBERTY="$(CELL_LIBERTY) $(MACRO_LIBERTY)" EQUIV_MACROS="$(MACROS)" \
	EQUIV_NETLIST=$(1) EQUIV_STAGES=$(RESULTS)/synth/stages EQUIV_WALL=$(EQUIV_WALL) \
	sh tools/equivalence.sh $(2)

RUN_EQUIVALENCE = $(call EQUIVALENCE_ON,$(RESULTS)/synth/synth.v,$(RESULTS)/equivalence)
RUN_EQUIVALENCE_FINAL = $(call EQUIVALENCE_ON,$(RESULTS)/6_final.v,$(RESULTS)/equivalence_final)

# the bench in the four-state simulator; the ICG cell's model is read from the kit where it lies
RUN_SIMULATION = poppy sim -f $(RTL_LIST) $(wildcard macros/*.v) \
	$(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v -f tb/files.f \
	--top partitioner_tb --threads 1 --build-threads 4 --cache $(BUILD)/sim/cache

# the same bench without the RTL list, for the bench's bad cases, each of which brings its own copy
BENCH_SIMULATION = poppy sim $(wildcard macros/*.v) \
	$(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v -f tb/files.f \
	--top partitioner_tb --threads 1 --build-threads 4 --cache $(BUILD)/sim/cases_cache

# gate-level scan shift and reset checks in the four-state simulator; checks/scan/gate_check.py runs
# this line with GATE_FILES, GATE_INCLUDE and GATE_TOP set for each run
GATE_SIMULATION_TIMEOUT = 600
GATE_SIMULATION = timeout $(GATE_SIMULATION_TIMEOUT) poppy sim -f "$$GATE_FILES" +incdir+"$$GATE_INCLUDE" \
	--top "$$GATE_TOP" --timescale 1ns/1ps -nospecify --threads 2 --build-threads 2
