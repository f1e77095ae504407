# GATE-LEVEL AND LAYOUT CHECKS
include $(wildcard tools/sim.mk)

PYTHON ?= python3
DFT_DIR ?= $(BUILD)/dft
DFT_DB ?= $(PNR_DIR)/3_place.odb
DFT_DB_NETLIST = $(DFT_DIR)/$(basename $(notdir $(DFT_DB))).v
DFT_NETLIST ?= $(DFT_DB_NETLIST)
DFT_CHAIN_REPORT ?= $(PNR_DIR)/reports/scan_chains.txt
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_LIBERTY ?= $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_*.lib*))
MACRO_MODELS := $(sort $(wildcard rtl/models/*.v))
XCHECK_DESIGN ?= $(DFT_NETLIST)
MIX_DB ?= $(DFT_DB)
SLVT_LIMIT ?= 28
# Flops of a part's clock and reset block that stay off the chains beside the base's (scripts/scan_shift.py).
SCAN_EXTRA_UNSCANNED ?=

.PHONY: dft-checks scan-shift xcheck cell-mix bench-4state

# The first two write the same netlist, so they run one after the other.
.NOTPARALLEL: dft-checks
dft-checks: scan-shift xcheck cell-mix

# NETLIST FROM THE DATABASE
# The netlist is written again on every run, and the database is not a prerequisite, so that a check never
# starts a layout stage.
define write_netlist
	@test -f $(DFT_DB) || { echo "FAIL: no database $(DFT_DB)"; exit 1; }
	@mkdir -p $(DFT_DIR)
	DFT_DB=$(DFT_DB) DFT_NETLIST=$(DFT_DB_NETLIST) $(PNR_EXE) -no_init -exit scripts/scan_shift_netlist.tcl \
	    > $(DFT_DB_NETLIST).log 2>&1 || { rm -f $(DFT_DB_NETLIST); tail $(DFT_DB_NETLIST).log; exit 1; }
endef

# SCAN SHIFT
SCAN_DIR = $(DFT_DIR)/scan_shift

scan-shift:
	$(if $(value SIM_NETLIST_RUN),,@echo "FAIL: no simulator command (tools/sim.mk)"; exit 1)
	$(if $(filter $(DFT_DB_NETLIST),$(DFT_NETLIST)),$(write_netlist))
	$(PYTHON) scripts/scan_shift.py prepare --netlist $(DFT_NETLIST) --chain-report $(DFT_CHAIN_REPORT) \
	    --cell-models $(CELL_MODEL_DIR) --liberty $(CELL_LIBERTY) --macro-models $(MACRO_MODELS) \
	    --testbench scripts/scan_shift_tb.sv --top $(TOP) --out $(SCAN_DIR) \
	    $(if $(SCAN_EXTRA_UNSCANNED),--expected-unscanned $(SCAN_EXTRA_UNSCANNED))
	status=0; $(call SIM_NETLIST_RUN,scan_shift_tb,$(SCAN_DIR)/files.f,$(SCAN_DIR)/sim.log,+chains=$(SCAN_DIR)/chains.hex) \
	    || status=$$?; \
	$(PYTHON) scripts/scan_shift.py report --out $(SCAN_DIR) --log $(SCAN_DIR)/sim.log \
	    --status $$status --report $(DFT_DIR)/scan_shift.txt

# FOUR-STATE RESET CHECK
# XCHECK_DESIGN=rtl runs the same bench on the RTL. A metal revision gives its ID in XCHECK_PLUSARGS.
XCHECK_PLUSARGS ?=
xcheck:
	$(if $(value SIM_NETLIST_RUN),,@echo "FAIL: no simulator command (tools/sim.mk)"; exit 1)
	$(if $(filter $(DFT_DB_NETLIST),$(XCHECK_DESIGN)),$(write_netlist))
	$(PYTHON) scripts/xcheck.py prepare --design $(XCHECK_DESIGN) --rtl-list $(RTL_LIST) \
	    --cell-models $(CELL_MODEL_DIR) --macro-models $(MACRO_MODELS) --testbench scripts/xcheck_tb.sv --top $(TOP) \
	    --out $(DFT_DIR)/xcheck
	status=0; $(call SIM_NETLIST_RUN,xcheck_tb,$(DFT_DIR)/xcheck/files.f,$(DFT_DIR)/xcheck/sim.log,$(XCHECK_PLUSARGS)) \
	    || status=$$?; \
	$(PYTHON) scripts/xcheck.py report --design $(XCHECK_DESIGN) --log $(DFT_DIR)/xcheck/sim.log \
	    --status $$status --report $(DFT_DIR)/xcheck.txt

# CELL MIX AND UTILIZATION
cell-mix:
	@test -f $(MIX_DB) || { echo "FAIL: no database $(MIX_DB)"; exit 1; }
	@mkdir -p $(DFT_DIR)
	MIX_DB=$(MIX_DB) MIX_SLVT_LIMIT=$(SLVT_LIMIT) MIX_REPORT=$(DFT_DIR)/cell_mix.txt \
	    $(PNR_EXE) -no_init -exit scripts/cell_mix.tcl > $(DFT_DIR)/cell_mix.log 2>&1 \
	    || { tail -3 $(DFT_DIR)/cell_mix.log; exit 1; }
	@tail -1 $(DFT_DIR)/cell_mix.log

# FOUR-STATE BENCH
# Every bench run of each speed grade's design file on the RTL, in four states with the cell-model copies, at
# that grade's clk_core period. SEEDS=N runs each at seeds 1 to N in place of its own seed.
SEEDS ?=
BENCH4_GRADES ?= design.json design_1ghz.json
BENCH4_BASE ?= $(DFT_DIR)/bench_4state$(if $(SEEDS),_seeds)

bench-4state:
	$(if $(value SIM_NETLIST_RUN),,@echo "FAIL: no simulator command (tools/sim.mk)"; exit 1)
	status=0; for design in $(BENCH4_GRADES); do \
	    $(MAKE) --no-print-directory bench-4state-grade BENCH4_DESIGN=$$design \
	        BENCH4_DIR=$(BENCH4_BASE)$$(basename $$design .json | sed 's/^design//') || status=1; \
	done; exit $$status

.PHONY: bench-4state-grade
bench-4state-grade:
	rm -rf $(BENCH4_DIR)/logs
	$(PYTHON) scripts/bench_4state.py prepare --design-json $(BENCH4_DESIGN) --rtl-list $(RTL_LIST) \
	    --cell-models $(CELL_MODEL_DIR) --macro-models $(MACRO_MODELS) $(if $(SEEDS),--seeds $(SEEDS)) \
	    --out $(BENCH4_DIR)
	mkdir -p $(BENCH4_DIR)/logs
	while read -r name plusargs; do \
	    status=0; $(call SIM_NETLIST_RUN,bise_tb,$(BENCH4_DIR)/files.f,$(BENCH4_DIR)/logs/$$name.log,$$plusargs) \
	        || status=$$?; echo $$status > $(BENCH4_DIR)/logs/$$name.log.status; \
	done < $(BENCH4_DIR)/runs.txt
	$(PYTHON) scripts/bench_4state.py report --out $(BENCH4_DIR) --report $(BENCH4_DIR)/report.txt

# SPARE REACH
# Every placed cell within reach of a spare group's middle, on the routed DEF unless SPARE_DEF names another.
SPARE_DEF ?= $(FINAL_DEF)
SPARE_REACH ?= 20
SPARE_LEFS = $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
    $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)

.PHONY: spare-reach
spare-reach:
	@test -f $(SPARE_DEF) || { echo "FAIL: no DEF $(SPARE_DEF)"; exit 1; }
	@mkdir -p $(DFT_DIR)
	$(PYTHON) scripts/spare_reach.py --def $(SPARE_DEF) --lef $(SPARE_LEFS) --reach $(SPARE_REACH) \
	    --report $(DFT_DIR)/spare_reach.txt

# DIVIDER GATE ENABLES
# The fan-in of both divider gate enables, through asynchronous set and clear pins too, on the final netlist
# unless GATE_CHECK_NETLIST names another.
GATE_CHECK_NETLIST ?= $(PNR_DIR)/bise_eco.v
GATE_CHECK_DIR ?= $(DFT_DIR)/gate_enables

.PHONY: gate-enables
gate-enables:
	@test -f $(GATE_CHECK_NETLIST) || { echo "FAIL: no netlist $(GATE_CHECK_NETLIST)"; exit 1; }
	@mkdir -p $(GATE_CHECK_DIR)
	rm -f $(GATE_CHECK_DIR)/report.txt
	PLATFORM_DIR=$(PLATFORM_DIR) GATE_NETLIST=$(GATE_CHECK_NETLIST) GATE_TOP=$(TOP) GATE_REPORT=$(GATE_CHECK_DIR)/report.txt \
	    $(PNR_EXE) -no_init -exit scripts/gate_enable_check.tcl > $(GATE_CHECK_DIR)/check.log 2>&1 \
	    || { tail -5 $(GATE_CHECK_DIR)/check.log; echo "GATE ENABLES FAIL: the check did not run"; exit 1; }
	@cat $(GATE_CHECK_DIR)/report.txt
	@grep -qx "GATE ENABLES PASS" $(GATE_CHECK_DIR)/report.txt
