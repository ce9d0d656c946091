include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

BUILD ?= build
FLOW := $(BUILD)/flow
SYNTH_NETLIST ?= $(BUILD)/synth/vdcm_decoder.v
SDC ?= constraints/func.sdc
SIGNOFF_CONFIG := signoff/vdcm_decoder.toml

export FLOW_DIR := $(abspath $(FLOW))
export FLOW_NETLIST := $(abspath $(SYNTH_NETLIST))
export FLOW_SDC := $(abspath $(SDC))

COMMON := flow/common.tcl flow/config.tcl

# CONTENT STAMPS
# A stage reruns when the sha256 of its inputs changes, never for a date
# alone: the sums file is rewritten only when its text differs.
$(FLOW)/%.sums: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Runs one stage script and keeps its log beside the databases
define run_stage
	@mkdir -p $(FLOW)/logs
	@echo "stage $(notdir $(basename $@))"
	$(PNR) $(1) > $(FLOW)/logs/$(notdir $(basename $@)).log 2>&1 \
	    || { tail -n 40 $(FLOW)/logs/$(notdir $(basename $@)).log; exit 1; }
endef

# STAGES
$(FLOW)/1_floorplan.sums: flow/floorplan.tcl $(COMMON) $(SYNTH_NETLIST) $(SDC)
$(FLOW)/1_floorplan.odb: $(FLOW)/1_floorplan.sums
	$(call run_stage,flow/floorplan.tcl)
	@scripts/check_sdc_log $(FLOW)/logs/1_floorplan.log

$(FLOW)/2_scan_swap.sums: flow/scan_swap.tcl $(COMMON) $(FLOW)/1_floorplan.odb
$(FLOW)/2_scan_swap.odb: $(FLOW)/2_scan_swap.sums
	$(call run_stage,flow/scan_swap.tcl)

$(FLOW)/3_taps.sums: flow/taps.tcl $(COMMON) $(FLOW)/2_scan_swap.odb
$(FLOW)/3_taps.odb: $(FLOW)/3_taps.sums
	$(call run_stage,flow/taps.tcl)

$(FLOW)/4_power_grid.sums: flow/power_grid.tcl $(COMMON) $(FLOW)/3_taps.odb
$(FLOW)/4_power_grid.odb: $(FLOW)/4_power_grid.sums
	$(call run_stage,flow/power_grid.tcl)

$(FLOW)/5_bitslice.sums: flow/bitslice_place.tcl $(COMMON) $(FLOW)/4_power_grid.odb
$(FLOW)/5_bitslice.odb: $(FLOW)/5_bitslice.sums
	$(call run_stage,flow/bitslice_place.tcl)

$(FLOW)/6_global_place.sums: flow/global_place.tcl $(COMMON) $(FLOW)/5_bitslice.odb $(SDC)
$(FLOW)/6_global_place.odb: $(FLOW)/6_global_place.sums
	$(call run_stage,flow/global_place.tcl)

$(FLOW)/7_scan_stitch.sums: flow/scan_stitch.tcl $(COMMON) $(FLOW)/6_global_place.odb
$(FLOW)/7_scan_stitch.odb: $(FLOW)/7_scan_stitch.sums
	$(call run_stage,flow/scan_stitch.tcl)

$(FLOW)/8_resize.sums: flow/resize.tcl $(COMMON) $(FLOW)/7_scan_stitch.odb $(SDC)
$(FLOW)/8_resize.odb: $(FLOW)/8_resize.sums
	$(call run_stage,flow/resize.tcl)
	@scripts/check_sdc_log $(FLOW)/logs/8_resize.log
$(FLOW)/8_resize.v $(FLOW)/8_resize.def: $(FLOW)/8_resize.odb ;

$(FLOW)/9_detail_place.sums: flow/detail_place.tcl $(COMMON) $(FLOW)/8_resize.odb
$(FLOW)/9_detail_place.odb: $(FLOW)/9_detail_place.sums
	$(call run_stage,flow/detail_place.tcl)
$(FLOW)/9_detail_place.def: $(FLOW)/9_detail_place.odb ;

$(FLOW)/10_report.sums: flow/report_place.tcl $(COMMON) $(FLOW)/9_detail_place.odb $(SDC)
$(FLOW)/10_report.done: $(FLOW)/10_report.sums
	$(call run_stage,flow/report_place.tcl)
	@touch $@

$(FLOW)/11_ir.sums: flow/ir_estimate.tcl $(COMMON) $(FLOW)/9_detail_place.odb
$(FLOW)/11_ir.done: $(FLOW)/11_ir.sums
	$(call run_stage,flow/ir_estimate.tcl)
	@touch $@

# CHECKS AND PICTURES
# The bit-slice check reads the latest database; later stages will point it at the routed one.
$(FLOW)/bitslice.check: $(FLOW)/9_detail_place.odb scripts/check_bitslice.tcl
	CHECK_DB=$(FLOW_DIR)/9_detail_place.odb CHECK_SITES=$(FLOW_DIR)/bitslice_sites.tsv \
	    $(PNR) scripts/check_bitslice.tcl 2>&1 | tee $@.log
	@touch $@

$(FLOW)/placed.png: $(FLOW)/9_detail_place.def scripts/layout_image.tcl
	IMAGE_DEF=$(FLOW_DIR)/9_detail_place.def IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -threads $(THREADS) -exit scripts/layout_image.tcl > $(FLOW)/logs/image.log 2>&1

# TARGETS
.PHONY: synth floorplan place place-global report ir bitslice-check check-floorplan image ci clean-flow FORCE
synth: $(SYNTH_NETLIST)
floorplan: $(FLOW)/5_bitslice.odb
place-global: $(FLOW)/8_resize.odb
place: $(FLOW)/9_detail_place.odb $(FLOW)/bitslice.check
report: $(FLOW)/10_report.done $(FLOW)/placed.png
ir: $(FLOW)/11_ir.done
bitslice-check: $(FLOW)/bitslice.check
image: $(FLOW)/placed.png
FORCE:

# CI
# The bench, its mutants, the flow through global placement and scan stitching,
# equivalence of that netlist, the early sign-off on its DEF, and the floorplan
# and scan check. The bench and mutant run goes alongside the flow, which it
# does not share a file with, to keep CI near 20 minutes.
CI_BENCH_OUT := $(BUILD)/signoff-ci-bench
CI_EARLY_OUT := $(BUILD)/signoff-ci-early

ci:
	@mkdir -p $(BUILD)
	signoff run $(SIGNOFF_CONFIG) -j 6 --only lock,design,bench,mutants --out $(CI_BENCH_OUT) \
	    > $(BUILD)/signoff-ci-bench.log 2>&1 & bench=$$!; \
	flow_status=0; \
	$(MAKE) place-global && $(MAKE) eqcheck NETLIST=$(FLOW)/8_resize.v \
	    && signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW)/8_resize.def --out $(CI_EARLY_OUT) \
	    && $(MAKE) check-floorplan || flow_status=$$?; \
	bench_status=0; wait $$bench || bench_status=$$?; \
	tail -n 25 $(BUILD)/signoff-ci-bench.log; \
	echo "bench and mutants: exit $$bench_status; flow, equivalence, early sign-off, floorplan check: exit $$flow_status"; \
	test $$bench_status -eq 0 && test $$flow_status -eq 0

check-floorplan: $(FLOW)/8_resize.odb scripts/check_floorplan.tcl
	CHECK_DB=$(FLOW_DIR)/8_resize.odb $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW)/logs/check_floorplan.log

clean-flow:
	rm -rf $(FLOW)
