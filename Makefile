# ==========================================================================
# Makefile
# Implementation flow of channel_slice and aggregator
# ==========================================================================

THREADS  ?= 4
BUILD    ?= build
RTL      ?= rtl
YOSYS    ?= yosys
OPENROAD ?= openroad

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk
export TMPDIR    := /tmp
export THREADS

SHELL := /bin/bash

slice := channel_slice
top   := aggregator

# Sources
rtl_common        := $(sort $(wildcard $(RTL)/common/*.sv))
rtl_channel_slice := $(rtl_common) $(sort $(wildcard $(RTL)/slice/*.sv))
rtl_aggregator    := $(rtl_channel_slice) $(sort $(wildcard $(RTL)/top/*.sv))

# Slice views at the top
abstract  := $(BUILD)/$(slice)/abstract
top_views := $(abstract)/$(slice).lef $(foreach corner,slow typ fast,$(abstract)/$(slice)_$(corner).lib)

# Inputs of every OpenROAD stage beside its script and database
openroad_inputs = flow/kit.tcl flow/load.tcl flow/$(1)/settings.tcl constraints/$(1).sdc

# A level's own script for a stage, else the shared one
script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/$(2).tcl)

# Run a tool on a level, with its log beside the results
run = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(2) > $(3) 2>&1 || { tail -n 40 $(3); exit 1; }
openroad = $(OPENROAD) -exit -no_splash -threads $(THREADS)

.PHONY: all synth place abstract check-floorplan ci-flow ci clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(BUILD)/$(slice)/1_synth.v $(BUILD)/$(top)/1_synth.v
place: $(BUILD)/$(slice)/5_detail_place.odb $(BUILD)/$(top)/5_detail_place.odb
abstract: $(top_views)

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
	$(call run,$(1),$(openroad) $(call script,$(1),$(3)),$(BUILD)/$(1)/$(2)_$(3).log)
endef

$(foreach level,$(slice) $(top),$(eval $(call synth_stage,$(level))))

$(eval $(call openroad_stage,$(slice),2,floorplan,$(BUILD)/$(slice)/1_synth.v))
$(eval $(call openroad_stage,$(slice),3,pdn,$(BUILD)/$(slice)/2_floorplan.odb))
$(eval $(call openroad_stage,$(slice),4,global_place,$(BUILD)/$(slice)/3_pdn.odb))
$(eval $(call openroad_stage,$(slice),5,detail_place,$(BUILD)/$(slice)/4_global_place.odb))

$(eval $(call openroad_stage,$(top),2,floorplan,$(BUILD)/$(top)/1_synth.v,$(top_views)))
$(eval $(call openroad_stage,$(top),3,pdn,$(BUILD)/$(top)/2_floorplan.odb,$(top_views)))
$(eval $(call openroad_stage,$(top),4,global_place,$(BUILD)/$(top)/3_pdn.odb,$(top_views)))
$(eval $(call openroad_stage,$(top),5,detail_place,$(BUILD)/$(top)/4_global_place.odb,$(top_views)))

# Slice abstract and timing views
# Each corner is written in a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output.
$(abstract).sha: $(BUILD)/$(slice)/5_detail_place.odb FORCE
	@flow/stamp.sh $@ flow/abstract.tcl $(call openroad_inputs,$(slice)) $(BUILD)/$(slice)/5_detail_place.odb

$(top_views) &: $(abstract).sha
	@mkdir -p $(abstract)
	$(call run,$(slice),CORNER=slow $(openroad) flow/abstract.tcl,$(abstract)/slow.log)
	$(call run,$(slice),CORNER=typ $(openroad) flow/abstract.tcl,$(abstract)/typ.log)
	$(call run,$(slice),CORNER=fast $(openroad) flow/abstract.tcl,$(abstract)/fast.log)

# Floorplan and scan targets of the placed levels
check-floorplan: $(BUILD)/$(slice)/5_detail_place.odb $(BUILD)/$(top)/5_detail_place.odb
	$(call run,$(slice),$(openroad) flow/check_floorplan.tcl,$(BUILD)/$(slice)/check_floorplan.log)
	@grep -E '^(PASS|FAIL|NOTE)|passed, ' $(BUILD)/$(slice)/check_floorplan.log
	$(call run,$(top),$(openroad) flow/check_floorplan.tcl,$(BUILD)/$(top)/check_floorplan.log)
	@grep -E '^(PASS|FAIL|NOTE)|passed, ' $(BUILD)/$(top)/check_floorplan.log

# Slice through global placement, with the checks that gate a landing
ci-flow: $(BUILD)/$(slice)/4_global_place.odb
	$(call run,$(slice),$(openroad) flow/ci_checks.tcl,$(BUILD)/$(slice)/ci_checks.log)
	@grep -E '^(PASS|FAIL|NOTE)|passed, ' $(BUILD)/$(slice)/ci_checks.log

# Landing checks: bench, mutants, flow through placement, early sign-off
ci:
	tools/ci_checks.sh

clean:
	rm -rf $(BUILD)/$(slice) $(BUILD)/$(top)

FORCE:
