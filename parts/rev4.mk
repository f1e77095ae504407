# REVISION 4 OF BISE
# An all-layer stepping of revision 3: the released sources with metal revision 2's patches, revision 3's and
# then revision 4's own patches applied, in a copy in the build folder, laid out anew by revision 3's flow and
# settings on the base's outline and pins. The top module stays bise. rtl/, tb/ and the released patches stay
# as released.
R4_DIR ?= $(BUILD)/rev4
R4_SRC := $(R4_DIR)/src
R4_PATCHES := $(R3_PATCHES) $(sort $(wildcard parts/rev4/*.patch))
R4_CONFIGS := $(TOP)_rev4 $(TOP)_rev4_1ghz

.PHONY: rev4-sources

rev4-sources: $(R4_SRC)/files.f

$(R4_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_LIST) $(RTL_SOURCES) $(TB_SOURCES) $(REV2_PATCHES) $(R4_PATCHES),)

# A patch that does not apply exactly, without fuzz, stops the build.
$(R4_SRC)/files.f: $(R4_SRC)/inputs.sha256
	rm -rf $(R4_SRC)/rtl $(R4_SRC)/tb $@
	cp -r rtl tb $(R4_SRC)/
	for patch in $(REV2_PATCHES) $(R4_PATCHES); do \
	    patch --fuzz=0 --no-backup-if-mismatch -p1 -s -d $(R4_SRC) < $$patch || { rm -rf $(R4_SRC)/rtl; exit 1; }; \
	done
	sed 's|^rtl/|$(R4_SRC)/rtl/|' $(RTL_LIST) > $@

# SYNTHESIS
# The same script and settings as the base part, on revision 4's sources.
R4_SYN_DIR := $(R4_DIR)/syn
R4_SYNTH_MAKE = $(MAKE) --no-print-directory SUBMAKE=rev4 RTL_LIST=$(R4_SRC)/files.f SYN_DIR=$(R4_SYN_DIR) \
    RTL_SOURCES="$$(find $(R4_SRC)/rtl -type f | sort | tr '\n' ' ')"

.PHONY: rev4-synth

rev4-synth: $(R4_SRC)/files.f
	$(R4_SYNTH_MAKE) synth

# LAYOUT
# The base's flow, settings and pin table with revision 3's layout settings read through flow/rev4.tcl, which
# adds revision 4's limits and shift-mode hold margin: make rev4-STAGE runs make STAGE on revision 4 (floorplan,
# place, global-route, eco and the rest).
R4_PNR_DIR := $(R4_DIR)/pnr
R4_MAKE = $(R4_SYNTH_MAKE) PNR_DIR=$(R4_PNR_DIR) PNR_PART=flow/rev4.tcl DFT_DIR=$(R4_DIR)/dft SIGNOFF_NAME=$(TOP)_rev4 \
    HANDOFF_DIR=$(BUILD)/handoff_rev4 VIEWS_DIR=views/rev4 XCHECK_PLUSARGS=+identifier=0B15E004 \
    IDLE_REFERENCE=flow/idle_power_release_2_3.txt IDLE_REFERENCE_COLUMNS="bise_rev4=bise bise_rev4_1ghz=bise_1ghz" \
    IDLE_TOTAL_MAX="bise_rev4=8.40 bise_rev4_1ghz=10.13" IDLE_NO_MACRO_EDGE=1 \
    IDLE_GRADES="bise_rev4:constraints/bise_func.sdc bise_rev4_1ghz:constraints/bise_1ghz_func.sdc" \
    GATING_GRADES="design_rev4.json design_rev4_1ghz.json" \
    GATING_REGISTER_FILES="u_bi.u_hold_queue.u_address u_bi.u_hold_queue.u_fields u_bi.u_tracker.u_address" \
    SCAN_EXTRA_UNSCANNED="u_clkrst.u_core_reset_sync.u_stage2 u_clkrst.gate_rst_n u_clkrst.mem_bypass u_clkrst.reg_bypass \
    u_clkrst.u_mem_root_sync.u_stage0 \
    u_clkrst.u_mem_root_sync.u_stage1 u_clkrst.u_reg_root_sync.u_stage0 u_clkrst.u_reg_root_sync.u_stage1" \
    FLOORPLAN_OPEN=starting_utilization

rev4-%: $(R4_SRC)/files.f
	$(R4_MAKE) $*

# CHECKS
# The base layout's checks on revision 4's layout, the static drop at its floorplan, the bench in four states
# at both grades, the macro clock gating, the idle power against release 2.3's and its absolute bounds, the
# hold cells against the base's bar, and the hand-off LEF against the base's.
R4_HOLD_BAR := 2750

.PHONY: rev4-build rev4-checks rev4-hold rev4-handoff rev4-views-update rev4-dropin

rev4-build: $(R4_SRC)/files.f
	$(R4_MAKE) synth gds route-picture
	$(R4_MAKE) handoff-views

rev4-hold: $(R4_SRC)/files.f
	$(R4_MAKE) $(R4_PNR_DIR)/reports/hold_cells.txt
	awk -v bar=$(R4_HOLD_BAR) '$$1 == "all" { found = 1; print "hold cells: " $$NF " (at most " bar ")"; \
	    if ($$NF + 0 > bar) bad = 1 } END { exit !(found && !bad) }' $(R4_PNR_DIR)/reports/hold_cells.txt \
	    || { echo "hold cells: FAIL"; exit 1; }

rev4-checks: rev4-build
	status=0; \
	$(R4_MAKE) eco clock-report shift-report check-floorplan route-markers spare-reach ir-floorplan || status=1; \
	$(R4_MAKE) dft-checks DFT_DB=$(R4_PNR_DIR)/8_eco.odb || status=1; \
	$(R4_MAKE) bench-4state BENCH4_GRADES="design_rev4.json design_rev4_1ghz.json" || status=1; \
	$(R4_MAKE) gating-rtl gating-netlist idle-power || status=1; \
	$(R4_MAKE) gate-enables || status=1; \
	$(MAKE) --no-print-directory rev4-hold || status=1; \
	exit $$status

# DROP-IN
# Revision 4's hand-off LEF against the base's committed one: size, pin names, directions, layers and shapes.
rev4-dropin: $(R4_SRC)/files.f
	$(R4_MAKE) $(BUILD)/handoff_rev4/$(TOP).lef
	$(PYTHON) scripts/lef_dropin.py --base views/$(TOP).lef --revised $(BUILD)/handoff_rev4/$(TOP).lef \
	    --macro $(TOP) --report $(BUILD)/handoff_rev4/$(TOP)_dropin.txt

# HAND-OFF
rev4-handoff: rev4-build
	$(R4_MAKE) handoff
	$(MAKE) --no-print-directory rev4-dropin

rev4-views-update: rev4-build
	$(R4_MAKE) views-update

# SIGN-OFF AND HAND-OFF
ifeq ($(SUBMAKE),)
SIGNOFF_CONFIGS += $(R4_CONFIGS)
SIGNOFF_MORE_CHECKS += rev4-checks
signoff: rev4-build
handoff: rev4-handoff
endif

# CONTINUOUS INTEGRATION
# Revision 4's function checks, its macro clock gating on the RTL, its flow through placement with the
# floorplan, scan and spare checks, the static drop at its floorplan, the equivalence of its placed netlist
# with its RTL, its early sign-off, and the divider gate enables of its synthesized netlist.
.PHONY: rev4-check
rev4-check: $(R4_SRC)/files.f
	signoff run signoff/$(TOP)_rev4.toml --only $(CI_CHECKS) --out $(CI_DIR)/function_rev4 -j $(THREADS)
	signoff run signoff/$(TOP)_rev4_1ghz.toml --only lock,design,bench --out $(CI_DIR)/function_rev4_1ghz -j $(THREADS)
	$(R4_MAKE) gating-rtl
	$(R4_MAKE) CI_DIR=$(R4_DIR)/ci place ir-floorplan check-equivalence check-early check-floorplan dft-checks check-spares
	$(R4_MAKE) gate-enables GATE_CHECK_NETLIST=$(R4_SYN_DIR)/$(TOP).v
