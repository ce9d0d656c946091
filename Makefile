# LEVELS
# The released database is built under build/. LEVEL=eco1 builds release
# 1.1 under build/eco1 from a patched copy of the RTL and bench and the
# routed 1.0 layout, and reuses every rule below from fill on. LEVEL=1100
# builds the 1.1 GHz grade under build/1100 afresh from the same patched
# copy, with its own constraints and the grade's flow settings. LEVEL=lp
# builds the low-power implementation under build/lp from that copy too, at
# 1.0 GHz with 1.0's constraints, inferred clock gates and its own flow
# settings. LEVEL=r14 builds release 1.4 under build/r14 afresh as the
# low-power level is built, from that copy with the release 1.4 patches of
# the RTL and bench applied after those of 1.1.
LEVEL ?= base
BASE_BUILD := build
ifeq ($(LEVEL),eco1)
BUILD := $(BASE_BUILD)/eco1
TB_DIR := $(BUILD)/src/tb
endif
ifeq ($(LEVEL),1100)
BUILD := $(BASE_BUILD)/1100
TB_DIR := $(BASE_BUILD)/eco1/src/tb
endif
ifeq ($(LEVEL),lp)
BUILD := $(BASE_BUILD)/lp
TB_DIR := $(BASE_BUILD)/eco1/src/tb
endif
ifeq ($(LEVEL),r14)
BUILD := $(BASE_BUILD)/r14
TB_DIR := $(BUILD)/src/tb
endif

include tools/tools.mk
include tools/checks.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

BUILD ?= build
FLOW := $(BUILD)/flow
SYNTH_NETLIST ?= $(BUILD)/synth/vdcm_decoder.v
SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
SIGNOFF_CONFIG := signoff/vdcm_decoder.toml
ECO_SIGNOFF_CONFIG := signoff/vdcm_decoder_eco1.toml
SIGNOFF_NAME := vdcm_decoder
HANDOFF_FOLDER := handoff
BITSLICE_SITES := $(FLOW)/bitslice_sites.tsv
FLOORPLAN_DB := $(FLOW)/8_resize.odb
FLOORPLAN_STAGE := placed

