# unit tests of the control, streams, BIST and wrappers, run from the repository root

UNIT_BUILD ?= build
UNIT_SEEDS ?= 1 2
UNIT_JOBS ?= 8
CONTROL_BUILD ?= $(UNIT_BUILD)/control
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(addprefix $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_, \
  core_behavioral_bm_bist.v 512x64_c2_bm_bist.v 64x64_c2_bm_bist.v 256x16_c2_bm_bist.v)
UNIT_VERILATOR := verilator --binary --timing --assert -j $(UNIT_JOBS) --timescale 1ns/1ps -DFUNCTIONAL -Wno-SPECIFYIGN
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

# Each bench runs once from zeros and once from random start values per seed. A run passes only with a
# zero exit status and its PASSED line, and every run goes ahead even when an earlier one failed.
UNIT_RUNS = failed=0; \
  for start in zero $(addprefix seed,$(UNIT_SEEDS)); do \
    case $$start in \
      zero) start_args=+verilator+rand+reset+0;; \
      *) start_args="+verilator+rand+reset+2 +verilator+seed+$${start\#seed}";; \
    esac; \
    log=$(2)/$(1)_$$start.log; \
    if $(2)/$(1)/V$(1)_tb $$start_args > $$log 2>&1 && grep -q "^$(1)_tb PASSED" $$log; then \
      echo "PASS $(1)_$$start"; \
    else \
      echo "FAIL $(1)_$$start (see $$log)"; grep -m5 -E "Error|Fatal" $$log; failed=1; \
    fi; \
  done; \
  test $$failed -eq 0

unit-ctrl: $(CONTROL_BUILD)/ctrl/Vctrl_tb
	@$(call UNIT_RUNS,ctrl,$(CONTROL_BUILD))

unit-bist: $(CONTROL_BUILD)/bist/Vbist_tb
	@$(call UNIT_RUNS,bist,$(CONTROL_BUILD))

unit-rst-sync: $(CONTROL_BUILD)/rst_sync/Vrst_sync_tb
	@$(call UNIT_RUNS,rst_sync,$(CONTROL_BUILD))

# The BIST bench must fail on a wrapper copy with one BIST pin miswired: bit 0 of A_BIST_ADDR inverted at
# the key banks, and A_BIST_CLK inverted at the ciphertext buffer. Each copy replaces its wrapper in a build
# of its own, and a case passes only when that build runs and stops on the monitor of the changed pin.
BIST_BAD_BUILD := $(CONTROL_BUILD)/bist-bad
BIST_BAD_CASES := address clock
BIST_BAD_WRAPPER_address := ram_key_bank
BIST_BAD_EDIT_address := s/[.]A_BIST_ADDR(bist_addr)/.A_BIST_ADDR({bist_addr[8:1], ~bist_addr[0]})/
BIST_BAD_PIN_address := A_BIST_ADDR
BIST_BAD_WRAPPER_clock := ram_ct_buf
BIST_BAD_EDIT_clock := s/[.]A_BIST_CLK(clk)/.A_BIST_CLK(~clk)/
BIST_BAD_PIN_clock := A_BIST_CLK
BIST_BAD_BENCHES := $(foreach case,$(BIST_BAD_CASES),$(BIST_BAD_BUILD)/$(case)/Vbist_tb)
BIST_BAD_TARGETS := $(addprefix unit-bist-bad-,$(BIST_BAD_CASES))

.PHONY: unit-bist-bad $(BIST_BAD_TARGETS)

unit-bist-bad: $(BIST_BAD_TARGETS)

$(BIST_BAD_BENCHES): $(BIST_BAD_BUILD)/%/Vbist_tb: tests/unit/bist_tb.sv $(BIST_RTL)
	mkdir -p $(BIST_BAD_BUILD)/$*
	sed '$(BIST_BAD_EDIT_$*)' rtl/$(BIST_BAD_WRAPPER_$*).sv > $(BIST_BAD_BUILD)/$*/$(BIST_BAD_WRAPPER_$*).sv
	! cmp -s rtl/$(BIST_BAD_WRAPPER_$*).sv $(BIST_BAD_BUILD)/$*/$(BIST_BAD_WRAPPER_$*).sv
	$(UNIT_VERILATOR) --top-module bist_tb -Mdir $(BIST_BAD_BUILD)/$* \
	  $(filter-out rtl/$(BIST_BAD_WRAPPER_$*).sv,$(BIST_RTL)) $(BIST_BAD_BUILD)/$*/$(BIST_BAD_WRAPPER_$*).sv \
	  tests/unit/bist_tb.sv $(CELL_MODELS) $(SRAM_MODELS) > $(BIST_BAD_BUILD)/$*/build.log 2>&1 \
	  || (tail -20 $(BIST_BAD_BUILD)/$*/build.log; false)

$(BIST_BAD_TARGETS): unit-bist-bad-%: $(BIST_BAD_BUILD)/%/Vbist_tb
	@log=$(BIST_BAD_BUILD)/$*/bist.log; \
	if $< +verilator+rand+reset+0 > $$log 2>&1 && grep -q "^bist_tb PASSED" $$log; then \
	  echo "FAIL bist_bad_$*: the bench passed with $(BIST_BAD_PIN_$*) miswired (see $$log)"; false; \
	elif grep -m1 "Error.*$(BIST_BAD_PIN_$*)" $$log; then \
	  echo "PASS bist_bad_$*: the bench failed on $(BIST_BAD_PIN_$*)"; \
	else \
	  echo "FAIL bist_bad_$*: the bench failed, but not on $(BIST_BAD_PIN_$*) (see $$log)"; false; \
	fi

# The control bench with its reset starting low, as it was written first, must pass from zeros and fail
# from a random start. A reset that starts low has no edge, so in simulation it acts only at the next clock
# edge of each register, and never on the BIST registers behind the gated clock. A seed catches this only
# where the start values leave a read return pending or the BIST idle with its mode bit set. Of seeds 1 and
# 2, only seed 1 does.
LOW_RESET_BUILD := $(CONTROL_BUILD)/ctrl_low_reset

$(LOW_RESET_BUILD)/ctrl_tb.sv: tests/unit/ctrl_tb.sv
	mkdir -p $(@D)
	sed -e "s/logic rst_n = 1'b1;/logic rst_n = 1'b0;/" -e "/#1 rst_n = 1'b0;/d" $< > $@
	test $$(diff $< $@ | grep -c '^[<>]') -eq 3

$(LOW_RESET_BUILD)/ctrl/Vctrl_tb: $(LOW_RESET_BUILD)/ctrl_tb.sv $(CTRL_RTL)
	$(UNIT_VERILATOR) --top-module ctrl_tb -Mdir $(@D) $(CTRL_RTL) $< $(CELL_MODELS) $(SRAM_MODELS) \
	  > $(LOW_RESET_BUILD)/build.log 2>&1 || (tail -20 $(LOW_RESET_BUILD)/build.log; false)

.PHONY: unit-ctrl-low-reset
unit-ctrl-low-reset: $(LOW_RESET_BUILD)/ctrl/Vctrl_tb
	@($(call UNIT_RUNS,ctrl,$(LOW_RESET_BUILD))) > $(LOW_RESET_BUILD)/runs.log 2>&1; \
	  cat $(LOW_RESET_BUILD)/runs.log; \
	  grep -q "^PASS ctrl_zero" $(LOW_RESET_BUILD)/runs.log && grep -q "^FAIL ctrl_seed" $(LOW_RESET_BUILD)/runs.log
