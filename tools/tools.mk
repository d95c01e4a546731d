TOP ?= mineola_dec
HORNER_CELLS ?= 8
RTL_FILES ?= $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/func.sdc

SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_STAGES = $(SYNTH_DIR)/stages
SYNTH_HINTS = $(SYNTH_DIR)/hints

PDK_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBERTY = $(PDK_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist, \
        $(PDK_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# synthesis
# The netlist depends on a hash of its inputs, rewritten only when they change, so that a new checkout
# with newer file dates does not synthesize again.
SYNTH_STAMP = $(SYNTH_DIR)/inputs.sha256
$(SYNTH_STAMP): FORCE
	@mkdir -p $(SYNTH_DIR)
	@{ sha256sum tools/gatesyn.tcl scripts/count_cells.tcl $(RTL_FILES) $(SYNTH_SDC) && echo "$(TOP) $(HORNER_CELLS)$(if $(CORE_PERIOD), period $(CORE_PERIOD))"; } \
	    | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@ && echo "synthesis: inputs changed"; fi

# A constraint that synthesis could not apply (SDC-002) fails the run, as the layout would
# otherwise go ahead without it.
$(SYNTH_NETLIST): $(SYNTH_STAMP)
	rm -rf $@ $(SYNTH_STAGES) $(SYNTH_HINTS) $(SYNTH_DIR)/reports
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/gatesyn.tcl $(SYNTH_DIR) $(TOP) $(HORNER_CELLS) $(SYNTH_SDC) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log
	! grep -E 'SDC-002' $(SYNTH_DIR)/synth.log || { rm -f $@; exit 1; }
	tclsh scripts/count_cells.tcl $@ $(SLOW_LIBERTY) > $(SYNTH_DIR)/reports/units.txt
	cat $(SYNTH_DIR)/reports/units.txt

.PHONY: synth synth-counts eqcheck equivalence
synth: $(SYNTH_NETLIST)

synth-counts: $(SYNTH_NETLIST)
	tclsh scripts/count_cells.tcl $(SYNTH_NETLIST) $(SLOW_LIBERTY)

# equivalence
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR ?= $(SYNTH_DIR)/eqcheck

eqcheck: $(EQ_NETLIST)
	tclsh tools/eqcheck.tcl $(EQ_DIR) $(EQ_NETLIST) $(SYNTH_HINTS) $(TOP) $(HORNER_CELLS) $(RTL_FILES)

# every tool that the flow calls, present before anything runs
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr eqcheck poppy signoff openroad sta verilator klayout; do \
	  command -v $$tool >/dev/null 2>&1 || { echo "missing tool: $$tool"; exit 1; }; \
	done

# the name that the rest of the build uses for the equivalence proof
equivalence: eqcheck
