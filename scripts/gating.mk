# MACRO CLOCK GATING
# The gates at the macro clock pins against their enables, under the bench's workload and the idle stimulus.
# The derivative's design files give the grades unless a part names its own, and the RTL runs at the first of
# them. NETLIST=PATH takes another netlist than the final one of the layout, and GATING_STIMULI may name further
# bench runs (release fills the derivative's upper hold-queue bank, which the workload never reaches).
GATING_DIR ?= $(DFT_DIR)/gating
GATING_GRADES ?= design_long_reach.json design_long_reach_1ghz.json
GATING_STIMULI ?= workload release idle
# A part with other register files than the derivative's names their wrapper instances.
GATING_REGISTER_FILES ?=
GATING_IDLE_TB ?= scripts/idle_tb.sv
GATING_NETLIST ?= $(or $(NETLIST),$(PNR_DIR)/bise_eco.v)
GATING_LIMIT_NS ?= 40000
GATING_WALL ?= 900

.PHONY: gating-rtl gating-netlist gating-run

gating-rtl:
	status=0; for stimulus in $(GATING_STIMULI); do \
	    $(MAKE) --no-print-directory gating-run GATING_DESIGN=rtl GATING_JSON=$(firstword $(GATING_GRADES)) \
	        GATING_STIMULUS=$$stimulus GATING_RUN_DIR=$(GATING_DIR)/rtl_$$stimulus || status=1; \
	done; exit $$status

# The netlist is never built here, so that a check does not start a layout stage.
gating-netlist:
	@test -f $(GATING_NETLIST) || { echo "FAIL: no netlist $(GATING_NETLIST)"; exit 1; }
	status=0; for design in $(GATING_GRADES); do \
	    grade=$$(basename $$design .json | sed 's/^design_long_reach//;s/^design//'); \
	    for stimulus in $(GATING_STIMULI); do \
	        $(MAKE) --no-print-directory gating-run GATING_DESIGN=$(GATING_NETLIST) GATING_JSON=$$design \
	            GATING_STIMULUS=$$stimulus GATING_RUN_DIR=$(GATING_DIR)/netlist$${grade}_$$stimulus || status=1; \
	    done; \
	done; exit $$status

# One stimulus on one design at one grade. The wall limit ends a simulation that hangs.
gating-run:
	$(if $(value SIM_NETLIST_RUN),,@echo "FAIL: no simulator command (tools/sim.mk)"; exit 1)
	rm -rf $(GATING_RUN_DIR)
	$(PYTHON) scripts/gating_check.py prepare --design $(GATING_DESIGN) --rtl-list $(RTL_LIST) \
	    --design-json $(GATING_JSON) --stimulus $(GATING_STIMULUS) --idle-testbench $(GATING_IDLE_TB) \
	    --monitor scripts/gating_monitor.sv --cell-models $(CELL_MODEL_DIR) --liberty $(CELL_LIBERTY) \
	    --macro-models $(MACRO_MODELS) --top $(TOP) --limit-ns $(GATING_LIMIT_NS) --out $(GATING_RUN_DIR) \
	    $(if $(GATING_REGISTER_FILES),--register-files $(GATING_REGISTER_FILES))
	status=0; timeout $(GATING_WALL) \
	    $(call SIM_NETLIST_RUN,gating_tb,$(GATING_RUN_DIR)/files.f,$(GATING_RUN_DIR)/sim.log,$$(cat $(GATING_RUN_DIR)/plusargs.txt) $(if $(filter idle,$(GATING_STIMULUS)),$(IDLE_PLUSARGS))) \
	    || status=$$?; \
	$(PYTHON) scripts/gating_check.py report --out $(GATING_RUN_DIR) --log $(GATING_RUN_DIR)/sim.log \
	    --status $$status --report $(GATING_RUN_DIR)/report.txt