ifeq ($(LEVEL),eco1)
RTL_FILES = $(sort $(wildcard $(BUILD)/src/rtl/*.v))
SIGNOFF_CONFIG := signoff/vdcm_decoder_eco1.toml
SIGNOFF_NAME := vdcm_decoder_eco1
HANDOFF_FOLDER := handoff_1_1
BITSLICE_SITES := $(BASE_BUILD)/flow/bitslice_sites.tsv
FLOORPLAN_DB := $(FLOW)/final.odb
FLOORPLAN_STAGE := routed
endif

ifeq ($(LEVEL),1100)
RTL_FILES = $(sort $(wildcard $(BASE_BUILD)/eco1/src/rtl/*.v))
SDC := constraints/func_1100.sdc
SHIFT_SDC := constraints/shift_1100.sdc
SYNTH_SDC = $(SDC)
SIGNOFF_CONFIG := signoff/vdcm_decoder_1100.toml
SIGNOFF_NAME := vdcm_decoder_1100
HANDOFF_FOLDER := handoff_1100
# The grade's settings, read by flow/config.tcl
export FLOW_GRADE := 1100
$(SYNTH_NETLIST): | $(BASE_BUILD)/eco1/src/patched
endif

ifeq ($(LEVEL),lp)
RTL_FILES = $(sort $(wildcard $(BASE_BUILD)/eco1/src/rtl/*.v))
SIGNOFF_CONFIG := signoff/vdcm_decoder_lp.toml
SIGNOFF_NAME := vdcm_decoder_lp
HANDOFF_FOLDER := handoff_lp
$(SYNTH_NETLIST): | $(BASE_BUILD)/eco1/src/patched
endif

ifeq ($(LEVEL),r14)
RTL_FILES = $(sort $(wildcard $(BUILD)/src/rtl/*.v))
SIGNOFF_CONFIG := signoff/vdcm_decoder_r14.toml
SIGNOFF_NAME := vdcm_decoder_r14
HANDOFF_FOLDER := handoff_1_4
$(SYNTH_NETLIST): | $(BUILD)/src/patched
endif

# The low-power settings of both levels, read by flow/config.tcl and by synthesis
ifneq ($(filter lp r14,$(LEVEL)),)
export FLOW_GRADE := lp
export SYNTH_CLOCK_GATING := $(abspath tools/clock_gating.tcl)
SYNTH_INPUTS += tools/clock_gating.tcl tools/ungated_registers.txt
endif

export FLOW_DIR := $(abspath $(FLOW))
export FLOW_NETLIST := $(abspath $(SYNTH_NETLIST))
export FLOW_SDC := $(abspath $(SDC))
export FLOW_SHIFT_SDC := $(abspath $(SHIFT_SDC))

COMMON := flow/common.tcl flow/config.tcl $(if $(FLOW_GRADE),flow/grade_$(FLOW_GRADE).tcl)

# CONTENT STAMPS
# A stage reruns when the sha256 of its inputs changes, never for a date
# alone: the sums file is rewritten only when its text differs. It holds
# the hashes without the file names, so a build folder of another name
# reuses the stages.
# CI's jobs run make side by side on shared stamps, so each writes a file of
# its own and renames it into place.
%.sums: FORCE
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX); sha256sum $(filter-out FORCE,$^) | cut -d ' ' -f 1 > $$new; \
	    if cmp -s $$new $@; then rm $$new; else chmod 644 $$new; mv -f $$new $@; fi

# Runs one stage script and keeps its log beside the databases
define run_stage
	@mkdir -p $(FLOW)/logs
	@echo "stage $(notdir $(basename $@))"
	$(PNR) $(1) > $(FLOW)/logs/$(notdir $(basename $@)).log 2>&1 \
	    || { tail -n 40 $(FLOW)/logs/$(notdir $(basename $@)).log; exit 1; }
endef

# ROUTING STAGES
# Each keeps its wall time and peak memory beside its log.
define run_timed_stage
	@mkdir -p $(FLOW)/logs
	@echo "stage $(notdir $(basename $@))"
	/usr/bin/time -f "%e s wall, %M kB peak" -o $(FLOW)/logs/$(notdir $(basename $@)).time \
	    $(PNR) $(1) > $(FLOW)/logs/$(notdir $(basename $@)).log 2>&1 \
	    || { tail -n 40 $(FLOW)/logs/$(notdir $(basename $@)).log; exit 1; }
	@cat $(FLOW)/logs/$(notdir $(basename $@)).time
endef

ifneq ($(LEVEL),eco1)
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

$(FLOW)/place_report.sums: flow/report_place.tcl $(COMMON) $(FLOW)/9_detail_place.odb $(SDC)
$(FLOW)/place_report.done: $(FLOW)/place_report.sums
	$(call run_stage,flow/report_place.tcl)
	@touch $@


$(FLOW)/10_clock_tree.sums: flow/clock_tree.tcl $(COMMON) $(FLOW)/9_detail_place.odb $(SDC) $(FLOW_SHIFT_SDC)
$(FLOW)/10_clock_tree.odb: $(FLOW)/10_clock_tree.sums
	$(call run_timed_stage,flow/clock_tree.tcl)
	@scripts/check_sdc_log $(FLOW)/logs/10_clock_tree.log

$(FLOW)/11_global_route.sums: flow/global_route.tcl $(COMMON) $(FLOW)/10_clock_tree.odb $(SDC) $(FLOW_SHIFT_SDC)
$(FLOW)/11_global_route.odb: $(FLOW)/11_global_route.sums
	$(call run_timed_stage,flow/global_route.tcl)

$(FLOW)/12_detail_route.sums: flow/detail_route.tcl $(COMMON) $(FLOW)/11_global_route.odb $(SDC)
$(FLOW)/12_detail_route.odb: $(FLOW)/12_detail_route.sums
	$(call run_timed_stage,flow/detail_route.tcl)

else
# ECO STAGES
# The cones of the new registers are copied from the resynthesized RTL into
# the routed 1.0 layout, and only the nets that changed are routed again.
# The route stage saves its database under the name that the fill stage
# reads, so fill, repair, extraction, reports and views are those of 1.0.
export ECO_START_DB := $(abspath $(BASE_BUILD)/flow/final.odb)
export ECO_START_CHAINS := $(abspath $(BASE_BUILD)/flow/scan_chains_clock_tree.tsv)
export ECO_START_CHAIN_REPORT := $(abspath $(BASE_BUILD)/flow/reports/scan_chains_clock_tree.rpt)
export ECO_PATCH := $(abspath $(FLOW)/patch.tsv)
CELL_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef fakeram_256x64.lef)

# The patched copy comes from make eco-sources at the base level.
$(SYNTH_NETLIST): | $(BUILD)/src/patched

$(FLOW)/patch.tsv: $(BASE_BUILD)/synth/vdcm_decoder.v $(SYNTH_NETLIST) scripts/eco_cone.py
	@mkdir -p $(@D)
	python3 scripts/eco_cone.py --base $(BASE_BUILD)/synth/vdcm_decoder.v --new $(SYNTH_NETLIST) \
	    $(addprefix --lef ,$(CELL_LEFS)) --expect-registers 2 --outputs ahb_hreadyout ahb_hresp --out $@

$(FLOW)/20_change.sums: eco/change.tcl $(COMMON) $(FLOW)/patch.tsv $(ECO_START_DB) $(ECO_START_CHAINS) $(ECO_START_CHAIN_REPORT)
$(FLOW)/20_change.odb: $(FLOW)/20_change.sums
	$(call run_stage,eco/change.tcl)
$(FLOW)/scan_chains_clock_tree.tsv $(FLOW)/reports/scan_chains_clock_tree.rpt: $(FLOW)/20_change.odb ;

# The IR estimate reads its layout by the placed stage's name. Here that is
# the final layout, whose grid gives the feed points.
$(FLOW)/9_detail_place.odb: $(FLOW)/final.odb
	cp $< $@

$(FLOW)/12_detail_route.sums: eco/route.tcl $(COMMON) $(FLOW)/20_change.odb $(SDC) $(FLOW_SHIFT_SDC)
$(FLOW)/12_detail_route.odb: $(FLOW)/12_detail_route.sums
	$(call run_timed_stage,eco/route.tcl)


# What the change moved: nets by class against the 1.0 layout, and a close
# view of the new cells and their nets beside the AHB pins
$(FLOW)/reports/route_changes.rpt: $(ECO_START_DB:.odb=.def) $(FLOW)/final.def $(FLOW)/20_change.odb scripts/compare_routes.py
	python3 scripts/compare_routes.py --before $(ECO_START_DB:.odb=.def) --after $(FLOW)/final.def \
	    --changed $(FLOW)/changed_nets.txt --report $@

$(FLOW)/eco_region.png: $(FLOW)/final.def scripts/layout_image.tcl
	IMAGE_DEF=$(FLOW_DIR)/final.def IMAGE_FILE=$(abspath $@) IMAGE_AREA="0 114 12 130" \
	    IMAGE_SELECT="eco1_* u_ahb_registers.ahb_hre*" QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -no_splash -threads $(THREADS) -exit scripts/layout_image.tcl > $(FLOW)/logs/image_region.log 2>&1

$(FLOW)/eco_region_small.png: $(FLOW)/eco_region.png
	convert $< -resize 420x -colors 64 -set comment "generated by make LEVEL=eco1 final from eco1/flow/final.def" $@

LEVEL_FINAL := $(FLOW)/reports/route_changes.rpt $(FLOW)/eco_region_small.png
endif

$(FLOW)/place_ir.sums: flow/ir_estimate.tcl $(COMMON) $(FLOW)/9_detail_place.odb
$(FLOW)/place_ir.done: $(FLOW)/place_ir.sums
	$(call run_stage,flow/ir_estimate.tcl)
	@touch $@

$(FLOW)/13_fill.sums: flow/fill.tcl $(COMMON) $(FLOW)/12_detail_route.odb
$(FLOW)/13_fill.odb: $(FLOW)/13_fill.sums
	$(call run_timed_stage,flow/fill.tcl)
$(FLOW)/13_fill.def: $(FLOW)/13_fill.odb ;

# EXTRACTION
# Timing, repair and the hand-off views read parasitics extracted from the
# DEF of a routed stage as sign-off extracts them (tools/README.rst). The
# SPEF's date is fixed, so that a rebuild repeats it byte for byte.
define run_extract
	@echo "extract $(1)"
	EXTRACT_DEF=$(FLOW_DIR)/$(1).def EXTRACT_SPEF=$(FLOW_DIR)/$(1).spef \
	    $(EXTRACT) flow/extract.tcl > $(FLOW)/logs/extract_$(1).log 2>&1 \
	    || { tail -n 20 $(FLOW)/logs/extract_$(1).log; exit 1; }
	python3 scripts/spef_fixed_date.py $(FLOW)/$(1).spef
endef

$(FLOW)/13_fill_extract.sums: flow/extract.tcl $(COMMON) $(FLOW)/13_fill.odb
$(FLOW)/13_fill.spef: $(FLOW)/13_fill_extract.sums
	$(call run_extract,13_fill)

$(FLOW)/14_eco.sums: flow/eco.tcl $(COMMON) $(FLOW)/13_fill.odb $(FLOW)/13_fill.spef $(SDC) $(FLOW_SHIFT_SDC)
$(FLOW)/14_eco.odb: $(FLOW)/14_eco.sums
	$(call run_timed_stage,flow/eco.tcl)

$(FLOW)/15_final.sums: flow/final.tcl $(COMMON) $(FLOW)/14_eco.odb
$(FLOW)/final.odb: $(FLOW)/15_final.sums
	$(call run_timed_stage,flow/final.tcl)
$(FLOW)/final.def $(FLOW)/final.v: $(FLOW)/final.odb ;

$(FLOW)/final_extract.sums: flow/extract.tcl scripts/spef_fixed_date.py $(COMMON) $(FLOW)/final.odb
$(FLOW)/final.spef: $(FLOW)/final_extract.sums
	$(call run_extract,final)

# GDS
# The cells' GDS in every Vt flavour. The platform has none for its SRAM
# macros, so they stay empty cells, as sign-off takes a macro without GDS.
CELL_GDS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_[LR]_*.gds \
    $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_*.gds))
GDS_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_[LR]_1x_*.lef) \
    $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_*.lef) \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

# The stream script needs a Python with the klayout module. The records were
# made with klayout 0.30.12.
PYTHON_EXE ?= python3

$(FLOW)/final.gds: $(FLOW)/final.def scripts/stream_gds.py
	/usr/bin/time -f "%e s wall, %M kB peak" -o $(FLOW)/logs/gds.time \
	    $(PYTHON_EXE) scripts/stream_gds.py --def $< --top vdcm_decoder \
	    --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) \
	    $(addprefix --gds ,$(CELL_GDS)) --empty 'fakeram.*' --out $@ > $(FLOW)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(FLOW)/logs/gds.log; rm -f $@; exit 1; }
	@cat $(FLOW)/logs/gds.time

# FINAL TIMING
# One corner a session, each mode, on the extracted wires of the final
# layout. The six sessions run side by side, two threads each.
FINAL_REPORTS = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(FLOW)/reports/final_$(mode)_$(corner).done))

MODE_SDC_func = $(SDC)
MODE_SDC_shift = $(SHIFT_SDC)

$(FLOW)/reports/final_%.done: $(FLOW)/final.def $(FLOW)/final.spef flow/report_timing.tcl $(COMMON) $(SDC) $(SHIFT_SDC)
	@mkdir -p $(@D)
	REPORT_STAGE=final REPORT_SPEF=$(FLOW_DIR)/final.spef REPORT_CORNER=$(lastword $(subst _, ,$*)) \
	    REPORT_SDC=$(abspath $(MODE_SDC_$(firstword $(subst _, ,$*)))) \
	    $(TIMER) flow/report_timing.tcl > $(FLOW)/logs/final_$*.log 2>&1 || { tail -n 20 $(FLOW)/logs/final_$*.log; exit 1; }
	@touch $@

.PHONY: final-reports
final-reports: $(FLOW)/final.def $(FLOW)/final.spef
	$(MAKE) -j 6 $(FINAL_REPORTS) THREADS=2

# SLACK BY CLOCK
# The worst setup and hold of each clock's endpoints at SS and FF, and of the
# response flops at release 1.1, for the ECO's before-and-after record
CLOCK_SLACK = $(foreach corner,SS FF,$(FLOW)/reports/clock_slack_$(corner).rpt)

$(FLOW)/reports/clock_slack_%.rpt: $(FLOW)/final.def $(FLOW)/final.spef scripts/report_clock_slack.tcl $(SDC)
	REPORT_CORNER=$* REPORT_DEF=$(FLOW_DIR)/final.def REPORT_SPEF=$(FLOW_DIR)/final.spef REPORT_FILE=$(abspath $@) \
	    REPORT_ENDPOINTS="u_ahb_registers.ahb_hre*/D" \
	    $(TIMER) scripts/report_clock_slack.tcl > $(FLOW)/logs/clock_slack_$*.log 2>&1 || { tail -n 20 $(FLOW)/logs/clock_slack_$*.log; exit 1; }

.PHONY: clock-slack
clock-slack: $(CLOCK_SLACK)

# SIZE AND HOLD CELLS
# The final layout's cells, area and registers by unit, and its hold cells
# by the ends of the worst hold path through each.
$(FLOW)/reports/units.rpt: $(FLOW)/final.odb scripts/report_units.tcl
	REPORT_DB=$(FLOW_DIR)/final.odb REPORT_FILE=$(abspath $@) \
	    $(PNR) scripts/report_units.tcl > $(FLOW)/logs/units.log 2>&1 || { tail -n 20 $(FLOW)/logs/units.log; exit 1; }

$(FLOW)/reports/hold_cells_final.rpt: $(FLOW)/final.odb $(FLOW)/final.spef scripts/report_hold_buffers.tcl $(SDC) $(FLOW_SHIFT_SDC)
	REPORT_STAGE=final REPORT_SPEF=$(FLOW_DIR)/final.spef REPORT_FILE=$(abspath $@) \
	    $(PNR) scripts/report_hold_buffers.tcl > $(FLOW)/logs/hold_cells.log 2>&1 || { tail -n 20 $(FLOW)/logs/hold_cells.log; exit 1; }

# WORKLOAD POWER
# The power of a stage on the workload's own activity: the bench's workload
# test simulated on that stage's netlist, then the power of every cell at TT
# by class, for the whole run and for the scanout beats alone. Placed stages
# estimate their wires, and the final one reads its SPEF. make power-report
# POWER_STAGE=9_detail_place (or 10_clock_tree, final) writes both.
POWER_DIR := $(BUILD)/power
POWER_STAGE ?= final
ifneq ($(filter lp r14,$(LEVEL)),)
LEVEL_FINAL := $(POWER_DIR)/final_workload.rpt
endif

$(POWER_DIR)/%.v: $(FLOW)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$(abspath $<) NETLIST_FILE=$(abspath $@) $(PNR) scripts/write_netlist.tcl > $(POWER_DIR)/netlist_$*.log 2>&1 \
	    || { tail -n 20 $(POWER_DIR)/netlist_$*.log; exit 1; }

$(POWER_DIR)/%/workload.saif: $(POWER_DIR)/%.v $(TB_DIR)/vdcm_decoder_tb.sv scripts/scanout_window.sv
	$(MAKE) activity-run ACTIVITY_NETLIST=$< ACTIVITY_DIR=$(POWER_DIR)/$*
$(POWER_DIR)/%/scanout.saif: $(POWER_DIR)/%/workload.saif ;

.PRECIOUS: $(POWER_DIR)/%.v $(POWER_DIR)/%/workload.saif $(POWER_DIR)/%/scanout.saif

power_spef = $(if $(filter final,$(1)),POWER_SPEF=$(FLOW_DIR)/final.spef)

$(POWER_DIR)/%_workload.rpt $(POWER_DIR)/%_scanout.rpt: $(POWER_DIR)/%/workload.saif $(FLOW)/%.odb \
        scripts/report_power_split.tcl $(SYNTH_DIR)/registers.tsv
	$(foreach window,workload scanout,POWER_STAGE=$* POWER_SAIF=$(abspath $(POWER_DIR)/$*/$(window).saif) \
	    POWER_REGISTERS=$(abspath $(SYNTH_DIR)/registers.tsv) POWER_REPORT=$(abspath $(POWER_DIR)/$*_$(window).rpt) \
	    $(call power_spef,$*) $(PNR) scripts/report_power_split.tcl > $(POWER_DIR)/power_$*_$(window).log 2>&1 \
	    || { tail -n 20 $(POWER_DIR)/power_$*_$(window).log; exit 1; };)

.PHONY: power-report
power-report: $(POWER_DIR)/$(POWER_STAGE)_workload.rpt
	@cat $(POWER_DIR)/$(POWER_STAGE)_workload.rpt $(POWER_DIR)/$(POWER_STAGE)_scanout.rpt

# GATE DUTY
# Each enable group's duty in the workload run, and the groups at half the
# cycles or more that keep their mux. make gate-duty fails when the groups
# listed in tools/ differ from the measurement, and shows any duty that
# moved; make gate-duty-commit renews the list.
.PHONY: gate-duty gate-duty-commit
$(DUTY_DIR)/gate_duty.rpt: $(DUTY_DIR)/synth/vdcm_decoder.v scripts/gate_duty.py
	$(MAKE) activity-run ACTIVITY_NETLIST=$< ACTIVITY_DIR=$(DUTY_DIR)/activity
	python3 scripts/gate_duty.py --netlist $< --registers $(DUTY_DIR)/synth/registers.tsv \
	    --saif $(DUTY_DIR)/activity/workload.saif --report $@ --ungated $(DUTY_DIR)/ungated_registers.txt

gate-duty: $(DUTY_DIR)/gate_duty.rpt
	diff <(grep -v '^#' tools/ungated_registers.txt | cut -f 1) <(grep -v '^#' $(DUTY_DIR)/ungated_registers.txt | cut -f 1) \
	    || { echo "FAIL: tools/ungated_registers.txt does not list the measured groups; make gate-duty-commit renews it"; exit 1; }
	diff tools/ungated_registers.txt $(DUTY_DIR)/ungated_registers.txt || echo "the same groups, with the duties above moved"
	@echo "PASS: tools/ungated_registers.txt lists the groups that the workload's duty gives"

gate-duty-commit: $(DUTY_DIR)/gate_duty.rpt
	cp $(DUTY_DIR)/ungated_registers.txt tools/ungated_registers.txt

# HAND-OFF VIEWS
# What a chip team integrates from: an abstract LEF, a Liberty timing model
# at SS, TT and FF (one corner a session) and the SDC of each mode. Each view
# gets a header with its generator and the last commit of its sources, and
# make handoff-commit copies them into handoff/, where sign-off's rebuilt
# check compares them with every later build. GDS, netlist and SPEF stay
# build products, listed with their SHA-256.
HANDOFF := $(BUILD)/handoff
HANDOFF_RAW := $(HANDOFF)/raw
HANDOFF_SOURCES := rtl constraints flow tools/synth.tcl tools/tools.mk
ifeq ($(LEVEL),eco1)
HANDOFF_SOURCES += eco/rtl.patch eco/change.tcl eco/route.tcl scripts/eco_cone.py
endif
ifeq ($(LEVEL),1100)
HANDOFF_SOURCES += eco/rtl.patch
endif
ifeq ($(LEVEL),lp)
HANDOFF_SOURCES += eco/rtl.patch tools/clock_gating.tcl tools/ungated_registers.txt
endif
ifeq ($(LEVEL),r14)
HANDOFF_SOURCES += eco/rtl.patch eco/rtl_1_4.patch tools/clock_gating.tcl tools/ungated_registers.txt
endif
HANDOFF_VIEWS := vdcm_decoder.lef vdcm_decoder_ss.lib vdcm_decoder_tt.lib vdcm_decoder_ff.lib \
    vdcm_decoder_func.sdc vdcm_decoder_shift.sdc
handoff_commit = $(or $(RELEASE_SOURCES_$(LEVEL)),$(shell git log -1 --format=%H -- $(HANDOFF_SOURCES) 2>/dev/null)$(if \
    $(shell git status --porcelain -- $(HANDOFF_SOURCES) 2>/dev/null),+uncommitted))

# RELEASED LEVELS
# A released level's views name the commit of its release's sources, so that
# a later commit to the shared flow (another level's settings) leaves
# handoff/, handoff_1_1/, handoff_1100/, handoff_lp/ and handoff_1_4/ as they
# were. The stamp holds only while the level rebuilds its release: make
# handoff compares its GDS, netlist and SPEF with the SHA-256 of
# runs/release_1_4.sha256 and stops on any difference.
RELEASE_SOURCES_base := a3c1eb498db40d7bd742d0550c012d59fd4629f1
RELEASE_SOURCES_eco1 := a545d4cedf672056836b8a04e73198e4cd6f956a
RELEASE_SOURCES_1100 := 68a3c36748b729568b15325f15ba4895f9e97cb0
RELEASE_SOURCES_lp := f96a1c27dff2a74f740143275c9613d0f2c94699
RELEASE_SOURCES_r14 := bad28efb43ceac4b0c8227fc0c8d97a7f3e412fd
RELEASE_SUMS := runs/release_1_4.sha256

$(HANDOFF_RAW)/vdcm_decoder_%.lib: $(FLOW)/final.odb $(FLOW)/final.spef flow/handoff.tcl $(COMMON) $(SDC)
	@mkdir -p $(HANDOFF_RAW)
	HANDOFF_CORNER=$(shell echo $* | tr a-z A-Z) HANDOFF_DIR=$(abspath $(HANDOFF_RAW)) \
	    $(PNR) flow/handoff.tcl > $(HANDOFF_RAW)/model_$*.log 2>&1 || { tail -n 20 $(HANDOFF_RAW)/model_$*.log; exit 1; }

$(HANDOFF_RAW)/vdcm_decoder.lef: $(HANDOFF_RAW)/vdcm_decoder_ss.lib

$(HANDOFF_RAW)/vdcm_decoder_func.sdc: $(FLOW)/final.odb $(FLOW)/final.spef flow/handoff_sdc.tcl $(COMMON) \
        $(SDC) $(SHIFT_SDC) $(wildcard constraints/common*.sdc)
	@mkdir -p $(HANDOFF_RAW)
	HANDOFF_DIR=$(abspath $(HANDOFF_RAW)) \
	    $(PNR) flow/handoff_sdc.tcl > $(HANDOFF_RAW)/sdc.log 2>&1 || { tail -n 20 $(HANDOFF_RAW)/sdc.log; exit 1; }

$(HANDOFF_RAW)/vdcm_decoder_shift.sdc: $(HANDOFF_RAW)/vdcm_decoder_func.sdc

.PHONY: handoff handoff-commit
handoff: $(addprefix $(HANDOFF_RAW)/,$(HANDOFF_VIEWS)) $(FLOW)/final.gds scripts/stamp_view.py
	$(foreach view,$(HANDOFF_VIEWS),python3 scripts/stamp_view.py --generator "make handoff" \
	    --commit "$(handoff_commit)" $(HANDOFF_RAW)/$(view) $(HANDOFF)/$(view) &&) true
	cp $(FLOW)/final.gds $(HANDOFF)/vdcm_decoder.gds
	cp $(FLOW)/final.v $(HANDOFF)/vdcm_decoder.v
	cp $(FLOW)/final.spef $(HANDOFF)/vdcm_decoder.spef
	cd $(HANDOFF) && sha256sum vdcm_decoder.gds vdcm_decoder.v vdcm_decoder.spef > SHA256SUMS
	cat $(HANDOFF)/SHA256SUMS
	$(if $(RELEASE_SOURCES_$(LEVEL)),grep -F ' $(HANDOFF)/' $(RELEASE_SUMS) | sha256sum --strict -c \
	    || { echo "FAIL: level $(LEVEL) no longer rebuilds its release; its views' stamp would be false"; exit 1; })

handoff-commit: handoff
	@mkdir -p $(HANDOFF_FOLDER)
	cp $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS)) $(HANDOFF_FOLDER)/

