# IDLE POWER
# The idle stimulus on the final netlist in four states at each grade's clk_core period, and its power at TT
# with sign-off's parasitics, loads and drivers, by the groups of the power on the workload. The layout's files
# are no prerequisites, so that the report never starts a layout stage.

PYTHON ?= python3
POWER_EXE ?= openroad
IDLE_DIR ?= $(PNR_DIR)/idle
IDLE_NETLIST ?= $(PNR_DIR)/bise_eco.v
IDLE_DEF ?= $(FINAL_DEF)
IDLE_SPEF ?= $(IDLE_DIR)/typical.spef
IDLE_REPORT ?= $(PNR_DIR)/reports/idle_power.txt
IDLE_TB ?= scripts/idle_tb.sv
IDLE_WINDOW ?= 2000
IDLE_PLUSARGS ?= $(XCHECK_PLUSARGS)
IDLE_THREADS ?= 4
IDLE_REFERENCE ?=
# A part whose grades carry other names than the reference's columns maps them (LABEL=COLUMN). Absolute bounds
# are LABEL=MW totals, and IDLE_NO_MACRO_EDGE=1 fails any macro clock edge in the window.
IDLE_REFERENCE_COLUMNS ?=
IDLE_TOTAL_MAX ?=
IDLE_NO_MACRO_EDGE ?=
IDLE_SDC_PART ?= $(or $(SDC_PART),$(TOP))
# Each grade as its sign-off configuration and its functional constraints.
IDLE_GRADES ?= $(TOP):constraints/$(IDLE_SDC_PART)_func.sdc $(TOP)_1ghz:constraints/$(IDLE_SDC_PART)_1ghz_func.sdc
IDLE_MACROS = $(basename $(notdir $(MACRO_MODELS)))

.PHONY: idle-power idle-parasitics

idle-parasitics:
	@test -f $(IDLE_DEF) || { echo "FAIL: no DEF $(IDLE_DEF)"; exit 1; }
	@mkdir -p $(IDLE_DIR)
	rm -f $(IDLE_SPEF)
	PLATFORM_DIR=$(PLATFORM_DIR) IDLE_THREADS=$(IDLE_THREADS) IDLE_DEF=$(IDLE_DEF) IDLE_SPEF=$(IDLE_SPEF) \
	    $(POWER_EXE) -no_init -exit scripts/idle_spef.tcl > $(IDLE_DIR)/parasitics.log 2>&1 \
	    || { rm -f $(IDLE_SPEF); tail -5 $(IDLE_DIR)/parasitics.log; exit 1; }
	@test -s $(IDLE_SPEF) || { echo "FAIL: no parasitics in $(IDLE_SPEF)"; exit 1; }
	@tail -1 $(IDLE_DIR)/parasitics.log

# IDLE STIMULUS AND POWER OF EACH GRADE
idle-power: idle-parasitics
	$(if $(value SIM_NETLIST_RUN),,@echo "FAIL: no simulator command (tools/sim.mk)"; exit 1)
	@test -f $(IDLE_NETLIST) || { echo "FAIL: no netlist $(IDLE_NETLIST)"; exit 1; }
	rm -f $(IDLE_REPORT)
	$(PYTHON) scripts/xcheck.py prepare --design $(IDLE_NETLIST) --rtl-list $(RTL_LIST) --cell-models $(CELL_MODEL_DIR) \
	    --macro-models $(MACRO_MODELS) --testbench $(IDLE_TB) --top $(TOP) --out $(IDLE_DIR)
	for grade in $(IDLE_GRADES); do \
	    config=$${grade%%:*}; sdc=$${grade#*:}; out=$(IDLE_DIR)/$$config; \
	    rm -rf $$out; mkdir -p $$out; \
	    period=$$($(PYTHON) scripts/idle_power.py period --limits signoff/$$config.limits.toml) || exit 1; \
	    status=0; $(call SIM_NETLIST_RUN,idle_tb,$(IDLE_DIR)/files.f,$$out/sim.log,+period_ns=$$period \
	        +window_cycles=$(IDLE_WINDOW) +vcd=$$out/idle.vcd $(IDLE_PLUSARGS)) || status=$$?; \
	    $(PYTHON) scripts/idle_power.py activity --vcd $$out/idle.vcd --log $$out/sim.log --status $$status \
	        --netlist $(IDLE_NETLIST) --macro-masters $(IDLE_MACROS) --activity $$out/activity.txt \
	        --summary $$out/summary.json || exit 1; \
	    PLATFORM_DIR=$(PLATFORM_DIR) IDLE_LIB_DIR=$$out/liberty IDLE_DEF=$(IDLE_DEF) IDLE_SPEF=$(IDLE_SPEF) \
	        IDLE_BOUNDARY_SDC=constraints/boundary.sdc IDLE_SDC=$$sdc IDLE_ACTIVITY=$$out/activity.txt \
	        IDLE_INSTANCES=$$out/instances.tsv $(POWER_EXE) -no_init -exit scripts/idle_power.tcl \
	        > $$out/power.log 2>&1 || { rm -f $$out/instances.tsv; tail -5 $$out/power.log; exit 1; }; \
	    grep "^idle power:" $$out/power.log; \
	done
	$(PYTHON) scripts/idle_power.py report \
	    $(foreach grade,$(IDLE_GRADES),--instances $(IDLE_DIR)/$(firstword $(subst :, ,$(grade)))/instances.tsv \
	        --summary $(IDLE_DIR)/$(firstword $(subst :, ,$(grade)))/summary.json \
	        --limits signoff/$(firstword $(subst :, ,$(grade))).limits.toml --label $(firstword $(subst :, ,$(grade)))) \
	    $(if $(IDLE_REFERENCE),--reference $(IDLE_REFERENCE) --below macros "clock network") \
	    $(foreach column,$(IDLE_REFERENCE_COLUMNS),--reference-column $(column)) \
	    $(foreach bound,$(IDLE_TOTAL_MAX),--total-max $(bound)) $(if $(IDLE_NO_MACRO_EDGE),--no-macro-edge) --report $(IDLE_REPORT)
