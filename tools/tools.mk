BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# TOOLS
SYNTH = gatesyn
PNR = laypnr -threads $(THREADS) -no_init -no_splash -exit
EXTRACT = openroad -threads $(THREADS) -no_init -no_splash -exit
TIMER = openroad -threads $(THREADS) -no_init -no_splash -exit
SIM = poppy sim --threads $(THREADS) --build-threads $(THREADS)
EQ = eqcheck

# LIBRARIES
# Slow corner, LVT first, then the macros.
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS = $(strip $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
    $(lastword $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))))
MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeram7_128x64.lib $(ASAP7_LIB_DIR)/fakeram_256x64.lib

# SYNTHESIS
RTL_FILES = $(sort $(wildcard rtl/*.v rtl/*.sv))
SYNTH_SDC = constraints/func.sdc
SYNTH_DIR = $(BUILD)/synth
SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl

# The stamp changes only when an input's content or the tool's version does, so
# touching a file does not start a new synthesis.
.PHONY: synth-inputs
$(SYNTH_DIR)/inputs.sha256: synth-inputs
	@mkdir -p $(@D)
	@{ $(SYNTH) --version; sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(SYNTH_DIR)/vdcm_decoder.v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/hints
	$(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(THREADS) $(SYNTH_SDC) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[012]' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/cells.rpt

# EQUIVALENCE
# make equivalence NETLIST=FILE proves FILE against the RTL; by default the synthesized netlist.
# eqcheck refuses paths through links, so it runs in the resolved job folder.
NETLIST ?= $(SYNTH_DIR)/vdcm_decoder.v
EQ_DIR = $(BUILD)/eqcheck
EQ_BUDGET_S ?= 3600

.PHONY: equivalence
equivalence: $(NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top vdcm_decoder $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	    --threads $(THREADS) --findings $(EQ_DIR)/in/reference.found -o $(EQ_DIR)/in/reference.v $(RTL_FILES)
	python3 tools/eqcheck/job.py --netlist $(NETLIST) --dir $(EQ_DIR) --hints $(SYNTH_DIR)/hints \
	    --threads $(THREADS) --budget $(EQ_BUDGET_S) $(CELL_LIBS) $(MACRO_LIBS)
	cd $$(realpath $(EQ_DIR)) && $(EQ) --config job.yaml

# GATE DUTY
# The list of registers that keep their enable mux at the low-power level
# comes from a synthesis that gates every enable group. make gate-duty
# simulates that netlist on the workload and compares the list.
DUTY_DIR = $(BUILD)/duty

$(DUTY_DIR)/synth/vdcm_decoder.v: $(SYNTH_DIR)/inputs.sha256
	@mkdir -p $(@D)
	SYNTH_UNGATED_LIST=/dev/null $(SYNTH) tools/synth.tcl $(DUTY_DIR)/synth $(THREADS) $(SYNTH_SDC) $(RTL_FILES) \
	    > $(DUTY_DIR)/synth/synth.log 2>&1 || { tail -20 $(DUTY_DIR)/synth/synth.log; exit 1; }