# CHECKS AND PICTURES
# The bit-slice check runs on the placed database and again on the routed one.
$(FLOW)/bitslice.check: $(FLOW)/9_detail_place.odb scripts/check_bitslice.tcl
	CHECK_DB=$(FLOW_DIR)/9_detail_place.odb CHECK_SITES=$(FLOW_DIR)/bitslice_sites.tsv \
	    $(PNR) scripts/check_bitslice.tcl 2>&1 | tee $@.log
	@touch $@

$(FLOW)/bitslice_routed.check: $(FLOW)/final.odb $(BITSLICE_SITES) scripts/check_bitslice.tcl
	$(MAKE) check-bitslice-routed
	@touch $@

$(FLOW)/routed.png: $(FLOW)/final.def scripts/layout_image.tcl
	IMAGE_DEF=$(FLOW_DIR)/final.def IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -threads $(THREADS) -exit scripts/layout_image.tcl > $(FLOW)/logs/image_routed.log 2>&1

$(FLOW)/routed_small.png: $(FLOW)/routed.png
	convert $< -resize 420x -colors 32 \
	    -set comment "generated by make final from $(notdir $(FLOW))/final.def" $@

$(FLOW)/placed.png: $(FLOW)/9_detail_place.def scripts/layout_image.tcl
	IMAGE_DEF=$(FLOW_DIR)/9_detail_place.def IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -threads $(THREADS) -exit scripts/layout_image.tcl > $(FLOW)/logs/image.log 2>&1

