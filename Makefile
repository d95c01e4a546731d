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
GDS_MAP := $(PLATFORM_DIR)/sg13g2.map
GDS_VIEWS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

include tools/tools.mk
include tools/pnr.mk

export SYNTH_NETLIST_FILES ?= $(SYNTH_NETLIST)
export SDC_FILE ?= constraints/func.sdc
export SHIFT_SDC_FILE ?= constraints/shift.sdc
# A speed grade's core clock period, which the constraints read, and its flow settings by stage; the
# 115 MHz releases set neither.
ifdef CORE_PERIOD
export CORE_PERIOD
endif
ifdef FLOW_GRADE_SETTINGS
export FLOW_GRADE_SETTINGS
endif
# the floorplan DEF whose pins a grade keeps (unset: the pin placer places them)
ifdef PIN_PLACEMENT_DEF
export PIN_PLACEMENT_DEF
endif
# the floorplan DEF whose pin sides and order a derivative in another outline keeps
ifdef PIN_ORDER_DEF
export PIN_ORDER_DEF
endif
export RESULTS_DIR ?= build/flow
export REPORTS_DIR := $(RESULTS_DIR)/reports
export SIGNOFF_DIR ?= build/signoff/$(DESIGN_NAME)
LOG_DIR := $(RESULTS_DIR)/logs
STAMP_DIR := $(RESULTS_DIR)/stamps
export VIEWS_DIR ?= build/views
# the routed layout that becomes 5_final and is handed off; 4_eco once an ECO round is part of the flow
FINAL_STAGE ?= 4_route

# A failed stage leaves no output behind, so that the next call runs it again.
.DELETE_ON_ERROR:

# Content stamps. Each stage depends on a file that holds one hash over its inputs (scripts, settings,
# constraints, netlist or upstream layout, and the kit files that the stage reads by name). The file
# is rewritten only when the hash changes, so a checkout with new dates reruns nothing.
define stamp
$(STAMP_DIR)/$(1).sha256: $(2) FORCE
	@mkdir -p $(STAMP_DIR)
	@{ sha256sum $(2) && echo "$(3)$(if $(CORE_PERIOD), period $(CORE_PERIOD))"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@ && echo "$(1): inputs changed"; fi
endef

FORCE:

LIBRARIES := $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES)
FLOW_SETUP := flow/setup.tcl flow/settings.tcl $(SDC_FILE) $(FLOW_GRADE_SETTINGS)

$(eval $(call stamp,1_floorplan,$(SYNTH_NETLIST_FILES) $(FLOW_SETUP) flow/floorplan.tcl flow/macros.tcl \
  flow/pins.tcl flow/scan.tcl flow/pdn.tcl $(PIN_PLACEMENT_DEF) $(PIN_ORDER_DEF),$(LIBRARIES)))
