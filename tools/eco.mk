# metal-only ECO on the spare cells, included after tools.mk
#
#   make metal-eco ECO_CHANGE=tests/cases/eco/NAME [ECO_BASE=build/partitioner] [ECO_OUT=build/eco/NAME]
#       synthesis of the changed RTL ($(ECO_OUT)/synth/synth.v) and the patch ($(ECO_OUT)/patch.json),
#       then the layout half, which writes $(ECO_OUT)/eco.v
#   make eco-proof-jobs ECO_CHANGE=...
#       $(ECO_OUT)/eco_named.v (eco.v with used spare flops under their registers' names) proved equal to
#       the changed RTL
#   (the proof that eco.v differs from the unchanged design, and the stage's layout half, are in
#   flow/eco.mk)

ECO_CHANGE ?=
ECO_NAME = $(notdir $(patsubst %/,%,$(ECO_CHANGE)))
ECO_BASE ?= $(RESULTS)
ECO_OUT ?= $(BUILD)/eco/$(ECO_NAME)
ECO_PLAN ?= $(BLOCK_DIR)/spares.json
ECO_FILE_LIST = $(ECO_OUT)/files.f
ECO_CHANGE_FILES = $(filter-out %.rst,$(wildcard $(ECO_CHANGE)/*))

# the release's own synthesis and proof, with the changed file list, folders and hints put in; each
# recipe checks that the substitution took
ECO_SYNTHESIS = $(subst SYNTH_OUT=$(RESULTS)/synth ,SYNTH_OUT=$(ECO_OUT)/synth ,$(subst \
	SYNTH_FILE_LIST=$(RTL_LIST) ,SYNTH_FILE_LIST=$(ECO_FILE_LIST) ,$(RUN_SYNTHESIS)))

# $(1) the netlist, $(2) the file list, $(3) the synthesis stages that guide the proof, $(4) the job's folder
ECO_EQUIVALENCE_ON = $(subst EQUIV_STAGES=$(RESULTS)/synth/stages ,EQUIV_STAGES=$(3) ,$(subst \
	EQUIV_FILE_LIST=$(RTL_LIST) ,EQUIV_FILE_LIST=$(2) ,$(call EQUIVALENCE_ON,$(1),$(4))))

ECO_PROOF = $(call ECO_EQUIVALENCE_ON,$(ECO_OUT)/eco_named.v,$(ECO_FILE_LIST),$(ECO_OUT)/synth/stages,$(ECO_OUT)/equivalence)

# the patch cone is mapped by synthesis onto the spare types, which are RVT, for speed with the base's
# arrival and required times at the cone's ends (--timing; the goal area built an eleven-level chain of
# AOI21 and OAI21 behind the late table write data of the control rehearsal, which met only by the
# estimate of synthesis)
ECO_MAP_LIBERTY = $(foreach lib,$(CELL_LIBERTY),$(if $(findstring _RVT_SS_,$(lib)),$(if $(findstring _SEQ_,$(lib)),,$(lib))))
ECO_PATCH = MAP_LIBERTY="$(strip $(ECO_MAP_LIBERTY))" MAP_GOAL=speed \
	python3 flow/lib/eco_patch.py --map-command "sh tools/map_patch.sh" --name $(ECO_NAME) --base $(ECO_BASE)/6_final.v \
	--new $(ECO_OUT)/synth/synth.v --plan $(ECO_PLAN) --macros "$(MACROS)" --out $(ECO_OUT)/patch.json \
	--timing $(ECO_OUT)/base_timing.tsv $(addprefix --liberty ,$(CELL_LIBERTY) $(MACRO_LIBERTY))

eco-check-change:
	@test -n "$(ECO_CHANGE)" && test -d "$(ECO_CHANGE)" || { echo "ECO_CHANGE names a change folder"; exit 1; }
	@test -n "$(ECO_CHANGE_FILES)" || { echo "$(ECO_CHANGE) holds no changed file"; exit 1; }

# rtl/files.f with each file of the change replaced by the change's copy; a file of the change that the
# list does not hold is an error
$(ECO_FILE_LIST): $(RTL_LIST) $(ECO_CHANGE_FILES) | eco-check-change
	@mkdir -p $(@D)
	@for file in $(notdir $(ECO_CHANGE_FILES)); do \
		awk -v name=$$file '{ for (i = 1; i <= NF; i++) { n = split($$i, part, "/"); if (part[n] == name) found = 1 } } \
			END { exit !found }' $(RTL_LIST) || { echo "$$file of $(ECO_CHANGE) is not in $(RTL_LIST)"; exit 1; }; \
	done
	awk -v change=$(realpath $(ECO_CHANGE)) '{ for (i = 1; i <= NF; i++) { n = split($$i, part, "/"); \
		if ($$i !~ /^[-+]/ && system("test -f " change "/" part[n]) == 0) $$i = change "/" part[n] } print }' \
		$(RTL_LIST) > $@.new
	@mv $@.new $@

$(ECO_OUT)/synth/synth.v: $(ECO_FILE_LIST) $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk tools/eco.mk \
		$(TECH)/dont_use_synthesis.txt
	$(if $(and $(findstring SYNTH_FILE_LIST=$(ECO_FILE_LIST) ,$(ECO_SYNTHESIS)),$(findstring \
		SYNTH_OUT=$(ECO_OUT)/synth ,$(ECO_SYNTHESIS))),,$(error RUN_SYNTHESIS no longer takes the ECO's list and folder))
	$(call logged,$(ECO_SYNTHESIS),$(ECO_OUT)/synth.log)

$(ECO_OUT)/patch.json: $(ECO_OUT)/synth/synth.v $(ECO_BASE)/6_final.v $(ECO_PLAN) flow/lib/eco_patch.py tools/map_patch.sh \
		$(ECO_OUT)/base_timing.tsv
	$(call logged,$(ECO_PATCH),$(ECO_OUT)/patch.log)
	@cat $(ECO_OUT)/patch.log

# the proof against the changed RTL must end equivalent (exit 0)
$(ECO_OUT)/equivalence/report.json: $(ECO_OUT)/eco_named.v $(ECO_OUT)/synth/synth.v $(EQUIVALENCE_FILES)
	$(if $(and $(findstring EQUIV_FILE_LIST=$(ECO_FILE_LIST) ,$(ECO_PROOF)),$(findstring \
		EQUIV_STAGES=$(ECO_OUT)/synth/stages ,$(ECO_PROOF))),,$(error EQUIVALENCE_ON no longer takes the ECO's list and stages))
	$(call logged,$(ECO_PROOF),$(ECO_OUT)/equivalence.log)

eco-proof-jobs: $(ECO_OUT)/equivalence/report.json

.PHONY: eco-check-change eco-proof-jobs
