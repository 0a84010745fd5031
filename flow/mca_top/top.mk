# Top-level flow of mca_top

TOP := $(BUILD)/mca_top
TOP_THREADS := 4
TOP_VERILOG ?= $(shell flow/mca_top/rtl_files.sh rtl)
TOP_SDC ?= sdc/mca_top.sdc
TOP_SDC_FILES := $(TOP_SDC) $(wildcard sdc/mca_top_common.sdc)

# Abstract of the hardened slice, one Liberty view a corner
TOP_SLICE_VIEWS ?= $(SLICE)/abstract
TOP_SLICE_LEF ?= $(TOP_SLICE_VIEWS)/mca_slice.lef
TOP_SLICE_LIB_SLOW ?= $(TOP_SLICE_VIEWS)/mca_slice_slow.lib
TOP_SLICE_LIB_FAST ?= $(TOP_SLICE_VIEWS)/mca_slice_fast.lib
TOP_SLICE_VIEW_FILES := $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SLOW) $(TOP_SLICE_LIB_FAST)

# The platform sets DONT_USE_CELLS itself, so it goes on make's command line.
# DFFHQx4 is barred because it has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/mca_top/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP)/orfs \
  PLATFORM_DIR=$(CURDIR)/$(KIT) \
  NUM_CORES=$(TOP_THREADS) \
  VERILOG_FILES="$(abspath $(TOP_VERILOG))" \
  SDC_FILE=$(abspath $(TOP_SDC)) \
  MCA_SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) \
  MCA_SLICE_LIB=$(abspath $(TOP_SLICE_LIB_SLOW)) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"
TOP_RESULTS := $(TOP)/orfs/results/asap7/mca_top/base

TOP_OPENROAD := KIT_DIR=$(KIT) STAGE_DIR=$(TOP) SDC_FILE=$(TOP_SDC) THREADS=$(TOP_THREADS) \
  SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB_SLOW=$(TOP_SLICE_LIB_SLOW) \
  SLICE_LIB_FAST=$(TOP_SLICE_LIB_FAST) \
  $(OPENROAD) -threads $(TOP_THREADS) -no_init -no_splash -exit

.PHONY: synth-top floorplan-top place-top bumps-top
synth-top: $(TOP)/synth.v

$(STAMPS)/mca_top.synth.hash: $(KIT).removed $(TOP_SLICE_VIEW_FILES) FORCE
	@STAMP_TEXT='$(TOP_ORFS)' $(STAMP) $@ $(STAMPS)/kit.hash flow/mca_top/config.mk flow/mca_top/synth_keep.tcl \
	  flow/mca_top/synth_report.tcl \
	  flow/common/rtl_files.sh flow/mca_top/rtl_files.sh $(TOP_VERILOG) $(TOP_SDC_FILES) $(TOP_SLICE_VIEW_FILES)

$(TOP)/synth.v: $(STAMPS)/mca_top.synth.hash
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $@
	@mkdir -p $(TOP)/logs
	$(TOP_OPENROAD) flow/mca_top/synth_report.tcl 2>&1 | tee $(TOP)/logs/synth_report.log

# Floorplan and placement steps, each on the database of the one before
TOP_COMMON := flow/common/stage.tcl flow/mca_top/settings.tcl $(TOP_SDC_FILES) $(TOP_SLICE_VIEW_FILES)

define top_step
$(STAMPS)/mca_top.$(1).hash: $(2) FORCE
	@$(STAMP) $$@ $(2) flow/mca_top/$(1).tcl $(TOP_COMMON)

$(TOP)/$(1).odb: $(STAMPS)/mca_top.$(1).hash
	@mkdir -p $(TOP)/logs
	$(TOP_OPENROAD) flow/mca_top/$(1).tcl 2>&1 | tee $(TOP)/logs/$(1).log
endef

$(eval $(call top_step,floorplan,$(TOP)/synth.v))
$(eval $(call top_step,pins,$(TOP)/floorplan.odb))
$(eval $(call top_step,tapcell,$(TOP)/pins.odb))
$(eval $(call top_step,pdn,$(TOP)/tapcell.odb))
$(eval $(call top_step,global_place,$(TOP)/pdn.odb))
$(eval $(call top_step,repair,$(TOP)/global_place.odb))
$(eval $(call top_step,detail_place,$(TOP)/repair.odb))

floorplan-top: synth-top $(TOP)/pdn.odb
place-top: floorplan-top $(TOP)/placed.png $(TOP)/reports/placed.txt

# Figures of the placed top
$(TOP)/reports/placed.txt: $(TOP)/detail_place.odb flow/mca_top/report.tcl
	$(TOP_OPENROAD) flow/mca_top/report.tcl 2>&1 | tee $(TOP)/logs/report.log

# Layout picture of the placed top
$(TOP)/placed.png: $(TOP)/detail_place.odb flow/mca_top/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_DIR=$(TOP) $(OPENROAD) -gui -no_splash \
	  flow/mca_top/picture.tcl 2>&1 | tee $(TOP)/logs/picture.log

# Bump sites for the IR-drop sources of sign-off
bumps-top: $(TOP)/bumps.toml
$(TOP)/bumps.toml: $(TOP)/pdn.odb flow/mca_top/bumps.tcl
	$(TOP_OPENROAD) flow/mca_top/bumps.tcl 2>&1 | tee $(TOP)/logs/bumps.log