# The small copy for runs/ and the README
$(FLOW)/placed_small.png: $(FLOW)/placed.png
	convert $< -resize 420x -colors 32 \
	    -set comment "generated by make image from $(notdir $(FLOW))/9_detail_place.def" $@

# POWER SOURCES
# Sign-off's feed points are the grid's own, written by the IR estimate at placement
$(FLOW)/power_sources.toml: $(FLOW)/place_ir.done scripts/power_sources.py
	python3 scripts/power_sources.py $(FLOW)/ir $@

.PHONY: power-sources
power-sources: $(FLOW)/power_sources.toml
	cp $< signoff/vdcm_decoder.sources.toml

# TARGETS
.PHONY: synth floorplan place place-global report ir bitslice-check check-floorplan image ci clean-flow FORCE \
    clock-tree global-route route fill eco final gds bitslice-check-routed
synth: $(SYNTH_NETLIST)
floorplan: $(FLOW)/5_bitslice.odb
place-global: $(FLOW)/8_resize.odb
place: $(FLOW)/9_detail_place.odb $(FLOW)/bitslice.check
report: $(FLOW)/place_report.done $(FLOW)/placed.png
ir: $(FLOW)/place_ir.done
bitslice-check: $(FLOW)/bitslice.check
image: $(FLOW)/placed.png $(FLOW)/placed_small.png
clock-tree: $(FLOW)/10_clock_tree.odb
global-route: $(FLOW)/11_global_route.odb
route: $(FLOW)/12_detail_route.odb
fill: $(FLOW)/13_fill.odb
eco: $(FLOW)/14_eco.odb
gds: $(FLOW)/final.gds
bitslice-check-routed: $(FLOW)/bitslice_routed.check
final: $(FLOW)/final.odb $(FLOW)/final.gds final-reports $(FLOW)/routed_small.png $(FLOW)/bitslice_routed.check \
    $(FLOW)/reports/units.rpt $(FLOW)/reports/hold_cells_final.rpt $(LEVEL_FINAL)
