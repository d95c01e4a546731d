# activity of the final netlist over the workload run, for the power breakdown; run from the repository root

POWER_DIR ?= build/power
POWER_PERIOD_NS ?= 8.7
POWER_SCOPE := mineola_tb/dut

# Poppy records no signal inside a cell definition, so its file holds the design's nets but not the pins of the
# kit's cells. scripts/pin_activity.py adds them.
$(POWER_DIR)/nets.saif: $(FINAL_NETLIST) tb/mineola_tb.sv
	mkdir -p $(POWER_DIR)
	printf '%s\n' $(FINAL_NETLIST) $(GATE_MODELS) tb/mineola_tb.sv > $(POWER_DIR)/workload.f
	poppy sim -nospecify --threads $(NUM_CORES) --top mineola_tb -f $(POWER_DIR)/workload.f \
	  +test=workload +period_ns=$(POWER_PERIOD_NS) --activity $@.new --activity-scope $(subst /,.,$(POWER_SCOPE)) \
	  > $(POWER_DIR)/workload.log 2>&1; status=$$?; \
	  grep -E '^(FIGURE|BENCH)' $(POWER_DIR)/workload.log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(POWER_DIR)/workload.log
	mv $@.new $@
