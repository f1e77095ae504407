# METAL REVISION 2
# The revision's RTL and bench are the released sources with the patches of eco/metal_rev2 applied, in a copy
# in the build folder. rtl/ and tb/ stay as released, so the base database is still built from them.
REV2_DIR ?= $(BUILD)/metal_rev2
REV2_SRC := $(REV2_DIR)/src
REV2_SYN_DIR := $(REV2_DIR)/syn
REV2_PNR_DIR := $(REV2_DIR)/pnr
REV2_PATCHES := $(sort $(wildcard eco/metal_rev2/*.patch))
REV2_CONFIGS := $(TOP)_metal_rev2 $(TOP)_metal_rev2_1ghz
TB_SOURCES := $(sort $(shell find tb -type f 2>/dev/null))

.PHONY: metal-rev2-sources metal-rev2-synth metal-rev2

metal-rev2-sources: $(REV2_SRC)/files.f

$(REV2_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_LIST) $(RTL_SOURCES) $(TB_SOURCES) $(REV2_PATCHES),)

# A patch that does not apply exactly, without fuzz, stops the build.
$(REV2_SRC)/files.f: $(REV2_SRC)/inputs.sha256
	rm -rf $(REV2_SRC)/rtl $(REV2_SRC)/tb $@
	cp -r rtl tb $(REV2_SRC)/
	for patch in $(REV2_PATCHES); do \
	    patch --fuzz=0 --no-backup-if-mismatch -p1 -s -d $(REV2_SRC) < $$patch || { rm -rf $(REV2_SRC)/rtl; exit 1; }; \
	done
	sed 's|^rtl/|$(REV2_SRC)/rtl/|' $(RTL_LIST) > $@

# SYNTHESIS
# The patched RTL, synthesized by the same script and settings as the base, is what the revision's netlist is
# proved equal to.
metal-rev2-synth: $(REV2_SRC)/files.f
	$(MAKE) --no-print-directory synth RTL_LIST=$(REV2_SRC)/files.f SYN_DIR=$(REV2_SYN_DIR) \
	    RTL_SOURCES="$$(find $(REV2_SRC)/rtl -type f | sort | tr '\n' ' ')"

# ECO STAGE
# On the rebuilt base database: the patched logic mapped onto named spares and the tie pairs rewired, the
# changed nets routed in a scratch session with every other net held, and their wires spliced into the
# patched DEF. The database of the revision is read back from that DEF.
BASE_PNR_DIR := $(BUILD)/pnr
REV2_RUN = PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(REV2_PNR_DIR) PNR_THREADS=$(PNR_THREADS) PNR_HOOKS=$(PNR_HOOKS) \
    PNR_NETLIST=$(SYN_NETLIST) PNR_SDC=$(PNR_SDC)
REV2_STAGE := flow/metal_rev2.tcl flow/metal_route.tcl flow/metal_final.tcl flow/splice_def.py

$(REV2_PNR_DIR)/metal.sha256: $(BASE_PNR_DIR)/8_eco.odb FORCE
	$(call content_stamp,$(BASE_PNR_DIR)/8_eco.def $(PNR_COMMON) $(REV2_STAGE),$(shell $(PNR_EXE) -version))

$(REV2_PNR_DIR)/9_metal.odb: $(REV2_PNR_DIR)/metal.sha256
	rm -f $@ $(REV2_PNR_DIR)/9_metal.def
	mkdir -p $(REV2_PNR_DIR)/reports
	$(REV2_RUN) METAL_BASE_DB=$(BASE_PNR_DIR)/8_eco.odb $(PNR_EXE) -no_init -exit flow/metal_rev2.tcl \
	    > $(REV2_PNR_DIR)/metal.log 2>&1 || { tail -20 $(REV2_PNR_DIR)/metal.log; exit 1; }
	$(REV2_RUN) METAL_PATCHED_DEF=$(REV2_PNR_DIR)/9_metal_patched.def METAL_NETS=$(REV2_PNR_DIR)/reports/metal_rev2_nets.txt \
	    $(PNR_EXE) -no_init -exit flow/metal_route.tcl > $(REV2_PNR_DIR)/metal_route.log 2>&1 \
	    || { tail -20 $(REV2_PNR_DIR)/metal_route.log; exit 1; }
	$(PYTHON) flow/splice_def.py --patched $(REV2_PNR_DIR)/9_metal_patched.def \
	    --routed $(REV2_PNR_DIR)/9_metal_routed_scratch.def --nets $(REV2_PNR_DIR)/reports/metal_rev2_nets.txt \
	    --out $(REV2_PNR_DIR)/9_metal.def
	$(REV2_RUN) $(PNR_EXE) -no_init -exit flow/metal_final.tcl > $(REV2_PNR_DIR)/metal_final.log 2>&1 \
	    || { rm -f $@; tail -20 $(REV2_PNR_DIR)/metal_final.log; exit 1; }
	grep "^metal revision 2:" $(REV2_PNR_DIR)/metal.log
	cat $(REV2_PNR_DIR)/reports/metal_rev2_spares.csv

# REPORTS AND CHECKS
# The base layout's report and check targets, run on the revision's database. The placement, the chains and
# the stages before the ECO are the base layout's.
REV2_MAKE = $(MAKE) --no-print-directory SUBMAKE=metal_rev2 PNR_DIR=$(REV2_PNR_DIR) FINAL_DB=$(REV2_PNR_DIR)/9_metal.odb \
    ROUTE_MARKER_REPORTS=$(REV2_PNR_DIR)/reports/metal_route_drc.rpt DFT_DIR=$(REV2_DIR)/dft \
    DFT_CHAIN_REPORT=$(BASE_PNR_DIR)/reports/scan_chains.txt HOLD_STAGE_DIR=$(BASE_PNR_DIR) \
    RTL_LIST=$(REV2_SRC)/files.f XCHECK_PLUSARGS=+identifier=0B15E002
REV2_HANDOFF = $(MAKE) --no-print-directory SUBMAKE=metal_rev2 HANDOFF_DIR=$(BUILD)/handoff_metal_rev2 \
    HANDOFF_DB=$(REV2_PNR_DIR)/9_metal.odb HANDOFF_GDS=$(REV2_PNR_DIR)/$(TOP).gds VIEWS_DIR=views/metal_rev2

.PHONY: metal-rev2-build metal-rev2-checks metal-rev2-handoff metal-rev2-views-update metal-rev2-hold

metal-rev2: $(REV2_PNR_DIR)/9_metal.odb
	$(REV2_MAKE) eco-report
	cat $(REV2_PNR_DIR)/reports/eco_summary.txt

metal-rev2-build: metal-rev2-synth $(REV2_PNR_DIR)/9_metal.odb
	$(REV2_MAKE) gds route-picture
	$(REV2_HANDOFF) $(addprefix $(BUILD)/handoff_metal_rev2/,$(notdir $(HANDOFF_VIEWS)))

metal-rev2-handoff: metal-rev2-build $(BUILD)/handoff_metal_rev2/$(TOP)_masks.txt
	$(REV2_HANDOFF) handoff

# CHANGED MASKS
# A per-layer XOR of the two revisions' GDS files. It fails on any change below M1, and on M1 away from the
# enclosure of an added or removed V1 via. The GDS writer numbers the DEF reader's blockage and region layers
# itself, so they are named here.
MASK_PYTHON ?= $(PYTHON_EXE)

$(BUILD)/handoff_metal_rev2/$(TOP)_masks.txt: $(BASE_PNR_DIR)/$(TOP).gds $(REV2_PNR_DIR)/$(TOP).gds scripts/mask_diff.py
	@test -n "$(MASK_PYTHON)" || { echo "FAIL: no Python with the klayout module (PYTHON_EXE)"; exit 1; }
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) $(MASK_PYTHON) scripts/mask_diff.py --base $(BASE_PNR_DIR)/$(TOP).gds \
	    --revised $(REV2_PNR_DIR)/$(TOP).gds --top $(TOP) --report $@.new --def-layer PLACEMENT_BLK=31/0 \
	    --def-layer REGIONS=32/0 --allow-empty 'fake.*' --threads 4 || { mv -f $@.new $@.failed; exit 1; }
	mv -f $@.new $@
	tail -20 $@

metal-rev2-views-update: metal-rev2-build
	$(REV2_HANDOFF) views-update

# Cells added for hold, equal to the base layout's since the ECO adds no cell.
metal-rev2-hold: $(REV2_PNR_DIR)/9_metal.odb
	$(MAKE) --no-print-directory $(BASE_PNR_DIR)/reports/hold_cells.txt
	$(REV2_MAKE) $(REV2_PNR_DIR)/reports/hold_cells.txt
	grep -v "^#" $(BASE_PNR_DIR)/reports/hold_cells.txt | sort > $(REV2_PNR_DIR)/reports/hold_cells_base.txt
	grep -v "^#" $(REV2_PNR_DIR)/reports/hold_cells.txt | sort > $(REV2_PNR_DIR)/reports/hold_cells_rev2.txt
	@if cmp -s $(REV2_PNR_DIR)/reports/hold_cells_base.txt $(REV2_PNR_DIR)/reports/hold_cells_rev2.txt; \
	then echo "hold cells: PASS, the same as the base layout's"; \
	else diff $(REV2_PNR_DIR)/reports/hold_cells_base.txt $(REV2_PNR_DIR)/reports/hold_cells_rev2.txt; \
	    echo "hold cells: FAIL"; exit 1; fi

metal-rev2-checks: metal-rev2-build
	status=0; \
	$(REV2_MAKE) eco-report clock-report shift-report route-markers spare-reach || status=1; \
	$(REV2_MAKE) dft-checks DFT_DB=$(REV2_PNR_DIR)/9_metal.odb || status=1; \
	$(REV2_MAKE) bench-4state BENCH4_GRADES="design_metal_rev2.json design_metal_rev2_1ghz.json" || status=1; \
	$(MAKE) --no-print-directory metal-rev2-hold || status=1; \
	$(MAKE) --no-print-directory counters-bench metal-rev2-mutants || status=1; \
	exit $$status