FORCE:

# SIGN-OFF
# Rebuilds the block to GDS from a clean checkout, runs the project's own
# checks on the final views, then the sign-off command.
SIGNOFF_OUT := $(BASE_BUILD)/signoff/$(SIGNOFF_NAME)
SIGNOFF_FLAGS ?=                      # --record renews runs/signoff.csv from this run

.PHONY: signoff signoff-level
ifeq ($(LEVEL),eco1)
LEVEL_CHECKS := check-power-sources check-vt-final check-floorplan check-port-budgets check-chain-balance reset-x
signoff: signoff-level
else
LEVEL_CHECKS := check-power-sources check-vt-final check-floorplan check-port-budgets check-chain-balance reset-x scan-shift

ifneq ($(filter 1100 lp r14,$(LEVEL)),)
LEVEL_CHECKS += check-floorplan-routed
signoff: signoff-level
else
# Release 1.0, then the ECO of release 1.1 on its database. The 1.1 GHz grade,
# the low-power level and release 1.4 need nothing from either, so their
# flows run one after the other alongside, on threads of their own. Their
# sign-offs read the 1.0 layout for their frozen pins and outline, so they
# run last, one sign-off at a time.
SIDE_THREADS ?= 6
GRADE_FLOW_LOG := $(BASE_BUILD)/1100/flow.log
LP_FLOW_LOG := $(BASE_BUILD)/lp/flow.log
R14_FLOW_LOG := $(BASE_BUILD)/r14/flow.log
signoff:
	$(MAKE) eco-sources
	$(MAKE) r14-sources
	@mkdir -p $(BASE_BUILD)/1100 $(BASE_BUILD)/lp
	{ /usr/bin/time -f "grade flow: %e s wall, %M kB peak" -o $(BASE_BUILD)/1100/flow.time \
	    $(MAKE) LEVEL=1100 THREADS=$(SIDE_THREADS) signoff-inputs > $(GRADE_FLOW_LOG) 2>&1 \
	    || { tail -n 40 $(GRADE_FLOW_LOG); echo "FAIL: the grade's flow stopped"; exit 1; }; \
	    /usr/bin/time -f "low-power flow: %e s wall, %M kB peak" -o $(BASE_BUILD)/lp/flow.time \
	    $(MAKE) LEVEL=lp THREADS=$(SIDE_THREADS) signoff-inputs > $(LP_FLOW_LOG) 2>&1 \
	    || { tail -n 40 $(LP_FLOW_LOG); echo "FAIL: the low-power level's flow stopped"; exit 1; }; \
	    /usr/bin/time -f "release 1.4 flow: %e s wall, %M kB peak" -o $(BASE_BUILD)/r14/flow.time \
	    $(MAKE) LEVEL=r14 THREADS=$(SIDE_THREADS) signoff-inputs > $(R14_FLOW_LOG) 2>&1 \
	    || { tail -n 40 $(R14_FLOW_LOG); echo "FAIL: release 1.4's flow stopped"; exit 1; }; } & side=$$!; \
	status=0; { $(MAKE) signoff-level && $(MAKE) LEVEL=eco1 signoff-level; } || status=$$?; \
	side_status=0; wait $$side || side_status=$$?; \
	cat $(BASE_BUILD)/1100/flow.time $(BASE_BUILD)/lp/flow.time $(BASE_BUILD)/r14/flow.time 2>/dev/null || true; \
	test $$status -eq 0 && test $$side_status -eq 0
	status=0; $(MAKE) LEVEL=1100 signoff-level || status=$$?; \
	$(MAKE) LEVEL=lp signoff-level || status=$$?; \
	$(MAKE) LEVEL=r14 signoff-level || status=$$?; \
	test $$status -eq 0
