# ==========================================================================
# Makefile
# Implementation flow of channel_slice and aggregator
# ==========================================================================

# Thread counts are fixed, since some steps give another result at another
# count (plan, section 12): THREADS for synthesis, views, sign-off scripts and
# other tools, STAGE_THREADS for the physical stages, and ROUTE_THREADS for
# detailed routing, which the stages that route set themselves.
THREADS       := 4
export STAGE_THREADS := 1
BUILD    ?= build
RTL      ?= rtl
YOSYS    ?= yosys
OPENROAD ?= openroad
STA      ?= sta
PYTHON   ?= python3

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk
export TMPDIR    := /tmp
export THREADS

SHELL := /bin/bash

slice := channel_slice
top   := aggregator

# Build folder of each level's released layout
dir_$(slice) := $(BUILD)/$(slice)
dir_$(top)   := $(BUILD)/$(top)

# Sources
rtl_common        := $(sort $(wildcard $(RTL)/common/*.sv))
rtl_channel_slice := $(rtl_common) $(sort $(wildcard $(RTL)/slice/*.sv))
rtl_aggregator    := $(rtl_channel_slice) $(sort $(wildcard $(RTL)/top/*.sv))

# Slice views at the top
abstract  := $(BUILD)/$(slice)/abstract
top_views := $(abstract)/$(slice).lef $(foreach corner,slow typ fast,$(abstract)/$(slice)_$(corner).lib) $(abstract)/model_error.txt

# Inputs of every OpenROAD stage beside its script and database, and of
# those that report timing and clock trees
openroad_inputs = flow/kit.tcl flow/load.tcl flow/$(1)/settings.tcl constraints/$(1).sdc
report_inputs   = flow/report.tcl flow/clock.tcl

# Views for the GDS
platform_dir := $(FLOW_HOME)/platforms/ihp-sg13g2
sram_dir     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
layer_map    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
kit_lefs     := $(platform_dir)/lef/sg13g2_tech.lef $(platform_dir)/lef/sg13g2_stdcell.lef
kit_gds      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
bank         := RM_IHPSG13_1P_512x32_c2_bm_bist
profile      := RM_IHPSG13_1P_256x64_c2_bm_bist
lefs_channel_slice := $(kit_lefs) $(sram_dir)/lef/$(bank).lef
gds_channel_slice  := $(kit_gds) $(sram_dir)/gds/$(bank).gds
lefs_aggregator    := $(kit_lefs) $(sram_dir)/lef/$(profile).lef $(abstract)/$(slice).lef
gds_aggregator     := $(kit_gds) $(sram_dir)/gds/$(profile).gds $(BUILD)/$(slice)/6_final.gds

# A level's own script for a stage, else the shared one
script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/$(2).tcl)

# Run a tool on a level, with its log beside the results
run = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(2) > $(3) 2>&1 || { tail -n 40 $(3); exit 1; }
openroad = $(OPENROAD) -exit -no_splash -threads $(THREADS)
sta      = $(STA) -exit -no_splash -threads $(THREADS)

# Detailed routing alone runs on more threads
export ROUTE_THREADS := 8

.PHONY: all synth place abstract route gds images signoff check-floorplan ci-flow ci clean FORCE
.PHONY: flat-timing clock-report cell-counts hold-buffers slice-channels tm2-spacing clock-slew antenna-strict
.DELETE_ON_ERROR:

all: place

synth: $(BUILD)/$(slice)/1_synth.v $(BUILD)/$(top)/1_synth.v
place: $(BUILD)/$(slice)/5_detail_place.odb $(BUILD)/$(top)/5_detail_place.odb
abstract: $(top_views)
route: $(BUILD)/$(slice)/6_final.odb $(BUILD)/$(top)/6_final.odb
gds: $(BUILD)/$(slice)/6_final.gds $(BUILD)/$(top)/6_final.gds

# Synthesis
# $(1) level
define synth_stage
$(BUILD)/$(1)/1_synth.sha: FORCE
	@flow/stamp.sh $$@ flow/synth.tcl flow/abc.script flow/kit.tcl flow/$(1)/settings.tcl $(rtl_$(1))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sha
	$(call run,$(1),RTL_FILES="$(rtl_$(1))" $(YOSYS) -c flow/synth.tcl,$(BUILD)/$(1)/1_synth.log)
endef

# Physical stages
# $(1) level, $(2) stage number, $(3) stage, $(4) previous result, $(5) other inputs
define openroad_stage
$(BUILD)/$(1)/$(2)_$(3).sha: $(4) $(5) FORCE
	@flow/stamp.sh $$@ $(call script,$(1),$(3)) $(call openroad_inputs,$(1)) $(4) $(5)

$(BUILD)/$(1)/$(2)_$(3).odb: $(BUILD)/$(1)/$(2)_$(3).sha
	@mkdir -p $(BUILD)/$(1)/reports
	$(call run,$(1),STAGE_INPUT=$(4) THREADS=$(STAGE_THREADS) $(OPENROAD) -exit -no_splash -threads $(STAGE_THREADS) \
	    $(call script,$(1),$(3)),$(BUILD)/$(1)/$(2)_$(3).log)
endef

$(foreach level,$(slice) $(top),$(eval $(call synth_stage,$(level))))

$(eval $(call openroad_stage,$(slice),2,floorplan,$(BUILD)/$(slice)/1_synth.v))
$(eval $(call openroad_stage,$(slice),3,pdn,$(BUILD)/$(slice)/2_floorplan.odb))
$(eval $(call openroad_stage,$(slice),4,global_place,$(BUILD)/$(slice)/3_pdn.odb,flow/pin_registers.tcl))
$(eval $(call openroad_stage,$(slice),4_1,scan_stitch,$(BUILD)/$(slice)/4_global_place.odb,flow/loadless.tcl))
$(eval $(call openroad_stage,$(slice),4_2,spares,$(BUILD)/$(slice)/4_1_scan_stitch.odb,flow/kit.tcl))
$(eval $(call openroad_stage,$(slice),5,detail_place,$(BUILD)/$(slice)/4_2_spares.odb,flow/loadless.tcl flow/ties.tcl))
$(eval $(call openroad_stage,$(slice),6_1,clock_tree,$(BUILD)/$(slice)/5_detail_place.odb,$(report_inputs)))
$(eval $(call openroad_stage,$(slice),6_2,global_route,$(BUILD)/$(slice)/6_1_clock_tree.odb,flow/macro_antennas.tcl $(report_inputs)))
$(eval $(call openroad_stage,$(slice),6_3,detail_route,$(BUILD)/$(slice)/6_2_global_route.odb,flow/macro_antennas.tcl flow/routed.tcl flow/extract.tcl flow/split_nets.py))
$(eval $(call openroad_stage,$(slice),6_4,fill,$(BUILD)/$(slice)/6_3_detail_route.odb))
$(eval $(call openroad_stage,$(slice),6,final,$(BUILD)/$(slice)/6_4_fill.odb,$(report_inputs)))

$(eval $(call openroad_stage,$(top),2,floorplan,$(BUILD)/$(top)/1_synth.v,$(top_views)))
$(eval $(call openroad_stage,$(top),3,pdn,$(BUILD)/$(top)/2_floorplan.odb,$(top_views)))
$(eval $(call openroad_stage,$(top),4,global_place,$(BUILD)/$(top)/3_pdn.odb,$(top_views) flow/pin_registers.tcl))
$(eval $(call openroad_stage,$(top),4_1,scan_stitch,$(BUILD)/$(top)/4_global_place.odb,$(top_views) flow/loadless.tcl))
$(eval $(call openroad_stage,$(top),4_2,spares,$(BUILD)/$(top)/4_1_scan_stitch.odb,$(top_views) flow/kit.tcl))
$(eval $(call openroad_stage,$(top),5,detail_place,$(BUILD)/$(top)/4_2_spares.odb,$(top_views) flow/loadless.tcl flow/ties.tcl))
$(eval $(call openroad_stage,$(top),6_1,clock_tree,$(BUILD)/$(top)/5_detail_place.odb,$(top_views) $(report_inputs)))
$(eval $(call openroad_stage,$(top),6_2,global_route,$(BUILD)/$(top)/6_1_clock_tree.odb,flow/macro_antennas.tcl $(top_views) $(report_inputs)))
$(eval $(call openroad_stage,$(top),6_3,detail_route,$(BUILD)/$(top)/6_2_global_route.odb,flow/macro_antennas.tcl flow/routed.tcl flow/extract.tcl flow/split_nets.py $(top_views)))
$(eval $(call openroad_stage,$(top),6_3_1,eco,$(BUILD)/$(top)/6_3_detail_route.odb,$(top_views) flow/macro_antennas.tcl flow/extract.tcl flow/split_nets.py flow/loadless.tcl flow/routed.tcl))
$(eval $(call openroad_stage,$(top),6_3_2,antennas,$(BUILD)/$(top)/6_3_1_eco.odb,$(top_views) flow/extract.tcl flow/split_nets.py flow/loadless.tcl flow/routed.tcl))
$(eval $(call openroad_stage,$(top),6_4,fill,$(BUILD)/$(top)/6_3_2_antennas.odb,$(top_views)))
$(eval $(call openroad_stage,$(top),6,final,$(BUILD)/$(top)/6_4_fill.odb,$(top_views) $(report_inputs)))

# GDS
# Cells and macros take their layouts from the kit, and the slice its own.
# $(1) level
define stream_stage
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.odb flow/stream.py $(filter $(BUILD)/%,$(lefs_$(1)) $(gds_$(1)))
	$(call run,$(1),klayout -zz -rd design=$(1) -rd block=$(top) -rd def_file=$(BUILD)/$(1)/6_final.def -rd lef_files="$(lefs_$(1))" \
	    -rd gds_files="$(gds_$(1))" -rd layer_map=$(layer_map) -rd gds_file=$$@ -r flow/stream.py,$(BUILD)/$(1)/6_final_gds.log)
endef

$(foreach level,$(slice) $(top),$(eval $(call stream_stage,$(level))))

# Layout pictures of the routed levels
images: doc/images/$(slice)_routed.png doc/images/$(top)_routed.png doc/images/$(slice)_spares.png doc/images/$(top)_spares.png

# $(1) level
define image_level
doc/images/$(1)_routed.png: $(dir_$(1))/6_final.gds flow/picture.py
	klayout -zz -rd gds_file=$$< -rd layer_props=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	    -rd png_file=$$@ -rd width=800 -r flow/picture.py
endef

$(foreach level,$(slice) $(top),$(eval $(call image_level,$(level))))

# Spare groups of each level over its layout
# At the top only the top's own groups are marked, since each slice is a
# single instance there. The pictures are wider than the plain ones so that
# the labels stay clear of each other.
# $(1) level
define spare_image
$(dir_$(1))/spare_boxes.txt: $(dir_$(1))/6_final.odb tools/spare_boxes.tcl
	$(call run,$(1),BOXES=$$@ $(openroad) tools/spare_boxes.tcl,$(dir_$(1))/spare_boxes.log)

doc/images/$(1)_spares.png: $(dir_$(1))/6_final.gds $(dir_$(1))/spare_boxes.txt tools/spare_picture.py
	klayout -zz -rd gds_file=$$< -rd boxes=$(dir_$(1))/spare_boxes.txt \
	    -rd layer_props=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp -rd png_file=$$@ -rd width=1200 -r tools/spare_picture.py
endef

$(foreach level,$(slice) $(top),$(eval $(call spare_image,$(level))))

# Slice abstract and timing models
# Each corner's model is written in a session of its own, because with
# several corners loaded the fast model takes the slow clock-to-output. The
# model carries no on-chip variation, so it is fitted to flat timing of the
# slice in both modes, and every arc is then checked against flat timing.
# ABSTRACT_STAGE = 5_detail_place lets CI place the top without routing the
# slice, since the outline and pins are fixed at the floorplan.
ABSTRACT_STAGE ?= 6_final
export ABSTRACT_STAGE

abstract_raw     := $(abstract)/raw
abstract_corners := slow typ fast
signoff_modes    := func shift
model_scripts    := flow/views/port_timing.tcl flow/views/model_wrapper.py flow/views/model_fit.py flow/views/model_error.py

$(abstract).sha: $(BUILD)/$(slice)/$(ABSTRACT_STAGE).odb FORCE
	@flow/stamp.sh $@ flow/abstract.tcl flow/lef_antenna.py $(model_scripts) $(call openroad_inputs,$(slice)) $(BUILD)/$(slice)/$(ABSTRACT_STAGE).odb

$(abstract)/$(slice).lef $(abstract_raw)/$(slice).v: $(abstract_raw)/slow.lib

# A placed slice has no wires, so its model and flat timing both go without
# parasitics.
$(foreach corner,$(abstract_corners),$(eval abstract_spef_$(corner) := \
    $(if $(filter 6_final,$(ABSTRACT_STAGE)),$(abstract_raw)/$(corner).spef)))

# $(1) corner
define abstract_corner
$(abstract_raw)/$(1).lib: $(abstract).sha
	@mkdir -p $(abstract_raw)
	$(call run,$(slice),CORNER=$(1) $(openroad) flow/abstract.tcl,$(abstract_raw)/$(1).log)

$(foreach mode,$(signoff_modes),$(abstract_raw)/$(1)_$(mode)_flat.txt): $(abstract_raw)/$(1)_%_flat.txt: \
    $(abstract_raw)/$(1).lib $(abstract_raw)/$(slice).v
	$(call run,$(slice),CORNER=$(1) SIGNOFF_MODE=$$* SIDE=flat NETLISTS=$(abstract_raw)/$(slice).v \
	    SPEFS="$(abstract_spef_$(1))" PORT_TIMING=$$@ $(sta) flow/views/port_timing.tcl,$$(@:.txt=.log))

$(abstract)/$(slice)_$(1).lib: $(abstract_raw)/$(1).lib $(foreach mode,$(signoff_modes),$(abstract_raw)/$(1)_$(mode)_flat.txt)
	$(call run,$(slice),$(PYTHON) flow/views/model_fit.py --level $(slice) --corner $(1) --model $$< \
	    --flat $(foreach mode,$(signoff_modes),$(mode)=$(abstract_raw)/$(1)_$(mode)_flat.txt) \
	    --output $$@ --work $(abstract_raw)/fit_$(1),$(abstract_raw)/fit_$(1).log)

$(foreach mode,$(signoff_modes),$(abstract_raw)/$(1)_$(mode)_model.txt): $(abstract_raw)/$(1)_%_model.txt: \
    $(abstract)/$(slice)_$(1).lib
	$(PYTHON) flow/views/model_wrapper.py $$< $(slice) $(abstract_raw)/$(slice)_wrapper_$(1)_$$*.v
	$(call run,$(slice),CORNER=$(1) SIGNOFF_MODE=$$* SIDE=model MODEL_LIB=$$< WRAPPER=$(abstract_raw)/$(slice)_wrapper_$(1)_$$*.v \
	    PORT_TIMING=$$@ $(sta) flow/views/port_timing.tcl,$$(@:.txt=.log))
endef

$(foreach corner,$(abstract_corners),$(eval $(call abstract_corner,$(corner))))

abstract_runs := $(foreach corner,$(abstract_corners),$(foreach mode,$(signoff_modes),\
    $(corner):$(mode):$(abstract_raw)/$(corner)_$(mode)_flat.txt:$(abstract_raw)/$(corner)_$(mode)_model.txt))

$(abstract)/model_error.txt: $(foreach run,$(abstract_runs),$(word 3,$(subst :, ,$(run))) $(word 4,$(subst :, ,$(run))))
	$(PYTHON) flow/views/model_error.py --level $(slice) --runs $(abstract_runs) --table $@ \
	    --summary $(abstract)/model_summary.txt

# Floorplan and scan targets of the placed levels
check-floorplan: $(BUILD)/$(slice)/5_detail_place.odb $(BUILD)/$(top)/5_detail_place.odb
	$(call run,$(slice),$(openroad) flow/check_floorplan.tcl,$(BUILD)/$(slice)/check_floorplan.log)
	@grep -E '^(PASS|FAIL|NOTE)|passed, ' $(BUILD)/$(slice)/check_floorplan.log
	$(call run,$(top),$(openroad) flow/check_floorplan.tcl,$(BUILD)/$(top)/check_floorplan.log)
	@grep -E '^(PASS|FAIL|NOTE)|passed, ' $(BUILD)/$(top)/check_floorplan.log

# Scan flush
# Both levels take one Verilator library of the slice netlist, which the
# top's bench holds four times. SCAN_STAGE names the database whose netlist
# is flushed.
SCAN_STAGE  ?= 6_final
scan_sim    := $(BUILD)/scan_sim
slice_model := $(scan_sim)/slice_model/lib$(slice).a
scan_models := $(scan_sim)/cells.v tests/scan/sg13g2_slgcp_1.v

# The C++ is compiled without optimization and DFG is left out, which
# halves the build of the slice and leaves the flush fast enough.
verilate = verilator -Wno-fatal -Wno-lint -Wno-style -fno-dfg -j $(THREADS) --output-split 4000 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: scan-sim xprop-sim

$(scan_sim)/cells.v: tests/scan/cells.tcl flow/kit.tcl
	@mkdir -p $(scan_sim)
	MODELS=$@ $(YOSYS) -q -c tests/scan/cells.tcl > $(scan_sim)/cells.log 2>&1 || { tail -n 40 $(scan_sim)/cells.log; exit 1; }

# $(1) level
define scan_netlist
$(scan_sim)/$(1).v: $(dir_$(1))/$(SCAN_STAGE).odb tests/scan/netlist.tcl
	@mkdir -p $(scan_sim)
	LEVEL=$(1) BUILD_DIR=$(dir_$(1)) STAGE=$(SCAN_STAGE) NETLIST=$$@ $(openroad) tests/scan/netlist.tcl \
	    > $(scan_sim)/$(1)_netlist.log 2>&1 || { tail -n 40 $(scan_sim)/$(1)_netlist.log; exit 1; }
endef

$(foreach level,$(slice) $(top),$(eval $(call scan_netlist,$(level))))

$(slice_model): $(scan_sim)/$(slice).v $(scan_models)
	$(verilate) --cc --build --top-module $(slice) --lib-create $(slice) --Mdir $(@D) $^ \
	    > $(scan_sim)/slice_model.log 2>&1 || { tail -n 40 $(scan_sim)/slice_model.log; exit 1; }

$(scan_sim)/$(slice)_tb/scan_shift: tests/scan/scan_shift_tb.sv $(slice_model)
	$(verilate) --binary --timing --top-module scan_shift_tb -DSCAN_DUT=$(slice) --Mdir $(@D) -o scan_shift \
	    $< $(dir $(slice_model))$(slice).sv $(abspath $(slice_model)) > $(@D).log 2>&1 || { tail -n 40 $(@D).log; exit 1; }

$(scan_sim)/$(top)_tb/scan_shift: tests/scan/scan_shift_tb.sv $(scan_sim)/$(top).v $(scan_models) $(slice_model)
	$(verilate) --binary --timing --top-module scan_shift_tb -DSCAN_DUT=$(top) --Mdir $(@D) -o scan_shift \
	    $(filter-out $(slice_model),$^) $(dir $(slice_model))$(slice).sv $(abspath $(slice_model)) > $(@D).log 2>&1 || { tail -n 40 $(@D).log; exit 1; }

scan-sim: $(scan_sim)/$(slice)_tb/scan_shift $(scan_sim)/$(top)_tb/scan_shift
	$(call run,$(slice),tests/scan/scan_sim.sh,$(scan_sim)/$(slice).log)
	@grep -E '^(chain|SCAN)' $(scan_sim)/$(slice).log
	LEVEL=$(top) BUILD_DIR=$(dir_$(top)) tests/scan/scan_sim.sh > $(scan_sim)/$(top).log 2>&1 || { tail -n 40 $(scan_sim)/$(top).log; exit 1; }
	@grep -E '^(chain|SCAN)' $(scan_sim)/$(top).log

# Four-state reset check of the RTL
# The kit's SRAM models start with unknown words and its clock gate model
# needs the kit's primitives.
xprop_sim    := $(BUILD)/xprop_sim
xprop_models := $(foreach macro,$(bank) $(profile) RM_IHPSG13_1P_core_behavioral_bm_bist,$(sram_dir)/verilog/$(macro).v) \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

xprop-sim: tests/xprop/xprop_tb.sv $(rtl_aggregator)
	@mkdir -p $(xprop_sim)
	iverilog -g2012 -DFUNCTIONAL -s xprop_tb -o $(xprop_sim)/xprop_tb.vvp $^ $(xprop_models) \
	    > $(xprop_sim)/build.log 2>&1 || { grep -v sorry $(xprop_sim)/build.log | tail -n 40; exit 1; }
	vvp -n $(xprop_sim)/xprop_tb.vvp > $(xprop_sim)/xprop.log 2>&1 || { tail -n 40 $(xprop_sim)/xprop.log; exit 1; }
	@grep -E '^XPROP' $(xprop_sim)/xprop.log

# Slice through global placement, with the checks that gate a landing
ci-flow: $(BUILD)/$(slice)/4_global_place.odb
	$(call run,$(slice),$(openroad) flow/ci_checks.tcl,$(BUILD)/$(slice)/ci_checks.log)
	@grep -E '^(PASS|FAIL|NOTE)|passed, ' $(BUILD)/$(slice)/ci_checks.log

# Sign-off
# Both levels to GDS, the sign-off runs of the slice and then the top, and
# the project's own checks named in SIGNOFF_SCRIPTS. The slice's run goes
# alongside the top's layout, and the top's run reads the slice's result.
# Every run goes ahead when an earlier one fails, and the target fails if
# any did. SIGNOFF_FLAGS takes --record and --release.
SIGNOFF_CORES   ?= 4
SIGNOFF_FLAGS   ?=

signoff: $(BUILD)/$(slice)/6_final.gds
	@status=0; \
	signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/$(slice).toml --out $(BUILD)/signoff-$(slice) \
	    > $(BUILD)/signoff-$(slice).log 2>&1 & slice_run=$$!; \
	$(MAKE) --no-print-directory $(dir_$(top))/6_final.gds || status=1; \
	wait $$slice_run || status=1; \
	tail -n 40 $(BUILD)/signoff-$(slice).log; \
	signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/$(top).toml --out $(BUILD)/signoff-$(top) || status=1; \
	for script in $(SIGNOFF_SCRIPTS); do $(MAKE) --no-print-directory $$script || status=1; done; \
	exit $$status

# Project sign-off scripts
# The targets that the command leaves to the project, run by make signoff.
# Flat timing, the clock report and the clock slew read each level's
# sign-off output. SIGNOFF_STAGE names the database of the hold-buffer and
# channel checks, so that they can also run on a placed level.
SIGNOFF_SCRIPTS ?= flat-timing clock-report cell-counts hold-buffers spare-reach spare-power slice-channels tm2-spacing clock-slew antenna-strict scan-sim xprop-sim
SIGNOFF_STAGE   ?= 6_final
KLAYOUT         ?= klayout
export SIGNOFF_DIR_channel_slice ?= $(BUILD)/signoff-$(slice)
export SIGNOFF_DIR_aggregator    ?= $(BUILD)/signoff-$(top)

signoff_corners := slow fast
flat_reports    := $(BUILD)/flat_timing

# Run one session into its log, print its verdict lines and note a failure.
# Every session of a target runs, and the target fails at the end.
# $(1) environment and command, $(2) log
session = $(1) > $(2) 2>&1 || failed=1; grep -E '^(PASS|FAIL|NOTE)|passed, |^Error' $(2);

flat-timing:
	@mkdir -p $(flat_reports); failed=0; \
	for mode in $(signoff_modes); do for corner in $(signoff_corners); do \
		$(call session,LEVEL=$(top) SIGNOFF_MODE=$$mode CORNER=$$corner REPORTS=$(flat_reports) \
		    $(sta) flow/signoff/flat_timing.tcl,$(flat_reports)/$${mode}_$$corner.log) \
	done; done; \
	exit $$failed

clock-report:
	@mkdir -p $(flat_reports); failed=0; \
	for mode in $(signoff_modes); do for corner in $(signoff_corners); do \
		$(call session,LEVEL=$(top) SIGNOFF_MODE=$$mode CORNER=$$corner \
		    CLOCK_REPORT=$(BUILD)/clock_report_$${mode}_$$corner.txt \
		    $(sta) flow/signoff/clock_report.tcl,$(flat_reports)/clock_report_$${mode}_$$corner.log) \
	done; done; \
	exit $$failed

cell-counts:
	@failed=0; \
	for pair in $(slice):$(dir_$(slice)) $(top):$(dir_$(top)); do \
		level=$${pair%%:*}; dir=$${pair#*:}; mkdir -p $$dir; \
		$(call session,LEVEL=$$level DATABASE=$$dir/$(SIGNOFF_STAGE).odb CELL_COUNTS=$$dir/cell_counts.txt \
		    $(openroad) flow/signoff/cell_counts.tcl,$$dir/cell_counts.log) \
		cat $$dir/cell_counts.txt; \
	done; \
	exit $$failed

hold-buffers:
	@failed=0; \
	for pair in $(slice):$(dir_$(slice)) $(top):$(dir_$(top)); do \
		level=$${pair%%:*}; dir=$${pair#*:}; mkdir -p $$dir; \
		$(call session,LEVEL=$$level DATABASE=$$dir/$(SIGNOFF_STAGE).odb \
		    $(openroad) flow/signoff/hold_buffers.tcl,$$dir/hold_buffers.log) \
	done; \
	exit $$failed

# Spare cells
# The slice runs first, since the top's spare power adds the slice's
# figures once for every instance.
.PHONY: spare-reach spare-power

spare-reach:
	@failed=0; \
	for pair in $(slice):$(dir_$(slice)) $(top):$(dir_$(top)); do \
		level=$${pair%%:*}; dir=$${pair#*:}; mkdir -p $$dir; \
		$(call session,LEVEL=$$level DATABASE=$$dir/$(SIGNOFF_STAGE).odb \
		    $(openroad) flow/signoff/spare_reach.tcl,$$dir/spare_reach.log) \
	done; \
	exit $$failed

spare-power:
	@failed=0; \
	for pair in $(slice):$(dir_$(slice)) $(top):$(dir_$(top)); do \
		level=$${pair%%:*}; dir=$${pair#*:}; mkdir -p $$dir; \
		$(call session,LEVEL=$$level DATABASE=$$dir/$(SIGNOFF_STAGE).odb SPARE_POWER=$$dir/spare_power.txt \
		    $(openroad) flow/signoff/spare_power.tcl,$$dir/spare_power.log) \
	done; \
	exit $$failed

slice-channels:
	@mkdir -p $(dir_$(top)); failed=0; \
	$(call session,LEVEL=$(top) DATABASE=$(dir_$(top))/$(SIGNOFF_STAGE).odb \
	    $(openroad) flow/signoff/slice_channels.tcl,$(dir_$(top))/slice_channels.log) \
	exit $$failed

tm2-spacing:
	@failed=0; \
	for pair in $(slice):$(dir_$(slice)) $(top):$(dir_$(top)); do \
		level=$${pair%%:*}; dir=$${pair#*:}; mkdir -p $$dir; \
		$(call session,GDS=$$dir/6_final.gds TOP=$$level \
		    $(KLAYOUT) -b -r flow/signoff/tm2_spacing.py,$$dir/tm2_spacing.log) \
	done; \
	exit $$failed

clock-slew:
	@mkdir -p $(flat_reports); failed=0; \
	for level in $(slice) $(top); do for mode in $(signoff_modes); do for corner in $(signoff_corners); do \
		$(call session,LEVEL=$$level SIGNOFF_MODE=$$mode CORNER=$$corner \
		    $(sta) flow/signoff/clock_slew.tcl,$(flat_reports)/clock_slew_$${level}_$${mode}_$$corner.log) \
	done; done; done; \
	exit $$failed

# Lead of a falling rst_n over the ring_clk edge from which each ring node
# refuses core accesses, flat at the slow corner (datasheet section 7)
.PHONY: refusal-lead

refusal-lead:
	@mkdir -p $(flat_reports)
	LEVEL=$(top) SIGNOFF_MODE=func CORNER=slow REFUSAL_REPORT=$(flat_reports)/refusal_lead.txt \
	    $(sta) tools/refusal_lead.tcl > $(flat_reports)/refusal_lead.log 2>&1 || { tail -n 40 $(flat_reports)/refusal_lead.log; exit 1; }
	@cat $(flat_reports)/refusal_lead.txt

# Strict antenna check of the top
# The kit's deck counts a driver that only a higher metal joins as a diode
# at every layer, and so passes most nets into the slices. Its copy built
# here counts a diode only from the layer that joins it. Gates that may
# stand over the limit are listed in flow/signoff/antenna_strict_allowed.txt.
# The deck reads relative paths from the GDS's folder, so both are absolute.
# It takes about twenty minutes on the top.
antenna_strict := $(BUILD)/antenna_strict
antenna_decks  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

antenna-strict:
	@mkdir -p $(antenna_strict); rm -f $(antenna_strict)/strict.drc $(antenna_strict)/$(top).lyrdb; failed=0; \
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(antenna_decks)'|" $(antenna_decks)/antenna.drc > $(antenna_strict)/strict.drc; \
	$(KLAYOUT) -b -r $(antenna_strict)/strict.drc -rd input=$(abspath $(dir_$(top))/6_final.gds) -rd topcell=$(top) \
	    -rd report=$(abspath $(antenna_strict))/$(top).lyrdb -rd threads=$(THREADS) > $(antenna_strict)/$(top)_deck.log 2>&1 \
	    || { failed=1; echo "Error antenna-strict: the deck stopped, see $(antenna_strict)/$(top)_deck.log"; }; \
	$(call session,REPORT=$(antenna_strict)/$(top).lyrdb DECK=$(antenna_strict)/strict.drc \
	    ALLOWED=flow/signoff/antenna_strict_allowed.txt TOP=$(top) $(PYTHON) flow/signoff/antenna_strict.py,$(antenna_strict)/$(top).log) \
	exit $$failed

# Hand-off views
# GDS, abstract, timing models, netlists, parasitics and constraints of both
# levels from the signed-off databases and sign-off outputs, each level in
# a folder of its own. Each model corner runs in a session of its own, since
# with several corners loaded the fast model takes the slow clock-to-output,
# and the top's model reads the slice's of the same corner and mode. Models
# are written without port drivers, which the model would otherwise count
# into every arc of the clock port, and then fitted to flat timing, since
# they carry no on-chip variation.
views          := $(BUILD)/views
view_logs      := $(views)/logs
view_corners   := slow typ fast
view_slow      := slow_1p08V_125C
view_typ       := typ_1p20V_25C
view_fast      := fast_1p32V_m40C
view_models     = $(foreach corner,$(view_corners),$(foreach mode,$(signoff_modes),$(views)/$(1)/$(1)_$(corner)_$(mode).lib))
view_files      = $(views)/$(1)/$(1).gds $(views)/$(1)/$(1)_gds_cells.txt $(views)/$(1)/$(1).lef \
    $(views)/$(1)/$(1)_lef_check.txt $(call view_models,$(1)) $(views)/$(1)/$(1)_model_error.txt \
    $(views)/$(1)/$(1)_clock_insertion.txt \
    $(views)/$(1)/$(1).v $(foreach corner,$(view_corners),$(views)/$(1)/$(1)_$(view_$(corner)).spef) \
    $(foreach mode,$(signoff_modes),$(views)/$(1)/$(1)_$(mode).sdc)
view_run        = LEVEL=$(1) VIEWS=$(views)/$(1) BUILD_DIR=$(dir_$(1)) $(2) > $(3) 2>&1 || { tail -n 40 $(3); exit 1; }

.PHONY: views

views: $(call view_files,$(slice)) $(call view_files,$(top))

# $(1) level
define view_level
$(views)/$(1)/$(1).gds: $(dir_$(1))/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(views)/$(1)/$(1)_gds_cells.txt: $(views)/$(1)/$(1).gds flow/views/gds_cells.py $(filter $(BUILD)/%,$(gds_$(1)))
	@mkdir -p $(view_logs)
	$(call view_run,$(1),$(KLAYOUT) -b -rd design=$(1) -rd block=$(top) -rd gds_file=$$< -rd gds_files="$(gds_$(1))" -rd report=$$@ \
	    -r flow/views/gds_cells.py,$(view_logs)/$(1)_gds_cells.log)

$(views)/$(1)/$(1).lef: $(dir_$(1))/6_final.odb flow/views/abstract.tcl flow/lef_antenna.py
	@mkdir -p $$(@D) $(view_logs)
	$(call view_run,$(1),$(openroad) flow/views/abstract.tcl,$(view_logs)/$(1)_abstract.log)

$(views)/$(1)/$(1)_lef_check.txt: $(views)/$(1)/$(1).lef flow/views/check_lef.tcl
	$(call view_run,$(1),LEF=$$< $(openroad) flow/views/check_lef.tcl,$$@)
	@grep -E '^(PASS|FAIL)|passed, ' $$@

$(views)/$(1)/$(1).v: $(dir_$(1))/6_final.odb flow/views/netlist.tcl $(if $(filter $(top),$(1)),$(views)/$(slice)/$(slice).v)
	@mkdir -p $$(@D) $(view_logs)
	$(call view_run,$(1),$(openroad) flow/views/netlist.tcl,$(view_logs)/$(1)_netlist.log)

$(view_logs)/$(1)_model.sdc: constraints/$(1).sdc
	@mkdir -p $$(@D)
	sed '/^\s*set_driving_cell/d' $$< > $$@

$(views)/$(1)/$(1)_clock_insertion.txt: $(foreach corner,$(view_corners),$(foreach mode,$(signoff_modes),$(view_logs)/$(1)_$(corner)_$(mode)_raw.lib))
	@{ echo "Clock insertion of $(1) from the clock port to its registers in ns, by corner and mode"; \
	   echo "Min and max are the registers' extremes, mean their mean arrival, at the sign-off parasitics."; echo; \
	   printf "%-6s %-6s %-9s %6s %8s %8s %8s\n" Corner Mode Clock Sinks Min Mean Max; \
	   cat $(foreach corner,$(view_corners),$(foreach mode,$(signoff_modes),$(view_logs)/$(1)_clock_$(corner)_$(mode).txt)); } > $$@

$(foreach mode,$(signoff_modes),$(views)/$(1)/$(1)_$(mode).sdc): $(views)/$(1)/$(1)_%.sdc: $(dir_$(1))/6_final.odb \
    flow/views/constraints.tcl constraints/$(1).sdc $(if $(filter $(top),$(1)),$(views)/$(slice)/$(slice)_slow_%.lib)
	@mkdir -p $$(@D) $(view_logs)
	$(call view_run,$(1),SIGNOFF_MODE=$$* $(openroad) flow/views/constraints.tcl,$(view_logs)/$(1)_$$*_sdc.log)
endef

# $(1) level, $(2) corner
define view_corner
$(views)/$(1)/$(1)_$(view_$(2)).spef: $(SIGNOFF_DIR_$(1))/parasitics/$(view_$(2)).spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach mode,$(signoff_modes),$(view_logs)/$(1)_$(2)_$(mode)_raw.lib): $(view_logs)/$(1)_$(2)_%_raw.lib: \
    $(dir_$(1))/6_final.odb $(SIGNOFF_DIR_$(1))/parasitics/$(view_$(2)).spef $(view_logs)/$(1)_model.sdc \
    flow/views/timing_model.tcl $(if $(filter $(top),$(1)),$(views)/$(slice)/$(slice)_$(2)_%.lib)
	@mkdir -p $$(@D)
	$(call view_run,$(1),CORNER=$(2) SIGNOFF_MODE=$$* MODEL_SDC=$(view_logs)/$(1)_model.sdc MODEL=$$@ \
	    CLOCK_REPORT=$(view_logs)/$(1)_clock_$(2)_$$*.txt $(openroad) flow/views/timing_model.tcl,$(view_logs)/$(1)_$(2)_$$*.log)

$(foreach mode,$(signoff_modes),$(view_logs)/$(1)_$(2)_$(mode)_flat.txt): $(view_logs)/$(1)_$(2)_%_flat.txt: \
    $(views)/$(1)/$(1).v $(view_spefs_$(1)_$(2)) flow/views/port_timing.tcl
	@mkdir -p $$(@D)
	$(call view_run,$(1),CORNER=$(2) SIGNOFF_MODE=$$* SIDE=flat NETLISTS=$(views)/$(1)/$(1).v \
	    SPEFS="$(view_spef_list_$(1)_$(2))" PORT_TIMING=$$@ $(sta) flow/views/port_timing.tcl,$$(@:.txt=.log))

$(foreach mode,$(signoff_modes),$(views)/$(1)/$(1)_$(2)_$(mode).lib): $(views)/$(1)/$(1)_$(2)_%.lib: \
    $(view_logs)/$(1)_$(2)_%_raw.lib $(view_logs)/$(1)_$(2)_%_flat.txt flow/views/model_fit.py flow/views/model_wrapper.py
	$(call view_run,$(1),$(PYTHON) flow/views/model_fit.py --level $(1) --corner $(2) --model $$< \
	    --flat $$*=$(view_logs)/$(1)_$(2)_$$*_flat.txt --output $$@ --work $(view_logs)/fit_$(1)_$(2)_$$*,$(view_logs)/fit_$(1)_$(2)_$$*.log)

$(foreach mode,$(signoff_modes),$(view_logs)/$(1)_$(2)_$(mode)_model.txt): $(view_logs)/$(1)_$(2)_%_model.txt: \
    $(views)/$(1)/$(1)_$(2)_%.lib flow/views/port_timing.tcl
	$(PYTHON) flow/views/model_wrapper.py $$< $(1) $(view_logs)/$(1)_wrapper_$(2)_$$*.v
	$(call view_run,$(1),CORNER=$(2) SIGNOFF_MODE=$$* SIDE=model MODEL_LIB=$$< WRAPPER=$(view_logs)/$(1)_wrapper_$(2)_$$*.v \
	    PORT_TIMING=$$@ $(sta) flow/views/port_timing.tcl,$$(@:.txt=.log))
endef

# Parasitics of a level for flat timing, its own first and then each block's
# $(1) level, $(2) corner
view_spefs      = $(views)/$(1)/$(1)_$(view_$(2)).spef $(if $(filter $(top),$(1)),$(views)/$(slice)/$(slice)_$(view_$(2)).spef)
view_spef_list  = $(views)/$(1)/$(1)_$(view_$(2)).spef $(if $(filter $(top),$(1)),$(slice) $(views)/$(slice)/$(slice)_$(view_$(2)).spef)
$(foreach level,$(slice) $(top),$(foreach corner,$(view_corners),\
    $(eval view_spefs_$(level)_$(corner) := $(call view_spefs,$(level),$(corner)))\
    $(eval view_spef_list_$(level)_$(corner) := $(call view_spef_list,$(level),$(corner)))))

$(foreach level,$(slice) $(top),$(eval $(call view_level,$(level))))
$(foreach level,$(slice) $(top),$(foreach corner,$(view_corners),$(eval $(call view_corner,$(level),$(corner)))))

# Model error
# Every arc of each level's models against flat timing of the hand-off
# netlists and parasitics, at every corner in both modes.
# $(1) level
view_runs = $(foreach corner,$(view_corners),$(foreach mode,$(signoff_modes),\
    $(corner):$(mode):$(view_logs)/$(1)_$(corner)_$(mode)_flat.txt:$(view_logs)/$(1)_$(corner)_$(mode)_model.txt))

define view_error
$(views)/$(1)/$(1)_model_error.txt: $(foreach run,$(call view_runs,$(1)),$(word 3,$(subst :, ,$(run))) $(word 4,$(subst :, ,$(run)))) \
    flow/views/model_error.py
	$(PYTHON) flow/views/model_error.py --level $(1) --runs $(call view_runs,$(1)) --table $$@ \
	    --summary $(views)/$(1)/$(1)_model_summary.txt
endef

$(foreach level,$(slice) $(top),$(eval $(call view_error,$(level))))

# Landing checks: bench, mutants, flow through placement, early sign-off
ci:
	tools/ci_checks.sh

clean:
	rm -rf $(BUILD)/$(slice) $(BUILD)/$(top)

FORCE:
