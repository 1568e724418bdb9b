# spare cells of the routed layout against the block's plan, and the bad layouts that must fail
SPARE_PLAN = $(BLOCK_DIR)/spares.json

.PHONY: spares spares-cases

spares: $(RESULTS)/spares.check

$(RESULTS)/spares.check: $(RESULTS)/6_final.def checks/spares.py $(SPARE_PLAN)
	$(call logged,timeout 600 python3 checks/spares.py --def $< --lef $(LEF) --plan $(SPARE_PLAN),$@.log)
	@mv $@.log $@

# the cases are cut from the routed layout, or in CI from the placed one; extra layouts given in
# SPARE_BAD_LAYOUTS must fail on their groups
SPARE_LAYOUT = $(RESULTS)/6_final.def

spares-cases: $(SPARE_LAYOUT)
	env SPARE_PLAN=$(SPARE_PLAN) CASE_JOBS=2 sh tests/cases/spares/run.sh $(RESULTS)/cases/spares $(SPARE_LAYOUT) $(SPARE_BAD_LAYOUTS)