endif
endif

# Everything that a level's sign-off reads from its own build
.PHONY: signoff-inputs
signoff-inputs: final handoff $(FLOW)/power_sources.toml

signoff-level: signoff-inputs
	$(MAKE) $(LEVEL_CHECKS)
	$(MAKE) reset-x-netlist RESET_X_NETLIST=$(FLOW)/final.v
	$(MAKE) scan-shift-final
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

# PROJECT CHECKS ON BUILT FILES
# These have no file prerequisites, so each runs on the files as they stand:
# make signoff calls them once the layout is built, and sign-off's fault
# entries run them again on damaged copies.
.PHONY: check-power-sources check-vt-final check-bitslice-routed check-floorplan-built check-port-budgets \
    check-chain-balance scan-shift-final damage-db
check-power-sources:
	@cmp $(FLOW)/power_sources.toml signoff/vdcm_decoder.sources.toml \
	    || { echo "FAIL power sources: the committed feed points differ from the grid; run make power-sources"; exit 1; }
	@echo "PASS power sources: signoff/vdcm_decoder.sources.toml matches the grid"

check-vt-final:
	@mkdir -p $(BUILD)/checks
	python3 scripts/check_vt_share.py $(FLOW)/final.def | tee $(BUILD)/checks/vt_share_final.rpt

check-bitslice-routed:
	CHECK_DB=$(FLOW_DIR)/final.odb CHECK_SITES=$(abspath $(BITSLICE_SITES)) \
	    $(PNR) scripts/check_bitslice.tcl 2>&1 | tee $(FLOW)/bitslice_routed.check.log

check-floorplan-built:
	CHECK_DB=$(abspath $(FLOORPLAN_DB)) CHECK_STAGE=$(FLOORPLAN_STAGE) $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW)/logs/check_floorplan.log

check-port-budgets:
	@mkdir -p $(BUILD)/checks
	python3 scripts/check_port_budgets.py --sdc $(SDC) --config $(SIGNOFF_CONFIG) $(foreach corner,ss ff,$(HANDOFF)/vdcm_decoder_$(corner).lib) \
	    | tee $(BUILD)/checks/port_budgets.rpt

# The clk chains as the clock tree stage cut them, against a spread of two leaves
CHAIN_LIST ?= $(FLOW)/scan_chains_clock_tree.tsv
check-chain-balance:
	@mkdir -p $(BUILD)/checks
	python3 scripts/check_chain_balance.py $(CHAIN_LIST) | tee $(BUILD)/checks/chain_balance.rpt

