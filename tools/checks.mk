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

# WORKLOAD ACTIVITY
# The bench's workload test on a netlist, two-state from random values as
# sign-off simulates netlists, with the activity of every net in SAIF. The
# scanout window comes from a run of the RTL, where the probe prints the
# first and last beat; the netlist is equal to the RTL, so its beats fall on
# the same cycles. The whole run and the window run go side by side.
ACTIVITY_NETLIST ?= $(SYNTH_DIR)/vdcm_decoder.v
ACTIVITY_DIR ?= $(CHECKS_DIR)/activity
ACTIVITY_WINDOW = $(CHECKS_DIR)/scanout_window.txt
activity_sim = $(SIM) --seed $(CHECK_SEED) --timescale 1ns/1ps -nospecify --two-state=random:$(CHECK_SEED) \
    --two-state-module vdcm_decoder --top vdcm_decoder_tb --top scanout_window \
    $(TB_DIR)/vdcm_decoder_tb.sv scripts/scanout_window.sv $(1) $(CELL_MODELS) $(MACRO_MODELS) \
    +test=workload --activity-scope vdcm_decoder_tb.dut

$(ACTIVITY_WINDOW): $(RTL_FILES) $(TB_DIR)/vdcm_decoder_tb.sv scripts/scanout_window.sv $(CELL_MODELS) $(MACRO_MODELS)
	@mkdir -p $(@D)
	$(SIM) --seed $(CHECK_SEED) --timescale 1ns/1ps --two-state=random:$(CHECK_SEED) --two-state-module vdcm_decoder \
	    --top vdcm_decoder_tb --top scanout_window \
	    $(TB_DIR)/vdcm_decoder_tb.sv scripts/scanout_window.sv $(RTL_FILES) $(CELL_MODELS) $(MACRO_MODELS) +test=workload \
	    > $(CHECKS_DIR)/scanout_window.log 2>&1 || { tail -n 30 $(CHECKS_DIR)/scanout_window.log; exit 1; }
	@grep -q '^BENCH PASS' $(CHECKS_DIR)/scanout_window.log || { tail -n 30 $(CHECKS_DIR)/scanout_window.log; exit 1; }
	sed -n 's/^SCANOUT beats \([0-9]*\) first \([0-9.]*\) last \([0-9.]*\) ns/\1 \2 \3/p' $(CHECKS_DIR)/scanout_window.log > $@
	@test -s $@ || { echo "FAIL: no SCANOUT line in $(CHECKS_DIR)/scanout_window.log"; rm -f $@; exit 1; }

.PHONY: activity-run
activity-run: $(ACTIVITY_WINDOW) $(TB_DIR)/vdcm_decoder_tb.sv scripts/scanout_window.sv $(CELL_MODELS) $(MACRO_MODELS)
	@mkdir -p $(ACTIVITY_DIR)
	read beats first last < $(ACTIVITY_WINDOW); \
	    start=$$(python3 -c "print(round($$first * 1000))"); stop=$$(python3 -c "print($$last + 1.0)"); \
	    echo "scanout: $$beats beats from $$first to $$stop ns"; \
	    $(call activity_sim,$(ACTIVITY_NETLIST)) --activity $(ACTIVITY_DIR)/workload.saif \
	    > $(ACTIVITY_DIR)/workload.log 2>&1 & whole=$$!; \
	    $(call activity_sim,$(ACTIVITY_NETLIST)) --activity $(ACTIVITY_DIR)/scanout.saif --activity-from $$start \
	    +scanout_stop_ns=$$stop > $(ACTIVITY_DIR)/scanout.log 2>&1 & window=$$!; \
	    status=0; wait $$whole || status=1; wait $$window || status=1; \
	    test $$status -eq 0 || { tail -n 30 $(ACTIVITY_DIR)/workload.log $(ACTIVITY_DIR)/scanout.log; exit 1; }
	@grep -q '^BENCH PASS' $(ACTIVITY_DIR)/workload.log || { tail -n 30 $(ACTIVITY_DIR)/workload.log; exit 1; }
	@grep "^SCANOUT beats $$(cut -d ' ' -f 1-3 $(ACTIVITY_WINDOW) | sed 's/ \([0-9.]*\) \([0-9.]*\)$$/ first \1 last \2/') ns" \
	    $(ACTIVITY_DIR)/workload.log || { echo "FAIL: the netlist's scanout beats are not those of the RTL"; exit 1; }

# FRAME COUNT GRAY CHECK
# The crossing's own bench asserts that the Gray count which the hclk
# synchronizers sample changes in at most one bit at a clk edge, resets
# included. It must pass on the level's RTL and fail on release 1.1's
# crossing, which returned the count to 0 in one edge.
GRAY_DIR = $(CHECKS_DIR)/gray
GRAY_UNITS = config_sync.v synchronizer.v
RELEASED_RTL = $(BASE_BUILD)/eco1/src/rtl

.PHONY: gray-check
gray-check: $(TB_DIR)/config_sync_tb.sv | $(BASE_BUILD)/eco1/src/patched
	@mkdir -p $(GRAY_DIR)
	$(CHECK_SIM) --top config_sync_tb $(TB_DIR)/config_sync_tb.sv $(filter $(addprefix %/,$(GRAY_UNITS)),$(RTL_FILES)) \
	    > $(GRAY_DIR)/level.log 2>&1 || { tail -n 30 $(GRAY_DIR)/level.log; exit 1; }
	$(call check_verdict,$(GRAY_DIR)/level.log)
	! $(CHECK_SIM) --top config_sync_tb $(TB_DIR)/config_sync_tb.sv $(addprefix $(RELEASED_RTL)/,$(GRAY_UNITS)) \
	    > $(GRAY_DIR)/released.log 2>&1 || { tail -n 30 $(GRAY_DIR)/released.log; echo "FAIL: the bench passed release 1.1's crossing"; exit 1; }
	@grep -m 3 '^FAIL' $(GRAY_DIR)/released.log || { tail -n 30 $(GRAY_DIR)/released.log; echo "FAIL: no FAIL line on release 1.1's crossing"; exit 1; }
	@echo "PASS gray-check: the level's crossing passes and release 1.1's fails"
