# METAL REVISION 2 MUTANTS
# Hand-listed mutants of the lines that the revision's RTL patch changes, each in its own copy of the patched
# RTL. Counter mutants run the counter unit bench, and the others run bench runs of the patched bench in the
# four-state simulator. Every mutant must be caught, and the unchanged copy must pass every check.
ifndef COUNTERS_RUN
include tests/counters/counters.mk
endif

MUTANTS_DIR ?= $(BUILD)/metal_rev2_mutants
MUTANTS_DESIGN ?= design_metal_rev2.json

.PHONY: metal-rev2-mutants

metal-rev2-mutants: $(REV2_SRC)/files.f
	$(if $(value SIM_NETLIST_RUN),,@echo "FAIL: no simulator command (tools/sim.mk)"; exit 1)
	@test $(words $(COUNTERS_CELLS)) -eq 1 || { echo "FAIL: no single sequential cell model: $(COUNTERS_CELLS)"; exit 1; }
	$(PYTHON) tests/metal_rev2/mutants.py prepare --rtl $(REV2_SRC)/rtl --rtl-list $(RTL_LIST) --out $(MUTANTS_DIR)
	while read -r name check runs; do \
	    folder=$(MUTANTS_DIR)/$$name; \
	    echo "mutant $$name: $$check $$runs"; \
	    if [ "$$check" = counters ]; then \
	        ( $(call COUNTERS_RUN,$$folder/rtl,$$folder/counters) ) > /dev/null 2>&1 || true; \
	        continue; \
	    fi; \
	    test -d $$folder/bench || $(PYTHON) scripts/bench_4state.py prepare --design-json $(MUTANTS_DESIGN) \
	        --rtl-list $$folder/files.f --cell-models $(CELL_MODEL_DIR) --macro-models $(MACRO_MODELS) \
	        --out $$folder/bench > /dev/null || exit 1; \
	    for run in $$runs; do \
	        plusargs=$$(awk -v run=$$run '$$1 == run { $$1 = ""; print }' $$folder/bench/runs.txt); \
	        test -n "$$plusargs" || { echo "FAIL: no run $$run in $(MUTANTS_DESIGN)"; exit 1; }; \
	        $(call SIM_NETLIST_RUN,bise_tb,$$folder/bench/files.f,$$folder/$$run.log,$$plusargs) || true; \
	    done; \
	done < $(MUTANTS_DIR)/list.txt
	$(PYTHON) tests/metal_rev2/mutants.py report --out $(MUTANTS_DIR)
