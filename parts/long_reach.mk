# DERIVATIVE BISE_LONG_REACH
# The derivative's RTL and bench are the released sources with metal revision 2's patches and then the
# derivative's own patches applied, in a copy in the build folder. rtl/ and tb/ stay as released.
LR_TOP := bise_long_reach
LR_DIR ?= $(BUILD)/long_reach
LR_SRC := $(LR_DIR)/src
LR_PATCHES := $(sort $(wildcard parts/long_reach/*.patch))
LR_CONFIGS := $(LR_TOP) $(LR_TOP)_1ghz

.PHONY: long-reach-sources

long-reach-sources: $(LR_SRC)/files.f

$(LR_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_LIST) $(RTL_SOURCES) $(TB_SOURCES) $(REV2_PATCHES) $(LR_PATCHES),)

# A patch that does not apply exactly, without fuzz, stops the build.
$(LR_SRC)/files.f: $(LR_SRC)/inputs.sha256
	rm -rf $(LR_SRC)/rtl $(LR_SRC)/tb $@
	cp -r rtl tb $(LR_SRC)/
	for patch in $(REV2_PATCHES) $(LR_PATCHES); do \
	    patch --fuzz=0 --no-backup-if-mismatch -p1 -s -d $(LR_SRC) < $$patch || { rm -rf $(LR_SRC)/rtl; exit 1; }; \
	done
	sed 's|^rtl/|$(LR_SRC)/rtl/|' $(RTL_LIST) > $@

# SYNTHESIS
# The same script and settings as the base part, on the derivative's sources and top.
LR_SYN_DIR := $(LR_DIR)/syn
LR_SYN_NETLIST := $(LR_SYN_DIR)/$(LR_TOP).v
LR_SYNTH_MAKE = $(MAKE) --no-print-directory SUBMAKE=long_reach TOP=$(LR_TOP) RTL_LIST=$(LR_SRC)/files.f SYN_DIR=$(LR_SYN_DIR) \
    RTL_SOURCES="$$(find $(LR_SRC)/rtl -type f | sort | tr '\n' ' ')"

.PHONY: long-reach-synth

long-reach-synth: $(LR_SRC)/files.f
	$(LR_SYNTH_MAKE) synth

# PIN TABLE
# The base's table with the notch-edge pins moved east with the notch; written once and committed.
LR_BASE_WIDTH := 190.35
LR_WIDTH := 207.63

.PHONY: long-reach-pins

long-reach-pins:
	$(PYTHON) flow/shift_pins.py --base flow/pins.csv --base-width $(LR_BASE_WIDTH) --width $(LR_WIDTH) \
	    --source "make long-reach-pins" --out flow/pins_long_reach.csv

# LAYOUT
# The base's flow and stage targets with the derivative's settings read over the base's: make long-reach-STAGE
# runs make STAGE on the derivative (floorplan, place, global-route, eco and the rest).
LR_PNR_DIR := $(LR_DIR)/pnr
LR_MAKE = $(LR_SYNTH_MAKE) PNR_DIR=$(LR_PNR_DIR) PNR_PART=flow/long_reach.tcl PNR_PINS=flow/pins_long_reach.csv \
    DFT_DIR=$(LR_DIR)/dft HANDOFF_DIR=$(BUILD)/handoff_long_reach VIEWS_DIR=views/long_reach SDC_PART=bise \
    XCHECK_PLUSARGS=+identifier=0B15E481 CLOCK_REFERENCE_PREFIX=flow/macro_clocks_release_3_0_ \
    IDLE_REFERENCE=flow/idle_power_release_3_0.txt

long-reach-%: $(LR_SRC)/files.f
	$(LR_MAKE) $*

# CHECKS
# The base layout's checks on the derivative's layout, the static drop at its floorplan, the bench in four
# states at both grades, the macro clock gating, the idle power against release 3.0's, and the hold cells
# against the base's bar of 2,750 scaled by the registers of the first synthesis (15,302 against 13,328).
LR_HOLD_BAR := 3157

.PHONY: long-reach-build long-reach-checks long-reach-hold long-reach-handoff long-reach-views-update

long-reach-build: $(LR_SRC)/files.f
	$(LR_MAKE) synth gds route-picture
	$(LR_MAKE) handoff-views

long-reach-hold: $(LR_SRC)/files.f
	$(LR_MAKE) $(LR_PNR_DIR)/reports/hold_cells.txt
	awk -v bar=$(LR_HOLD_BAR) '$$1 == "all" { found = 1; print "hold cells: " $$NF " (at most " bar ")"; \
	    if ($$NF + 0 > bar) bad = 1 } END { exit !(found && !bad) }' $(LR_PNR_DIR)/reports/hold_cells.txt \
	    || { echo "hold cells: FAIL"; exit 1; }

long-reach-checks: long-reach-build
	status=0; \
	$(LR_MAKE) eco clock-report shift-report check-floorplan route-markers spare-reach ir-floorplan || status=1; \
	$(LR_MAKE) dft-checks DFT_DB=$(LR_PNR_DIR)/8_eco.odb || status=1; \
	$(LR_MAKE) bench-4state BENCH4_GRADES="design_long_reach.json design_long_reach_1ghz.json" || status=1; \
	$(LR_MAKE) gating-rtl gating-netlist idle-power || status=1; \
	$(MAKE) --no-print-directory long-reach-hold || status=1; \
	exit $$status

# HAND-OFF
long-reach-handoff: long-reach-build
	$(LR_MAKE) handoff

long-reach-views-update: long-reach-build
	$(LR_MAKE) views-update

# CONTINUOUS INTEGRATION
# The derivative's function checks, its macro clock gating on the RTL, its flow through placement with the
# floorplan, scan and spare checks, the static drop at its floorplan, the equivalence of its placed netlist
# with its RTL, and its early sign-off.
.PHONY: long-reach-check
long-reach-check: $(LR_SRC)/files.f
	signoff run signoff/$(LR_TOP).toml --only $(CI_CHECKS) --out $(CI_DIR)/function_long_reach -j $(THREADS)
	signoff run signoff/$(LR_TOP)_1ghz.toml --only lock,design,bench --out $(CI_DIR)/function_long_reach_1ghz -j $(THREADS)
	$(LR_MAKE) gating-rtl
	$(LR_MAKE) CI_DIR=$(LR_DIR)/ci place ir-floorplan check-equivalence check-early check-floorplan dft-checks check-spares
