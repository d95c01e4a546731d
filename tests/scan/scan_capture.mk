# one capture edge in test mode between two full shifts, with every flop checked against its clock gate

SCAN_CAPTURE_INPUTS := scripts/scan_capture tests/scan/scan_capture_tb.sv flow/settings.tcl $(SCAN_REPORT)
SCAN_CAPTURE = scripts/scan_capture --report $(SCAN_REPORT) --settings flow/settings.tcl \
  --simulator "$(SIMULATE) scan_capture_tb"

.PHONY: scan-capture scan-capture-bad
scan-capture: $(FINAL_NETLIST) $(SCAN_CAPTURE_INPUTS)
	$(SCAN_CAPTURE) --netlist $(FINAL_NETLIST) --build $(CHECKS_DIR)/capture $(GATE_MODELS)

# In release 1.1 the test enable of every clock gate follows test_mode, so every gate is open in capture. The
# target passes only when the run on that netlist fails, and fails on nothing but held flops that loaded their D.
SCAN_CAPTURE_BAD_NETLIST ?= build/flow/5_final.v
SCAN_CAPTURE_BAD_DIR := $(CHECKS_DIR)/capture-bad
scan-capture-bad: $(SCAN_CAPTURE_BAD_NETLIST) $(SCAN_CAPTURE_INPUTS)
	mkdir -p $(SCAN_CAPTURE_BAD_DIR)
	@$(SCAN_CAPTURE) --netlist $(SCAN_CAPTURE_BAD_NETLIST) --build $(SCAN_CAPTURE_BAD_DIR) $(GATE_MODELS) \
	  > $(SCAN_CAPTURE_BAD_DIR)/summary.txt; \
	status=$$?; cat $(SCAN_CAPTURE_BAD_DIR)/summary.txt; \
	if test $$status -ne 0 && grep -q '^scan capture: FAIL ([0-9]* held flops loaded D;' $(SCAN_CAPTURE_BAD_DIR)/summary.txt; then \
	  echo "scan capture bad: pass, the run failed on held flops that loaded"; \
	else \
	  echo "scan capture bad: FAIL, the run did not fail on held flops alone (status $$status)"; false; \
	fi
