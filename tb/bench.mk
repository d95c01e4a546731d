# top-level testbench, run from the repository root

BENCH_BUILD ?= build/bench
BENCH_SOURCES ?= $(wildcard rtl/mineola_pkg.sv) $(filter-out rtl/mineola_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_KIT_MODELS ?= $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/, \
  sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v)
BENCH_PERIOD_NS ?= 8.7
BENCH_FLAGS ?=

# one entry per run; the plusargs are those of the sign-off configuration
BENCH_RUNS := basic malformed workload keyload stall bist reset_core reset_ahb reset_both
BENCH_ARGS_basic := +test=basic +seed=1 +verilator+rand+reset+2 +verilator+seed+1
BENCH_ARGS_malformed := +test=malformed +seed=2 +verilator+rand+reset+2 +verilator+seed+2
BENCH_ARGS_workload := +test=workload
BENCH_ARGS_keyload := +test=keyload +seed=3 +verilator+rand+reset+2 +verilator+seed+3
BENCH_ARGS_stall := +test=stall +seed=4 +verilator+rand+reset+2 +verilator+seed+4
BENCH_ARGS_bist := +test=bist +seed=5 +verilator+rand+reset+2 +verilator+seed+5
BENCH_ARGS_reset_core := +test=reset_core +seed=6 +verilator+rand+reset+2 +verilator+seed+6
BENCH_ARGS_reset_ahb := +test=reset_ahb +seed=7 +verilator+rand+reset+2 +verilator+seed+7
BENCH_ARGS_reset_both := +test=reset_both +seed=8 +verilator+rand+reset+2 +verilator+seed+8

BENCH_PROGRAM := $(BENCH_BUILD)/obj/mineola_tb

.PHONY: bench $(addprefix bench-,$(BENCH_RUNS))

bench: $(addprefix bench-,$(BENCH_RUNS))

$(BENCH_PROGRAM): tb/mineola_tb.sv $(BENCH_SOURCES)
	@mkdir -p $(BENCH_BUILD)
	@echo "building the testbench in $(BENCH_BUILD)"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
	  --x-initial unique --x-assign unique --build-jobs 8 --top-module mineola_tb $(BENCH_FLAGS) \
	  --Mdir $(BENCH_BUILD)/obj -o mineola_tb $(BENCH_SOURCES) $(BENCH_KIT_MODELS) tb/mineola_tb.sv \
	  > $(BENCH_BUILD)/build.log 2>&1 || (tail -20 $(BENCH_BUILD)/build.log; false)

# a run passes when it exits cleanly and its last line is BENCH PASS
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_PROGRAM)
	@$(BENCH_PROGRAM) $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/$*.log 2>&1; \
	  status=$$?; grep -E "^(cycle|FIGURE|BENCH)|%Error" $(BENCH_BUILD)/$*.log | sed 's/^/$*: /'; \
	  test $$status -eq 0 && test "$$(grep -v -e '^- ' -e '^$$' $(BENCH_BUILD)/$*.log | tail -1)" = "BENCH PASS"
