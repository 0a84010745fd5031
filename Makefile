# Multicast arbiter build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 6
OPENROAD ?= openroad
BUILD := build
STAMPS := $(BUILD)/stamps

# A step reruns when the content of its inputs changes. Each step depends on a
# stamp that flow/common/stamp.sh rewrites only when the hash of the inputs differs.
STAMP := flow/common/stamp.sh

.PHONY: FORCE
FORCE:

.PHONY: all
all: place-slice

# Run-time kit
KIT_SOURCE := $(FLOW_HOME)/platforms/asap7
KIT := $(BUILD)/kit/asap7

.PHONY: kit
kit: $(KIT).removed

$(STAMPS)/kit.hash: FORCE
	@$(STAMP) $@ scripts/kit_setup.sh $(KIT_SOURCE)

$(KIT).removed: $(STAMPS)/kit.hash
	scripts/kit_setup.sh $(KIT_SOURCE) $(KIT)

# Slice synthesis
SLICE := $(BUILD)/mca_slice
SLICE_VERILOG ?= $(shell flow/common/rtl_files.sh mca_slice rtl)
SLICE_SDC ?= sdc/mca_slice.sdc

# The platform sets DONT_USE_CELLS itself, so it goes on make's command line.
# DFFHQx4 is barred because it has no scan twin.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

SLICE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/mca_slice/config.mk \
  WORK_HOME=$(CURDIR)/$(SLICE)/orfs \
  PLATFORM_DIR=$(CURDIR)/$(KIT) \
  NUM_CORES=$(THREADS) \
  VERILOG_FILES="$(abspath $(SLICE_VERILOG))" \
  SDC_FILE=$(abspath $(SLICE_SDC)) \
  DONT_USE_CELLS="$(SLICE_DONT_USE)"
SLICE_RESULTS := $(SLICE)/orfs/results/asap7/mca_slice/base

# Own OpenROAD steps run from the project root, where the SDC finds its parts
SLICE_OPENROAD := KIT_DIR=$(KIT) STAGE_DIR=$(SLICE) SDC_FILE=$(SLICE_SDC) THREADS=$(THREADS) \
  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit

.PHONY: synth-slice
synth-slice: $(SLICE)/synth.v

$(STAMPS)/mca_slice.synth.hash: $(KIT).removed FORCE
	@STAMP_TEXT='$(SLICE_ORFS)' $(STAMP) $@ $(STAMPS)/kit.hash flow/mca_slice/config.mk \
	  flow/common/rtl_files.sh $(SLICE_VERILOG) $(SLICE_SDC)

$(SLICE)/synth.v: $(STAMPS)/mca_slice.synth.hash
	$(SLICE_ORFS) clean_synth
	$(SLICE_ORFS) synth
	cp $(SLICE_RESULTS)/1_2_yosys.v $@
	$(SLICE_OPENROAD) flow/mca_slice/synth_report.tcl

# Slice floorplan and placement steps. Each step reads the database of the one
# before and writes its own, so that a change reruns only what follows it.
SLICE_COMMON := flow/common/stage.tcl flow/mca_slice/settings.tcl $(SLICE_SDC) \
  $(wildcard sdc/mca_slice_common.sdc)

define slice_step
$(STAMPS)/mca_slice.$(1).hash: $(2) FORCE
	@$(STAMP) $$@ $(2) flow/mca_slice/$(1).tcl $(SLICE_COMMON)

$(SLICE)/$(1).odb: $(STAMPS)/mca_slice.$(1).hash
	@mkdir -p $(SLICE)/logs
	$(SLICE_OPENROAD) flow/mca_slice/$(1).tcl 2>&1 | tee $(SLICE)/logs/$(1).log
endef

