# views of the routed block for chip integration, written from its database into $(VIEWS)
VIEWS = $(RESULTS)/views
VIEW_MODES = func shift
VIEW_CORNERS = ss tt ff
VIEW_SHIFT_CORNERS = ss ff

# The released grade's views keep their names and are written from its own constraints, not from the
# fast grade's that the layout is implemented against. The fast grade's views add fast to the name.
VIEW_SDC_func = constraints/func.sdc
VIEW_SDC_fast = constraints/func_fast.sdc
VIEW_SDC_shift = $(SDC_SHIFT)

# the files that each one reads, whose content change reruns its sessions
VIEW_SDC_FILES_func = $(VIEW_SDC_func) $(SDC_INCLUDED)
VIEW_SDC_FILES_fast = $(VIEW_SDC_fast) $(SDC_INCLUDED)
VIEW_SDC_FILES_shift = $(VIEW_SDC_shift)

VIEW_LIBERTY_ss = $(CELL_LIBERTY) $(MACRO_LIBERTY)
VIEW_LIBERTY_tt = $(subst _SS_,_TT_,$(CELL_LIBERTY)) $(MACRO_LIBERTY)
VIEW_LIBERTY_ff = $(CELL_LIBERTY_FAST) $(MACRO_LIBERTY)
VIEW_SCRIPTS = $(LAYOUT_SCRIPTS) flow/lib/views.tcl $(wildcard flow/lib/views/*.tcl)
VIEW_LAYOUT = $(addprefix $(VIEWS)/$(TOP),.lef .pins .v .physical.v)
VIEW_FILES = $(VIEW_LAYOUT) $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).spef \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP).$(mode).sdc) $(VIEWS)/$(TOP)_fast.func.sdc \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_fast_$(corner).lib) \
	$(foreach corner,$(VIEW_SHIFT_CORNERS),$(VIEWS)/$(TOP)_shift_$(corner).lib $(VIEWS)/$(TOP)_shift_$(corner).sdc)
# half the threads, as the checks take, so that two sessions may run side by side
VIEW_THREADS = $(shell expr $(THREADS) / 2)
RUN_VIEWS = env FLOW_THREADS=$(VIEW_THREADS) $(RUN_LAYOUT) flow/lib/views.tcl

.PHONY: views views-check views-cases
.PRECIOUS: $(STAMPS)/views.constraints.% $(STAMPS)/views.timing.% $(STAMPS)/views.fast.% $(STAMPS)/views.shift.%

views: $(VIEW_FILES)

# the stream and the extraction as the flow wrote them, hard linked where the file system allows
$(VIEWS)/$(TOP).gds: $(RESULTS)/6_final.gds
	@mkdir -p $(@D)
	ln -fL $< $@ 2>/dev/null || cp -fL $< $@

$(VIEWS)/$(TOP).spef: $(RESULTS)/6_final.def
	@mkdir -p $(@D)
	ln -fL $(RESULTS)/6_final.spef $@ 2>/dev/null || cp -fL $(RESULTS)/6_final.spef $@

# abstract, pin order and netlists
$(STAMPS)/views.layout: FORCE $(RESULTS)/6_final.def
	$(call stamp,$(RESULTS)/6_final.odb $(VIEW_SCRIPTS) $(TECH)/cells_physical.txt $(LEF) $(FLOW_LIBERTY),$(THREADS))

$(VIEW_LAYOUT) &: $(STAMPS)/views.layout
	$(call logged,env VIEWS_OUT=$(VIEWS) VIEWS_SESSION=layout $(RUN_VIEWS),$(VIEWS)/layout.log)

# each mode's constraints as the block is timed, and the fast grade's functional constraints
$(STAMPS)/views.constraints.%: FORCE $(RESULTS)/6_final.def
	$(call stamp,$(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(VIEW_SDC_FILES_$*) $(VIEW_SCRIPTS) $(LEF) \
		$(FLOW_LIBERTY) $(FLOW_LIBERTY_FAST),$* $(THREADS))

$(VIEWS)/$(TOP).%.sdc: $(STAMPS)/views.constraints.%
	$(call logged,env VIEWS_OUT=$(VIEWS) VIEWS_SESSION=constraints VIEWS_MODE=$* FLOW_SDC=$(VIEW_SDC_$*) \
		$(RUN_VIEWS),$(VIEWS)/constraints_$*.log)

$(VIEWS)/$(TOP)_fast.func.sdc: $(STAMPS)/views.constraints.fast
	$(call logged,env VIEWS_OUT=$(VIEWS) VIEWS_SESSION=constraints VIEWS_MODE=func VIEWS_GRADE=fast \
		FLOW_SDC=$(VIEW_SDC_fast) $(RUN_VIEWS),$(VIEWS)/constraints_fast.log)

# timing models in functional mode, one grade and corner a session, since with several corners loaded
# the fast model takes the slow corner's clock-to-output
$(STAMPS)/views.timing.%: FORCE $(RESULTS)/6_final.def
	$(call stamp,$(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(VIEW_SDC_FILES_func) $(VIEW_SCRIPTS) $(LEF) \
		$(VIEW_LIBERTY_$*),$* $(THREADS))

$(VIEWS)/$(TOP)_%.lib: $(STAMPS)/views.timing.%
	$(call logged,env VIEWS_OUT=$(VIEWS) VIEWS_SESSION=timing VIEWS_MODE=func VIEWS_CORNER=$* FLOW_SDC=$(VIEW_SDC_func) \
		FLOW_LIBERTY="$(VIEW_LIBERTY_$*)" $(RUN_VIEWS),$(VIEWS)/timing_$*.log)

# make takes the rule of the shortest stem, so the fast grade's models come from this one
$(STAMPS)/views.fast.%: FORCE $(RESULTS)/6_final.def
	$(call stamp,$(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(VIEW_SDC_FILES_fast) $(VIEW_SCRIPTS) $(LEF) \
		$(VIEW_LIBERTY_$*),fast $* $(THREADS))

$(VIEWS)/$(TOP)_fast_%.lib: $(STAMPS)/views.fast.%
	$(call logged,env VIEWS_OUT=$(VIEWS) VIEWS_SESSION=timing VIEWS_MODE=func VIEWS_GRADE=fast VIEWS_CORNER=$* \
		FLOW_SDC=$(VIEW_SDC_fast) FLOW_LIBERTY="$(VIEW_LIBERTY_$*)" $(RUN_VIEWS),$(VIEWS)/timing_fast_$*.log)

# timing models in shift mode for the top's scan shift, at the corners of its setup and hold, each with
# the copy of the constraints that it was written from
$(STAMPS)/views.shift.%: FORCE $(RESULTS)/6_final.def
	$(call stamp,$(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(SDC_SHIFT) $(VIEW_SCRIPTS) $(LEF) \
		$(VIEW_LIBERTY_$*),$* $(THREADS))

$(VIEWS)/$(TOP)_shift_%.lib: $(STAMPS)/views.shift.%
	$(call logged,env VIEWS_OUT=$(VIEWS) VIEWS_SESSION=timing VIEWS_MODE=shift VIEWS_CORNER=$* FLOW_SDC=$(SDC_SHIFT) \
		FLOW_LIBERTY="$(VIEW_LIBERTY_$*)" $(RUN_VIEWS),$(VIEWS)/timing_shift_$*.log)

# written by the model's session after the model. As a second target of the rule above, make reran
# the session on every call.
$(VIEWS)/$(TOP)_shift_%.sdc: $(VIEWS)/$(TOP)_shift_%.lib ;

# the views read back and compared with the routed design, and the bad views that must fail that check
VIEW_CHECK = python3 checks/views/check_views.py --views $(VIEWS) --top $(TOP) --def $(RESULTS)/6_final.def \
	--tech-lef $(firstword $(LEF)) --interface doc/interface.rst --pin-plan doc/layout.rst \
	--physical-cells $(TECH)/cells_physical.txt --rules $(PLATFORM)/rcx_patterns.rules --modes $(VIEW_MODES) \
	--grade $(TOP) $(VIEW_SDC_func) --grade $(TOP)_fast $(VIEW_SDC_fast) \
	--openroad "timeout $(LAYOUT_TIMEOUT) openroad -exit -no_init -threads 1" --jobs $(shell expr $(THREADS) / 2) \
	$(foreach corner,$(VIEW_SHIFT_CORNERS),--liberty $(corner) $(VIEW_LIBERTY_$(corner)))

views-check: views
	@$(VIEW_CHECK) --work $(VIEWS)/check > $(VIEWS)/check.log 2>&1; status=$$?; cat $(VIEWS)/check.log; exit $$status

views-cases: views
	env VIEW_CHECK='$(VIEW_CHECK)' sh tests/cases/views/run.sh $(VIEWS)/cases $(VIEWS) $(TOP) $(RESULTS)/6_final.def
