TB_DIR ?= tb
CHECKS_DIR = $(BUILD)/checks
CHECK_SEED = 1

# CELL MODELS
# The kit has simulation models for RVT only. The LVT and SLVT modules are renamed copies
# made under build/, because a cell's function is the same in every flavour.
KIT_CELL_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
CELL_MODELS = $(foreach vt,R L SL,$(CHECKS_DIR)/cells/asap7_$(vt).v)
MACRO_MODELS = $(sort $(wildcard tb/models/*.v))

$(CHECKS_DIR)/cells/asap7_%.v: $(KIT_CELL_MODELS)
	@test -n "$(KIT_CELL_MODELS)" || { echo "FAIL: no cell models under $(FLOW_HOME)"; exit 1; }
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(KIT_CELL_MODELS) > $@

# SIMULATOR
# Every run is four-state from X, with zero cell delays and no timing checks. A run passes
# only on exit 0 with its PASS line.
CHECK_SIM = $(SIM) --seed $(CHECK_SEED) --timescale 1ns/1ps -nospecify

define check_verdict
	@cat $(1)
	@grep -q '^PASS' $(1) || { echo "FAIL: no PASS line in $(1)"; exit 1; }
endef

# RESET FROM X
RESET_X_NETLIST ?= $(SYNTH_DIR)/vdcm_decoder.v
RESET_X_DIR = $(CHECKS_DIR)/reset_x

.PHONY: reset-x reset-x-netlist reset-x-run reset-x-rtl
reset-x: reset-x-netlist reset-x-rtl

reset-x-netlist: $(RESET_X_NETLIST)
	$(MAKE) reset-x-run

# The netlist run alone, on the files as they stand
reset-x-run: $(TB_DIR)/reset_x_tb.sv $(CELL_MODELS) $(MACRO_MODELS)
	@mkdir -p $(RESET_X_DIR)
	$(CHECK_SIM) --top reset_x_tb $(TB_DIR)/reset_x_tb.sv $(RESET_X_NETLIST) $(CELL_MODELS) $(MACRO_MODELS) \
	    > $(RESET_X_DIR)/netlist.log 2>&1 || { tail -n 30 $(RESET_X_DIR)/netlist.log; exit 1; }
	$(call check_verdict,$(RESET_X_DIR)/netlist.log)

reset-x-rtl: $(RTL_FILES) $(TB_DIR)/reset_x_tb.sv $(CELL_MODELS) $(MACRO_MODELS)
	@mkdir -p $(RESET_X_DIR)
	$(CHECK_SIM) --top reset_x_tb $(TB_DIR)/reset_x_tb.sv $(RTL_FILES) $(CELL_MODELS) $(MACRO_MODELS) \
	    > $(RESET_X_DIR)/rtl.log 2>&1 || { tail -n 30 $(RESET_X_DIR)/rtl.log; exit 1; }
	$(call check_verdict,$(RESET_X_DIR)/rtl.log)

# SCAN SHIFT
# The testbench takes the chains' lengths from the chain list and the stitch report, so a
# new stitch needs no change here.
SCAN_NETLIST ?= $(BUILD)/flow/8_resize.v
SCAN_CHAIN_LIST ?= $(BUILD)/flow/scan_chains.tsv
SCAN_STITCH_REPORT ?= $(BUILD)/flow/reports/scan_chains.rpt
SCAN_SHIFT_DIR ?= $(CHECKS_DIR)/scan_shift

.PHONY: scan-shift scan-shift-run
scan-shift: $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) $(SCAN_STITCH_REPORT)
	$(MAKE) scan-shift-run

# The run alone, on the files as they stand
scan-shift-run: $(TB_DIR)/scan_shift_tb.sv $(CELL_MODELS) $(MACRO_MODELS)
	@mkdir -p $(SCAN_SHIFT_DIR)
	$(CHECK_SIM) --top scan_shift_tb $(TB_DIR)/scan_shift_tb.sv $(SCAN_NETLIST) $(CELL_MODELS) $(MACRO_MODELS) \
	    +chains=$(SCAN_CHAIN_LIST) +stitch_report=$(SCAN_STITCH_REPORT) \
	    > $(SCAN_SHIFT_DIR)/shift.log 2>&1 || { tail -n 40 $(SCAN_SHIFT_DIR)/shift.log; exit 1; }
	$(call check_verdict,$(SCAN_SHIFT_DIR)/shift.log)
