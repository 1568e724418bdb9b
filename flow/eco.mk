# metal-only change on the spare cells of a routed release: make eco ECO_CHANGE=tests/cases/eco/NAME
# [ECO_BASE=build/partitioner] [ECO_OUT=build/eco/NAME], then make eco-signoff with the same ECO_CHANGE.
# The targets exist only with ECO_CHANGE set, since without it eco is the repair round of the flow.
ECO_CHANGE ?=
ECO_NAME = $(notdir $(patsubst %/,%,$(ECO_CHANGE)))
ECO_BASE ?= $(RESULTS)
ECO_OUT ?= $(BUILD)/eco/$(ECO_NAME)
ECO_PLAN ?= $(BLOCK_DIR)/spares.json
ECO_START = $(ECO_OUT)/spare_eco.start

ECO_LAYOUT = env FLOW_RESULTS=$(ECO_OUT) ECO_BASE=$(ECO_BASE) ECO_PATCH=$(ECO_OUT)/patch.json ECO_START=$(ECO_START) \
	$(RUN_LAYOUT) flow/lib/spare_eco.tcl

ifneq ($(strip $(ECO_CHANGE)),)

.PHONY: eco eco-signoff eco-cases

eco: $(ECO_OUT)/eco.report $(ECO_OUT)/design.json

# assignment and rewiring, routing of the touched nets in a session of their own, the splice, then the
# saved stage with its extraction, the stream and the report
$(ECO_OUT)/eco.report: $(ECO_OUT)/patch.json $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.def $(ECO_BASE)/6_final.ranges \
		$(ECO_PLAN) flow/lib/spare_eco.tcl flow/lib/spare_eco.py flow/lib/gds.py $(LAYOUT_SCRIPTS) $(SDC_FUNC)
	@mkdir -p $(ECO_OUT)
	@date +%s.%N > $(ECO_START)
	$(call logged,env ECO_STEP=patch $(ECO_LAYOUT),$(ECO_OUT)/spare_patch.log)
	$(call logged,env ECO_STEP=route $(ECO_LAYOUT),$(ECO_OUT)/spare_route.log)
	$(call logged,python3 flow/lib/spare_eco.py splice --patched $(ECO_OUT)/patched.def --routed $(ECO_OUT)/scratch.def \
		--touched $(ECO_OUT)/touched.txt --out $(ECO_OUT)/spliced.def,$(ECO_OUT)/spare_splice.log)
	$(call logged,env ECO_STEP=finish $(ECO_LAYOUT),$(ECO_OUT)/spare_finish.log)
	$(call logged,python3 flow/lib/gds.py --def $(ECO_OUT)/eco.def --tech $(KLAYOUT_TECH) --lef $(LEF) \
		--gds $(CELL_GDS) --top $(TOP) --allow-empty '^fake(ram|regfile)' --out $(ECO_OUT)/eco.gds,$(ECO_OUT)/gds.log)
	$(call logged,python3 flow/lib/spare_eco.py report --figures $(ECO_OUT)/eco.figures.json --start $(ECO_START) \
		--base $(ECO_BASE)/6_final.def --eco $(ECO_OUT)/eco.def --out $@,$(ECO_OUT)/spare_report.log)
	@cat $(ECO_OUT)/spare_report.log

# the design file of the sign-off run, with the change's RTL in place of the release's
$(ECO_OUT)/design.json: design.json $(filter-out %.rst,$(wildcard $(ECO_CHANGE)/*)) flow/lib/spare_eco.py
	python3 flow/lib/spare_eco.py design --design design.json --change $(ECO_CHANGE) --out $@

# the spare flop that the patch used is the one clock-tree change that the frozen check lets pass
ECO_SPARE_FLOP = $(shell python3 -c 'import json, sys; print(" ".join(cell["instance"] for cell in \
	json.load(open(sys.argv[1]))["spares_used"]["cells"] if cell["type"].startswith("SDF")))' $(ECO_OUT)/eco.report 2>/dev/null)

eco-signoff: $(ECO_OUT)/eco.report $(ECO_OUT)/design.json
	signoff run signoff/eco_$(ECO_NAME).toml -D base=$(ECO_BASE) -D eco=$(ECO_OUT) \
		$(if $(ECO_SPARE_FLOP),-D spare_flop=$(ECO_SPARE_FLOP)) \
		--only frozen,equiv,rtl,timing,drc,lvs,routing --out $(BUILD)/signoff/eco_$(ECO_NAME)

# bad cases, each of which must fail: a patch that asks for more spares of one type near one place than
# the grid holds, and the comparison of the base with the scratch layout, whose held nets are special
ECO_CASES = $(BUILD)/eco/cases

eco-cases: $(ECO_OUT)/eco.report
	@mkdir -p $(ECO_CASES)/spares_exhausted
	@if env ECO_STEP=patch FLOW_RESULTS=$(ECO_CASES)/spares_exhausted ECO_BASE=$(ECO_BASE) \
		ECO_PATCH=tests/cases/eco/spares_exhausted/patch.json $(RUN_LAYOUT) flow/lib/spare_eco.tcl \
		> $(ECO_CASES)/spares_exhausted.log 2>&1; then echo "spares_exhausted: passed, should fail"; exit 1; fi
	@grep "no free spare XOR2xp5_ASAP7_75t_R within" $(ECO_CASES)/spares_exhausted.log || \
		{ tail -5 $(ECO_CASES)/spares_exhausted.log; echo "spares_exhausted: failed for another reason"; exit 1; }
	@if python3 flow/lib/spare_eco.py report --figures $(ECO_OUT)/eco.figures.json --start $(ECO_START) \
		--base $(ECO_BASE)/6_final.def --eco $(ECO_OUT)/scratch.def --out $(ECO_CASES)/held_special.report \
		> $(ECO_CASES)/held_special.log 2>&1; then echo "held_special: passed, should fail"; exit 1; fi
	@head -1 $(ECO_CASES)/held_special.log
	@echo "eco-cases: 2 of 2 bad cases failed as they should"

endif
