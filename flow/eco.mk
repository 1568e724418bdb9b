# metal-only change on the spare cells of a routed release: make metal-eco ECO_CHANGE=tests/cases/eco/NAME
# [ECO_BASE=build/partitioner] [ECO_OUT=build/eco/NAME], then make eco-signoff with the same ECO_CHANGE.
# The targets exist only with ECO_CHANGE set; eco (without metal-) is the repair round of the flow.
ECO_CHANGE ?=
ECO_NAME = $(notdir $(patsubst %/,%,$(ECO_CHANGE)))
ECO_BASE ?= $(RESULTS)
ECO_OUT ?= $(BUILD)/eco/$(ECO_NAME)
ECO_PLAN ?= $(BLOCK_DIR)/spares.json
ECO_START = $(ECO_OUT)/spare_eco.start

# the assignment's timing (doc/flow.rst, Metal-only ECO): rounds of refinement, each timed at SS with the
# patch in place; the slack margin (ps) and the slew (ps) beyond which a patch net gains weight, and the
# weight that it gains for each margin lacked. The trials estimate the touched nets' wires, and read a
# tap of the control rehearsal at 240 to 290 ps that its routed extraction and sign-off read at 326 ps,
# over the 320 ps limit, with the target at 200 ps; at 150 ps (and at 120) the same patch routed with
# 294 ps there: the target was set on that case
ECO_TIMING_ROUNDS ?= 4
ECO_TIMING_MARGIN ?= 50
ECO_SLEW_TARGET ?= 150
ECO_TIMING_WEIGHT ?= 2
# the trials of the path moves and taps that follow the rounds (under a second each on this block)
ECO_PATH_TRIALS ?= 300

ECO_LAYOUT = env FLOW_RESULTS=$(ECO_OUT) ECO_BASE=$(ECO_BASE) ECO_PATCH=$(ECO_OUT)/patch.json ECO_START=$(ECO_START) \
	ECO_TIMING_ROUNDS=$(ECO_TIMING_ROUNDS) ECO_TIMING_MARGIN=$(ECO_TIMING_MARGIN) \
	ECO_SLEW_TARGET=$(ECO_SLEW_TARGET) ECO_TIMING_WEIGHT=$(ECO_TIMING_WEIGHT) ECO_PATH_TRIALS=$(ECO_PATH_TRIALS) \
	$(RUN_LAYOUT) flow/lib/spare_eco.tcl

# the spare mix's input (Layout, Spare cells): the cell families of the control registers' cones in the
# release's synthesis, and the same cones mapped by synthesis onto the spare types for area, as the stage
# mapped a patch when the plan was set. Generated into $(SPARE_MIX)/mix.txt; doc/layout.rst quotes it.
SPARE_MIX = $(BUILD)/spare_mix
SPARE_MIX_TYPES = $(shell python3 -c 'import json, sys; print(" ".join(entry["cell"] for entry in \
	json.load(open(sys.argv[1]))["mix"] if not entry["cell"].startswith("SDF")))' $(ECO_PLAN))

.PHONY: spare-mix
spare-mix: $(SPARE_MIX)/mix.txt

$(SPARE_MIX)/mix.txt: $(RESULTS)/synth/synth.v $(ECO_PLAN) flow/lib/spare_mix.py tools/map_patch.sh
	@mkdir -p $(@D)
	python3 flow/lib/spare_mix.py $< '$(SPARE_MIX_REGISTERS)' --cone $(@D)/cone.v \
		$(addprefix --liberty ,$(CELL_LIBERTY)) > $@.new
	MAP_LIBERTY="$(strip $(ECO_MAP_LIBERTY))" sh tools/map_patch.sh $(@D)/cone.v $(@D)/mapped.v $(SPARE_MIX_TYPES)
	python3 flow/lib/spare_mix.py --count $(@D)/mapped.v >> $@.new
	@mv $@.new $@
	@cat $@

ifneq ($(strip $(ECO_CHANGE)),)

.PHONY: metal-eco eco-differs eco-signoff eco-cases

metal-eco: $(ECO_OUT)/eco.report $(ECO_OUT)/design.json

# the base's arrival and required times at SS, which the patch's mapping and inverters take
$(ECO_OUT)/base_timing.tsv: $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.spef flow/lib/spare_eco.tcl $(LAYOUT_SCRIPTS) $(SDC_FUNC)
	@mkdir -p $(@D)
	$(call logged,env ECO_STEP=timing $(ECO_LAYOUT),$(ECO_OUT)/spare_timing.log)

