# LAYOUT
PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(SYN_NETLIST)
PNR_SDC ?= constraints/bise_flow.sdc
SHIFT_SDC ?= constraints/bise_shift.sdc
# A fixed thread count, so that layout runs repeat exactly whatever THREADS is.
PNR_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# The database and DEF that the reports, the GDS and the checks read: the base layout's last stage unless a
# revision names its own.
FINAL_DB ?= $(PNR_DIR)/8_eco.odb
FINAL_DEF ?= $(FINAL_DB:.odb=.def)
ROUTE_MARKER_REPORTS ?= $(PNR_DIR)/reports/route_drc.rpt $(PNR_DIR)/reports/eco_drc.rpt
PICTURE_EXE ?= openroad
# A derivative part's own settings, read over the base's by every layout script.
PNR_PART ?=
export PNR_PART

PNR_COMMON := flow/settings.tcl flow/setup.tcl $(PNR_HOOKS) $(PNR_SDC) $(filter-out $(PNR_SDC),$(wildcard constraints/*.sdc)) \
    $(PNR_PART)
PNR_RUN = PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) \
    PNR_THREADS=$(PNR_THREADS) PNR_HOOKS=$(PNR_HOOKS) $(PNR_EXE) -no_init -exit

# Draws the layout of one DEF ($1).
define picture
QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(1) PICTURE=$@ \
    $(PICTURE_EXE) -no_init -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 || { tail $(PNR_DIR)/picture.log; exit 1; }
endef

# Runs one stage script ($1) into its log ($2), and shows the end of the log when it fails.
define pnr_stage
$(PNR_RUN) $(1) > $(2) 2>&1 || { rm -f $@; tail -30 $(2); exit 1; }
endef

.PHONY: pin-plan floorplan pdn place place-picture check-floorplan repair cts shift-hold global-route route eco gds path-groups \
    route-picture clock-report shift-report route-markers signoff eco-report

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
place: $(PNR_DIR)/3_place.odb
place-picture: $(PNR_DIR)/bise_place.jpg
repair: $(PNR_DIR)/4_repair.odb
cts: $(PNR_DIR)/5_cts.odb
shift-hold: $(PNR_DIR)/5_shift.odb
global-route: $(PNR_DIR)/6_grt.odb
route: $(PNR_DIR)/7_route.odb
eco: $(PNR_DIR)/8_eco.odb $(PNR_DIR)/reports/eco_summary.txt
gds: $(PNR_DIR)/$(TOP).gds
route-picture: $(PNR_DIR)/bise_route.jpg
clock-report: $(foreach prefix,clock_ clock_1ghz_,$(PNR_DIR)/reports/$(prefix)slow.txt $(PNR_DIR)/reports/$(prefix)fast.txt)
shift-report: $(PNR_DIR)/reports/shift_routed_slow.txt $(PNR_DIR)/reports/shift_routed_fast.txt

# FLOORPLAN
PNR_PINS ?= flow/pins.csv

$(PNR_DIR)/floorplan.sha256: $(PNR_NETLIST) FORCE
	$(call content_stamp,$(PNR_NETLIST) $(PNR_COMMON) flow/floorplan.tcl flow/scan_swap.tcl $(PNR_PINS),$(shell $(PNR_EXE) -version) $(PLATFORM_DIR))

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/floorplan.sha256
	$(call pnr_stage,flow/floorplan.tcl,$(PNR_DIR)/floorplan.log)
	cat $(PNR_DIR)/reports/floorplan.txt $(PNR_DIR)/reports/scan_swap.txt

# PIN TABLE
# Written once from the edge groups of the settings on the stated outline, then committed; the floorplan
# places every pin from it.
pin-plan: $(PNR_NETLIST)
	mkdir -p $(BUILD)/pin_plan
	PIN_PLAN=1 PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(BUILD)/pin_plan PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) \
	    PNR_THREADS=$(PNR_THREADS) PNR_HOOKS=$(PNR_HOOKS) $(PNR_EXE) -no_init -exit flow/floorplan.tcl \
	    > $(BUILD)/pin_plan/floorplan.log 2>&1 || { tail -20 $(BUILD)/pin_plan/floorplan.log; exit 1; }
	grep "^pin plan:" $(BUILD)/pin_plan/floorplan.log

# POWER GRID
$(PNR_DIR)/pdn.sha256: $(PNR_DIR)/floorplan.sha256 FORCE
	$(call content_stamp,$< $(PNR_COMMON) flow/pdn.tcl,$(PNR_EXE))

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/pdn.sha256 $(PNR_DIR)/1_floorplan.odb
	$(call pnr_stage,flow/pdn.tcl,$(PNR_DIR)/pdn.log)

# PLACEMENT
$(PNR_DIR)/place.sha256: $(PNR_DIR)/pdn.sha256 FORCE
	$(call content_stamp,$< $(PNR_COMMON) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl,$(PNR_EXE))

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/place.sha256 $(PNR_DIR)/2_pdn.odb
	$(call pnr_stage,flow/place.tcl,$(PNR_DIR)/place.log)
	cat $(PNR_DIR)/reports/scan_chains.txt $(PNR_DIR)/reports/place_summary.txt

$(PNR_DIR)/bise_place.jpg: $(PNR_DIR)/3_place.odb flow/picture.tcl
	$(call picture,$(PNR_DIR)/3_place.def)

$(PNR_DIR)/bise_route.jpg: $(FINAL_DB) flow/picture.tcl
	$(call picture,$(FINAL_DEF))

# PLACEMENT REPAIR
$(PNR_DIR)/repair.sha256: $(PNR_DIR)/place.sha256 FORCE
	$(call content_stamp,$< $(PNR_COMMON) flow/repair.tcl,$(PNR_EXE))

$(PNR_DIR)/4_repair.odb: $(PNR_DIR)/repair.sha256 $(PNR_DIR)/3_place.odb
	$(call pnr_stage,flow/repair.tcl,$(PNR_DIR)/repair.log)
	cat $(PNR_DIR)/reports/repair_summary.txt

# CLOCK TREE
$(PNR_DIR)/cts.sha256: $(PNR_DIR)/repair.sha256 FORCE
	$(call content_stamp,$< $(PNR_COMMON) flow/cts.tcl flow/trunks.tcl flow/scan_order.tcl flow/hold_delay.tcl,$(PNR_EXE))

$(PNR_DIR)/5_cts.odb: $(PNR_DIR)/cts.sha256 $(PNR_DIR)/4_repair.odb
	$(call pnr_stage,flow/cts.tcl,$(PNR_DIR)/cts.log)
	cat $(PNR_DIR)/reports/cts_summary.txt

# SHIFT-MODE HOLD
# Inputs short of hold in the shift mode are found in one session a corner on the shift constraints, then
# delayed in the flow's session.
SHIFT_PORTS = PLATFORM_DIR=$(PLATFORM_DIR) PNR_THREADS=$(PNR_THREADS) PNR_HOOKS=$(PNR_HOOKS) SHIFT_SDC=$(SHIFT_SDC)

$(PNR_DIR)/shift.sha256: $(PNR_DIR)/cts.sha256 FORCE
	$(call content_stamp,$< $(PNR_COMMON) flow/shift_ports.tcl flow/shift_hold.tcl,$(PNR_EXE))

$(PNR_DIR)/5_shift.odb: $(PNR_DIR)/shift.sha256 $(PNR_DIR)/5_cts.odb
	for corner in slow fast; do \
	    $(SHIFT_PORTS) SHIFT_DB=$(PNR_DIR)/5_cts.odb SHIFT_CORNER=$$corner SHIFT_PARASITICS=estimate \
	    SHIFT_REPORT=$(PNR_DIR)/reports/shift_ports_$$corner.txt $(PNR_EXE) -no_init -exit flow/shift_ports.tcl \
	    > $(PNR_DIR)/shift_ports_$$corner.log 2>&1 || { rm -f $@; tail -20 $(PNR_DIR)/shift_ports_$$corner.log; exit 1; }; \
	done
	$(call pnr_stage,flow/shift_hold.tcl,$(PNR_DIR)/shift.log)
	tail -5 $(PNR_DIR)/reports/shift_hold.txt

# GLOBAL ROUTE
$(PNR_DIR)/grt.sha256: $(PNR_DIR)/shift.sha256 FORCE
	$(call content_stamp,$< $(PNR_COMMON) flow/global_route.tcl flow/trunks.tcl flow/hold_delay.tcl,$(PNR_EXE))

$(PNR_DIR)/6_grt.odb: $(PNR_DIR)/grt.sha256 $(PNR_DIR)/5_shift.odb
	$(call pnr_stage,flow/global_route.tcl,$(PNR_DIR)/grt.log)
	cat $(PNR_DIR)/reports/grt_summary.txt

# DETAILED ROUTE AND FILL
$(PNR_DIR)/route.sha256: $(PNR_DIR)/grt.sha256 FORCE
	$(call content_stamp,$< $(PNR_COMMON) flow/route.tcl flow/trunks.tcl,$(PNR_EXE))

$(PNR_DIR)/7_route.odb: $(PNR_DIR)/route.sha256 $(PNR_DIR)/6_grt.odb
	$(call pnr_stage,flow/route.tcl,$(PNR_DIR)/route.log)
	cat $(PNR_DIR)/reports/route_summary.txt

# ECO
# Setup, hold, slew and load are repaired on extracted wires in the flow's session. Timing after it is then
# reported one mode and corner a session, as sign-off times it.
ECO_MODES ?= func 1ghz_func shift
ECO_TIMING = PLATFORM_DIR=$(PLATFORM_DIR) PNR_THREADS=$(PNR_THREADS) ECO_DB=$(FINAL_DB)

$(PNR_DIR)/eco.sha256: $(PNR_DIR)/route.sha256 FORCE
	$(call content_stamp,$< $(PNR_COMMON) flow/eco.tcl flow/trunks.tcl,$(PNR_EXE))

$(PNR_DIR)/8_eco.odb: $(PNR_DIR)/eco.sha256 $(PNR_DIR)/7_route.odb
	$(call pnr_stage,flow/eco.tcl,$(PNR_DIR)/eco.log)

eco-report: $(PNR_DIR)/reports/eco_summary.txt

$(PNR_DIR)/reports/eco_summary.txt: $(FINAL_DB) flow/eco_timing.tcl flow/settings.tcl $(wildcard constraints/*.sdc)
	echo "# ps after the ECO on extracted wires: mode corner setup hold output_setup output_hold setup_tns hold_tns" > $@.new
	for mode in $(ECO_MODES); do \
	  for corner in slow fast; do \
	    $(ECO_TIMING) ECO_CORNER=$$corner ECO_MODE=$$mode ECO_SDC=constraints/bise_$$mode.sdc ECO_SUMMARY=$@.new \
	    ECO_REPORT=$(PNR_DIR)/reports/eco_$${mode}_$$corner.txt $(PNR_EXE) -no_init -exit flow/eco_timing.tcl \
	    > $(PNR_DIR)/eco_$${mode}_$$corner.log 2>&1 || { mv -f $@.new $@.failed; tail -5 $(PNR_DIR)/eco_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	mv -f $@.new $@
	cat $@

# GDS
# The DEF after the ECO is streamed with the cells' own layouts. The SRAM models have no layout in the kit, so
# their cells stay empty.
GDS_EXE ?= klayout
GDS_CELLS := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
    $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)

$(PNR_DIR)/$(TOP).gds: $(FINAL_DB) flow/stream_gds.py
	$(GDS_EXE) -zz -rd def_file=$(FINAL_DEF) -rd gds_file=$@ -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lef_files="$(GDS_LEFS)" -rd cell_gds_files="$(GDS_CELLS)" -rd allow_empty='fake.*' \
	    -r flow/stream_gds.py > $(PNR_DIR)/gds.log 2>&1 || { rm -f $@; tail $(PNR_DIR)/gds.log; exit 1; }
	tail -1 $(PNR_DIR)/gds.log

# CLOCK REPORT
# Insertion, skew and crossing-pair arrival on the routed layout, one corner a session, with extracted wires,
# under the functional constraints of each speed grade (no prefix for 800 MHz, 1ghz_ for 1 GHz).
# A part whose macro clocks are compared with an earlier layout names that layout's arrivals as
# CLOCK_REFERENCE_PREFIX, followed by the corner.
CLOCK_REFERENCE_PREFIX ?=
CLOCK_REFERENCE_FILES := $(if $(CLOCK_REFERENCE_PREFIX),$(CLOCK_REFERENCE_PREFIX)slow.txt $(CLOCK_REFERENCE_PREFIX)fast.txt)

define clock_report
	PLATFORM_DIR=$(PLATFORM_DIR) PNR_THREADS=$(PNR_THREADS) CLOCK_DB=$(FINAL_DB) CLOCK_CORNER=$(2) \
	    CLOCK_SDC=constraints/bise_$(1)func.sdc CLOCK_PARASITICS=extract CLOCK_REPORT=$@.new \
	    CLOCK_REFERENCE=$(if $(CLOCK_REFERENCE_PREFIX),$(CLOCK_REFERENCE_PREFIX)$(2).txt) \
	    $(PNR_EXE) -no_init -exit scripts/clock_report.tcl > $(PNR_DIR)/clock_$(1)$(2).log 2>&1 \
	    || { mv -f $@.new $@.failed; tail -5 $(PNR_DIR)/clock_$(1)$(2).log; exit 1; }
	mv -f $@.new $@
endef

$(PNR_DIR)/reports/clock_slow.txt $(PNR_DIR)/reports/clock_fast.txt: $(PNR_DIR)/reports/clock_%.txt: \
    $(FINAL_DB) scripts/clock_report.tcl flow/settings.tcl $(CLOCK_REFERENCE_FILES)
	$(call clock_report,,$*)

$(PNR_DIR)/reports/clock_1ghz_slow.txt $(PNR_DIR)/reports/clock_1ghz_fast.txt: $(PNR_DIR)/reports/clock_1ghz_%.txt: \
    $(FINAL_DB) scripts/clock_report.tcl flow/settings.tcl $(CLOCK_REFERENCE_FILES)
	$(call clock_report,1ghz_,$*)

# REFERENCE REGISTERS
# clk_core at the port budgets' reference register of the standalone SDC and at sign-off's at SS and FF, one
# corner a session, for each speed grade. The database, the views and sign-off's output are no prerequisites,
# so that the probe never starts a layout stage or a sign-off run.
REFERENCE_DB ?= $(PNR_DIR)/8_eco.odb
REFERENCE_HANDOFF ?= $(BUILD)/handoff
REFERENCE_SIGNOFF ?= $(BUILD)/signoff
REFERENCE_DIR ?= $(BUILD)/reference

.PHONY: reference-clock
reference-clock:
	@mkdir -p $(REFERENCE_DIR)
	for grade in "" 1ghz_; do \
	  config=$(TOP)$${grade:+_1ghz}; \
	  for corner in slow fast; do \
	    report=$(REFERENCE_DIR)/reference_$${grade}$$corner; \
	    PLATFORM_DIR=$(PLATFORM_DIR) PNR_THREADS=$(PNR_THREADS) REFERENCE_DB=$(REFERENCE_DB) REFERENCE_CORNER=$$corner \
	      REFERENCE_SDC=constraints/$(TOP)_$${grade}func.sdc REFERENCE_REPORT=$$report.new \
	      REFERENCE_SDCS="$(REFERENCE_HANDOFF)/$(TOP)_$${grade}func.sdc \
	        $(REFERENCE_SIGNOFF)/$$config/timing/func/SS/effective.sdc $(REFERENCE_SIGNOFF)/$$config/timing/func/FF/effective.sdc" \
	      $(PNR_EXE) -no_init -exit scripts/reference_clock.tcl > $$report.log 2>&1 \
	      || { rm -f $$report.new; tail -5 $$report.log; exit 1; }; \
	    mv -f $$report.new $$report.txt; \
	    cat $$report.txt; \
	  done; \
	done

# SHIFT-MODE HOLD REPORT
# Inputs under the shift margin on the routed layout, one corner a session, with extracted wires. A miss
# fails the target.
$(PNR_DIR)/reports/shift_routed_%.txt: $(FINAL_DB) flow/shift_ports.tcl flow/settings.tcl $(SHIFT_SDC)
	$(SHIFT_PORTS) SHIFT_DB=$< SHIFT_CORNER=$* SHIFT_PARASITICS=extract SHIFT_REPORT=$@.new \
	    $(PNR_EXE) -no_init -exit flow/shift_ports.tcl > $(PNR_DIR)/shift_routed_$*.log 2>&1 \
	    || { mv -f $@.new $@.failed; tail -5 $(PNR_DIR)/shift_routed_$*.log; exit 1; }
	tail -1 $@.new
	if grep -q "^# 0 inputs miss" $@.new; then mv -f $@.new $@; else mv -f $@.new $@.failed; exit 1; fi

# ROUTER MARKERS
# The router marks every port on the notch edges (tools/README.rst), and any other marker fails.
route-markers: $(FINAL_DB)
	$(PYTHON) scripts/route_markers.py --def $(FINAL_DEF) \
	    --markers $(ROUTE_MARKER_REPORTS) --report $(PNR_DIR)/reports/route_markers.txt

# SIGN-OFF
# Everything is built to GDS first. Then the configurations are signed off in SIGNOFF_LANES runs side by side,
# each with SIGNOFF_JOBS jobs, while the project's own checks run in a lane of their own; each writes its log to
# SIGNOFF_LOGS, and the end of every log is shown when all have ended. Two runs take about 13 GiB each, so two
# lanes and the checks stay within the machine's 48 GiB. SIGNOFF_FLAGS=--record renews runs/signoff.csv, and
# then the configurations run one at a time, since each run rewrites that file.
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS ?=
SIGNOFF_MORE_CHECKS ?=
SIGNOFF_LANES ?= 2
SIGNOFF_JOBS ?= 6
SIGNOFF_LOGS ?= $(BUILD)/signoff_logs
signoff:
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	date +%s > $(SIGNOFF_LOGS)/start
	printf '%s\n' $(SIGNOFF_CONFIGS) | xargs -P $(if $(findstring --record,$(SIGNOFF_FLAGS)),1,$(SIGNOFF_LANES)) -n 1 \
	    sh -c 'signoff run signoff/$$0.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOGS)/$$0.log 2>&1; \
	        echo $$? > $(SIGNOFF_LOGS)/$$0.status; echo "$$0 ended after $$(( $$(date +%s) - $$(cat $(SIGNOFF_LOGS)/start) )) s"' & \
	runs=$$!; \
	{ status=0; \
	  for target in $(SIGNOFF_MORE_CHECKS); do $(MAKE) $$target || status=1; done; \
	  echo $$status > $(SIGNOFF_LOGS)/checks.status; } > $(SIGNOFF_LOGS)/checks.log 2>&1; \
	echo "project checks ended after $$(( $$(date +%s) - $$(cat $(SIGNOFF_LOGS)/start) )) s"; \
	wait $$runs; \
	status=0; for config in $(SIGNOFF_CONFIGS); do \
	    echo "== signoff run signoff/$$config.toml, log $(SIGNOFF_LOGS)/$$config.log"; tail -n 25 $(SIGNOFF_LOGS)/$$config.log; \
	    test "$$(cat $(SIGNOFF_LOGS)/$$config.status 2>/dev/null)" = 0 || { echo "$$config: FAIL"; status=1; }; \
	done; \
	echo "== project checks, log $(SIGNOFF_LOGS)/checks.log"; \
	grep -E "FAIL|PASS|Error|^hold cells|^macro clock gating|^IDLE|^DROP-IN" $(SIGNOFF_LOGS)/checks.log | tail -n 200; \
	test "$$(cat $(SIGNOFF_LOGS)/checks.status 2>/dev/null)" = 0 || { echo "project checks: FAIL"; status=1; }; \
	echo "sign-off ended after $$(( $$(date +%s) - $$(cat $(SIGNOFF_LOGS)/start) )) s"; \
	exit $$status

# FLOORPLAN AND SCAN CHECK
# FLOORPLAN_OPEN names items that a part keeps open in signoff/pending: they print as OPEN when missed.
FLOORPLAN_OPEN ?=
check-floorplan: $(PNR_DIR)/3_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DB=$(PNR_DIR)/3_place.odb CHECK_REPORT=$(PNR_DIR)/reports/check_floorplan.txt \
	    CHECK_OPEN="$(FLOORPLAN_OPEN)" $(PNR_EXE) -no_init -exit scripts/check_floorplan.tcl

# SETUP BY PATH GROUP
# Worst slack and failing endpoints of the groups that the speed grades are judged by, at placement and at
# global route, on the layout constraints.
GROUP_RUN = PLATFORM_DIR=$(PLATFORM_DIR) PNR_SDC=$(PNR_SDC) PNR_THREADS=$(PNR_THREADS) PNR_HOOKS=$(PNR_HOOKS) $(PNR_EXE) -no_init -exit

path-groups: $(PNR_DIR)/reports/groups_place.txt $(PNR_DIR)/reports/groups_grt.txt
	cat $^

$(PNR_DIR)/reports/groups_place.txt: $(PNR_DIR)/3_place.odb scripts/path_groups.tcl
	GROUP_DB=$< GROUP_PARASITICS=placement GROUP_REPORT=$@ $(GROUP_RUN) scripts/path_groups.tcl \
	    > $(PNR_DIR)/groups_place.log 2>&1 || { rm -f $@; tail -5 $(PNR_DIR)/groups_place.log; exit 1; }

$(PNR_DIR)/reports/groups_grt.txt: $(PNR_DIR)/6_grt.odb scripts/path_groups.tcl
	GROUP_DB=$< GROUP_PARASITICS=global_route GROUP_REPORT=$@ $(GROUP_RUN) scripts/path_groups.tcl \
	    > $(PNR_DIR)/groups_grt.log 2>&1 || { rm -f $@; tail -5 $(PNR_DIR)/groups_grt.log; exit 1; }

# HOLD CELLS BY CLASS
# The cells added for hold on the routed layout, by endpoint class and by the stage that added them, and the
# hold slack before repair (every hold cell taken out, estimated wires, fast corner) in each mode.
HOLD_STAGE_DIR ?= $(PNR_DIR)
HOLD_RUN = PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) PNR_THREADS=$(PNR_THREADS) HOLD_DB=$(FINAL_DB) \
    HOLD_STAGES="cts=$(HOLD_STAGE_DIR)/5_cts.def shift=$(HOLD_STAGE_DIR)/5_shift.def grt=$(HOLD_STAGE_DIR)/6_grt.def" \
    HOLD_LAST_STAGE=eco
HOLD_REPORTS = $(PNR_DIR)/reports/hold_cells.txt $(PNR_DIR)/reports/hold_before_func.txt $(PNR_DIR)/reports/hold_before_shift.txt

.PHONY: hold-report
hold-report: $(HOLD_REPORTS)
	cat $(PNR_DIR)/reports/hold_cells.txt
	for mode in func shift; do sed -n '/^# before/,$$p' $(PNR_DIR)/reports/hold_before_$$mode.txt; done

$(PNR_DIR)/reports/hold_cells.txt: $(FINAL_DB) scripts/hold_report.tcl
	$(HOLD_RUN) HOLD_REPORT=$@.new $(PNR_EXE) -no_init -exit scripts/hold_report.tcl > $(PNR_DIR)/hold_cells.log 2>&1 \
	    || { tail -5 $(PNR_DIR)/hold_cells.log; exit 1; }
	mv -f $@.new $@

$(PNR_DIR)/reports/hold_before_%.txt: $(FINAL_DB) scripts/hold_report.tcl constraints/bise_%.sdc
	$(HOLD_RUN) HOLD_REPORT=$@.new HOLD_DETAILS=$(PNR_DIR)/reports/hold_before_$*_ends.txt HOLD_SDC=constraints/bise_$*.sdc \
	    HOLD_MODE=$* HOLD_CORNER=fast $(PNR_EXE) -no_init -exit scripts/hold_report.tcl > $(PNR_DIR)/hold_before_$*.log 2>&1 \
	    || { tail -5 $(PNR_DIR)/hold_before_$*.log; exit 1; }
	mv -f $@.new $@

# STATIC DROP AT THE FLOORPLAN
# With the grid built and only the macros drawing current at the 1 GHz grade's macro power, before placement.
$(PNR_DIR)/reports/ir_floorplan.txt: $(PNR_DIR)/2_pdn.odb scripts/ir_floorplan.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) PNR_DB=$< PNR_SDC=$(PNR_SDC) PNR_THREADS=$(PNR_THREADS) PNR_HOOKS=$(PNR_HOOKS) \
	    IR_REPORT=$@.new $(PNR_EXE) -no_init -exit scripts/ir_floorplan.tcl > $(PNR_DIR)/ir_floorplan.log 2>&1 \
	    || { rm -f $@.new; tail -5 $(PNR_DIR)/ir_floorplan.log; exit 1; }
	cat $@.new
	awk '/^worst/ { found = 1; if ($$2 + 0 > 2.0) bad = 1 } END { exit !(found && !bad) }' $@.new \
	    || { mv -f $@.new $@.failed; echo "FAIL: static drop at the floorplan over 2 %"; exit 1; }
	mv -f $@.new $@

.PHONY: ir-floorplan
ir-floorplan: $(PNR_DIR)/reports/ir_floorplan.txt
