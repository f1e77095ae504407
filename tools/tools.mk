# TOOL COMMANDS
SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# LAYOUT HOOKS
# Estimates that foretell extraction, and clock trunks kept on their layers.
PNR_HOOKS ?= tools/layout_hooks.tcl

# SYNTHESIS
SYN_DIR ?= $(BUILD)/syn
SYN_SDC ?= constraints/bise_flow.sdc
SYN_NETLIST := $(SYN_DIR)/$(TOP).v
SYN_INPUTS := tools/synth.tcl $(RTL_LIST) $(RTL_SOURCES) $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl

$(SYN_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(SYN_INPUTS),$(shell $(SYNTH_EXE) --version) top=$(TOP) ct_depth=$(CT_DEPTH) sdc=$(SYN_SDC))

$(SYN_NETLIST): $(SYN_DIR)/inputs.sha256
	rm -f $@
	$(SYNTH_EXE) tools/synth.tcl $(TOP) $(RTL_LIST) $(SYN_SDC) $(SYN_DIR) "$(CT_DEPTH)" $(THREADS) \
	    > $(SYN_DIR)/synth.log 2>&1 || { rm -f $@; tail -20 $(SYN_DIR)/synth.log; exit 1; }
	if grep -E "\[SDC-[0-9]+\]" $(SYN_DIR)/synth.log; then rm -f $@; echo "constraints not read whole" >&2; exit 1; fi
	grep -E "FLOW-04[0-2]|PROOF-001" $(SYN_DIR)/synth.log
	cat $(SYN_DIR)/counts.txt

# EQUIVALENCE CHECK
EQ_NETLIST ?= $(SYN_NETLIST)
EQ_DIR ?= $(SYN_DIR)/eqcheck
EQ_STAGES ?= $(SYN_DIR)/stages
EQ_WALL ?= 1800
EQ_GOLDEN_X ?= auto
EQ_INPUTS := tools/eqcheck.sh tools/eqcheck.yaml.in tools/remove_outputs.py $(RTL_LIST) $(RTL_SOURCES) $(EQ_NETLIST)

$(EQ_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(EQ_INPUTS),$(shell $(EQUIV_EXE) --version) golden_x=$(EQ_GOLDEN_X) stages=$(EQ_STAGES))

$(EQ_DIR)/pass: $(EQ_DIR)/inputs.sha256 $(SYN_NETLIST)
	rm -f $@
	tools/eqcheck.sh $(TOP) $(EQ_NETLIST) $(EQ_DIR) $(SYN_DIR)/libraries.txt $(RTL_LIST) "$(CT_DEPTH)" \
	    "$(EQ_STAGES)" $(EQ_WALL) $(THREADS) $(EQ_GOLDEN_X)
	touch $@

# THE ROUTER'S NOTCH MARKERS
# The smallest case of the 'tool:' row route-notch-markers, run again with the installed router: it prints
# the router's notch line and each marker's kind and port. Not a check: README.rst says what it showed.
NOTCH_DIR ?= $(BUILD)/notch_case

.PHONY: notch-case
notch-case:
	rm -rf $(NOTCH_DIR) && mkdir -p $(NOTCH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) NOTCH_DIR=$(NOTCH_DIR) $(PNR_EXE) -no_init -exit tools/notch_case.tcl \
	    > $(NOTCH_DIR)/route.log 2>&1 || { tail -20 $(NOTCH_DIR)/route.log; exit 1; }
	$(PNR_EXE) -version
	grep -E "DRT-99(50|10)" $(NOTCH_DIR)/route.log
	awk '/^violation type:/ { kind = $$3 } /srcs:/ { print kind, $$2 }' $(NOTCH_DIR)/markers.rpt | sort | uniq -c
