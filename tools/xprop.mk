# four-state start-up runs, and the simulator command that the scan shift run takes; run from the repository root

SIMULATE = poppy sim -nospecify --threads 8 --top
XPROP_BUILD ?= build/checks/xprop
GATE_MODELS ?= $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/, \
  sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(addprefix sg13g2_sram/verilog/RM_IHPSG13_1P_, core_behavioral_bm_bist.v 512x64_c2_bm_bist.v \
    64x64_c2_bm_bist.v 256x16_c2_bm_bist.v))

XPROP_RUNS := rtl synth final
XPROP_SOURCES_rtl = $(RTL_FILES)
XPROP_SOURCES_synth = $(SYNTH_NETLIST)
XPROP_SOURCES_final = $(FINAL_NETLIST)

.PHONY: xprop $(addprefix xprop-,$(XPROP_RUNS))
xprop: xprop-rtl xprop-synth

xprop-rtl: $(RTL_FILES)
xprop-synth: $(SYNTH_NETLIST)
xprop-final: $(FINAL_NETLIST)

# a run passes only with a zero exit status and its pass line
$(addprefix xprop-,$(XPROP_RUNS)): xprop-%: tests/xprop/xprop_tb.sv
	mkdir -p $(XPROP_BUILD)
	printf '%s\n' $(XPROP_SOURCES_$*) $(GATE_MODELS) tests/xprop/xprop_tb.sv > $(XPROP_BUILD)/$*.f
	$(SIMULATE) xprop_tb -f $(XPROP_BUILD)/$*.f > $(XPROP_BUILD)/$*.log 2>&1; status=$$?; \
	  grep -E '^(unknown|XPROP|ERROR)' $(XPROP_BUILD)/$*.log | sed 's/^/$*: /'; \
	  test $$status -eq 0 && grep -q '^XPROP PASS' $(XPROP_BUILD)/$*.log
