DESIGN_NAME := mineola_dec
NUM_CORES ?= 8

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

export DESIGN_NAME
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export SLOW_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

include tools/tools.mk
include tools/pnr.mk

export SYNTH_NETLIST_FILES ?= $(SYNTH_NETLIST)
export SDC_FILE ?= constraints/func.sdc
export RESULTS_DIR ?= build/flow
export REPORTS_DIR := $(RESULTS_DIR)/reports
LOG_DIR := $(RESULTS_DIR)/logs

FLOW_SETUP := flow/setup.tcl flow/settings.tcl

.PHONY: floorplan place cts route final check-floorplan picture clean-flow
floorplan: $(RESULTS_DIR)/1_floorplan.def
place: $(RESULTS_DIR)/2_place.def
cts: $(RESULTS_DIR)/3_cts.def
route: $(RESULTS_DIR)/4_route.def
final: $(RESULTS_DIR)/5_final.gds

$(RESULTS_DIR)/1_floorplan.def: $(SYNTH_NETLIST_FILES) $(SDC_FILE) $(FLOW_SETUP) flow/floorplan.tcl \
    flow/macros.tcl flow/pins.tcl flow/scan.tcl flow/pdn.tcl
	mkdir -p $(LOG_DIR)
	$(PNR) $(LOG_DIR)/1_floorplan.log flow/floorplan.tcl
	@! grep -E 'STA-0(366|440)' $(LOG_DIR)/1_floorplan.log || { echo "constraints name objects that are not there"; exit 1; }

$(RESULTS_DIR)/2_place.def: $(RESULTS_DIR)/1_floorplan.def $(FLOW_SETUP) flow/place.tcl flow/scan.tcl
	$(PNR) $(LOG_DIR)/2_place.log flow/place.tcl

$(RESULTS_DIR)/3_cts.def: $(RESULTS_DIR)/2_place.def $(FLOW_SETUP) flow/cts.tcl
	$(PNR) $(LOG_DIR)/3_cts.log flow/cts.tcl

$(RESULTS_DIR)/4_route.def: $(RESULTS_DIR)/3_cts.def $(FLOW_SETUP) flow/route.tcl
	$(PNR) $(LOG_DIR)/4_route.log flow/route.tcl

$(RESULTS_DIR)/5_final.gds: $(RESULTS_DIR)/4_route.def scripts/def2gds.py
	klayout -zz -rd layout_def=$< -rd out=$@ -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd gds="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)" \
	  -r scripts/def2gds.py

check-floorplan: $(RESULTS_DIR)/2_place.def
	python3 scripts/check_floorplan.py --def $< --settings flow/settings.tcl flow/floorplan.tcl flow/place.tcl --stage placed \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

picture: $(RESULTS_DIR)/2_place.def
	scripts/layout_png $< $(RESULTS_DIR)/layout.png

clean-flow:
	rm -rf $(RESULTS_DIR)/[0-9]_* $(REPORTS_DIR) $(LOG_DIR)