# The scan shift on the netlist that ships, after the trees, repair and the
# ECO, with the chains as the clock tree stage ordered them
scan-shift-final:
	$(MAKE) scan-shift-run SCAN_NETLIST=$(FLOW)/final.v SCAN_CHAIN_LIST=$(FLOW)/scan_chains_clock_tree.tsv \
	    SCAN_STITCH_REPORT=$(FLOW)/reports/scan_chains_clock_tree.rpt SCAN_SHIFT_DIR=$(BUILD)/checks/scan_shift_final

# Sign-off's fault entries damage a built database with a script of tests/faults
damage-db:
	DAMAGE_DB=$(abspath $(DAMAGE_DB)) $(PNR) $(DAMAGE_SCRIPT)

# RELEASE 1.1 SOURCES
# The patched copy of the RTL and bench that LEVEL=eco1 builds from. Its
# stamp reads rtl/ at every level, so that a level whose own RTL is another
# copy does not rebuild it while CI's other levels read it.
ECO_SRC := $(BASE_BUILD)/eco1/src

ifneq ($(LEVEL),eco1)
$(BASE_BUILD)/eco1/src.sums: eco/rtl.patch eco/tb.patch $(sort $(wildcard rtl/*.v)) tb/vdcm_decoder_tb.sv tb/reset_x_tb.sv tb/scan_shift_tb.sv
$(ECO_SRC)/patched: $(BASE_BUILD)/eco1/src.sums
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 -s --no-backup-if-mismatch < $(abspath eco/rtl.patch)
	cd $(ECO_SRC) && { test ! -s $(abspath eco/tb.patch) || patch -p1 -s --no-backup-if-mismatch < $(abspath eco/tb.patch); }
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patched
endif

# RELEASE 1.4 SOURCES
# The 1.1 copy with the release 1.4 patches on top, which LEVEL=r14 builds from
R14_SRC := $(BASE_BUILD)/r14/src
R14_PATCHES := eco/rtl.patch eco/tb.patch eco/rtl_1_4.patch eco/tb_1_4.patch

$(BASE_BUILD)/r14/src.sums: $(R14_PATCHES) $(sort $(wildcard rtl/*.v)) tb/vdcm_decoder_tb.sv tb/reset_x_tb.sv tb/scan_shift_tb.sv
$(R14_SRC)/patched: $(BASE_BUILD)/r14/src.sums
	rm -rf $(R14_SRC)
	mkdir -p $(R14_SRC)
	cp -r rtl tb $(R14_SRC)/
	cd $(R14_SRC) && $(foreach patch,$(R14_PATCHES),patch -p1 -s --no-backup-if-mismatch < $(abspath $(patch)) &&) true
	touch $@

.PHONY: r14-sources
r14-sources: $(R14_SRC)/patched

# CI
# The bench with its coverage and mutants, the flow through global placement
# and scan stitching, equivalence of that netlist, the early sign-off on its
# DEF, the floorplan and scan check, and the reset-from-X and scan-shift
# simulations. Release 1.1 adds its bench on the patched copy and the early
# sign-off of its resynthesized netlist. The 1.1 GHz grade adds its bench at
# 909 ps and its own synthesis and flow through global placement, with the
# same equivalence, early sign-off and floorplan and scan checks. The bench
# runs and the grade go alongside the 1.0 flow, with which they share no
# file, to keep CI near 20 minutes.
CI_BENCH_OUT := $(BUILD)/signoff-ci-bench
CI_EARLY_OUT := $(BUILD)/signoff-ci-early
CI_ECO_BENCH_OUT := $(BUILD)/signoff-ci-eco1-bench
CI_ECO_EARLY_OUT := $(BUILD)/signoff-ci-eco1-early
GRADE_SIGNOFF_CONFIG := signoff/vdcm_decoder_1100.toml
CI_GRADE_BENCH_OUT := $(BUILD)/signoff-ci-1100-bench
CI_GRADE_EARLY_OUT := $(BUILD)/signoff-ci-1100-early
CI_GRADE_LOG := $(BUILD)/ci-1100.log

.PHONY: ci ci-grade ci-lp
ci:
	@mkdir -p $(BUILD)
	$(MAKE) eco-sources
	signoff run $(SIGNOFF_CONFIG) -j 6 --only lock,design,bench,coverage,mutants --out $(CI_BENCH_OUT) \
	    > $(BUILD)/signoff-ci-bench.log 2>&1 & bench=$$!; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j 2 --only lock,design,bench --out $(CI_ECO_BENCH_OUT) \
	    > $(BUILD)/signoff-ci-eco1-bench.log 2>&1 & eco_bench=$$!; \
	$(MAKE) ci-grade > $(CI_GRADE_LOG) 2>&1 & grade=$$!; \
	$(MAKE) ci-lp > $(CI_LP_LOG) 2>&1 & low_power=$$!; \
	$(MAKE) ci-r14 > $(CI_R14_LOG) 2>&1 & release_1_4=$$!; \
	flow_status=0; \
	$(MAKE) place-global && $(MAKE) equivalence NETLIST=$(FLOW)/8_resize.v \
	    && signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW)/8_resize.def --out $(CI_EARLY_OUT) \
	    && $(MAKE) check-floorplan && $(MAKE) reset-x scan-shift || flow_status=$$?; \
	eco_status=0; \
	$(MAKE) LEVEL=eco1 synth && $(MAKE) LEVEL=eco1 reset-x \
	    && signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --early $(BASE_BUILD)/eco1/synth/vdcm_decoder.v \
	    --out $(CI_ECO_EARLY_OUT) || eco_status=$$?; \
	bench_status=0; wait $$bench || bench_status=$$?; \
	eco_bench_status=0; wait $$eco_bench || eco_bench_status=$$?; \
	grade_status=0; wait $$grade || grade_status=$$?; \
	lp_status=0; wait $$low_power || lp_status=$$?; \
	r14_status=0; wait $$release_1_4 || r14_status=$$?; \
	tail -n 25 $(BUILD)/signoff-ci-bench.log; \
	tail -n 8 $(BUILD)/signoff-ci-eco1-bench.log; \
	tail -n 30 $(CI_GRADE_LOG); \
	tail -n 30 $(CI_LP_LOG); \
	tail -n 30 $(CI_R14_LOG); \
	echo "bench and mutants: exit $$bench_status; flow, equivalence, early sign-off, floorplan check: exit $$flow_status"; \
	echo "release 1.1 bench: exit $$eco_bench_status; its synthesis, reset from X and early sign-off: exit $$eco_status"; \
	echo "1.1 GHz grade bench, flow, equivalence, early sign-off, floorplan and scan check: exit $$grade_status"; \
	echo "low-power level design, flow, equivalence, early sign-off, floorplan and scan check: exit $$lp_status"; \
	echo "release 1.4 bench, Gray check, flow, equivalence, early sign-off, floorplan, scan and reset checks: exit $$r14_status"; \
	test $$bench_status -eq 0 && test $$flow_status -eq 0 && test $$eco_bench_status -eq 0 && test $$eco_status -eq 0 \
	    && test $$grade_status -eq 0 && test $$lp_status -eq 0 && test $$r14_status -eq 0

# The low-power level's part of CI: its gated synthesis and flow through
# global placement, equivalence of that netlist, the early sign-off and the
# floorplan and scan check, which traces scan_en to every clock gate. Its
# bench is release 1.1's, which the eco1 run above covers with the same
# design file, so only its lock and design checks run here.
LP_SIGNOFF_CONFIG := signoff/vdcm_decoder_lp.toml
CI_LP_DESIGN_OUT := $(BUILD)/signoff-ci-lp-design
CI_LP_EARLY_OUT := $(BUILD)/signoff-ci-lp-early
CI_LP_LOG := $(BUILD)/ci-lp.log

ci-lp:
	signoff run $(LP_SIGNOFF_CONFIG) -j 1 --only lock,design --out $(CI_LP_DESIGN_OUT) \
	    > $(BUILD)/signoff-ci-lp-design.log 2>&1 || { tail -n 20 $(BUILD)/signoff-ci-lp-design.log; exit 1; }
	tail -n 4 $(BUILD)/signoff-ci-lp-design.log
	$(MAKE) LEVEL=lp place-global
	$(MAKE) LEVEL=lp equivalence NETLIST=$(BASE_BUILD)/lp/flow/8_resize.v
	signoff run $(LP_SIGNOFF_CONFIG) -j $(THREADS) --early $(BASE_BUILD)/lp/flow/8_resize.def --out $(CI_LP_EARLY_OUT)
	$(MAKE) LEVEL=lp check-floorplan
	$(MAKE) LEVEL=lp scan-shift

# Release 1.4's part of CI: its bench with the runs for the five mended
# faults, the frame count's Gray check on the mended and the released
# crossing, its gated synthesis and flow through global placement,
# equivalence of that netlist, the early sign-off, the floorplan and scan
# check and the reset-from-X and scan-shift simulations.
R14_SIGNOFF_CONFIG := signoff/vdcm_decoder_r14.toml
CI_R14_BENCH_OUT := $(BUILD)/signoff-ci-r14-bench
CI_R14_EARLY_OUT := $(BUILD)/signoff-ci-r14-early
CI_R14_LOG := $(BUILD)/ci-r14.log

.PHONY: ci-r14
ci-r14:
	$(MAKE) r14-sources
	signoff run $(R14_SIGNOFF_CONFIG) -j 2 --only lock,design,bench --out $(CI_R14_BENCH_OUT) \
	    > $(BUILD)/signoff-ci-r14-bench.log 2>&1 & bench=$$!; \
	status=0; \
	$(MAKE) LEVEL=r14 gray-check && $(MAKE) LEVEL=r14 place-global \
	    && $(MAKE) LEVEL=r14 equivalence NETLIST=$(BASE_BUILD)/r14/flow/8_resize.v \
	    && signoff run $(R14_SIGNOFF_CONFIG) -j $(THREADS) --early $(BASE_BUILD)/r14/flow/8_resize.def \
	    --out $(CI_R14_EARLY_OUT) \
	    && $(MAKE) LEVEL=r14 check-floorplan && $(MAKE) LEVEL=r14 scan-shift && $(MAKE) LEVEL=r14 reset-x || status=$$?; \
	bench_status=0; wait $$bench || bench_status=$$?; \
	tail -n 8 $(BUILD)/signoff-ci-r14-bench.log; \
	echo "release 1.4 bench: exit $$bench_status; its Gray check, flow, equivalence, early sign-off and checks: exit $$status"; \
	test $$bench_status -eq 0 && test $$status -eq 0

# The grade's part of CI, on its own build folder
ci-grade:
	signoff run $(GRADE_SIGNOFF_CONFIG) -j 2 --only lock,design,bench --out $(CI_GRADE_BENCH_OUT) \
	    > $(BUILD)/signoff-ci-1100-bench.log 2>&1 & bench=$$!; \
	status=0; \
	$(MAKE) LEVEL=1100 place-global && $(MAKE) LEVEL=1100 equivalence NETLIST=$(BASE_BUILD)/1100/flow/8_resize.v \
	    && signoff run $(GRADE_SIGNOFF_CONFIG) -j $(THREADS) --early $(BASE_BUILD)/1100/flow/8_resize.def \
	    --out $(CI_GRADE_EARLY_OUT) \
	    && $(MAKE) LEVEL=1100 check-floorplan && $(MAKE) LEVEL=1100 scan-shift || status=$$?; \
	bench_status=0; wait $$bench || bench_status=$$?; \
	tail -n 8 $(BUILD)/signoff-ci-1100-bench.log; \
	echo "grade bench: exit $$bench_status; grade flow, equivalence, early sign-off, floorplan and scan check: exit $$status"; \
	test $$bench_status -eq 0 && test $$status -eq 0

.PHONY: vt-share
vt-share: $(FLOW)/9_detail_place.def scripts/check_vt_share.py
	@mkdir -p $(BUILD)/checks
	python3 scripts/check_vt_share.py $< | tee $(BUILD)/checks/vt_share.rpt

check-floorplan: $(FLOORPLAN_DB) scripts/check_floorplan.tcl
	$(MAKE) check-floorplan-built

# A level placed afresh is checked on its routed database too
.PHONY: check-floorplan-routed
check-floorplan-routed: $(FLOW)/final.odb scripts/check_floorplan.tcl
	$(MAKE) check-floorplan-built FLOORPLAN_DB=$(FLOW)/final.odb FLOORPLAN_STAGE=routed

clean-flow:
	rm -rf $(FLOW)
