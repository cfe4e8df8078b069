# Tools of the flow and their command lines

SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck
LAYOUT_VIEWER := openroad
SIMULATOR := poppy

# Synthesis, from a Tcl script that takes its settings from the environment
run_synthesis = $(SYNTHESIS) tools/synth.tcl > $(1) 2>&1

# Layout, one script a stage, run from the project's root
run_layout = $(LAYOUT) -exit $(1) > $(2) 2>&1

# Options of the layout tool's own for the ECO's repairs
# They keep every change to a new or resized cell, and pad only the ends that
# miss the hold margin, not those that meet it narrowly.
ECO_REPAIR_OPTIONS := -skip_remap -skip_cell_moves -skip_placing_again
ECO_HOLD_OPTIONS := -hold_missed_only

# Pictures, by a viewer that reads the DEF
run_picture = QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -exit -no_init flow/picture.tcl > $(1) 2>&1

# Gate-level simulation in four states, from the file list and into the log
# of a check's folder. Specify blocks are left out, so cells have no delay
# and no timing checks, and a run that hangs is stopped.
run_simulation = timeout 1200 $(SIMULATOR) sim -f $(1)/files.f --top $(2) -nospecify --seed 1 --threads 1 $(3) \
	> $(1)/simulation.log 2>&1

# Constraints that named nothing
# Synthesis reports them as SDC-002, layout as the timer's STA warnings.
synthesis_log_names_nothing = grep -E 'SDC-002.*(nothing is named|names nothing)' $(1)
layout_log_names_nothing = grep -E '\[WARNING STA-0[0-9]+\] .*(not found\.|does nothing)' $(1)
check_synthesis_log = ! $(call synthesis_log_names_nothing,$(1))
check_layout_log = ! $(call layout_log_names_nothing,$(1))

# Equivalence of a netlist with the RTL
# The checker refuses paths through a link and inputs in its working folder,
# so it runs in the real folder with its inputs one level below. scan_out
# leaves the reference here and the netlist in equivalence_inputs.tcl.
define run_equivalence
	mkdir -p $(1)/in
	$(SYNTHESIS) ref --top swale_dmc --threads $(THREADS) \
	    $(foreach library,$(EQUIVALENCE_LIBS),--lib $(library)) \
	    --remove-port scan_out -o $(1)/in/reference.v $(RTL_FILES) > $(1)/reference.log 2>&1
	tclsh tools/equivalence_inputs.tcl $(2) $(3) $(1) $(THREADS) $(EQUIVALENCE_LIBS)
	cd $$(realpath $(1)) && $(EQUIVALENCE) --config in/job.yaml > equivalence.log 2>&1; \
	    status=$$?; tail -3 equivalence.log; exit $$status
endef

# Equivalence of the CI flow's last netlist with the RTL
.PHONY: equivalence
equivalence: $(GLOBAL_DB)
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)
	$(call run_equivalence,$(EQUIVALENCE_DIR),$(EQUIVALENCE_NETLIST),$(SYNTH_DIR)/stages)
