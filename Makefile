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

# Slice synthesis. The placer and router give the same layout only at the
# same thread count, so the slice keeps one count whatever THREADS is.
SLICE := $(BUILD)/mca_slice
SLICE_THREADS := 8
SLICE_VERILOG ?= $(shell flow/common/rtl_files.sh mca_slice rtl)
SLICE_SDC ?= sdc/mca_slice.sdc

# The platform sets DONT_USE_CELLS itself, so it goes on make's command line.
# DFFHQx4 is barred because it has no scan twin.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The thread count stays out of the stamp, since synthesis gives the same
# netlist at any count
SLICE_ORFS_SETTINGS := DESIGN_CONFIG=$(CURDIR)/flow/mca_slice/config.mk \
  WORK_HOME=$(CURDIR)/$(SLICE)/orfs \
  PLATFORM_DIR=$(CURDIR)/$(KIT) \
  VERILOG_FILES="$(abspath $(SLICE_VERILOG))" \
  SDC_FILE=$(abspath $(SLICE_SDC)) \
  DONT_USE_CELLS="$(SLICE_DONT_USE)"
SLICE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(SLICE_THREADS) $(SLICE_ORFS_SETTINGS)
SLICE_RESULTS := $(SLICE)/orfs/results/asap7/mca_slice/base

# Own OpenROAD steps run from the project root, where the SDC finds its parts
SLICE_OPENROAD := KIT_DIR=$(KIT) STAGE_DIR=$(SLICE) SDC_FILE=$(SLICE_SDC) THREADS=$(SLICE_THREADS) \
  $(OPENROAD) -threads $(SLICE_THREADS) -no_init -no_splash -exit

.PHONY: synth-slice
synth-slice: $(SLICE)/synth.v

$(STAMPS)/mca_slice.synth.hash: $(KIT).removed FORCE
	@STAMP_TEXT='$(SLICE_ORFS_SETTINGS)' $(STAMP) $@ $(STAMPS)/kit.hash flow/mca_slice/config.mk \
	  flow/common/rtl_files.sh $(SLICE_VERILOG) $(SLICE_SDC)

# The flow's synthesis rule names 1_2_yosys.v and 1_2_yosys.sdc as two targets
# of one recipe, so a parallel make runs that recipe twice over the same files
# (CI saw mem.json read while the other run rewrote it); -j1 runs it once.
$(SLICE)/synth.v: $(STAMPS)/mca_slice.synth.hash
	$(SLICE_ORFS) clean_synth
	$(SLICE_ORFS) -j1 synth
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

# Slice clock tree, routing and finish. These steps also read the procedures
# that they share in stages.tcl.
SLICE_LATE_COMMON := $(SLICE_COMMON) flow/mca_slice/stages.tcl

define slice_late_step
$(STAMPS)/mca_slice.$(1).hash: $(2) FORCE
	@$(STAMP) $$@ $(2) flow/mca_slice/$(3).tcl $(SLICE_LATE_COMMON) $(4)

$(SLICE)/$(1).odb: $(STAMPS)/mca_slice.$(1).hash
	@mkdir -p $(SLICE)/logs
	$(SLICE_OPENROAD) flow/mca_slice/$(3).tcl 2>&1 | tee $(SLICE)/logs/$(1).log
endef

$(eval $(call slice_late_step,cts,$(SLICE)/detail_place.odb,cts))
$(eval $(call slice_late_step,post_cts,$(SLICE)/cts.odb,post_cts))
$(eval $(call slice_late_step,global_route,$(SLICE)/post_cts.odb,global_route))
$(eval $(call slice_late_step,detail_route,$(SLICE)/global_route.odb,detail_route))
$(eval $(call slice_late_step,eco,$(SLICE)/detail_route.odb,eco,flow/common/eco_route.tcl flow/mca_slice/slew_split.tcl))
$(eval $(call slice_late_step,eco_2,$(SLICE)/eco.odb,eco_2,flow/mca_slice/eco.tcl flow/common/eco_route.tcl flow/mca_slice/slew_split.tcl))
$(eval $(call slice_late_step,eco_slew,$(SLICE)/eco_2.odb,eco_slew,flow/common/eco_route.tcl flow/mca_slice/slew_split.tcl))
$(eval $(call slice_late_step,final,$(SLICE)/eco_slew.odb,finish))