# assignment and rewiring, routing of the touched nets in a session of their own, the splice, then the
# saved stage with its extraction, the stream and the report
$(ECO_OUT)/eco.report: $(ECO_OUT)/patch.json $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.def $(ECO_BASE)/6_final.ranges \
		$(ECO_PLAN) flow/lib/spare_eco.tcl flow/lib/spare_eco.py flow/lib/gds.py $(LAYOUT_SCRIPTS) $(SDC_FUNC)
	@mkdir -p $(ECO_OUT)
	@date +%s.%N > $(ECO_START)
	$(call logged,env ECO_STEP=patch $(ECO_LAYOUT),$(ECO_OUT)/spare_patch.log)
	@rm -f $(ECO_OUT)/neighbours.txt
	@for pass in 1 2 3; do \
		echo "log: $(ECO_OUT)/spare_route_$$pass.log"; \
		env ECO_STEP=route $(ECO_LAYOUT) > $(ECO_OUT)/spare_route_$$pass.log 2>&1 || { tail -30 $(ECO_OUT)/spare_route_$$pass.log; exit 1; }; \
		read markers more < $(ECO_OUT)/spare_route.markers; \
		if [ "$$markers" = 0 ]; then break; fi; \
		if [ "$$more" = 0 ] || [ $$pass = 3 ]; then \
			echo "the touched nets' routing left $$markers router markers (pass $$pass, $(ECO_OUT)/spare_route.drc.rpt)"; exit 1; \
		fi; \
	done
	@cat $(ECO_OUT)/touched.txt $(ECO_OUT)/neighbours.txt > $(ECO_OUT)/rerouted.txt
	$(call logged,python3 flow/lib/spare_eco.py splice --patched $(ECO_OUT)/patched.def --routed $(ECO_OUT)/scratch.def \
		--touched $(ECO_OUT)/rerouted.txt --out $(ECO_OUT)/spliced.def,$(ECO_OUT)/spare_splice.log)
	$(call logged,env ECO_STEP=finish $(ECO_LAYOUT),$(ECO_OUT)/spare_finish.log)
	$(call logged,python3 flow/lib/gds.py --def $(ECO_OUT)/eco.def --tech $(KLAYOUT_TECH) --lef $(LEF) \
		--gds $(CELL_GDS) --top $(TOP) --allow-empty '^fake(ram|regfile)' --out $(ECO_OUT)/eco.gds,$(ECO_OUT)/gds.log)
	$(call logged,python3 flow/lib/spare_eco.py report --figures $(ECO_OUT)/eco.figures.json --start $(ECO_START) \
		--base $(ECO_BASE)/6_final.def --eco $(ECO_OUT)/eco.def --out $@,$(ECO_OUT)/spare_report.log)
	@cat $(ECO_OUT)/spare_report.log

