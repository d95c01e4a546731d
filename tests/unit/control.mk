# unit tests of the control, streams, BIST and wrappers, run from the repository root

CONTROL_BUILD ?= build/control
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(addprefix $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_, \
  core_behavioral_bm_bist.v 512x64_c2_bm_bist.v 64x64_c2_bm_bist.v 256x16_c2_bm_bist.v)
UNIT_VERILATOR := verilator --binary --timing --assert -j 8 --timescale 1ns/1ps -DFUNCTIONAL -Wno-SPECIFYIGN
UNIT_BUILD_LOG = > $(CONTROL_BUILD)/$(1)_build.log 2>&1 || (tail -20 $(CONTROL_BUILD)/$(1)_build.log; false)

MEMORY_RTL := rtl/ram_key_bank.sv rtl/ram_ct_buf.sv rtl/ram_err_buf.sv rtl/clk_gate.sv
CTRL_RTL := rtl/mineola_pkg.sv rtl/dec_ctrl.sv rtl/ct_in.sv rtl/key_loader.sv rtl/bank_arb.sv rtl/sram_bist.sv $(MEMORY_RTL)
BIST_RTL := rtl/sram_bist.sv $(MEMORY_RTL)
RST_SYNC_RTL := rtl/rst_sync.sv rtl/clk_gate.sv rtl/sync_2ff.sv

.PHONY: unit-control unit-ctrl unit-bist unit-rst-sync

unit-control: unit-ctrl unit-bist unit-rst-sync

$(CONTROL_BUILD)/ctrl/Vctrl_tb: tests/unit/ctrl_tb.sv $(CTRL_RTL)
	mkdir -p $(CONTROL_BUILD)/ctrl
	$(UNIT_VERILATOR) --top-module ctrl_tb -Mdir $(CONTROL_BUILD)/ctrl $(CTRL_RTL) tests/unit/ctrl_tb.sv \
	  $(CELL_MODELS) $(SRAM_MODELS) $(call UNIT_BUILD_LOG,ctrl)

$(CONTROL_BUILD)/bist/Vbist_tb: tests/unit/bist_tb.sv $(BIST_RTL)
	mkdir -p $(CONTROL_BUILD)/bist
	$(UNIT_VERILATOR) --top-module bist_tb -Mdir $(CONTROL_BUILD)/bist $(BIST_RTL) tests/unit/bist_tb.sv \
	  $(CELL_MODELS) $(SRAM_MODELS) $(call UNIT_BUILD_LOG,bist)

$(CONTROL_BUILD)/rst_sync/Vrst_sync_tb: tests/unit/rst_sync_tb.sv $(RST_SYNC_RTL)
	mkdir -p $(CONTROL_BUILD)/rst_sync
	$(UNIT_VERILATOR) --top-module rst_sync_tb -Mdir $(CONTROL_BUILD)/rst_sync $(RST_SYNC_RTL) tests/unit/rst_sync_tb.sv \
	  $(CELL_MODELS) $(call UNIT_BUILD_LOG,rst_sync)

# a run passes only with a zero exit status and its PASSED line
UNIT_CHECK = > $(CONTROL_BUILD)/$(1).log 2>&1; status=$$?; grep -E "PASSED|FAILED|Error" $(CONTROL_BUILD)/$(1).log | head -5; \
  test $$status -eq 0 && grep -q "^$(1)_tb PASSED" $(CONTROL_BUILD)/$(1).log

unit-ctrl: $(CONTROL_BUILD)/ctrl/Vctrl_tb
	$< $(call UNIT_CHECK,ctrl)

unit-bist: $(CONTROL_BUILD)/bist/Vbist_tb
	$< $(call UNIT_CHECK,bist)

unit-rst-sync: $(CONTROL_BUILD)/rst_sync/Vrst_sync_tb
	$< $(call UNIT_CHECK,rst_sync)
