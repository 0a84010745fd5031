# Top-level flow of mca_top

TOP := $(BUILD)/mca_top
TOP_THREADS := 8
TOP_VERILOG ?= $(shell flow/mca_top/rtl_files.sh rtl)
TOP_SDC ?= sdc/mca_top.sdc
TOP_SDC_FILES := $(TOP_SDC) $(wildcard sdc/mca_top_common.sdc)

# Hand-off views of the routed slice, one Liberty view a corner. The top's
# tree is balanced against the insertion that these views give, so the top
# must be built on the routed views and not on an early abstract.
TOP_SLICE_VIEWS ?= $(SLICE)/views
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
	$(TOP_ORFS) -j1 synth  # one run of the flow's two-target synthesis rule, as for the slice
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
$(eval $(call top_step,scan,$(TOP)/global_place.odb))
$(eval $(call top_step,repair,$(TOP)/scan.odb))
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

# Clock tree, routing and finish. These steps also read the procedures that
# they share in stages.tcl.
TOP_LATE_COMMON := $(TOP_COMMON) flow/mca_top/stages.tcl

define top_late_step
$(STAMPS)/mca_top.$(1).hash: $(2) FORCE
	@$(STAMP) $$@ $(2) flow/mca_top/$(3).tcl $(TOP_LATE_COMMON) $(4)

$(TOP)/$(1).odb: $(STAMPS)/mca_top.$(1).hash
	@mkdir -p $(TOP)/logs
	$(TOP_OPENROAD) flow/mca_top/$(3).tcl 2>&1 | tee $(TOP)/logs/$(1).log
endef

$(eval $(call top_late_step,cts,$(TOP)/detail_place.odb,cts))
$(eval $(call top_late_step,post_cts,$(TOP)/cts.odb,post_cts))
$(eval $(call top_late_step,global_route,$(TOP)/post_cts.odb,global_route))
$(eval $(call top_late_step,detail_route,$(TOP)/global_route.odb,detail_route))
$(eval $(call top_late_step,eco,$(TOP)/detail_route.odb,eco,flow/common/eco_route.tcl))
$(eval $(call top_late_step,eco_slew,$(TOP)/eco.odb,eco_slew,flow/common/eco_route.tcl))
$(eval $(call top_late_step,final,$(TOP)/eco_slew.odb,finish))

# Stream the top with the platform's layer map and merge the slice layout
# into its eight instances. The slice layout joins once it exists, and until
# then the slices stay empty cells, as the store banks inside them always do.
TOP_SLICE_GDS := $(wildcard $(SLICE)/final.gds)
TOP_LYT := $(TOP)/klayout.lyt
TOP_EMPTY := fakeram_256x64$(if $(TOP_SLICE_GDS),,|mca_slice)

$(STAMPS)/mca_top.gds.hash: $(TOP)/final.odb FORCE
	@STAMP_TEXT='$(TOP_SLICE_GDS)' $(STAMP) $@ $(TOP)/final.def $(STAMPS)/kit.hash $(TOP_SLICE_LEF) \
	  flow/mca_top/stream.py $(TOP_SLICE_GDS)

$(TOP_LYT): $(STAMPS)/mca_top.gds.hash
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $@ --reference-dir $(TOP) \
	  --lef-files $(KIT)/lef/asap7_tech_1x_201209.lef \
	  $(foreach flavour,$(SLICE_FLAVOURS),$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	  $(TOP_SLICE_LEF)

$(TOP)/final.gds: $(STAMPS)/mca_top.gds.hash $(TOP_LYT)
	GDS_ALLOW_EMPTY='^($(TOP_EMPTY))$$' klayout -zz -rd design_name=mca_top \
	  -rd in_def=$(TOP)/final.def -rd tech_file=$(TOP_LYT) \
	  -rd in_files="$(TOP_SLICE_GDS) $(foreach flavour,$(SLICE_FLAVOURS),$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" \
	  -rd out_file=$(TOP)/final.partial.gds -r flow/mca_top/stream.py 2>&1 | tee $(TOP)/logs/gds.log
	mv $(TOP)/final.partial.gds $@

# Layout picture of the routed top
$(TOP)/routed.png: $(TOP)/final.gds flow/mca_top/routed_picture.py
	STAGE_DIR=$(TOP) klayout -zz -r flow/mca_top/routed_picture.py 2>&1 | tee $(TOP)/logs/routed_picture.log

.PHONY: cts-top route-top gds-top
cts-top: place-top $(TOP)/post_cts.odb
route-top: cts-top $(TOP)/detail_route.odb
gds-top: route-top $(TOP)/final.gds $(TOP)/routed.png