$(eval $(call stamp,2_place,$(RESULTS_DIR)/1_floorplan.def $(FLOW_SETUP) flow/place.tcl flow/scan.tcl flow/route_study.tcl))
$(eval $(call stamp,3_cts,$(RESULTS_DIR)/2_place.def $(FLOW_SETUP) $(SHIFT_SDC_FILE) flow/cts.tcl,$(CTS_ARGS)))
$(eval $(call stamp,4_route,$(RESULTS_DIR)/3_cts.def $(FLOW_SETUP) $(SHIFT_SDC_FILE) flow/route.tcl,$(RCX_RULES)))
$(eval $(call stamp,4_eco,$(RESULTS_DIR)/4_route.def $(FLOW_SETUP) $(SHIFT_SDC_FILE) flow/eco.tcl flow/decap_fill.tcl \
  $(wildcard $(SIGNOFF_DIR)/layout/final.def $(SIGNOFF_DIR)/parasitics/*.spef),$(RCX_RULES)))
$(eval $(call stamp,5_final,$(RESULTS_DIR)/$(FINAL_STAGE).def))
$(foreach stage,4_route 4_eco 5_final,$(eval $(call stamp,$(stage)_gds,$(RESULTS_DIR)/$(stage).def scripts/def2gds.py,$(GDS_MAP) $(GDS_VIEWS))))
$(eval $(call stamp,views,$(RESULTS_DIR)/5_final.def $(SDC_FILE) flow/views.tcl flow/settings.tcl,$(RCX_RULES) \
  $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES)))

# constraints that name nothing leave a warning in every stage that reads them
sdc_matched = ! grep -E 'STA-[0-9]+\] .*(not found|does nothing)' $(1) || { echo "$(1): constraints name objects that are not there"; exit 1; }

.PHONY: floorplan place cts route eco final views check-floorplan check-route ci-flow early picture floorplan-picture \
  congestion-picture clean-flow
floorplan: $(RESULTS_DIR)/1_floorplan.def
place: $(RESULTS_DIR)/2_place.def
cts: $(RESULTS_DIR)/3_cts.def
route: $(RESULTS_DIR)/4_route.def
eco: $(RESULTS_DIR)/4_eco.gds
final: $(RESULTS_DIR)/5_final.gds

$(RESULTS_DIR)/1_floorplan.def: $(STAMP_DIR)/1_floorplan.sha256
	mkdir -p $(LOG_DIR)
	FLOW_STAGE=1_floorplan $(PNR) $(LOG_DIR)/1_floorplan.log flow/floorplan.tcl
	@$(call sdc_matched,$(LOG_DIR)/1_floorplan.log)

$(RESULTS_DIR)/2_place.def: $(STAMP_DIR)/2_place.sha256
	FLOW_STAGE=2_place $(PNR) $(LOG_DIR)/2_place.log flow/place.tcl
	@$(call sdc_matched,$(LOG_DIR)/2_place.log)

$(RESULTS_DIR)/3_cts.def: $(STAMP_DIR)/3_cts.sha256
	FLOW_STAGE=3_cts $(PNR) $(LOG_DIR)/3_cts.log flow/cts.tcl

$(RESULTS_DIR)/4_route.def: $(STAMP_DIR)/4_route.sha256
	FLOW_STAGE=4_route $(PNR) $(LOG_DIR)/4_route.log flow/route.tcl

$(RESULTS_DIR)/4_eco.def: $(STAMP_DIR)/4_eco.sha256
	FLOW_STAGE=4_eco $(PNR) $(LOG_DIR)/4_eco.log flow/eco.tcl

$(RESULTS_DIR)/5_final.def: $(STAMP_DIR)/5_final.sha256
	cp $(RESULTS_DIR)/$(FINAL_STAGE).odb $(RESULTS_DIR)/5_final.odb
	cp $(RESULTS_DIR)/$(FINAL_STAGE).v $(RESULTS_DIR)/5_final.v
	cp $(RESULTS_DIR)/$(FINAL_STAGE).def $@

$(RESULTS_DIR)/%.gds: $(STAMP_DIR)/%_gds.sha256
	klayout -zz -rd layout_def=$(RESULTS_DIR)/$*.def -rd out=$@ -rd map=$(GDS_MAP) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd gds="$(GDS_VIEWS)" -r scripts/def2gds.py

# floorplan, macros, pins, grid and chains of the placed design
# options of a derivative's own figures (unset for the releases and the 150 MHz grade)
CHECK_FLOORPLAN_EXTRA ?=
CHECK_FLOORPLAN := python3 scripts/check_floorplan.py --settings flow/settings.tcl flow/floorplan.tcl flow/place.tcl \
  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(CHECK_FLOORPLAN_EXTRA)

check-floorplan: $(RESULTS_DIR)/2_place.def
	$(CHECK_FLOORPLAN) --def $< --stage placed

check-route: $(RESULTS_DIR)/5_final.def
	$(CHECK_FLOORPLAN) --def $< --stage routed

# The floorplan check must fail on a copy of the placed layout in which the two lowest key_tdata pins on the west
# edge trade places, with the west edge's pin order as its only failure. The check reads the order from the DEF
# that --pin-order-def names in CHECK_FLOORPLAN_EXTRA, as the compact derivative sets it.
FLOORPLAN_BAD := $(CHECKS_DIR)/floorplan-bad
.PHONY: check-floorplan-bad
check-floorplan-bad: $(RESULTS_DIR)/2_place.def
	mkdir -p $(FLOORPLAN_BAD)
	perl -0777 -pe '%at = /- (key_tdata\[\d+\]) \+ NET [^;]*PLACED \( (-?\d+ -?\d+) \)/g;' \
	  -e '($$first, $$second) = sort { (split " ", $$at{$$a})[1] <=> (split " ", $$at{$$b})[1] } keys %at;' \
	  -e 's/(- (\Q$$first\E|\Q$$second\E) \+ NET [^;]*PLACED \( )(-?\d+ -?\d+)/$$1 . $$at{$$2 eq $$first ? $$second : $$first}/ge;' \
	  -e 'print STDERR "floorplan bad: $$first and $$second trade places\n";' $< > $(FLOORPLAN_BAD)/2_place.def
	test "$$(diff $< $(FLOORPLAN_BAD)/2_place.def | grep -c '^> .*PLACED')" -eq 2
	@$(CHECK_FLOORPLAN) --def $(FLOORPLAN_BAD)/2_place.def --stage placed > $(FLOORPLAN_BAD)/check.log; \
	status=$$?; grep '^FAIL' $(FLOORPLAN_BAD)/check.log; \
	if test $$status -eq 1 && test "$$(grep -c '^FAIL' $(FLOORPLAN_BAD)/check.log)" -eq 1 && \
	  grep -q '^FAIL west edge: .*first out of order' $(FLOORPLAN_BAD)/check.log; then \
	  echo "floorplan bad: pass, the check failed on the west edge's pin order alone"; \
	else \
	  echo "floorplan bad: FAIL, the check did not fail on the west edge's pin order alone (status $$status)"; false; \
	fi

# continuous integration: synthesis through global placement, with the checks of the placed design
ci-flow: $(RESULTS_DIR)/2_place.def check-floorplan

# the sign-off configuration of the level that the variables select
SIGNOFF_CONFIG ?= signoff/$(DESIGN_NAME).toml

early: $(RESULTS_DIR)/2_place.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# hand-off views; each corner's Liberty comes from a session that has only that corner loaded
VIEWS := $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.gds .lef .v .sdc _slow.lib _fast.lib _slow.spef _fast.spef)
VIEWS_LOG = $(LOG_DIR)/$(notdir $(VIEWS_DIR))
VIEWS_SPEF := $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),_slow.spef _fast.spef)
views: $(VIEWS_DIR)/MANIFEST.sha256

$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(RESULTS_DIR)/5_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# extraction by OpenRCX, which reads the layout as DEF
$(VIEWS_SPEF) &: $(STAMP_DIR)/views.sha256
	mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	FLOW_STAGE=views VIEWS_CORNER=parasitics openroad -exit -no_splash -threads $(NUM_CORES) flow/views.tcl \
	  > $(VIEWS_LOG)_parasitics.log 2>&1 || { tail -n 20 $(VIEWS_LOG)_parasitics.log; exit 1; }

$(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.lef .v .sdc) &: $(STAMP_DIR)/views.sha256 $(VIEWS_SPEF)
	mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	FLOW_STAGE=views VIEWS_CORNER=all $(PNR) $(VIEWS_LOG).log flow/views.tcl
	@$(call sdc_matched,$(VIEWS_LOG).log)

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(VIEWS_DIR)/$(DESIGN_NAME).sdc $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef
	FLOW_STAGE=views VIEWS_CORNER=$* $(PNR) $(VIEWS_LOG)_$*.log flow/views.tcl
	@$(call sdc_matched,$(VIEWS_LOG)_$*.log)

# checksums, the commit (marked -dirty with uncommitted changes) and each corner's conditions
$(VIEWS_DIR)/MANIFEST.sha256: $(VIEWS)
	{ echo "# $(DESIGN_NAME) views of commit $$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo -dirty)"; \
	  sed -n 's/^  \([a-z]* corner: .*\)$$/# \1/p' $(filter %.lib,$^); \
	  cd $(VIEWS_DIR) && sha256sum $(notdir $^); } > $@
	cat $@

# placement pictures, cells coloured by unit
picture: $(RESULTS_DIR)/5_final.def
	scripts/unit_png $< $(RESULTS_DIR)/layout.png --width 1000 --lef $(SC_LEF) $(ADDITIONAL_LEFS)

# usage of the gcell edges by the global route right after the first placement (PLACE_GLOBAL_ROUTE)
congestion-picture: $(RESULTS_DIR)/2_place.def scripts/congestion_png
	scripts/congestion_png --def $< --guides $(REPORTS_DIR)/2_place_guides.txt --out $(RESULTS_DIR)/congestion.png \
	  --adjustment "$$(sed -n 's/^set ROUTING_LAYER_ADJUSTMENT {\(.*\)}$$/\1/p' flow/settings.tcl)" \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

floorplan-picture: $(RESULTS_DIR)/5_final.def
	scripts/unit_png $< $(RESULTS_DIR)/placement.png --lef $(SC_LEF) $(ADDITIONAL_LEFS)

clean-flow:
	rm -rf $(RESULTS_DIR)/[0-9]_* $(REPORTS_DIR) $(LOG_DIR) $(STAMP_DIR) $(VIEWS_DIR)

# unit benches of the blocks
include tests/unit/control.mk

.PHONY: unit unit-keyeq unit-datapath unit-regif
# the key-equation and register benches keep their own seeds, tied to vector sets and clock phases
UNIT_ENV = BUILD_DIR=$(UNIT_BUILD)/$(1) UNIT_JOBS=$(UNIT_JOBS)
unit-keyeq:
	$(call UNIT_ENV,keyeq) bash tests/unit/run_keyeq_tb.sh
unit-datapath:
	$(call UNIT_ENV,datapath) UNIT_SEEDS="$(UNIT_SEEDS)" bash tests/unit/run_datapath_tb.sh
unit-regif:
	$(call UNIT_ENV,regif) bash tests/unit/run_reg_if_tb.sh
unit: unit-control unit-keyeq unit-datapath unit-regif

# continuous integration: reference model, unit benches, bench, coverage and mutants, the bench on the ECO's
# patched RTL, the flow through global placement, the equivalence of the placed netlist with the RTL, and the
# early sign-off check of the placed design; then the 150 MHz grade's bench at its period, its flow through
# global placement with the floorplan check, the equivalence of its placed netlist and its early check; and the
# same three for the compact derivative
SIGNOFF_CI_DIR ?= build/signoff-ci

.PHONY: ci model-test bench-check equivalence-placed
model-test:
	python3 -m unittest discover -s model

bench-check:
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI_DIR)/bench

EQ_PLACED_DIR ?= build/equivalence-placed
equivalence-placed: $(RESULTS_DIR)/2_place.def
	$(MAKE) equivalence EQ_NETLIST=$(RESULTS_DIR)/2_place.v EQ_DIR=$(EQ_PLACED_DIR)

.PHONY: ci-early
ci-early: $(RESULTS_DIR)/2_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(SIGNOFF_CI_DIR)/early

CI_STEPS := tools-present model-test unit bench-check eco-bench-check status-unit status-unit-bad status-bench-check \
  ci-flow equivalence-placed ci-early \
  g150-bench-check g150-ci-flow g150-equivalence-placed g150-early compact-ci-flow compact-equivalence-placed \
  compact-early

# every step runs, and the last line counts them
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the final layout, as sign-off reads it
FINAL_DEF ?= $(RESULTS_DIR)/5_final.def
FINAL_NETLIST ?= $(RESULTS_DIR)/5_final.v
FINAL_SPEF ?= $(RESULTS_DIR)/$(FINAL_STAGE).spef
FINAL_GDS ?= $(RESULTS_DIR)/5_final.gds
SIGNOFF_IR ?= $(SIGNOFF_DIR)/ir
CHECKS_DIR ?= build/checks
PYTHON_EXE ?= python3

include tools/xprop.mk

# power of the final layout at the typical corner over the workload run
TYPICAL_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
include tools/power.mk

.PHONY: power
power: $(POWER_DIR)/breakdown.txt

$(POWER_DIR)/pins.saif: $(POWER_DIR)/nets.saif scripts/pin_activity.py
	python3 scripts/pin_activity.py --netlist $(FINAL_NETLIST) --saif $< --scope $(POWER_SCOPE) --out $@

$(POWER_DIR)/instances.tsv: $(POWER_DIR)/pins.saif $(FINAL_DEF) $(SDC_FILE) scripts/power.tcl
	POWER_DIR=$(POWER_DIR) POWER_DEF=$(FINAL_DEF) POWER_SDC=$(SDC_FILE) POWER_SAIF=$< POWER_SCOPE=$(POWER_SCOPE) \
	  POWER_LIBERTY="$(TYPICAL_LIB_FILES)" openroad -exit -no_splash -threads $(NUM_CORES) scripts/power.tcl \
	  > $(POWER_DIR)/power.log 2>&1; status=$$?; grep '^power:' $(POWER_DIR)/power.log; test $$status -eq 0

$(POWER_DIR)/breakdown.txt: $(POWER_DIR)/instances.tsv scripts/power_breakdown.py
	python3 scripts/power_breakdown.py --dir $(POWER_DIR) --saif $(POWER_DIR)/pins.saif > $@
	cat $@

# own checks of the final layout, for what sign-off does not measure
.PHONY: checks checks-base scan-shift check-fanout check-clock check-clock-slow check-clock-fast check-clock-slow-shift \
  check-clock-fast-shift check-tm2 check-current \
  check-views check-views-bad
CHECKS := xprop xprop-final scan-shift check-fanout check-clock check-tm2 check-current check-views
checks: checks-base checks-eco checks-g150 checks-compact check-clock-tree-bad checks-clock-eco checks-g150-clock-eco \
  checks-decap checks-g150-decap checks-compact-decap check-decap-bad decap-capacitance checks-status checks-g150-status \
  checks-compact-status
checks-base: $(CHECKS)

# the log of the stage that stitched the chains, which the ECO leaves as they are
SCAN_REPORT ?= $(LOG_DIR)/2_place.log

scan-shift: $(FINAL_NETLIST) scripts/scan_shift tests/scan/scan_shift_tb.sv flow/settings.tcl
	scripts/scan_shift --netlist $(FINAL_NETLIST) --report $(SCAN_REPORT) --settings flow/settings.tcl \
	  --build $(CHECKS_DIR)/scan --simulator "$(SIMULATE) scan_shift_tb" $(GATE_MODELS)

# The scan shift must fail on a copy of the netlist in which the clock gate of Horner cell 0 has SCE tied low,
# so that its registers get no clock while scan_en is high. The target passes only when exactly one pin was
# changed and the run reports wrong or early bits on some chain.
SCAN_BAD_DIR := $(CHECKS_DIR)/scan-bad
SCAN_BAD_GATE := sg13g2_slgcp_1 [\\]u_eval[.]g_cell[[]0[]][.]u_cell[.]u_gate[.]
.PHONY: scan-shift-bad
scan-shift-bad: $(FINAL_NETLIST) scripts/scan_shift tests/scan/scan_shift_tb.sv flow/settings.tcl
	mkdir -p $(SCAN_BAD_DIR)
	sed "/$(SCAN_BAD_GATE)/,/;/ s/[.]SCE([^)]*)/.SCE(1'b0)/" $(FINAL_NETLIST) > $(SCAN_BAD_DIR)/5_final.v
	test "$$(diff $(FINAL_NETLIST) $(SCAN_BAD_DIR)/5_final.v | grep -c '^> .*SCE(1.b0)')" -eq 1
	@scripts/scan_shift --netlist $(SCAN_BAD_DIR)/5_final.v --report $(SCAN_REPORT) --settings flow/settings.tcl \
	  --build $(SCAN_BAD_DIR) --simulator "$(SIMULATE) scan_shift_tb" $(GATE_MODELS) > $(SCAN_BAD_DIR)/summary.txt; \
	status=$$?; cat $(SCAN_BAD_DIR)/summary.txt; \
	if test $$status -ne 0 && grep -q '^chain [0-9]*: .* wrong bits' $(SCAN_BAD_DIR)/summary.txt; then \
	  echo "scan shift bad: pass, the run failed on the gate with SCE tied low"; \
	else \
	  echo "scan shift bad: FAIL, the run did not fail on its chains (status $$status)"; false; \
	fi

include tests/scan/scan_capture.mk

check-fanout: $(FINAL_DEF) scripts/check_fanout.py
	python3 scripts/check_fanout.py --def $(FINAL_DEF) --lef $(SC_LEF) $(ADDITIONAL_LEFS)

# Slew limit of the clock check at every register and macro clock pin, at each corner and in both modes: sign-off's
# limit, which it applies at the typical corner only
CLOCK_SLEW_MAX ?= 0.150
# 1 to hold every pin of the clock tree to that limit as well, not only the clock pins
CLOCK_TREE_SLEW ?=
# SRAM clock lead floors of the clock check, as pairs of an instance pattern and a lead in ns (none at 115 MHz)
CLOCK_LEAD_MIN_slow ?=
CLOCK_LEAD_MIN_fast ?=

CLOCK_LIBERTY_slow = $(SLOW_LIB_FILES)
CLOCK_LIBERTY_fast = $(FAST_LIB_FILES)

# 1 to run the clock check on the views' SPEF (sign-off's extraction of each corner) as well
CLOCK_VIEWS_CHECK ?=

check-clock: check-clock-slow check-clock-fast check-clock-slow-shift check-clock-fast-shift \
  $(if $(CLOCK_VIEWS_CHECK),check-clock-views)
check-clock-slow check-clock-fast: check-clock-%: $(FINAL_DEF) $(FINAL_SPEF) scripts/check_clock.tcl
	mkdir -p $(CHECKS_DIR)/clock
	CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF) CHECK_SDC=$(SDC_FILE) CHECK_CORNER=$* CHECK_MODE=func \
	  $(if $(CLOCK_SLEW_MAX),CHECK_CLOCK_SLEW_MAX=$(CLOCK_SLEW_MAX)) \
	  $(if $(CLOCK_TREE_SLEW),CHECK_CLOCK_TREE_SLEW=$(CLOCK_TREE_SLEW)) \
	  $(if $(CLOCK_LEAD_MIN_$*),CHECK_LEAD_MIN="$(CLOCK_LEAD_MIN_$*)") \
	  CHECK_LIBERTY="$(CLOCK_LIBERTY_$*)" CHECK_REPORT=$(CHECKS_DIR)/clock/latency_$*.tsv \
	  openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_clock.tcl > $(CHECKS_DIR)/clock/$*.log 2>&1; \
	  status=$$?; grep -E '^(clock|core_clk|hclk)' $(CHECKS_DIR)/clock/$*.log; test $$status -eq 0

# the same in shift mode, for the clock slew at each corner in both modes
check-clock-slow-shift check-clock-fast-shift: check-clock-%-shift: $(FINAL_DEF) $(FINAL_SPEF) scripts/check_clock.tcl
	mkdir -p $(CHECKS_DIR)/clock
	CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF) CHECK_SDC=$(SHIFT_SDC_FILE) CHECK_CORNER=$* CHECK_MODE=shift \
	  $(if $(CLOCK_SLEW_MAX),CHECK_CLOCK_SLEW_MAX=$(CLOCK_SLEW_MAX)) \
	  $(if $(CLOCK_TREE_SLEW),CHECK_CLOCK_TREE_SLEW=$(CLOCK_TREE_SLEW)) \
	  CHECK_LIBERTY="$(CLOCK_LIBERTY_$*)" CHECK_REPORT=$(CHECKS_DIR)/clock/latency_$*_shift.tsv \
	  openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_clock.tcl > $(CHECKS_DIR)/clock/$*_shift.log 2>&1; \
	  status=$$?; grep -E '^clock \($*, shift\)|FAIL' $(CHECKS_DIR)/clock/$*_shift.log; test $$status -eq 0

# the same four on the views' SPEF of each corner, which are not remade here
.PHONY: check-clock-views check-clock-views-slow check-clock-views-fast check-clock-views-slow-shift \
  check-clock-views-fast-shift
check-clock-views: check-clock-views-slow check-clock-views-fast check-clock-views-slow-shift check-clock-views-fast-shift
check-clock-views-slow check-clock-views-fast: check-clock-views-%: $(FINAL_DEF) scripts/check_clock.tcl
	mkdir -p $(CHECKS_DIR)/clock
	CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$*.spef CHECK_SDC=$(SDC_FILE) CHECK_CORNER=$* \
	  CHECK_MODE=func $(if $(CLOCK_SLEW_MAX),CHECK_CLOCK_SLEW_MAX=$(CLOCK_SLEW_MAX)) \
	  $(if $(CLOCK_TREE_SLEW),CHECK_CLOCK_TREE_SLEW=$(CLOCK_TREE_SLEW)) \
	  $(if $(CLOCK_LEAD_MIN_$*),CHECK_LEAD_MIN="$(CLOCK_LEAD_MIN_$*)") \
	  CHECK_LIBERTY="$(CLOCK_LIBERTY_$*)" CHECK_REPORT=$(CHECKS_DIR)/clock/latency_views_$*.tsv \
	  openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_clock.tcl > $(CHECKS_DIR)/clock/views_$*.log 2>&1; \
	  status=$$?; grep -E '^(clock|core_clk|hclk)' $(CHECKS_DIR)/clock/views_$*.log; test $$status -eq 0

check-clock-views-slow-shift check-clock-views-fast-shift: check-clock-views-%-shift: $(FINAL_DEF) scripts/check_clock.tcl
	mkdir -p $(CHECKS_DIR)/clock
	CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$*.spef CHECK_SDC=$(SHIFT_SDC_FILE) CHECK_CORNER=$* \
	  CHECK_MODE=shift $(if $(CLOCK_SLEW_MAX),CHECK_CLOCK_SLEW_MAX=$(CLOCK_SLEW_MAX)) \
	  $(if $(CLOCK_TREE_SLEW),CHECK_CLOCK_TREE_SLEW=$(CLOCK_TREE_SLEW)) \
	  CHECK_LIBERTY="$(CLOCK_LIBERTY_$*)" CHECK_REPORT=$(CHECKS_DIR)/clock/latency_views_$*_shift.tsv \
	  openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_clock.tcl > $(CHECKS_DIR)/clock/views_$*_shift.log 2>&1; \
	  status=$$?; grep -E '^clock \($*, shift\)|FAIL' $(CHECKS_DIR)/clock/views_$*_shift.log; test $$status -eq 0

check-tm2: $(FINAL_GDS) scripts/check_tm2.py
	$(PYTHON_EXE) scripts/check_tm2.py --gds $(FINAL_GDS) --map $(PLATFORM_DIR)/sg13g2.map --top $(DESIGN_NAME)

# The views are not remade here, so that a missing or changed view fails rather than being rebuilt.
CHECK_VIEWS = $(PYTHON_EXE) scripts/check_views.py --design $(DESIGN_NAME) --def $(FINAL_DEF) --sdc $(SDC_FILE) \
  --shift-sdc $(SHIFT_SDC_FILE) --settings flow/settings.tcl flow/floorplan.tcl flow/views.tcl \
  --slow-lib $(SLOW_LIB_FILES) --fast-lib $(FAST_LIB_FILES) --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
  --rules $(RCX_RULES) --threads $(NUM_CORES)

check-views: scripts/check_views.py scripts/check_views.tcl
	$(CHECK_VIEWS) --views $(VIEWS_DIR) --work $(CHECKS_DIR)/views

# A copy of the views with one pin of the LEF moved by 10 um, one setup value of the slow Liberty lowered
# by 0.1 ns and the first wire resistance of the slow SPEF raised by 10 ohm, and with checksums of the
# changed files, must fail on exactly these three.
VIEWS_BAD := $(CHECKS_DIR)/views-bad
check-views-bad: scripts/check_views.py scripts/check_views.tcl
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	cp $(VIEWS_DIR)/* $(VIEWS_BAD)/
	perl -0pi -e 's/(PIN bist_done\n.*?RECT\s+)(\S+)(\s+\S+\s+)(\S+)/$$1.($$2+10).$$3.($$4+10)/se' $(VIEWS_BAD)/$(DESIGN_NAME).lef
	perl -0pi -e 's/(pin\("hsel"\).*?timing_type : setup_rising;.*?values\(")([-\d.]+)/$$1.($$2-0.1)/se' \
	  $(VIEWS_BAD)/$(DESIGN_NAME)_slow.lib
	perl -0pi -e 's/(\n\*RES\n1 \S+ \S+ )([-\d.eE+]+)/$$1.($$2+10)/e' $(VIEWS_BAD)/$(DESIGN_NAME)_slow.spef
	cd $(VIEWS_BAD) && sed -i '/$(DESIGN_NAME)\.lef$$\|$(DESIGN_NAME)_slow\.lib$$\|$(DESIGN_NAME)_slow\.spef$$/d' \
	  MANIFEST.sha256 && sha256sum $(DESIGN_NAME).lef $(DESIGN_NAME)_slow.lib $(DESIGN_NAME)_slow.spef >> MANIFEST.sha256
	$(CHECK_VIEWS) --views $(VIEWS_BAD) --work $(VIEWS_BAD)-work > $(VIEWS_BAD).log; status=$$?; \
	  cat $(VIEWS_BAD).log; test $$status -eq 1 && grep -q '^check_views: 3 failed$$' $(VIEWS_BAD).log && \
	  grep -q '^FAIL LEF: pin shapes' $(VIEWS_BAD).log && grep -q '^FAIL Liberty slow func: input setup' $(VIEWS_BAD).log && \
	  grep -q '^FAIL SPEF slow: .* nets against OpenRCX' $(VIEWS_BAD).log

# Capacitance and leakage of the decap cells from the kit's models at the typical and slow corners. The capacitance
# check takes the typical figures in DECAP_CAPACITANCE (fF), which this run must reproduce to 0.1 fF.
DECAP_MODEL_DIR := build/decap_model
DECAP_CAPACITANCE := sg13g2_decap_8=35.5 sg13g2_decap_4=17.9

.PHONY: decap-capacitance check-decap
decap-capacitance: scripts/decap_capacitance.sp
	mkdir -p $(DECAP_MODEL_DIR)
	cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit $(DECAP_MODEL_DIR)/
	cd $(DECAP_MODEL_DIR) && PDK=ihp-sg13g2 ngspice -b $(CURDIR)/scripts/decap_capacitance.sp > capacitance.log 2>&1
	@grep '^decap capacitance:' $(DECAP_MODEL_DIR)/capacitance.log
	@! grep -i 'error' $(DECAP_MODEL_DIR)/capacitance.log
	@for cap in $(DECAP_CAPACITANCE); do \
	  found=$$(awk -v master=$${cap%=*} '$$3 == master && $$4 == "typical" { printf "%.1f", $$9 }' \
	    $(DECAP_MODEL_DIR)/capacitance.log); \
	  if test "$$found" != "$${cap#*=}"; then \
	    echo "decap capacitance: FAIL, $${cap%=*} gives $${found:-no figure} fF at typical, the check takes $${cap#*=}"; \
	    exit 1; \
	  fi; \
	done

# Decap capacitance of the final layout against the charge that the workload switches in one cycle, in total and
# per tile of 100 um. $(1) layout, $(2) power folder
CHECK_DECAP = python3 scripts/check_decap.py --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --def $(1) \
  --instances $(2)/instances.tsv --power-log $(2)/power.log --period-ns $(POWER_PERIOD_NS) --volts 1.2 \
  $(addprefix --cap ,$(DECAP_CAPACITANCE)) --target 5 --tile-um 100 --tile-target 2

check-decap: $(FINAL_DEF) $(POWER_DIR)/breakdown.txt scripts/check_decap.py
	mkdir -p $(CHECKS_DIR)/decap
	$(call CHECK_DECAP,$(FINAL_DEF),$(POWER_DIR)) --tiles $(CHECKS_DIR)/decap/tiles.tsv \
	  --png $(CHECKS_DIR)/decap/tiles.png > $(CHECKS_DIR)/decap/summary.txt; \
	  status=$$?; cat $(CHECKS_DIR)/decap/summary.txt; test $$status -eq 0

# Reads the segment currents of the last whole sign-off run. make signoff does not run the sign-off of an earlier
# configuration whose inputs equal its closure run's (SIGNOFF_REUSED), so this check is not run for it there; it
# says so, and make signoff-all runs it.
SIGNOFF_REUSED ?=
check-current: $(FINAL_DEF) scripts/check_current.py
ifneq ($(filter $(notdir $(SIGNOFF_DIR)),$(SIGNOFF_REUSED)),)
	@echo "check-current: NOT RUN for $(notdir $(SIGNOFF_DIR)), whose sign-off this run did not repeat; its grid current stands from release 3.2's closure run"
else
	python3 scripts/check_current.py --tech-lef $(TECH_LEF) --lef $(SC_LEF) $(ADDITIONAL_LEFS) --def $(FINAL_DEF) \
	  $(SIGNOFF_IR)/VDD.current.csv $(SIGNOFF_IR)/VSS.current.csv
endif

# sign-off from a clean checkout: every stage to GDS, the views and the whole sign-off run of release 1.1, the
# same for the ECO of release 1.2, then the own checks of both
.PHONY: signoff signoff-run
signoff-run: final views
	signoff run signoff/$(DESIGN_NAME).toml -j $(NUM_CORES)

# Release 1.2 is a functional ECO on the routed layout of release 1.1, which the stages above still build.
# The patches in eco/ go onto a copy of the RTL, whose synthesis serves only as the reference of the ECO's
# equivalence check. The ECO's layout, views and checks reuse the rules above with its own folders.
ECO_DIR := build/eco
ECO_NAME := $(DESIGN_NAME)_eco
ECO_PATCHES := eco/test_enable.patch
ECO_RESULTS := $(ECO_DIR)/flow
ECO_VARS = ECO_LEVEL=1 RESULTS_DIR=$(ECO_RESULTS) FINAL_STAGE=5_eco VIEWS_DIR=$(ECO_DIR)/views \
  CHECKS_DIR=$(ECO_DIR)/checks XPROP_BUILD=$(ECO_DIR)/checks/xprop SIGNOFF_DIR=build/signoff/$(ECO_NAME) \
  SCAN_REPORT=$(LOG_DIR)/2_place.log SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL_FILES)"

ifndef ECO_LEVEL
ECO_RTL_FILES := $(addprefix $(ECO_DIR)/,$(RTL_FILES))

$(eval $(call stamp,eco_rtl,$(RTL_FILES) design.json $(ECO_PATCHES)))
$(eval $(call stamp,eco_layout,$(RESULTS_DIR)/5_final.def $(FLOW_SETUP) $(SHIFT_SDC_FILE) flow/eco_test_enable.tcl,$(RCX_RULES)))

$(ECO_RTL_FILES) $(ECO_DIR)/design.json &: $(STAMP_DIR)/eco_rtl.sha256
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do patch --no-backup-if-mismatch -p1 -d $(ECO_DIR) < $$patch || exit 1; done
	sed 's|"rtl/|"$(ECO_DIR)/rtl/|' design.json > $(ECO_DIR)/design.json

$(ECO_RESULTS)/5_eco.def: $(STAMP_DIR)/eco_layout.sha256
	mkdir -p $(ECO_RESULTS)/logs
	FLOW_STAGE=5_eco RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_RESULTS)/reports ECO_BASE_DB=$(RESULTS_DIR)/5_final.odb \
	  $(PNR) $(ECO_RESULTS)/logs/5_eco.log flow/eco_test_enable.tcl

.PHONY: eco-rtl eco-synth eco-final eco-views eco-signoff-run checks-eco eco-bench-check
eco-rtl: $(ECO_RTL_FILES) $(ECO_DIR)/design.json

eco-synth: eco-rtl
	$(MAKE) --no-print-directory synth $(ECO_VARS)

eco-final: $(ECO_RESULTS)/5_eco.def
	$(MAKE) --no-print-directory final $(ECO_VARS)

eco-views: eco-final
	$(MAKE) --no-print-directory views $(ECO_VARS)

eco-signoff-run: eco-synth eco-views
	signoff run signoff/$(ECO_NAME).toml -j $(NUM_CORES)

checks-eco: eco-synth eco-views
	$(MAKE) --no-print-directory -k $(CHECKS) scan-shift-bad scan-capture scan-capture-bad $(ECO_VARS) \
	  SCAN_CAPTURE_BAD_NETLIST=$(RESULTS_DIR)/5_final.v

eco-bench-check: eco-rtl
	signoff run signoff/$(ECO_NAME).toml --only lock,design,bench --out $(SIGNOFF_CI_DIR)/eco-bench
endif

# Release 2.0: the 150 MHz speed grade. It implements the RTL of release 1.2 (rtl/ with the patches of eco/) again
# with core_clk at 6.667 ns, through the same stage scripts with the grade's settings (flow/grade_150.tcl) and
# period, in build/g150. The 115 MHz releases' stamps, folders and results are left as they were.
G150_DIR := build/g150
G150_NAME := $(DESIGN_NAME)_150
G150_PERIOD := 6.667
G150_PATCHES := $(ECO_PATCHES)
# the routed layout that becomes the grade's 5_final: the timing ECO round on the routed database
G150_FINAL_STAGE := 4_eco
# Floors of the SRAM clock lead in the clock check, which times without derates: the key banks' read needs
# 0.99 ns at the slow corner with the 5 % derate (0.94 ns without), and the macros' input hold 0.34 ns at the
# fast corner (specification, section Speed grade of 150 MHz).
G150_LEAD_MIN_slow := u_key_bank*.u_macro/A_CLK 0.94
G150_LEAD_MIN_fast := *.u_macro/A_CLK 0.34
G150_VARS = GRADE_LEVEL=1 ECO_LEVEL=1 CORE_PERIOD=$(G150_PERIOD) FLOW_GRADE_SETTINGS=flow/grade_150.tcl \
  RESULTS_DIR=$(G150_DIR)/flow VIEWS_DIR=$(G150_DIR)/views CHECKS_DIR=$(G150_DIR)/checks \
  XPROP_BUILD=$(G150_DIR)/checks/xprop SIGNOFF_DIR=build/signoff/$(G150_NAME) SYNTH_DIR=$(G150_DIR)/synth \
  SYNTH_NETLIST_FILES=$(G150_DIR)/synth/$(TOP).v PIN_PLACEMENT_DEF=$(RESULTS_DIR)/1_floorplan.def \
  CLOCK_LEAD_MIN_slow="$(G150_LEAD_MIN_slow)" \
  CLOCK_LEAD_MIN_fast="$(G150_LEAD_MIN_fast)" \
  RTL_FILES="$(G150_RTL_FILES)" POWER_DIR=$(G150_DIR)/power POWER_PERIOD_NS=$(G150_PERIOD) \
  SIGNOFF_CI_DIR=$(SIGNOFF_CI_DIR)/g150 SIGNOFF_CONFIG=signoff/$(G150_NAME).toml FINAL_STAGE=$(G150_FINAL_STAGE)

ifndef GRADE_LEVEL
G150_RTL_FILES := $(addprefix $(G150_DIR)/,$(RTL_FILES))

$(eval $(call stamp,g150_rtl,$(RTL_FILES) design.json scripts/grade_design.py $(G150_PATCHES)))

$(G150_RTL_FILES) $(G150_DIR)/design.json &: $(STAMP_DIR)/g150_rtl.sha256
	rm -rf $(G150_DIR)/rtl
	mkdir -p $(G150_DIR)
	cp -r rtl $(G150_DIR)/
	for patch in $(G150_PATCHES); do patch --no-backup-if-mismatch -p1 -d $(G150_DIR) < $$patch || exit 1; done
	python3 scripts/grade_design.py design.json --period $(G150_PERIOD) --rtl-root $(G150_DIR) > $(G150_DIR)/design.json

.PHONY: g150-rtl g150-synth g150-signoff-run checks-g150 g150-bench-check g150-ci-flow g150-equivalence-placed \
  g150-early g150-lef
g150-rtl: $(G150_RTL_FILES) $(G150_DIR)/design.json

g150-synth: g150-rtl
	$(MAKE) --no-print-directory synth $(G150_VARS)

# any other target of the flow or the checks, for the grade: g150-place, g150-final, g150-views, g150-check-clock, ...
g150-%: g150-synth $(RESULTS_DIR)/1_floorplan.def
	$(MAKE) --no-print-directory $* $(G150_VARS)

g150-signoff-run: g150-synth g150-views $(RESULTS_DIR)/5_final.def
	signoff run signoff/$(G150_NAME).toml -j $(NUM_CORES)

# The grade's LEF must equal release 1.2's, which is release 1.1's, in all but the antenna data of its pins (the
# metal and diode area that each pin reaches inside the block), which follow each layout's own routing.
G150_LEF_REFERENCE ?= $(ECO_DIR)/views/$(DESIGN_NAME).lef
g150-lef: g150-views eco-views
	mkdir -p $(G150_DIR)/checks
	grep -v ANTENNA $(G150_LEF_REFERENCE) > $(G150_DIR)/checks/lef_reference.txt
	grep -v ANTENNA $(G150_DIR)/views/$(DESIGN_NAME).lef > $(G150_DIR)/checks/lef_grade.txt
	@if cmp -s $(G150_DIR)/checks/lef_reference.txt $(G150_DIR)/checks/lef_grade.txt; then \
	  echo "LEF of the 150 MHz grade equals $(G150_LEF_REFERENCE) but for the pins' antenna data"; \
	else \
	  diff $(G150_DIR)/checks/lef_reference.txt $(G150_DIR)/checks/lef_grade.txt | head -n 20; \
	  echo "LEF of the 150 MHz grade differs from $(G150_LEF_REFERENCE)"; false; \
	fi

checks-g150: g150-synth g150-views
	$(MAKE) --no-print-directory -k $(CHECKS) scan-shift-bad scan-capture power $(G150_VARS)
	$(MAKE) --no-print-directory g150-lef

# The clock tree slew check must fail on the grade's final layout, in which the input of one leaf buffer
# (sg13g2_buf_2) sees about 448.5 ps of slew at the slow corner in func mode.
CLOCK_TREE_BAD := $(G150_DIR)/checks/clock-tree-bad
.PHONY: check-clock-tree-bad
check-clock-tree-bad: $(G150_DIR)/flow/5_final.def $(G150_DIR)/flow/4_eco.spef scripts/check_clock.tcl
	mkdir -p $(CLOCK_TREE_BAD)
	@CORE_PERIOD=$(G150_PERIOD) CHECK_DEF=$(G150_DIR)/flow/5_final.def CHECK_SPEF=$(G150_DIR)/flow/4_eco.spef \
	  CHECK_SDC=constraints/func.sdc CHECK_CORNER=slow CHECK_MODE=func CHECK_CLOCK_SLEW_MAX=$(CLOCK_SLEW_MAX) \
	  CHECK_CLOCK_TREE_SLEW=1 CHECK_LIBERTY="$(CLOCK_LIBERTY_slow)" CHECK_REPORT=$(CLOCK_TREE_BAD)/latency.tsv \
	  openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_clock.tcl > $(CLOCK_TREE_BAD)/slow.log 2>&1; \
	status=$$?; grep -E '^clock \(slow, func\)|FAIL' $(CLOCK_TREE_BAD)/slow.log; \
	if test $$status -ne 0 && grep -q '^clock: FAIL, tree slew over ' $(CLOCK_TREE_BAD)/slow.log; then \
	  echo "clock tree bad: pass, the check failed on the grade's tree slew"; \
	else \
	  echo "clock tree bad: FAIL, the check did not fail on the tree slew (status $$status)"; false; \
	fi

# Timing study: a routed layout re-timed at the grade's period, in each mode and corner in a session of its own,
# with sign-off's parasitics of that layout; endpoint slack by path class. By default the layout of release 1.2.
STUDY_DEF ?= $(ECO_DIR)/flow/5_final.def
STUDY_PARASITICS ?= build/signoff/$(ECO_NAME)/parasitics
STUDY_DIR ?= $(G150_DIR)/study
STUDY_SPEF_slow := slow_1p08V_125C.spef
STUDY_SPEF_fast := fast_1p32V_m40C.spef
STUDY_RUNS := $(foreach mode,func shift,$(foreach corner,slow fast,$(mode)_$(corner)))
.PHONY: g150-study
g150-study: $(addprefix $(STUDY_DIR)/,$(addsuffix .txt,$(STUDY_RUNS)))
	cat $^ | grep '^study:'

$(STUDY_DIR)/%.txt: $(STUDY_DEF) scripts/timing_study.tcl constraints/func.sdc constraints/shift.sdc FORCE
	mkdir -p $(STUDY_DIR)
	CORE_PERIOD=$(G150_PERIOD) STUDY_LIBERTY="$(CLOCK_LIBERTY_$(lastword $(subst _, ,$*)))" STUDY_DEF=$(STUDY_DEF) \
	  STUDY_SPEF=$(STUDY_PARASITICS)/$(STUDY_SPEF_$(lastword $(subst _, ,$*))) \
	  STUDY_SDC=constraints/$(firstword $(subst _, ,$*)).sdc STUDY_MODE=$(firstword $(subst _, ,$*)) \
	  STUDY_CORNER=$(lastword $(subst _, ,$*)) STUDY_OUT=$(STUDY_DIR) openroad -exit -no_splash -threads 4 scripts/timing_study.tcl \
	  > $(STUDY_DIR)/$*.log 2>&1; status=$$?; grep '^study:' $(STUDY_DIR)/$*.log > $@; test $$status -eq 0 || \
	  { tail -n 5 $(STUDY_DIR)/$*.log; rm -f $@; exit 1; }

g150-bench-check: g150-rtl
	signoff run signoff/$(G150_NAME).toml --only lock,design,bench --out $(SIGNOFF_CI_DIR)/g150-bench

g150-ci-flow: g150-synth $(RESULTS_DIR)/1_floorplan.def
	$(MAKE) --no-print-directory ci-flow $(G150_VARS)

g150-equivalence-placed: g150-synth $(RESULTS_DIR)/1_floorplan.def
	$(MAKE) --no-print-directory equivalence-placed $(G150_VARS) EQ_PLACED_DIR=$(G150_DIR)/equivalence-placed

g150-early: g150-synth $(RESULTS_DIR)/1_floorplan.def
	$(MAKE) --no-print-directory ci-early $(G150_VARS)
endif

# Release 3.0: the compact derivative. It implements the RTL of release 1.2 (rtl/ with the patches of eco/) again at
# 115 MHz in an outline sized for 65% starting utilization, through the same stage scripts with the derivative's
# settings (flow/compact.tcl), in build/compact. The other releases' stamps, folders and results are left as they
# were.
COMPACT_DIR := build/compact
COMPACT_NAME := $(DESIGN_NAME)_compact
COMPACT_PATCHES := $(ECO_PATCHES)
COMPACT_SETTINGS ?= flow/compact.tcl
# the routed layout that becomes the derivative's 5_final: the timing ECO round on the routed database
COMPACT_FINAL_STAGE := 4_eco
# starting utilization (%) and placement density that the floorplan check holds the derivative to
COMPACT_START_UTILIZATION := 65
COMPACT_PLACE_DENSITY := 0.76
COMPACT_VARS = GRADE_LEVEL=1 ECO_LEVEL=1 FLOW_GRADE_SETTINGS=$(COMPACT_SETTINGS) \
  RESULTS_DIR=$(COMPACT_DIR)/flow VIEWS_DIR=$(COMPACT_DIR)/views CHECKS_DIR=$(COMPACT_DIR)/checks \
  XPROP_BUILD=$(COMPACT_DIR)/checks/xprop SIGNOFF_DIR=build/signoff/$(COMPACT_NAME) SYNTH_DIR=$(COMPACT_DIR)/synth \
  SYNTH_NETLIST_FILES=$(COMPACT_DIR)/synth/$(TOP).v PIN_ORDER_DEF=$(RESULTS_DIR)/1_floorplan.def \
  RTL_FILES="$(COMPACT_RTL_FILES)" POWER_DIR=$(COMPACT_DIR)/power \
  SIGNOFF_CI_DIR=$(SIGNOFF_CI_DIR)/compact SIGNOFF_CONFIG=signoff/$(COMPACT_NAME).toml \
  FINAL_STAGE=$(COMPACT_FINAL_STAGE) CLOCK_TREE_SLEW=1 \
  CHECK_FLOORPLAN_EXTRA="--overrides $(COMPACT_SETTINGS) --synth-netlist $(COMPACT_DIR)/synth/$(TOP).v \
  --start-utilization $(COMPACT_START_UTILIZATION) --place-density $(COMPACT_PLACE_DENSITY) --place-padding '' \
  --pin-order-def $(RESULTS_DIR)/1_floorplan.def"

ifndef GRADE_LEVEL
COMPACT_RTL_FILES := $(addprefix $(COMPACT_DIR)/,$(RTL_FILES))

$(eval $(call stamp,compact_rtl,$(RTL_FILES) design.json $(COMPACT_PATCHES)))

$(COMPACT_RTL_FILES) $(COMPACT_DIR)/design.json &: $(STAMP_DIR)/compact_rtl.sha256
	rm -rf $(COMPACT_DIR)/rtl
	mkdir -p $(COMPACT_DIR)
	cp -r rtl $(COMPACT_DIR)/
	for patch in $(COMPACT_PATCHES); do patch --no-backup-if-mismatch -p1 -d $(COMPACT_DIR) < $$patch || exit 1; done
	sed 's|"rtl/|"$(COMPACT_DIR)/rtl/|' design.json > $(COMPACT_DIR)/design.json

.PHONY: compact-rtl compact-synth compact-signoff-run checks-compact compact-bench-check compact-ci-flow \
  compact-equivalence-placed compact-early compact-release
compact-rtl: $(COMPACT_RTL_FILES) $(COMPACT_DIR)/design.json

compact-synth: compact-rtl
	$(MAKE) --no-print-directory synth $(COMPACT_VARS)

# any other target of the flow or the checks, for the derivative: compact-place, compact-final, compact-views,
# compact-picture, compact-check-clock, ...
compact-%: compact-synth $(RESULTS_DIR)/1_floorplan.def
	$(MAKE) --no-print-directory $* $(COMPACT_VARS)

compact-signoff-run: compact-synth compact-views
	signoff run signoff/$(COMPACT_NAME).toml -j $(NUM_CORES)

checks-compact: compact-synth compact-views
	$(MAKE) --no-print-directory -k $(CHECKS) scan-shift-bad scan-capture power check-floorplan check-route \
	  check-floorplan-bad $(COMPACT_VARS)

compact-bench-check: compact-rtl
	signoff run signoff/$(COMPACT_NAME).toml --only lock,design,bench --out $(SIGNOFF_CI_DIR)/compact-bench

compact-ci-flow: compact-synth $(RESULTS_DIR)/1_floorplan.def
	$(MAKE) --no-print-directory ci-flow $(COMPACT_VARS)

compact-equivalence-placed: compact-synth $(RESULTS_DIR)/1_floorplan.def
	$(MAKE) --no-print-directory equivalence-placed $(COMPACT_VARS) EQ_PLACED_DIR=$(COMPACT_DIR)/equivalence-placed

compact-early: compact-synth $(RESULTS_DIR)/1_floorplan.def
	$(MAKE) --no-print-directory ci-early $(COMPACT_VARS)

# Power sources of each outline's sign-off: where a chip grid of TopMetal2 straps every 300 um, on lines from
# y = 140 um up, would drop onto the block's TopMetal1 straps, so that the block's share of the drop is not
# understated by feeding every strap along its whole length. The files are generated and committed.
.PHONY: power-sources
power-sources: $(RESULTS_DIR)/1_floorplan.def $(COMPACT_DIR)/flow/1_floorplan.def scripts/power_sources.py
	python3 scripts/power_sources.py $(RESULTS_DIR)/1_floorplan.def --lines 140 440 740 1040 > signoff/$(DESIGN_NAME).sources.toml
	python3 scripts/power_sources.py $(COMPACT_DIR)/flow/1_floorplan.def --lines 140 440 740 > signoff/$(COMPACT_NAME).sources.toml

$(COMPACT_DIR)/flow/1_floorplan.def: compact-floorplan

# the release bars of the derivative, on the layout that make signoff built
compact-release:
	signoff run signoff/$(COMPACT_NAME).toml --release -j $(NUM_CORES) --out build/signoff-release-compact
endif

# Release 3.1: clock ECOs that hold every pin of the clock trees to the clock transition limit, on the routed
# layout of release 1.2 (115 MHz) and on the routed layout of the 150 MHz grade. Each configuration reads the
# limit in constraints/clock_transition.sdc after each mode's own constraints; its flow reads both from one file
# of its own, which also gives the hand-off SDC. One stage script (flow/clock_eco.tcl) serves both, with the
# settings of each. The other releases' stamps, folders and results are left as they were.
CLOCK_TRANSITION_SDC := constraints/clock_transition.sdc
CLOCK_ECO_STAGE := 5_clock_eco
CLOCK_ECO_DIR := build/clock_eco
CLOCK_ECO_NAME := $(DESIGN_NAME)_clock_eco
G150_CLOCK_ECO_DIR := build/g150_clock_eco
G150_CLOCK_ECO_NAME := $(DESIGN_NAME)_150_clock_eco

# the variables of a clock ECO configuration: $(1) folder, $(2) name, $(3) folder of the release it starts from
clock_eco_vars = RESULTS_DIR=$(1)/flow FINAL_STAGE=$(CLOCK_ECO_STAGE) VIEWS_DIR=$(1)/views CHECKS_DIR=$(1)/checks \
  XPROP_BUILD=$(1)/checks/xprop SIGNOFF_DIR=build/signoff/$(2) SYNTH_DIR=$(3)/synth \
  SYNTH_NETLIST_FILES=$(3)/synth/$(TOP).v SDC_FILE=$(1)/constraints/func.sdc \
  SHIFT_SDC_FILE=$(1)/constraints/shift.sdc POWER_DIR=$(1)/power SIGNOFF_CONFIG=signoff/$(2).toml \
  SIGNOFF_CI_DIR=$(SIGNOFF_CI_DIR)/$(notdir $(1)) CLOCK_TREE_SLEW=1 CLOCK_VIEWS_CHECK=1
CLOCK_ECO_VARS = GRADE_LEVEL=1 ECO_LEVEL=1 $(call clock_eco_vars,$(CLOCK_ECO_DIR),$(CLOCK_ECO_NAME),$(ECO_DIR)) \
  RTL_FILES="$(ECO_RTL_FILES)" SCAN_REPORT=$(LOG_DIR)/2_place.log
G150_CLOCK_ECO_VARS = GRADE_LEVEL=1 ECO_LEVEL=1 CORE_PERIOD=$(G150_PERIOD) \
  $(call clock_eco_vars,$(G150_CLOCK_ECO_DIR),$(G150_CLOCK_ECO_NAME),$(G150_DIR)) RTL_FILES="$(G150_RTL_FILES)" \
  SCAN_REPORT=$(G150_DIR)/flow/logs/2_place.log \
  POWER_PERIOD_NS=$(G150_PERIOD) CLOCK_LEAD_MIN_slow="$(G150_LEAD_MIN_slow)" CLOCK_LEAD_MIN_fast="$(G150_LEAD_MIN_fast)"

ifndef GRADE_LEVEL
# each mode's constraints followed by the clock transition limit
$(CLOCK_ECO_DIR)/constraints/%.sdc $(G150_CLOCK_ECO_DIR)/constraints/%.sdc: constraints/%.sdc $(CLOCK_TRANSITION_SDC)
	mkdir -p $(dir $@)
	{ echo "# generated by make from $^"; cat $^; } > $@

# $(1) folder, $(2) start folder, $(3) settings, $(4) period or empty
define clock_eco_stage
$$(eval $$(call stamp,$(notdir $(1))_layout,$(2)/flow/5_final.def flow/setup.tcl flow/settings.tcl flow/clock_eco.tcl \
  flow/decap_fill.tcl $(3) $(1)/constraints/func.sdc $(1)/constraints/shift.sdc,$(RCX_RULES) $(4)))
$(1)/flow/$(CLOCK_ECO_STAGE).def: $(STAMP_DIR)/$(notdir $(1))_layout.sha256
	mkdir -p $(1)/flow/logs
	FLOW_STAGE=$(CLOCK_ECO_STAGE) RESULTS_DIR=$(1)/flow REPORTS_DIR=$(1)/flow/reports CLOCK_ECO_BASE_DB=$(2)/flow/5_final.odb \
	  CLOCK_ECO_SETTINGS=$(3) SDC_FILE=$(1)/constraints/func.sdc SHIFT_SDC_FILE=$(1)/constraints/shift.sdc \
	  $(if $(4),CORE_PERIOD=$(4)) $$(PNR) $(1)/flow/logs/$(CLOCK_ECO_STAGE).log flow/clock_eco.tcl
endef
$(eval $(call clock_eco_stage,$(CLOCK_ECO_DIR),$(ECO_DIR),flow/clock_eco_115.tcl,))
$(eval $(call clock_eco_stage,$(G150_CLOCK_ECO_DIR),$(G150_DIR),flow/clock_eco_150.tcl,$(G150_PERIOD)))

# the start's layout first, then the stage
.PHONY: clock-eco-layout g150-clock-eco-layout clock-eco-trial g150-clock-eco-trial
clock-eco-layout: eco-final
	$(MAKE) --no-print-directory $(CLOCK_ECO_DIR)/flow/$(CLOCK_ECO_STAGE).def

g150-clock-eco-layout: g150-final
	$(MAKE) --no-print-directory $(G150_CLOCK_ECO_DIR)/flow/$(CLOCK_ECO_STAGE).def

# the changes and their legalization without routing, for the goals of the frozen check
clock-eco-trial g150-clock-eco-trial: %clock-eco-trial:
	$(MAKE) --no-print-directory $(if $*,$(G150_CLOCK_ECO_DIR),$(CLOCK_ECO_DIR))/constraints/func.sdc \
	  $(if $*,$(G150_CLOCK_ECO_DIR),$(CLOCK_ECO_DIR))/constraints/shift.sdc
	mkdir -p $(if $*,$(G150_CLOCK_ECO_DIR),$(CLOCK_ECO_DIR))/trial
	CLOCK_ECO_TRIAL=1 FLOW_STAGE=$(CLOCK_ECO_STAGE) RESULTS_DIR=$(if $*,$(G150_CLOCK_ECO_DIR),$(CLOCK_ECO_DIR))/trial \
	  REPORTS_DIR=$(if $*,$(G150_CLOCK_ECO_DIR),$(CLOCK_ECO_DIR))/trial \
	  CLOCK_ECO_BASE_DB=$(if $*,$(G150_DIR),$(ECO_DIR))/flow/5_final.odb \
	  CLOCK_ECO_SETTINGS=flow/clock_eco_$(if $*,150,115).tcl SDC_FILE=$(if $*,$(G150_CLOCK_ECO_DIR),$(CLOCK_ECO_DIR))/constraints/func.sdc \
	  SHIFT_SDC_FILE=$(if $*,$(G150_CLOCK_ECO_DIR),$(CLOCK_ECO_DIR))/constraints/shift.sdc $(if $*,CORE_PERIOD=$(G150_PERIOD)) \
	  $(PNR) $(if $*,$(G150_CLOCK_ECO_DIR),$(CLOCK_ECO_DIR))/trial/trial.log flow/clock_eco.tcl

# A further attempt on the 150 MHz configuration's open pin: its stage with repeaters (flow/clock_eco_150_repeater.tcl)
# in a folder of its own, run clock_eco_150_repeater; its layout is not the configuration's.
G150_CLOCK_ECO_REPEATER_DIR := build/g150_clock_eco_repeater
G150_CLOCK_ECO_REPEATER_SETTINGS := flow/clock_eco_150_repeater.tcl
.PHONY: g150-clock-eco-repeater
g150-clock-eco-repeater: g150-final
	$(MAKE) --no-print-directory $(G150_CLOCK_ECO_DIR)/constraints/func.sdc $(G150_CLOCK_ECO_DIR)/constraints/shift.sdc
	mkdir -p $(G150_CLOCK_ECO_REPEATER_DIR)/flow/logs
	FLOW_STAGE=$(CLOCK_ECO_STAGE) RESULTS_DIR=$(G150_CLOCK_ECO_REPEATER_DIR)/flow \
	  REPORTS_DIR=$(G150_CLOCK_ECO_REPEATER_DIR)/flow/reports CLOCK_ECO_BASE_DB=$(G150_DIR)/flow/5_final.odb \
	  CLOCK_ECO_SETTINGS=$(G150_CLOCK_ECO_REPEATER_SETTINGS) SDC_FILE=$(G150_CLOCK_ECO_DIR)/constraints/func.sdc \
	  SHIFT_SDC_FILE=$(G150_CLOCK_ECO_DIR)/constraints/shift.sdc CORE_PERIOD=$(G150_PERIOD) \
	  $(PNR) $(G150_CLOCK_ECO_REPEATER_DIR)/flow/logs/$(CLOCK_ECO_STAGE).log flow/clock_eco.tcl

# Margins that the clock ECO touches, before (the start's layout) and after, at both corners in both modes, each
# session with one corner loaded and the views' SPEF of that corner; the table compares them.
# $(1) folder, $(2) start folder, $(3) period or empty
MARGIN_RUNS := slow_func fast_func slow_shift fast_shift
define clock_eco_margins
	mkdir -p $(1)/margins
	@status=0; pids=""; for side in before after; do \
	  if test $$side = before; then def=$(2)/flow/5_final.def; views=$(2)/views; \
	  else def=$(1)/flow/5_final.def; views=$(1)/views; fi; \
	  for run in $(MARGIN_RUNS); do \
	    corner=$${run%_*}; mode=$${run#*_}; \
	    if test $$corner = slow; then liberty="$(SLOW_LIB_FILES)"; else liberty="$(FAST_LIB_FILES)"; fi; \
	    $(if $(3),CORE_PERIOD=$(3)) MARGIN_LIBERTY="$$liberty" MARGIN_DEF=$$def \
	      MARGIN_SPEF=$$views/$(DESIGN_NAME)_$$corner.spef MARGIN_SDC="constraints/$$mode.sdc" MARGIN_CORNER=$$corner \
	      MARGIN_MODE=$$mode MARGIN_OUT=$(1)/margins/$${side}_$$run.tsv openroad -exit -no_splash -threads 2 \
	      scripts/clock_margins.tcl > $(1)/margins/$${side}_$$run.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; pids=""; \
	done; \
	if test $$status -ne 0; then grep -h '^margins: FAIL' $(1)/margins/*.log; exit 1; fi
	python3 scripts/clock_margins.py --before $(addprefix $(1)/margins/before_,$(addsuffix .tsv,$(MARGIN_RUNS))) \
	  --after $(addprefix $(1)/margins/after_,$(addsuffix .tsv,$(MARGIN_RUNS))) > $(1)/margins/table.rst
	python3 scripts/clock_margins.py --before $(addprefix $(1)/margins/before_,$(addsuffix .tsv,$(MARGIN_RUNS))) \
	  --after $(addprefix $(1)/margins/after_,$(addsuffix .tsv,$(MARGIN_RUNS))) --text > $(1)/margins/table.txt
	grep -E 'worst|hold/|sram_lead|hclk_minus|port_register_margin' $(1)/margins/table.txt | head -n 60
endef

.PHONY: clock-eco-margins g150-clock-eco-margins
clock-eco-margins: clock-eco-views
	$(call clock_eco_margins,$(CLOCK_ECO_DIR),$(ECO_DIR),)

g150-clock-eco-margins: g150-clock-eco-views
	$(call clock_eco_margins,$(G150_CLOCK_ECO_DIR),$(G150_DIR),$(G150_PERIOD))

# Own checks of each clock ECO's layout: those of release 1.2 (the clock check also on the views' SPEF, with every
# tree pin held to the limit), scan capture, power, the before-and-after margins, and its LEF against release 1.2's.
.PHONY: checks-clock-eco checks-g150-clock-eco clock-eco-lef g150-clock-eco-lef clock-eco-release g150-clock-eco-release
checks-clock-eco: clock-eco-views
	@status=0; $(MAKE) --no-print-directory -k $(CHECKS) scan-capture power $(CLOCK_ECO_VARS) || status=1; \
	$(MAKE) --no-print-directory -k clock-eco-margins clock-eco-lef || status=1; exit $$status

checks-g150-clock-eco: g150-clock-eco-views
	@status=0; $(MAKE) --no-print-directory -k $(CHECKS) scan-capture power $(G150_CLOCK_ECO_VARS) || status=1; \
	$(MAKE) --no-print-directory -k g150-clock-eco-margins g150-clock-eco-lef || status=1; exit $$status

# A clock ECO's LEF must equal release 1.2's in all but the antenna data of its pins.
clock-eco-lef g150-clock-eco-lef: %clock-eco-lef: eco-views
	$(MAKE) --no-print-directory $*clock-eco-views
	@views=$(if $*,$(G150_CLOCK_ECO_DIR),$(CLOCK_ECO_DIR)); mkdir -p $$views/checks; \
	grep -v ANTENNA $(ECO_DIR)/views/$(DESIGN_NAME).lef > $$views/checks/lef_reference.txt; \
	grep -v ANTENNA $$views/views/$(DESIGN_NAME).lef > $$views/checks/lef_clock_eco.txt; \
	if cmp -s $$views/checks/lef_reference.txt $$views/checks/lef_clock_eco.txt; then \
	  echo "LEF of $$views equals release 1.2's but for the pins' antenna data"; \
	else \
	  diff $$views/checks/lef_reference.txt $$views/checks/lef_clock_eco.txt | head -n 20; \
	  echo "LEF of $$views differs from release 1.2's"; false; \
	fi

# the release bars of the two clock ECOs, on the layouts that make signoff built
clock-eco-release:
	signoff run signoff/$(CLOCK_ECO_NAME).toml --release -j $(NUM_CORES) --out build/signoff-release-clock-eco

g150-clock-eco-release:
	signoff run signoff/$(G150_CLOCK_ECO_NAME).toml --release -j $(NUM_CORES) --out build/signoff-release-g150-clock-eco

# any other target of the flow or the checks, for either configuration: clock-eco-final, clock-eco-views,
# g150-clock-eco-check-clock, ...
clock-eco-%: clock-eco-layout
	$(MAKE) --no-print-directory $* $(CLOCK_ECO_VARS)

g150-clock-eco-%: g150-clock-eco-layout
	$(MAKE) --no-print-directory $* $(G150_CLOCK_ECO_VARS)
endif

# Release 3.2: decap cells in place of fill on the routed layouts that a chip takes, those of the two clock ECOs and
# of the compact derivative. One stage script (flow/decap.tcl) places them through the fill step of the ECO stages
# (flow/decap_fill.tcl) and changes nothing else. Each configuration reads the clock transition limit after each
# mode's own constraints, the compact one too. The other releases' stamps, folders and results are left as they were.
DECAP_STAGE := 5_decap
DECAP_DIR := build/decap
DECAP_NAME := $(DESIGN_NAME)_decap
G150_DECAP_DIR := build/g150_decap
G150_DECAP_NAME := $(DESIGN_NAME)_150_decap
COMPACT_DECAP_DIR := build/compact_decap
COMPACT_DECAP_NAME := $(DESIGN_NAME)_compact_decap

DECAP_VARS = GRADE_LEVEL=1 ECO_LEVEL=1 $(call clock_eco_vars,$(DECAP_DIR),$(DECAP_NAME),$(ECO_DIR)) \
  FINAL_STAGE=$(DECAP_STAGE) RTL_FILES="$(ECO_RTL_FILES)" SCAN_REPORT=$(LOG_DIR)/2_place.log
G150_DECAP_VARS = GRADE_LEVEL=1 ECO_LEVEL=1 CORE_PERIOD=$(G150_PERIOD) \
  $(call clock_eco_vars,$(G150_DECAP_DIR),$(G150_DECAP_NAME),$(G150_DIR)) FINAL_STAGE=$(DECAP_STAGE) \
  RTL_FILES="$(G150_RTL_FILES)" SCAN_REPORT=$(G150_DIR)/flow/logs/2_place.log POWER_PERIOD_NS=$(G150_PERIOD) \
  CLOCK_LEAD_MIN_slow="$(G150_LEAD_MIN_slow)" CLOCK_LEAD_MIN_fast="$(G150_LEAD_MIN_fast)"
COMPACT_DECAP_VARS = GRADE_LEVEL=1 ECO_LEVEL=1 \
  $(call clock_eco_vars,$(COMPACT_DECAP_DIR),$(COMPACT_DECAP_NAME),$(COMPACT_DIR)) FINAL_STAGE=$(DECAP_STAGE) \
  RTL_FILES="$(COMPACT_RTL_FILES)" SCAN_REPORT=$(COMPACT_DIR)/flow/logs/2_place.log \
  CHECK_FLOORPLAN_EXTRA="--overrides $(COMPACT_SETTINGS) --synth-netlist $(COMPACT_DIR)/synth/$(TOP).v \
  --start-utilization $(COMPACT_START_UTILIZATION) --place-density $(COMPACT_PLACE_DENSITY) --place-padding '' \
  --pin-order-def $(RESULTS_DIR)/1_floorplan.def"

ifndef GRADE_LEVEL
$(DECAP_DIR)/constraints/%.sdc $(G150_DECAP_DIR)/constraints/%.sdc $(COMPACT_DECAP_DIR)/constraints/%.sdc: \
  constraints/%.sdc $(CLOCK_TRANSITION_SDC)
	mkdir -p $(dir $@)
	{ echo "# generated by make from $^"; cat $^; } > $@

# The same margins on the flow's extraction, which also reads the Metal1 of the cells beside a wire and so sees the
# decaps' plates, where the views' SPEF does not: the start's stage SPEF against the decap stage's, in
# $(1)/margins_flow. $(1) folder, $(2) start folder, $(3) start's SPEF, $(4) period or empty
define flow_margins
	mkdir -p $(1)/margins_flow
	@status=0; pids=""; for side in before after; do \
	  if test $$side = before; then def=$(2)/flow/5_final.def; spef=$(3); \
	  else def=$(1)/flow/5_final.def; spef=$(1)/flow/$(DECAP_STAGE).spef; fi; \
	  for run in $(MARGIN_RUNS); do \
	    corner=$${run%_*}; mode=$${run#*_}; \
	    if test $$corner = slow; then liberty="$(SLOW_LIB_FILES)"; else liberty="$(FAST_LIB_FILES)"; fi; \
	    $(if $(4),CORE_PERIOD=$(4)) MARGIN_LIBERTY="$$liberty" MARGIN_DEF=$$def MARGIN_SPEF=$$spef \
	      MARGIN_SDC="constraints/$$mode.sdc" MARGIN_CORNER=$$corner MARGIN_MODE=$$mode \
	      MARGIN_OUT=$(1)/margins_flow/$${side}_$$run.tsv openroad -exit -no_splash -threads 2 \
	      scripts/clock_margins.tcl > $(1)/margins_flow/$${side}_$$run.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; pids=""; \
	done; \
	if test $$status -ne 0; then grep -h '^margins: FAIL' $(1)/margins_flow/*.log; exit 1; fi
	python3 scripts/clock_margins.py --before $(addprefix $(1)/margins_flow/before_,$(addsuffix .tsv,$(MARGIN_RUNS))) \
	  --after $(addprefix $(1)/margins_flow/after_,$(addsuffix .tsv,$(MARGIN_RUNS))) > $(1)/margins_flow/table.rst
	python3 scripts/clock_margins.py --before $(addprefix $(1)/margins_flow/before_,$(addsuffix .tsv,$(MARGIN_RUNS))) \
	  --after $(addprefix $(1)/margins_flow/after_,$(addsuffix .tsv,$(MARGIN_RUNS))) --text > $(1)/margins_flow/table.txt
	grep -E 'worst|hold/|sram_lead|hclk_minus|port_register_margin' $(1)/margins_flow/table.txt | head -n 60
endef

# $(1) folder, $(2) start folder, $(3) period or empty
define decap_stage
$$(eval $$(call stamp,$(notdir $(1))_layout,$(2)/flow/5_final.def flow/setup.tcl flow/settings.tcl flow/decap.tcl \
  flow/decap_fill.tcl $(1)/constraints/func.sdc $(1)/constraints/shift.sdc,$(RCX_RULES) $(3)))
$(1)/flow/$(DECAP_STAGE).def: $(STAMP_DIR)/$(notdir $(1))_layout.sha256
	mkdir -p $(1)/flow/logs
	FLOW_STAGE=$(DECAP_STAGE) RESULTS_DIR=$(1)/flow REPORTS_DIR=$(1)/flow/reports DECAP_BASE_DB=$(2)/flow/5_final.odb \
	  SDC_FILE=$(1)/constraints/func.sdc SHIFT_SDC_FILE=$(1)/constraints/shift.sdc \
	  $(if $(3),CORE_PERIOD=$(3)) $$(PNR) $(1)/flow/logs/$(DECAP_STAGE).log flow/decap.tcl
	@grep '^decap: ' $(1)/flow/logs/$(DECAP_STAGE).log
endef
$(eval $(call decap_stage,$(DECAP_DIR),$(CLOCK_ECO_DIR),))
$(eval $(call decap_stage,$(G150_DECAP_DIR),$(G150_CLOCK_ECO_DIR),$(G150_PERIOD)))
$(eval $(call decap_stage,$(COMPACT_DECAP_DIR),$(COMPACT_DIR),))

# the start's layout first, then the stage
.PHONY: decap-layout g150-decap-layout compact-decap-layout
decap-layout: clock-eco-final
	$(MAKE) --no-print-directory $(DECAP_DIR)/flow/$(DECAP_STAGE).def

g150-decap-layout: g150-clock-eco-final
	$(MAKE) --no-print-directory $(G150_DECAP_DIR)/flow/$(DECAP_STAGE).def

compact-decap-layout: compact-final
	$(MAKE) --no-print-directory $(COMPACT_DECAP_DIR)/flow/$(DECAP_STAGE).def

.PHONY: decap-margins g150-decap-margins compact-decap-margins
decap-margins: decap-views
	$(call clock_eco_margins,$(DECAP_DIR),$(CLOCK_ECO_DIR),)
	$(call flow_margins,$(DECAP_DIR),$(CLOCK_ECO_DIR),$(CLOCK_ECO_DIR)/flow/$(CLOCK_ECO_STAGE).spef,)

g150-decap-margins: g150-decap-views
	$(call clock_eco_margins,$(G150_DECAP_DIR),$(G150_CLOCK_ECO_DIR),$(G150_PERIOD))
	$(call flow_margins,$(G150_DECAP_DIR),$(G150_CLOCK_ECO_DIR),$(G150_CLOCK_ECO_DIR)/flow/$(CLOCK_ECO_STAGE).spef,$(G150_PERIOD))

compact-decap-margins: compact-decap-views
	$(call clock_eco_margins,$(COMPACT_DECAP_DIR),$(COMPACT_DIR),)
	$(call flow_margins,$(COMPACT_DECAP_DIR),$(COMPACT_DIR),$(COMPACT_DIR)/flow/$(COMPACT_FINAL_STAGE).spef,)

# Own checks of each decap layout: those of its start, the floorplan check of the routed layout, the capacitance
# check, the before-and-after margins, and its LEF against its start's, antenna data included.
.PHONY: checks-decap checks-g150-decap checks-compact-decap decap-lef g150-decap-lef compact-decap-lef \
  decap-release g150-decap-release compact-decap-release check-decap-bad
checks-decap: decap-views
	@status=0; $(MAKE) --no-print-directory -k $(CHECKS) scan-capture power check-route check-decap $(DECAP_VARS) \
	  || status=1; $(MAKE) --no-print-directory -k decap-margins decap-lef || status=1; exit $$status

checks-g150-decap: g150-decap-views
	@status=0; $(MAKE) --no-print-directory -k $(CHECKS) scan-capture power check-route check-decap $(G150_DECAP_VARS) \
	  || status=1; $(MAKE) --no-print-directory -k g150-decap-margins g150-decap-lef || status=1; exit $$status

checks-compact-decap: compact-decap-views
	@status=0; $(MAKE) --no-print-directory -k $(CHECKS) scan-capture power check-route check-decap \
	  $(COMPACT_DECAP_VARS) || status=1; \
	$(MAKE) --no-print-directory -k compact-decap-margins compact-decap-lef || status=1; exit $$status

# $(1) folder, $(2) start folder
define decap_lef
	@mkdir -p $(1)/checks
	@if cmp -s $(2)/views/$(DESIGN_NAME).lef $(1)/views/$(DESIGN_NAME).lef; then \
	  echo "LEF of $(1) equals its start's ($(2))"; \
	else \
	  diff $(2)/views/$(DESIGN_NAME).lef $(1)/views/$(DESIGN_NAME).lef | head -n 20; \
	  echo "LEF of $(1) differs from its start's ($(2))"; false; \
	fi
endef

decap-lef: decap-views clock-eco-views
	$(call decap_lef,$(DECAP_DIR),$(CLOCK_ECO_DIR))

g150-decap-lef: g150-decap-views g150-clock-eco-views
	$(call decap_lef,$(G150_DECAP_DIR),$(G150_CLOCK_ECO_DIR))

compact-decap-lef: compact-decap-views compact-views
	$(call decap_lef,$(COMPACT_DECAP_DIR),$(COMPACT_DIR))

# The capacitance check must fail on the 115 MHz clock ECO's layout of release 3.1, which holds no decaps.
check-decap-bad: clock-eco-power
	mkdir -p $(DECAP_DIR)/checks/decap-bad
	@$(call CHECK_DECAP,$(CLOCK_ECO_DIR)/flow/5_final.def,$(CLOCK_ECO_DIR)/power) \
	  > $(DECAP_DIR)/checks/decap-bad/summary.txt; status=$$?; tail -n 1 $(DECAP_DIR)/checks/decap-bad/summary.txt; \
	if test $$status -eq 1 && grep -q '^decap: FAIL' $(DECAP_DIR)/checks/decap-bad/summary.txt; then \
	  echo "decap bad: pass, the check failed on release 3.1's layout, which holds no decaps"; \
	else \
	  echo "decap bad: FAIL, the check did not fail on release 3.1's layout (status $$status)"; false; \
	fi

# the release bars of the three decap configurations, on the layouts that make signoff built
decap-release:
	signoff run signoff/$(DECAP_NAME).toml --release -j $(NUM_CORES) --out build/signoff-release-decap

g150-decap-release:
	signoff run signoff/$(G150_DECAP_NAME).toml --release -j $(NUM_CORES) --out build/signoff-release-g150-decap

compact-decap-release:
	signoff run signoff/$(COMPACT_DECAP_NAME).toml --release -j $(NUM_CORES) --out build/signoff-release-compact-decap

# any other target of the flow or the checks, for each configuration: decap-views, g150-decap-check-clock, ...
decap-%: decap-layout
	$(MAKE) --no-print-directory $* $(DECAP_VARS)

g150-decap-%: g150-decap-layout
	$(MAKE) --no-print-directory $* $(G150_DECAP_VARS)

compact-decap-%: compact-decap-layout
	$(MAKE) --no-print-directory $* $(COMPACT_DECAP_VARS)
endif

# Release 3.3: a functional ECO of the three decap configurations, in which the register interface shows the BIST's
# levels only as a whole. The patches of eco/ of release 1.2, then eco/bist_status.patch (RTL) and
# eco/bist_status_bench.patch (unit benches), go onto a copy of the RTL and the unit benches, at 115 MHz in
# build/status/source and at the 150 MHz grade's period in build/g150_status/source. Each copy's synthesis is the
# reference of its ECOs, the 115 MHz one for the compact layout too. One stage script (flow/eco_bist_status.tcl)
# adds the logic to each decap layout. The other releases' stamps, folders and results are left as they were.
STATUS_STAGE := 5_status
STATUS_PATCHES := $(ECO_PATCHES) eco/bist_status.patch eco/bist_status_bench.patch
STATUS_DIR := build/status
STATUS_NAME := $(DESIGN_NAME)_status
G150_STATUS_DIR := build/g150_status
G150_STATUS_NAME := $(DESIGN_NAME)_150_status
COMPACT_STATUS_DIR := build/compact_status
COMPACT_STATUS_NAME := $(DESIGN_NAME)_compact_status
STATUS_SOURCE := $(STATUS_DIR)/source
G150_STATUS_SOURCE := $(G150_STATUS_DIR)/source
STATUS_RTL_FILES := $(addprefix $(STATUS_SOURCE)/,$(RTL_FILES))
G150_STATUS_RTL_FILES := $(addprefix $(G150_STATUS_SOURCE)/,$(RTL_FILES))

STATUS_VARS = GRADE_LEVEL=1 ECO_LEVEL=1 $(call clock_eco_vars,$(STATUS_DIR),$(STATUS_NAME),$(STATUS_DIR)) \
  FINAL_STAGE=$(STATUS_STAGE) RTL_FILES="$(STATUS_RTL_FILES)" SCAN_REPORT=$(STATUS_DIR)/flow/logs/$(STATUS_STAGE).log
G150_STATUS_VARS = GRADE_LEVEL=1 ECO_LEVEL=1 CORE_PERIOD=$(G150_PERIOD) \
  $(call clock_eco_vars,$(G150_STATUS_DIR),$(G150_STATUS_NAME),$(G150_STATUS_DIR)) FINAL_STAGE=$(STATUS_STAGE) \
  RTL_FILES="$(G150_STATUS_RTL_FILES)" SCAN_REPORT=$(G150_STATUS_DIR)/flow/logs/$(STATUS_STAGE).log \
  POWER_PERIOD_NS=$(G150_PERIOD) CLOCK_LEAD_MIN_slow="$(G150_LEAD_MIN_slow)" \
  CLOCK_LEAD_MIN_fast="$(G150_LEAD_MIN_fast)"
COMPACT_STATUS_VARS = GRADE_LEVEL=1 ECO_LEVEL=1 \
  $(call clock_eco_vars,$(COMPACT_STATUS_DIR),$(COMPACT_STATUS_NAME),$(STATUS_DIR)) FINAL_STAGE=$(STATUS_STAGE) \
  RTL_FILES="$(STATUS_RTL_FILES)" SCAN_REPORT=$(COMPACT_STATUS_DIR)/flow/logs/$(STATUS_STAGE).log \
  CHECK_FLOORPLAN_EXTRA="--overrides $(COMPACT_SETTINGS) --synth-netlist $(COMPACT_DIR)/synth/$(TOP).v \
  --start-utilization $(COMPACT_START_UTILIZATION) --place-density $(COMPACT_PLACE_DENSITY) --place-padding '' \
  --pin-order-def $(RESULTS_DIR)/1_floorplan.def"

ifndef GRADE_LEVEL
$(eval $(call stamp,status_source,$(RTL_FILES) $(wildcard tests/unit/*) design.json scripts/grade_design.py \
  $(STATUS_PATCHES)))

# $(1) folder of the copy
define status_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tests $(1)/
	for patch in $(STATUS_PATCHES); do patch --no-backup-if-mismatch -p1 -d $(1) < $$patch || exit 1; done
endef

$(STATUS_RTL_FILES) $(STATUS_SOURCE)/design.json &: $(STAMP_DIR)/status_source.sha256
	$(call status_copy,$(STATUS_SOURCE))
	sed 's|"rtl/|"$(STATUS_SOURCE)/rtl/|' design.json > $(STATUS_SOURCE)/design.json

$(G150_STATUS_RTL_FILES) $(G150_STATUS_SOURCE)/design.json &: $(STAMP_DIR)/status_source.sha256
	$(call status_copy,$(G150_STATUS_SOURCE))
	python3 scripts/grade_design.py design.json --period $(G150_PERIOD) --rtl-root $(G150_STATUS_SOURCE) \
	  > $(G150_STATUS_SOURCE)/design.json

$(STATUS_DIR)/constraints/%.sdc $(G150_STATUS_DIR)/constraints/%.sdc $(COMPACT_STATUS_DIR)/constraints/%.sdc: \
  constraints/%.sdc $(CLOCK_TRANSITION_SDC)
	mkdir -p $(dir $@)
	{ echo "# generated by make from $^"; cat $^; } > $@

# $(1) folder, $(2) start folder, $(3) period or empty
define status_stage
$$(eval $$(call stamp,$(notdir $(1))_layout,$(2)/flow/5_final.def flow/setup.tcl flow/settings.tcl \
  flow/eco_bist_status.tcl flow/decap_fill.tcl $(1)/constraints/func.sdc $(1)/constraints/shift.sdc,$(RCX_RULES) $(3)))
$(1)/flow/$(STATUS_STAGE).def: $(STAMP_DIR)/$(notdir $(1))_layout.sha256
	mkdir -p $(1)/flow/logs
	FLOW_STAGE=$(STATUS_STAGE) RESULTS_DIR=$(1)/flow REPORTS_DIR=$(1)/flow/reports STATUS_BASE_DB=$(2)/flow/5_final.odb \
	  SDC_FILE=$(1)/constraints/func.sdc SHIFT_SDC_FILE=$(1)/constraints/shift.sdc \
	  $(if $(3),CORE_PERIOD=$(3)) $$(PNR) $(1)/flow/logs/$(STATUS_STAGE).log flow/eco_bist_status.tcl
	@grep -E '^(eco|scan): ' $(1)/flow/logs/$(STATUS_STAGE).log | grep -v ' um$$$$'
endef
$(eval $(call status_stage,$(STATUS_DIR),$(DECAP_DIR),))
$(eval $(call status_stage,$(G150_STATUS_DIR),$(G150_DECAP_DIR),$(G150_PERIOD)))
$(eval $(call status_stage,$(COMPACT_STATUS_DIR),$(COMPACT_DECAP_DIR),))

.PHONY: status-source status-synth g150-status-synth status-layout g150-status-layout compact-status-layout \
  status-unit status-unit-bad status-bench-check
status-source: $(STATUS_RTL_FILES) $(STATUS_SOURCE)/design.json $(G150_STATUS_RTL_FILES) $(G150_STATUS_SOURCE)/design.json

# the register-interface bench of the patched copy, with the crossing model runs
status-unit: status-source
	BUILD_DIR=$(CURDIR)/$(STATUS_DIR)/unit UNIT_JOBS=$(UNIT_JOBS) sh $(STATUS_SOURCE)/tests/unit/run_reg_if_tb.sh

# The same bench must fail on the RTL without eco/bist_status.patch, at its BIST status check.
STATUS_UNIT_BAD := $(STATUS_DIR)/unit-bad
status-unit-bad: $(STATUS_PATCHES)
	rm -rf $(STATUS_UNIT_BAD)
	mkdir -p $(STATUS_UNIT_BAD)
	cp -r rtl tests $(STATUS_UNIT_BAD)/
	for patch in $(filter-out eco/bist_status.patch,$(STATUS_PATCHES)); do \
	  patch --no-backup-if-mismatch -p1 -d $(STATUS_UNIT_BAD) < $$patch || exit 1; done
	@BUILD_DIR=$(CURDIR)/$(STATUS_UNIT_BAD)/build UNIT_JOBS=$(UNIT_JOBS) sh $(STATUS_UNIT_BAD)/tests/unit/run_reg_if_tb.sh \
	  > $(STATUS_UNIT_BAD)/run.log 2>&1; status=$$?; \
	if test $$status -ne 0 && grep -q -E '^ERROR .*BIST_RESULT' $(STATUS_UNIT_BAD)/build/*crossing*.log; then \
	  echo "status unit bad: pass, the bench failed on the register interface without the patch"; \
	  grep -h -m1 -E '^ERROR .*BIST_RESULT' $(STATUS_UNIT_BAD)/build/*crossing*.log; \
	else \
	  echo "status unit bad: FAIL, the bench did not fail on a torn BIST_RESULT (status $$status)"; false; \
	fi

status-bench-check: status-source
	signoff run signoff/$(STATUS_NAME).toml --only lock,design,bench --out $(SIGNOFF_CI_DIR)/status-bench

status-synth: status-source
	$(MAKE) --no-print-directory synth $(STATUS_VARS)

g150-status-synth: status-source
	$(MAKE) --no-print-directory synth $(G150_STATUS_VARS)

# the start's layout first, then the stage
status-layout: decap-layout
	$(MAKE) --no-print-directory $(STATUS_DIR)/flow/$(STATUS_STAGE).def

g150-status-layout: g150-decap-layout
	$(MAKE) --no-print-directory $(G150_STATUS_DIR)/flow/$(STATUS_STAGE).def

compact-status-layout: compact-decap-layout
	$(MAKE) --no-print-directory $(COMPACT_STATUS_DIR)/flow/$(STATUS_STAGE).def

# Own checks of each ECO layout: those of its decap start, the floorplan check of the routed layout, the capacitance
# check, the before-and-after margins, and its LEF against its start's, antenna data included.
.PHONY: checks-status checks-g150-status checks-compact-status status-margins g150-status-margins \
  compact-status-margins status-lef g150-status-lef compact-status-lef status-release g150-status-release \
  compact-status-release
checks-status: status-views
	@status=0; $(MAKE) --no-print-directory -k $(CHECKS) scan-capture power check-route check-decap $(STATUS_VARS) \
	  || status=1; $(MAKE) --no-print-directory -k status-margins status-lef || status=1; exit $$status

checks-g150-status: g150-status-views
	@status=0; $(MAKE) --no-print-directory -k $(CHECKS) scan-capture power check-route check-decap $(G150_STATUS_VARS) \
	  || status=1; $(MAKE) --no-print-directory -k g150-status-margins g150-status-lef || status=1; exit $$status

checks-compact-status: compact-status-views
	@status=0; $(MAKE) --no-print-directory -k $(CHECKS) scan-capture power check-route check-decap \
	  $(COMPACT_STATUS_VARS) || status=1; \
	$(MAKE) --no-print-directory -k compact-status-margins compact-status-lef || status=1; exit $$status

status-margins: status-views decap-views
	$(call clock_eco_margins,$(STATUS_DIR),$(DECAP_DIR),)

g150-status-margins: g150-status-views g150-decap-views
	$(call clock_eco_margins,$(G150_STATUS_DIR),$(G150_DECAP_DIR),$(G150_PERIOD))

compact-status-margins: compact-status-views compact-decap-views
	$(call clock_eco_margins,$(COMPACT_STATUS_DIR),$(COMPACT_DECAP_DIR),)

status-lef: status-views decap-views
	$(call decap_lef,$(STATUS_DIR),$(DECAP_DIR))

g150-status-lef: g150-status-views g150-decap-views
	$(call decap_lef,$(G150_STATUS_DIR),$(G150_DECAP_DIR))

compact-status-lef: compact-status-views compact-decap-views
	$(call decap_lef,$(COMPACT_STATUS_DIR),$(COMPACT_DECAP_DIR))

# the release bars of the three ECO configurations, on the layouts that make signoff built
status-release:
	signoff run signoff/$(STATUS_NAME).toml --release -j $(NUM_CORES) --out build/signoff-release-status

g150-status-release:
	signoff run signoff/$(G150_STATUS_NAME).toml --release -j $(NUM_CORES) --out build/signoff-release-g150-status

compact-status-release:
	signoff run signoff/$(COMPACT_STATUS_NAME).toml --release -j $(NUM_CORES) --out build/signoff-release-compact-status

# any other target of the flow or the checks, for each configuration: status-views, g150-status-check-clock, ...
status-%: status-layout
	$(MAKE) --no-print-directory $* $(STATUS_VARS)

g150-status-%: g150-status-layout
	$(MAKE) --no-print-directory $* $(G150_STATUS_VARS)

compact-status-%: compact-status-layout
	$(MAKE) --no-print-directory $* $(COMPACT_STATUS_VARS)
endif

# Sign-off from a clean checkout. make signoff builds the layouts and views of every configuration in turn: release
# 1.1, the ECO of release 1.2, the 150 MHz grade, the compact derivative, the two clock ECOs, the three decap
# configurations and their three ECOs of release 3.3. It runs the sign-off of the three ECOs, and of every earlier
# configuration whose rebuilt layout or sign-off input differs from release 3.2's closure run
# (runs/closure_3_2.sha256), side by side in batches of SIGNOFF_BATCH (four took 40 GB of the machine's 47 GB), each
# with SIGNOFF_JOBS threads and its output in build/signoff/NAME.log; then the own checks of all twelve layouts.
# All twelve sign-off runs take about five hours more than that: make signoff-all runs them. Every part runs; any
# one failing fails the target.
SIGNOFF_JOBS ?= 4
SIGNOFF_BATCH ?= 3
SIGNOFF_EARLIER := $(DESIGN_NAME) $(ECO_NAME) $(G150_NAME) $(COMPACT_NAME) $(CLOCK_ECO_NAME) $(G150_CLOCK_ECO_NAME) \
  $(DECAP_NAME) $(G150_DECAP_NAME) $(COMPACT_DECAP_NAME)
SIGNOFF_NEW := $(STATUS_NAME) $(G150_STATUS_NAME) $(COMPACT_STATUS_NAME)
SIGNOFF_LEVELS := $(SIGNOFF_EARLIER) $(SIGNOFF_NEW)

# Files that an earlier configuration's sign-off reads and that a rebuild may change: its layout, its synthesized
# netlist, its configuration with what it includes, and the constraints.
CLOSURE_HASHES := runs/closure_3_2.sha256
SIGNOFF_INPUTS = signoff/$(1).toml signoff/mineola_dec.common.toml $(wildcard signoff/*.limits.toml signoff/*.sources.toml) \
  constraints/func.sdc constraints/shift.sdc $(CLOCK_TRANSITION_SDC)
SIGNOFF_INPUTS_$(DESIGN_NAME) = $(RESULTS_DIR)/5_final.def build/synth/$(TOP).v
SIGNOFF_INPUTS_$(ECO_NAME) = $(ECO_RESULTS)/5_final.def $(ECO_DIR)/synth/$(TOP).v
SIGNOFF_INPUTS_$(G150_NAME) = $(G150_DIR)/flow/5_final.def $(G150_DIR)/synth/$(TOP).v
SIGNOFF_INPUTS_$(COMPACT_NAME) = $(COMPACT_DIR)/flow/5_final.def $(COMPACT_DIR)/synth/$(TOP).v
SIGNOFF_INPUTS_$(CLOCK_ECO_NAME) = $(CLOCK_ECO_DIR)/flow/5_final.def $(ECO_DIR)/synth/$(TOP).v
SIGNOFF_INPUTS_$(G150_CLOCK_ECO_NAME) = $(G150_CLOCK_ECO_DIR)/flow/5_final.def $(G150_DIR)/synth/$(TOP).v
SIGNOFF_INPUTS_$(DECAP_NAME) = $(DECAP_DIR)/flow/5_final.def $(ECO_DIR)/synth/$(TOP).v
SIGNOFF_INPUTS_$(G150_DECAP_NAME) = $(G150_DECAP_DIR)/flow/5_final.def $(G150_DIR)/synth/$(TOP).v
SIGNOFF_INPUTS_$(COMPACT_DECAP_NAME) = $(COMPACT_DECAP_DIR)/flow/5_final.def $(COMPACT_DIR)/synth/$(TOP).v

# the hashes of a finished closure run's build, as "NAME HASH FILE" lines; generated and committed
CLOSURE_RUN ?= unnamed
.PHONY: closure-hashes
closure-hashes:
	@{ echo "# generated by make closure-hashes CLOSURE_RUN=\"$(CLOSURE_RUN)\" from the build of that closure run:"; \
	  echo "# the files that each earlier configuration's sign-off reads"; \
	  $(foreach level,$(SIGNOFF_EARLIER),sha256sum $(call SIGNOFF_INPUTS,$(level)) $(SIGNOFF_INPUTS_$(level)) \
	    | awk '{print "$(level)", $$1, $$2}';) } > $(CLOSURE_HASHES)
	@grep -vc '^#' $(CLOSURE_HASHES)

.PHONY: signoff-layouts signoff signoff-all
signoff-layouts: final views eco-synth eco-views g150-synth g150-views compact-synth compact-views
	$(MAKE) --no-print-directory clock-eco-views
	$(MAKE) --no-print-directory g150-clock-eco-views
	$(MAKE) --no-print-directory decap-views
	$(MAKE) --no-print-directory g150-decap-views
	$(MAKE) --no-print-directory compact-decap-views
	$(MAKE) --no-print-directory status-synth
	$(MAKE) --no-print-directory g150-status-synth
	$(MAKE) --no-print-directory status-views
	$(MAKE) --no-print-directory g150-status-views
	$(MAKE) --no-print-directory compact-status-views

# the earlier configurations whose sign-off inputs equal the closure run's
signoff_unchanged = $(foreach level,$(SIGNOFF_EARLIER),$(if $(shell awk -v level=$(level) \
  '$$1 == level {print $$2 "  " $$3}' $(CLOSURE_HASHES) 2>/dev/null | sha256sum --check --status - 2>/dev/null \
  && echo same),$(level)))

# $(1) configurations
define signoff_runs
	mkdir -p build/signoff; \
	pids=""; count=0; \
	for level in $(1); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) > build/signoff/$$level.log 2>&1 & pids="$$pids $$!"; \
	  count=$$((count + 1)); \
	  if test $$count -eq $(SIGNOFF_BATCH); then for pid in $$pids; do wait $$pid || status=1; done; pids=""; count=0; fi; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(1); do echo "$$level: $$(tail -n 1 build/signoff/$$level.log)"; done
endef

signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-layouts || status=1; \
	$(MAKE) --no-print-directory signoff-selected || status=1; \
	$(MAKE) --no-print-directory -k checks SIGNOFF_REUSED="$$($(MAKE) --no-print-directory -s signoff-reused)" || status=1; \
	exit $$status

.PHONY: signoff-reused
signoff-reused:
	@echo $(signoff_unchanged)

# evaluated after the layouts are built, since the choice reads them
.PHONY: signoff-selected
signoff-selected:
	@status=0; unchanged="$(signoff_unchanged)"; \
	for level in $(SIGNOFF_EARLIER); do \
	  case " $$unchanged " in *" $$level "*) echo "$$level: layout and sign-off inputs equal release 3.2's closure run, not run again";; \
	  *) echo "$$level: differs from release 3.2's closure run, signed off again";; esac; \
	done; \
	$(call signoff_runs,$(SIGNOFF_NEW) $(filter-out $(signoff_unchanged),$(SIGNOFF_EARLIER))); \
	exit $$status

signoff-all:
	@status=0; \
	$(MAKE) --no-print-directory signoff-layouts || status=1; \
	$(call signoff_runs,$(SIGNOFF_LEVELS)); \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

# the release bars of the 150 MHz grade, on the layout that make signoff built
.PHONY: g150-release
g150-release:
	signoff run signoff/$(G150_NAME).toml --release -j $(NUM_CORES) --out build/signoff-release-g150
