# HAND-OFF VIEWS
# Built from the final routed database. The LEF and the Liberty models of a release are copied to views/ by
# views-update and committed there, and sign-off compares them with the ones built here.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_DB ?= $(PNR_DIR)/8_eco.odb
HANDOFF_DEF ?= $(HANDOFF_DB:.odb=.def)
HANDOFF_GDS ?= $(PNR_DIR)/$(TOP).gds
VIEWS_DIR ?= views
# A derivative part takes the mode constraints of the part named here.
SDC_PART ?= $(TOP)
MODEL_CORNERS := SS FF
SPEF_CORNERS := SS TT FF
MODES := func 1ghz_func shift
PYTHON ?= python3

HANDOFF_INPUTS := $(HANDOFF_DB) flow/handoff.tcl flow/settings.tcl
HANDOFF_SDC_INPUTS := $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
HANDOFF_LIBS := $(foreach corner,$(MODEL_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_LIBS) \
    $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_physical.v \
    $(foreach corner,$(SPEF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef) \
    $(foreach mode,$(MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc) $(HANDOFF_DIR)/$(TOP)_spares.csv

.PHONY: handoff handoff-views check-views views-update

handoff-views: $(HANDOFF_VIEWS)

# A part's own sub-make builds and checks its views; make handoff at the top takes every current part.
ifneq ($(SUBMAKE),)
handoff: $(HANDOFF_VIEWS)
	$(MAKE) check-views
	@ls -l $(HANDOFF_VIEWS)
endif

# Runs one step ($1) of flow/handoff.tcl with the variables $2 into its log ($3), and removes the step's
# outputs ($4) when it fails.
define handoff_step
@mkdir -p $(HANDOFF_DIR)
PLATFORM_DIR=$(PLATFORM_DIR) PNR_THREADS=$(PNR_THREADS) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) \
    HANDOFF_STEP=$(1) $(2) $(PNR_EXE) -no_init -exit flow/handoff.tcl > $(3) 2>&1 \
    || { rm -f $(4); tail -20 $(3); exit 1; }
endef

# GDS
# The filled and merged layout that sign-off reads.
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT AND NETLISTS
HANDOFF_ABSTRACT := $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_physical.v

$(HANDOFF_ABSTRACT) &: $(HANDOFF_INPUTS)
	$(call handoff_step,abstract,,$(HANDOFF_DIR)/abstract.log,$(HANDOFF_ABSTRACT))
	grep -E "^(abstract|netlist):" $(HANDOFF_DIR)/abstract.log

# TIMING MODELS
# One session a corner, in the func mode. The constraints of each model are written beside it.
$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/model_%.sdc: $(HANDOFF_INPUTS) $(HANDOFF_SDC_INPUTS)
	$(call handoff_step,model,HANDOFF_CORNER=$* HANDOFF_SDC=constraints/$(SDC_PART)_func.sdc,$(HANDOFF_DIR)/model_$*.log,\
	    $(HANDOFF_DIR)/$(TOP)_$*.lib $(HANDOFF_DIR)/model_$*.sdc)

# SPARE MAP
$(HANDOFF_DIR)/$(TOP)_spares.csv: $(HANDOFF_INPUTS)
	$(call handoff_step,spares,,$(HANDOFF_DIR)/spares.log,$@)
	grep "^spares:" $(HANDOFF_DIR)/spares.log

# The spare groups and the metal revision tie cells over the routed outline.
.PHONY: spare-picture
spare-picture: $(PNR_DIR)/bise_spares.svg

$(PNR_DIR)/bise_spares.svg: $(HANDOFF_DIR)/$(TOP)_spares.csv scripts/spare_map.py scripts/spare_reach.py
	$(PYTHON) scripts/spare_map.py --def $(HANDOFF_DEF) --lef $(SPARE_LEFS) --spares $< --reach $(SPARE_REACH) --out $@

# PARASITICS
# One session a sign-off corner, extracted for timing.
$(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_INPUTS)
	$(call handoff_step,parasitics,HANDOFF_CORNER=$*,$(HANDOFF_DIR)/parasitics_$*.log,$@)

# STANDALONE CONSTRAINTS
# Each mode's SDC resolved at SS, where the port budgets are set: the functional mode of each speed grade, and
# the shift mode that both grades share.
$(foreach mode,$(MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc): $(HANDOFF_DIR)/$(TOP)_%.sdc: $(HANDOFF_INPUTS) $(HANDOFF_SDC_INPUTS)
	$(call handoff_step,constraints,HANDOFF_CORNER=SS HANDOFF_MODE=$* HANDOFF_SDC=constraints/$(SDC_PART)_$*.sdc,\
	    $(HANDOFF_DIR)/constraints_$*.log,$@)

# CHECK OF THE VIEWS
# The models' arcs against the routed block's own timing at each model corner, the LEF pins against the
# routed DEF, and the standalone constraints. The views are not prerequisites, so that the check never starts
# a layout stage.
CHECK_VIEWS_DIR = $(HANDOFF_DIR)/check

check-views:
	@for view in $(HANDOFF_VIEWS) $(HANDOFF_DEF) $(foreach corner,$(MODEL_CORNERS),$(HANDOFF_DIR)/model_$(corner).sdc); do \
	    test -f $$view || { echo "FAIL: no $$view (make handoff)"; exit 1; }; done
	@mkdir -p $(CHECK_VIEWS_DIR)
	for corner in $(MODEL_CORNERS); do \
	    PLATFORM_DIR=$(PLATFORM_DIR) PNR_THREADS=$(PNR_THREADS) CHECK_CORNER=$$corner CHECK_DB=$(HANDOFF_DB) \
	    CHECK_SPEF=$(HANDOFF_DIR)/$(TOP)_$$corner.spef CHECK_SDC=$(HANDOFF_DIR)/model_$$corner.sdc \
	    CHECK_TIMING=$(CHECK_VIEWS_DIR)/block_$$corner.tsv $(PNR_EXE) -no_init -exit scripts/check_views.tcl \
	    > $(CHECK_VIEWS_DIR)/block_$$corner.log 2>&1 || { tail -5 $(CHECK_VIEWS_DIR)/block_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/check_views.py --liberty $(HANDOFF_LIBS) \
	    --block-timing $(foreach corner,$(MODEL_CORNERS),$(CHECK_VIEWS_DIR)/block_$(corner).tsv) \
	    --lef $(HANDOFF_DIR)/$(TOP).lef --def $(HANDOFF_DEF) \
	    --sdc $(foreach mode,$(MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc) --report $(HANDOFF_DIR)/check_views.txt

# RELEASE COPIES
# Only views that pass the check are copied.
views-update: $(HANDOFF_VIEWS)
	$(MAKE) check-views
	@mkdir -p $(VIEWS_DIR)
	cp $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_LIBS) $(HANDOFF_DIR)/$(TOP)_spares.csv $(VIEWS_DIR)/
