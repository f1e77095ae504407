# REVISION 3 OF BISE
# An all-layer stepping of the base part: the released sources with metal revision 2's patches and then
# revision 3's own patches applied, in a copy in the build folder, laid out anew by the base's flow and
# settings on the base's outline and pins. The top module stays bise. rtl/ and tb/ stay as released.
R3_DIR ?= $(BUILD)/rev3
R3_SRC := $(R3_DIR)/src
R3_PATCHES := $(sort $(wildcard parts/rev3/*.patch))
R3_CONFIGS := $(TOP)_rev3 $(TOP)_rev3_1ghz

.PHONY: rev3-sources

rev3-sources: $(R3_SRC)/files.f

$(R3_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_LIST) $(RTL_SOURCES) $(TB_SOURCES) $(REV2_PATCHES) $(R3_PATCHES),)

# A patch that does not apply exactly, without fuzz, stops the build.
$(R3_SRC)/files.f: $(R3_SRC)/inputs.sha256
	rm -rf $(R3_SRC)/rtl $(R3_SRC)/tb $@
	cp -r rtl tb $(R3_SRC)/
	for patch in $(REV2_PATCHES) $(R3_PATCHES); do \
	    patch --fuzz=0 --no-backup-if-mismatch -p1 -s -d $(R3_SRC) < $$patch || { rm -rf $(R3_SRC)/rtl; exit 1; }; \
	done
	sed 's|^rtl/|$(R3_SRC)/rtl/|' $(RTL_LIST) > $@

# SYNTHESIS
# The same script and settings as the base part, on revision 3's sources.
R3_SYN_DIR := $(R3_DIR)/syn
R3_SYNTH_MAKE = $(MAKE) --no-print-directory SUBMAKE=rev3 RTL_LIST=$(R3_SRC)/files.f SYN_DIR=$(R3_SYN_DIR) \
    RTL_SOURCES="$$(find $(R3_SRC)/rtl -type f | sort | tr '\n' ' ')"

.PHONY: rev3-synth

rev3-synth: $(R3_SRC)/files.f
	$(R3_SYNTH_MAKE) synth

# LAYOUT
# The base's flow, settings and pin table, with revision 3's limits named for the floorplan check: make
# rev3-STAGE runs make STAGE on revision 3 (floorplan, place, global-route, eco and the rest).
R3_PNR_DIR := $(R3_DIR)/pnr
R3_MAKE = $(R3_SYNTH_MAKE) PNR_DIR=$(R3_PNR_DIR) PNR_PART=flow/rev3.tcl DFT_DIR=$(R3_DIR)/dft SIGNOFF_NAME=$(TOP)_rev3 \
    HANDOFF_DIR=$(BUILD)/handoff_rev3 VIEWS_DIR=views/rev3 XCHECK_PLUSARGS=+identifier=0B15E003 \
    IDLE_REFERENCE=flow/idle_power_release_2_3.txt IDLE_REFERENCE_COLUMNS="bise_rev3=bise bise_rev3_1ghz=bise_1ghz" \
    IDLE_TOTAL_MAX="bise_rev3=8.40 bise_rev3_1ghz=10.13" IDLE_NO_MACRO_EDGE=1 \
    IDLE_GRADES="bise_rev3:constraints/bise_func.sdc bise_rev3_1ghz:constraints/bise_1ghz_func.sdc" \
    GATING_GRADES="design_rev3.json design_rev3_1ghz.json" \
    GATING_REGISTER_FILES="u_bi.u_hold_queue.u_address u_bi.u_hold_queue.u_fields u_bi.u_tracker.u_address"

rev3-%: $(R3_SRC)/files.f
	$(R3_MAKE) $*

# CHECKS
# The base layout's checks on revision 3's layout, the static drop at its floorplan, the bench in four states
# at both grades, the macro clock gating, the idle power against release 2.3's and its absolute bounds, the
# hold cells against the base's bar, and the hand-off LEF against the base's.
R3_HOLD_BAR := 2750

.PHONY: rev3-build rev3-checks rev3-hold rev3-handoff rev3-views-update rev3-dropin

rev3-build: $(R3_SRC)/files.f
	$(R3_MAKE) synth gds route-picture
	$(R3_MAKE) handoff-views

rev3-hold: $(R3_SRC)/files.f
	$(R3_MAKE) $(R3_PNR_DIR)/reports/hold_cells.txt
	awk -v bar=$(R3_HOLD_BAR) '$$1 == "all" { found = 1; print "hold cells: " $$NF " (at most " bar ")"; \
	    if ($$NF + 0 > bar) bad = 1 } END { exit !(found && !bad) }' $(R3_PNR_DIR)/reports/hold_cells.txt \
	    || { echo "hold cells: FAIL"; exit 1; }

rev3-checks: rev3-build
	status=0; \
	$(R3_MAKE) eco clock-report shift-report check-floorplan route-markers spare-reach ir-floorplan || status=1; \
	$(R3_MAKE) dft-checks DFT_DB=$(R3_PNR_DIR)/8_eco.odb || status=1; \
	$(R3_MAKE) bench-4state BENCH4_GRADES="design_rev3.json design_rev3_1ghz.json" || status=1; \
	$(R3_MAKE) gating-rtl gating-netlist idle-power || status=1; \
	$(MAKE) --no-print-directory rev3-hold || status=1; \
	exit $$status

# DROP-IN
# Revision 3's hand-off LEF against the base's committed one: size, pin names, directions, layers and shapes.
rev3-dropin: $(R3_SRC)/files.f
	$(R3_MAKE) $(BUILD)/handoff_rev3/$(TOP).lef
	$(PYTHON) scripts/lef_dropin.py --base views/$(TOP).lef --revised $(BUILD)/handoff_rev3/$(TOP).lef \
	    --macro $(TOP) --report $(BUILD)/handoff_rev3/$(TOP)_dropin.txt

# HAND-OFF
rev3-handoff: rev3-build
	$(R3_MAKE) handoff
	$(MAKE) --no-print-directory rev3-dropin

rev3-views-update: rev3-build
	$(R3_MAKE) views-update

# CONTINUOUS INTEGRATION
# Revision 3's function checks, its macro clock gating on the RTL, its flow through placement with the
# floorplan, scan and spare checks, the static drop at its floorplan, the equivalence of its placed netlist
# with its RTL, and its early sign-off.
.PHONY: rev3-check
rev3-check: $(R3_SRC)/files.f
	signoff run signoff/$(TOP)_rev3.toml --only $(CI_CHECKS) --out $(CI_DIR)/function_rev3 -j $(THREADS)
	signoff run signoff/$(TOP)_rev3_1ghz.toml --only lock,design,bench --out $(CI_DIR)/function_rev3_1ghz -j $(THREADS)
	$(R3_MAKE) gating-rtl
	$(R3_MAKE) CI_DIR=$(R3_DIR)/ci place ir-floorplan check-equivalence check-early check-floorplan dft-checks check-spares