# Stream the slice with the platform's layer map, keeping the cells as
# instances. The technology file names its LEFs from the DEF's folder, since
# a GDS streamed with other paths loses its vias with only a warning.
SLICE_FLAVOURS := L R SL
PYTHON_EXE ?= python3
SLICE_LYT := $(SLICE)/klayout.lyt

$(STAMPS)/mca_slice.gds.hash: $(SLICE)/final.odb FORCE
	@$(STAMP) $@ $(SLICE)/final.def $(STAMPS)/kit.hash

$(SLICE_LYT): $(STAMPS)/mca_slice.gds.hash
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $@ --reference-dir $(SLICE) \
	  --lef-files $(KIT)/lef/asap7_tech_1x_201209.lef \
	  $(foreach flavour,$(SLICE_FLAVOURS),$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	  $(KIT)/lef/fakeram_256x64.lef

# The store banks have no layout in the kit and stay empty cells
$(SLICE)/final.gds: $(STAMPS)/mca_slice.gds.hash $(SLICE_LYT)
	GDS_ALLOW_EMPTY='fakeram_256x64' klayout -zz -rd design_name=mca_slice \
	  -rd in_def=$(SLICE)/final.def -rd tech_file=$(SLICE_LYT) -rd layer_map= -rd seal_file= \
	  -rd in_files="$(foreach flavour,$(SLICE_FLAVOURS),$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" \
	  -rd out_file=$(SLICE)/final.partial.gds -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(SLICE)/logs/gds.log
	mv $(SLICE)/final.partial.gds $@

# Layout picture of the routed slice
$(STAMPS)/mca_slice.routed_picture.hash: $(SLICE)/final.odb FORCE
	@$(STAMP) $@ $(SLICE)/final.def flow/mca_slice/picture.py

$(SLICE)/routed.png: $(STAMPS)/mca_slice.routed_picture.hash
	KIT_DIR=$(KIT) STAGE_DIR=$(SLICE) PICTURE_DEF=final.def PICTURE=routed.png \
	  klayout -zz -r flow/mca_slice/picture.py

# Hand-off views: the abstract, the netlist and the parasitics, then one
# timing view a corner, each in a session with that corner alone
SLICE_VIEWS := $(SLICE)/views

$(STAMPS)/mca_slice.views.hash: $(SLICE)/final.odb FORCE
	@$(STAMP) $@ $(SLICE)/final.odb $(SLICE)/final.v $(SLICE)/final.spef flow/mca_slice/views.tcl \
	  $(SLICE_LATE_COMMON)

$(SLICE_VIEWS)/mca_slice.lef: $(STAMPS)/mca_slice.views.hash
	@mkdir -p $(SLICE)/logs
	for view in abstract slow typical fast; do \
	  VIEW=$$view $(SLICE_OPENROAD) flow/mca_slice/views.tcl 2>&1 | tee $(SLICE)/logs/views_$$view.log; \
	done

$(SLICE_VIEWS)/mca_slice_slow.lib $(SLICE_VIEWS)/mca_slice_typical.lib $(SLICE_VIEWS)/mca_slice_fast.lib: \
  $(SLICE_VIEWS)/mca_slice.lef

.PHONY: cts-slice route-slice gds-slice views-slice
cts-slice: place-slice $(SLICE)/post_cts.odb
route-slice: cts-slice $(SLICE)/eco_slew.odb
gds-slice: route-slice $(SLICE)/final.gds $(SLICE)/routed.png
views-slice: gds-slice $(SLICE_VIEWS)/mca_slice.lef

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

# Four-state reset check and scan shift simulation
include tb/checks.mk

# The testbench on its bad inputs
include tb/bench.mk

# Own checks of the built layouts: flat timing, targets, IR drop, withdrawn shape
include flow/common/checks.mk

# Hand-off views for chip integration
include flow/common/handoff.mk

# Slice pin slacks on the views and flat
include flow/common/boundary_pins.mk

# Whole build and sign-off: both levels to GDS, the sign-off of each level,
# then the own checks and the hand-off views. The slice's sign-off runs
# beside the top's flow, which only reads the slice's views; the top's
# sign-off runs beside the own checks and the hand-off, which only read the
# finished layouts. Each sign-off writes its figures to
# runs/signoff.csv (--record) and its reports to a folder of its own. Every
# step runs, and the target fails at the end if any of them failed. The
# slice's sign-off shares the machine with the top's flow, and the top's
# with the own checks, whose sessions take a thread or two each.
SLICE_SIGNOFF_JOBS ?= 6
TOP_SIGNOFF_JOBS ?= 12

.PHONY: signoff
signoff:
	$(MAKE) views-slice
	@status=0; mkdir -p $(BUILD)/signoff; \
	signoff run signoff/mca_slice.toml --record --out $(BUILD)/signoff/mca_slice -j $(SLICE_SIGNOFF_JOBS) \
	  > $(BUILD)/signoff_mca_slice.log 2>&1 & slice_job=$$!; \
	$(MAKE) gds-top || status=1; \
	wait $$slice_job || status=1; \
	signoff run signoff/mca_top.toml --record --out $(BUILD)/signoff/mca_top -j $(TOP_SIGNOFF_JOBS) \
	  > $(BUILD)/signoff_mca_top.log 2>&1 & top_job=$$!; \
	$(MAKE) -k xcheck scan-shift handoff checks cell-classes boundary-paths boundary-pins || status=1; \
	wait $$top_job || status=1; \
	for level in mca_slice mca_top; do \
	  tail -n 3 $(BUILD)/signoff_$$level.log; \
	  grep -q '^SIGNOFF PASS' $(BUILD)/signoff_$$level.log || status=1; \
	done; \
	echo "signoff: make signoff ends with status $$status"; \
	exit $$status

# Release bars on both levels, after make signoff. A release run compares
# its figures with runs/signoff.csv and can't write it, so it follows the
# recording run and reads the figures that it wrote.
.PHONY: release
release:
	@status=0; mkdir -p $(BUILD)/signoff; \
	signoff run signoff/mca_slice.toml --release --out $(BUILD)/signoff/mca_slice_release -j $(SLICE_SIGNOFF_JOBS) \
	  > $(BUILD)/release_mca_slice.log 2>&1 & slice_job=$$!; \
	signoff run signoff/mca_top.toml --release --out $(BUILD)/signoff/mca_top_release -j $(TOP_SIGNOFF_JOBS) \
	  > $(BUILD)/release_mca_top.log 2>&1 || status=1; \
	wait $$slice_job || status=1; \
	for level in mca_slice mca_top; do \
	  tail -n 3 $(BUILD)/release_$$level.log; \
	  grep -q '^SIGNOFF PASS' $(BUILD)/release_$$level.log || status=1; \
	done; \
	echo "release: make release ends with status $$status"; \
	exit $$status

# Earlier releases build from their own commits, unpacked from this
# checkout's history into a folder of their own, with their own make signoff
# and make release. Release 1.1 is a functional ECO on release 1.0's layouts.
# Its stages and patches (flow/eco, eco/ and the ECO sign-off files) stay in
# the tree as the last ECO variant left them, but they apply to release 1.0's
# sources and run only at commit e0728db or in release 1.1's own commit.
RELEASE_1_0_COMMIT := e1e54df
RELEASE_1_1_COMMIT := af29cc5

define earlier_release
.PHONY: signoff-$(1) release-$(1)
signoff-$(1):
	rm -rf $(BUILD)/release-$(1)
	mkdir -p $(BUILD)/release-$(1)
	git archive $(2) | tar -x -C $(BUILD)/release-$(1)
	$(MAKE) -C $(BUILD)/release-$(1) signoff

release-$(1):
	$(MAKE) -C $(BUILD)/release-$(1) release
endef

$(eval $(call earlier_release,1.0,$(RELEASE_1_0_COMMIT)))
$(eval $(call earlier_release,1.1,$(RELEASE_1_1_COMMIT)))
