TOP := bise
BUILD ?= build
THREADS ?= 4
CT_DEPTH ?=

RTL_LIST := rtl/files.f
RTL_SOURCES := $(sort $(shell find rtl -type f \( -name '*.sv' -o -name '*.svh' -o -name '*.v' -o -name '*.vh' \) 2>/dev/null))

# A stamp that is rewritten only when the content of its inputs ($1) or the words ($2) change, so that a
# stage that depends on it is redone on new content and not on new dates.
define content_stamp
@mkdir -p $(@D)
@{ echo "$(2)"; sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: all synth equivalence model FORCE
all: synth

include tools/tools.mk
include $(wildcard flow/flow.mk)
include $(wildcard flow/handoff.mk)
include $(wildcard eco/metal_rev2.mk)
include $(wildcard parts/long_reach.mk)
include $(wildcard parts/rev3.mk)
include $(wildcard parts/rev4.mk)
include $(wildcard parts/long_reach_rev2.mk)

synth: $(SYN_NETLIST)

equivalence: $(EQ_DIR)/pass

model:
	$(MAKE) -C model
include $(wildcard scripts/checks.mk)
include $(wildcard scripts/gating.mk)
include $(wildcard scripts/idle.mk)
include tests/counters/counters.mk
include tests/metal_rev2/mutants.mk

# CONTINUOUS INTEGRATION
# Function checks of the sign-off command on the sources, the flow through placement, the equivalence of
# the placed netlist with the RTL, the early sign-off of the placed design, and the project's own floorplan,
# scan, spare and gate-enable checks, for each current part: revision 4 of bise and revision 2 of
# bise_long_reach. A third lane runs the counter unit bench and the mutants of metal revision 2's patch,
# which both parts carry, and revision 4's bench in four states. The lanes run side by side, each with
# CI_LANE_THREADS threads and a log of its own in CI_DIR; within a lane each step stops the lane when it fails.
CI_DIR ?= $(BUILD)/ci
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_LANES ?= rev4-check long-reach-rev2-check check-shared
CI_LANE_THREADS ?= 5

.PHONY: check check-shared check-equivalence check-early check-spares
check:
	rm -rf $(CI_DIR)/lanes
	mkdir -p $(CI_DIR)/lanes
	start=$$(date +%s); \
	for lane in $(CI_LANES); do \
	    { $(MAKE) --no-print-directory THREADS=$(CI_LANE_THREADS) $$lane > $(CI_DIR)/lanes/$$lane.log 2>&1; \
	      echo $$? > $(CI_DIR)/lanes/$$lane.status; \
	      echo "$$lane ended after $$(( $$(date +%s) - start )) s"; } & \
	done; \
	wait; \
	status=0; for lane in $(CI_LANES); do \
	    echo "== lane $$lane, log $(CI_DIR)/lanes/$$lane.log"; cat $(CI_DIR)/lanes/$$lane.log; \
	    test "$$(cat $(CI_DIR)/lanes/$$lane.status 2>/dev/null)" = 0 || { echo "lane $$lane: FAIL"; status=1; }; \
	done; \
	echo "lanes ended after $$(( $$(date +%s) - start )) s"; \
	test $$status = 0 || { echo "CHECK FAIL"; exit 1; }
	@echo "CHECK PASS"

check-shared: counters-bench metal-rev2-mutants
	$(MAKE) --no-print-directory rev4-bench-4state BENCH4_GRADES="design_rev4.json design_rev4_1ghz.json"

check-equivalence: $(PNR_DIR)/3_place.odb
	$(write_netlist)
	$(MAKE) equivalence EQ_NETLIST=$(DFT_DB_NETLIST) EQ_DIR=$(PNR_DIR)/equivalence

# The spares' reach on the placed design, with the same script that judges the routed one.
check-spares: $(PNR_DIR)/3_place.odb
	$(MAKE) spare-reach SPARE_DEF=$(PNR_DIR)/3_place.def

# A part whose configurations carry another name than its top gives it as SIGNOFF_NAME.
SIGNOFF_NAME ?= $(TOP)
check-early: $(PNR_DIR)/3_place.odb
	signoff run signoff/$(SIGNOFF_NAME).toml --early $(PNR_DIR)/3_place.def --out $(CI_DIR)/early
	signoff run signoff/$(SIGNOFF_NAME)_1ghz.toml --early $(PNR_DIR)/3_place.def --out $(CI_DIR)/early_1ghz