# the design file of the sign-off run, with the change's RTL in place of the release's
$(ECO_OUT)/design.json: design.json $(filter-out %.rst,$(wildcard $(ECO_CHANGE)/*)) flow/lib/spare_eco.py
	python3 flow/lib/spare_eco.py design --design design.json --change $(ECO_CHANGE) --out $@

# the ECO netlist against the release's synthesis, register by register: a proven difference, with a
# witness, at the changed registers (the release's synthesis is proved equal to the unchanged RTL)
ECO_DIFFERS = python3 flow/lib/eco_differs.py --plan $(ECO_PLAN) --macros "$(MACROS)" \
	$(addprefix --liberty ,$(CELL_LIBERTY) $(MACRO_LIBERTY))

$(ECO_OUT)/differs.txt: $(ECO_OUT)/eco.report $(ECO_BASE)/synth/synth.v flow/lib/eco_differs.py flow/lib/eco_patch.py
	$(call logged,$(ECO_DIFFERS) --netlist $(ECO_OUT)/eco.v --reference $(ECO_BASE)/synth/synth.v --out $@,$(ECO_OUT)/differs.log)

eco-differs: $(ECO_OUT)/differs.txt

# the ECO netlist with each used spare flop under the name of its register in the changed RTL's synthesis,
# for the proof against the changed RTL (the proof pairs registers by name)
$(ECO_OUT)/eco_named.v: $(ECO_OUT)/eco.report $(ECO_OUT)/patch.json $(ECO_OUT)/synth/synth.v flow/lib/spare_eco.py
	python3 flow/lib/spare_eco.py named --netlist $(ECO_OUT)/eco.v --report $(ECO_OUT)/eco.report \
		--patch $(ECO_OUT)/patch.json --synth $(ECO_OUT)/synth/synth.v --out $@

# the spare flop that the patch used is the one clock-tree change that the frozen check lets pass
ECO_SPARE_FLOP = $(shell python3 -c 'import json, sys; print(" ".join(cell["instance"] for cell in \
	json.load(open(sys.argv[1]))["spares_used"]["cells"] if cell["type"].startswith("SDF")))' $(ECO_OUT)/eco.report 2>/dev/null)

ECO_SIGNOFF_CORES ?= 4
eco-signoff: $(ECO_OUT)/eco.report $(ECO_OUT)/design.json
	signoff run signoff/eco_$(ECO_NAME).toml -D base=$(ECO_BASE) -D eco=$(ECO_OUT) -j $(ECO_SIGNOFF_CORES) \
		$(if $(ECO_SPARE_FLOP),-D spare_flop=$(ECO_SPARE_FLOP)) \
		--only frozen,equiv,rtl,timing,drc,lvs,routing --out $(BUILD)/signoff/eco_$(ECO_NAME)

# the stage's proof of a given patch against the change's synthesis
ECO_PATCH_CHECK = python3 flow/lib/eco_patch.py --name $(ECO_NAME) --base $(ECO_BASE)/6_final.v \
	--new $(ECO_OUT)/synth/synth.v --plan $(ECO_PLAN) --macros "$(MACROS)" --out $(ECO_CASES)/checked.json \
	$(addprefix --liberty ,$(CELL_LIBERTY) $(MACRO_LIBERTY))

# bad cases, each of which must fail: a patch that asks for more spares of one type near one place than
# the grid holds, the comparison of the base with the scratch layout, whose held nets are special, the
# proof of a difference on the release's own netlist, which has none, and the proof of a wrong patch (with
# the stage's own patch passing it)
ECO_CASES = $(BUILD)/eco/cases

eco-cases: $(ECO_OUT)/eco.report
	@mkdir -p $(ECO_CASES)/spares_exhausted
	@if env ECO_STEP=patch $(subst ECO_PATCH=$(ECO_OUT)/patch.json ,ECO_PATCH=tests/cases/eco/spares_exhausted/patch.json ,$(subst \
		FLOW_RESULTS=$(ECO_OUT) ,FLOW_RESULTS=$(ECO_CASES)/spares_exhausted ,$(ECO_LAYOUT))) \
		> $(ECO_CASES)/spares_exhausted.log 2>&1; then echo "spares_exhausted: passed, should fail"; exit 1; fi
	@grep "no free spare XOR2xp5_ASAP7_75t_R within" $(ECO_CASES)/spares_exhausted.log || \
		{ tail -5 $(ECO_CASES)/spares_exhausted.log; echo "spares_exhausted: failed for another reason"; exit 1; }
	@if python3 flow/lib/spare_eco.py report --figures $(ECO_OUT)/eco.figures.json --start $(ECO_START) \
		--base $(ECO_BASE)/6_final.def --eco $(ECO_OUT)/scratch.def --out $(ECO_CASES)/held_special.report \
		> $(ECO_CASES)/held_special.log 2>&1; then echo "held_special: passed, should fail"; exit 1; fi
	@head -1 $(ECO_CASES)/held_special.log
	@if $(ECO_DIFFERS) --netlist $(ECO_BASE)/6_final.v --reference $(ECO_BASE)/synth/synth.v \
		--out $(ECO_CASES)/differs_none.txt > $(ECO_CASES)/differs_none.log 2>&1; then \
		echo "differs_none: the release netlist differs from its synthesis, should not"; exit 1; fi
	@grep -q "verdict: no difference found" $(ECO_CASES)/differs_none.txt || \
		{ tail -5 $(ECO_CASES)/differs_none.log; echo "differs_none: failed for another reason"; exit 1; }
	@echo "differs_none: the proof of a difference fails on the unchanged release netlist"
	@$(ECO_PATCH_CHECK) --check $(ECO_OUT)/patch.json > $(ECO_CASES)/own_patch.log 2>&1 || \
		{ tail -5 $(ECO_CASES)/own_patch.log; echo "own_patch: the stage's own patch fails its proof"; exit 1; }
	@if $(ECO_PATCH_CHECK) --check tests/cases/eco/wrong_patch/patch.json > $(ECO_CASES)/wrong_patch.log 2>&1; then \
		echo "wrong_patch: proved, should fail"; exit 1; fi
	@grep -q "compare points apart from the new netlist" $(ECO_CASES)/wrong_patch.log || \
		{ tail -5 $(ECO_CASES)/wrong_patch.log; echo "wrong_patch: failed for another reason"; exit 1; }
	@echo "wrong_patch: the patch proof fails on a patch with one gate of the wrong type; the stage's own patch passes it"
	@echo "eco-cases: 4 of 4 bad cases failed as they should"

endif

# the three rehearsals on the routed release, each made, proved and signed off in its own folders, and
# the stage's bad cases: make eco-rehearsals [ECO_BASE=build/partitioner]; a rehearsal that fails does not
# stop the others, and the target fails at the end
ECO_REHEARSALS = one_gate flop control

.PHONY: eco-rehearsals
eco-rehearsals:
	@failed=""; for name in $(ECO_REHEARSALS); do \
		$(MAKE) --no-print-directory metal-eco eco-differs eco-proof-jobs eco-signoff \
			ECO_CHANGE=tests/cases/eco/$$name $(if $(filter command line,$(origin ECO_BASE)),ECO_BASE=$(ECO_BASE)) \
			|| failed="$$failed $$name"; \
	done; \
	$(MAKE) --no-print-directory eco-cases ECO_CHANGE=tests/cases/eco/one_gate \
		$(if $(filter command line,$(origin ECO_BASE)),ECO_BASE=$(ECO_BASE)) || failed="$$failed cases"; \
	if [ -n "$$failed" ]; then echo "eco-rehearsals: failed:$$failed"; exit 1; fi
