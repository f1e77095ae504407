# COUNTER UNIT BENCH
# bise_counters of COUNTERS_RTL alone, long enough for the ECC counts to reach 0xFFFF. The clock gate wrapper
# needs the kit's ICG model, which the kit gives only in the R flavour, so a copy is renamed to the L flavour.
COUNTERS_RTL ?= $(REV2_SRC)/rtl
COUNTERS_DIR ?= $(BUILD)/counters
COUNTERS_CELLS ?= $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v)

# $(call COUNTERS_RUN,RTL folder,output folder) is one shell command, which fails unless the bench passes.
COUNTERS_RUN = rm -rf $(2) && mkdir -p $(2) \
    && sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(COUNTERS_CELLS) > $(2)/cells_L.v \
    && printf '%s\n' $(2)/cells_L.v $(1)/bise_clock_gate.sv $(1)/bise_counters.sv tests/counters/bise_counters_tb.sv \
        > $(2)/files.f \
    && $(call SIM_NETLIST_RUN,bise_counters_tb,$(2)/files.f,$(2)/sim.log,) \
    && ! grep -q "COUNTERS FAIL" $(2)/sim.log && grep -qx "COUNTERS PASS" $(2)/sim.log

.PHONY: counters-bench

counters-bench: $(REV2_SRC)/files.f
	$(if $(value SIM_NETLIST_RUN),,@echo "FAIL: no simulator command (tools/sim.mk)"; exit 1)
	@test $(words $(COUNTERS_CELLS)) -eq 1 || { echo "FAIL: no single sequential cell model: $(COUNTERS_CELLS)"; exit 1; }
	@test -f $(COUNTERS_RTL)/bise_counters.sv || { echo "FAIL: no $(COUNTERS_RTL)/bise_counters.sv"; exit 1; }
	status=0; $(call COUNTERS_RUN,$(COUNTERS_RTL),$(COUNTERS_DIR)) || status=1; \
	grep -E "ERROR|error|COUNTERS|FIGURE|events" $(COUNTERS_DIR)/sim.log | head -30; \
	if [ $$status -ne 0 ]; then echo "FAIL: counter unit bench on $(COUNTERS_RTL), see $(COUNTERS_DIR)/sim.log"; exit 1; fi
	@echo "PASS: counter unit bench on $(COUNTERS_RTL)"