$(eval $(call slice_step,floorplan,$(SLICE)/synth.v))
$(eval $(call slice_step,tapcell,$(SLICE)/floorplan.odb))
$(eval $(call slice_step,pdn,$(SLICE)/tapcell.odb))
$(eval $(call slice_step,global_place,$(SLICE)/pdn.odb))
$(eval $(call slice_step,scan,$(SLICE)/global_place.odb))
$(eval $(call slice_step,repair,$(SLICE)/scan.odb))
$(eval $(call slice_step,detail_place,$(SLICE)/repair.odb))

.PHONY: floorplan-slice place-slice
floorplan-slice: synth-slice $(SLICE)/pdn.odb
place-slice: floorplan-slice $(SLICE)/placed.png

# Layout picture of the placed slice
$(STAMPS)/mca_slice.picture.hash: $(SLICE)/detail_place.odb FORCE
	@$(STAMP) $@ $(SLICE)/detail_place.def flow/mca_slice/picture.py

$(SLICE)/placed.png: $(STAMPS)/mca_slice.picture.hash
	KIT_DIR=$(KIT) STAGE_DIR=$(SLICE) klayout -zz -r flow/mca_slice/picture.py

# Own checks of the placed slice
.PHONY: check-slice
check-slice: place-slice
	scripts/check_withdrawn.tcl $(SLICE)/synth.v $(SLICE)/detail_place.v $(SLICE)/detail_place.def
	STAGE_DIR=$(SLICE) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# Each own check must stop on its bad input in tests/cases
expect_failure = if $(1); then echo "$(2) passed a bad input"; exit 1; else echo "$(2) failed as expected"; fi

.PHONY: check-cases
check-cases: $(SLICE)/detail_place.odb
	@mkdir -p $(BUILD)/cases
	@$(call expect_failure,scripts/kit_setup.sh tests/cases/kit_setup/missing_verilog $(BUILD)/cases/kit,kit_setup.sh)
	@$(call expect_failure,scripts/check_withdrawn.tcl tests/cases/check_withdrawn,check_withdrawn.tcl)
	STAGE_DIR=$(SLICE) CASE_DB=$(BUILD)/cases/wrong_side_pin.odb $(OPENROAD) -no_init -no_splash -exit \
	  tests/cases/check_floorplan/wrong_side_pin.tcl
	@$(call expect_failure,STAGE_DIR=$(SLICE) CHECK_DB=$(BUILD)/cases/wrong_side_pin.odb \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl,check_floorplan.tcl)

# Murphi models of the slot protocol and the pick pipeline, outside CI
.PHONY: model
model:
	model/run.sh

# Slice abstract and one timing view a corner for the top. Each view is
# written in a session of its own, since with several corners loaded every
# view gets the slow clock-to-output. CI takes them from the slice's floorplan,
# which is enough for the top's synthesis.
ABSTRACT_SOURCE ?= detail_place
SLICE_ABSTRACT := $(SLICE)/abstract

.PHONY: abstract-slice
abstract-slice: $(SLICE_ABSTRACT)/mca_slice.lef

$(STAMPS)/mca_slice.abstract.hash: $(SLICE)/$(ABSTRACT_SOURCE).odb FORCE
	@STAMP_TEXT='$(ABSTRACT_SOURCE)' $(STAMP) $@ $(SLICE)/$(ABSTRACT_SOURCE).odb flow/mca_slice/abstract.tcl $(SLICE_COMMON)

$(SLICE_ABSTRACT)/mca_slice.lef: $(STAMPS)/mca_slice.abstract.hash
	@mkdir -p $(SLICE)/logs
	for corner in slow typical fast; do \
	  VIEW_SOURCE=$(ABSTRACT_SOURCE) VIEW_CORNER=$$corner $(SLICE_OPENROAD) flow/mca_slice/abstract.tcl \
	    2>&1 | tee $(SLICE)/logs/abstract_$$corner.log; \
	done

$(SLICE_ABSTRACT)/mca_slice_slow.lib $(SLICE_ABSTRACT)/mca_slice_typical.lib $(SLICE_ABSTRACT)/mca_slice_fast.lib: $(SLICE_ABSTRACT)/mca_slice.lef

# Top level
include flow/mca_top/top.mk
