# Release 1.1 functional ECO

# Patched sources. The release 1.0 sources stay as they are, so that make
# rebuilds release 1.0's databases, and the ECO's RTL, bench and model
# changes are patches applied to a copy.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(wildcard eco/*.patch)

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patched

$(STAMPS)/eco.src.hash: FORCE
	@$(STAMP) $@ rtl tb model $(ECO_PATCHES)

$(ECO_SRC)/patched: $(STAMPS)/eco.src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do \
	  echo "eco: apply $$patch_file"; \
	  patch -s --batch -p1 -d $(ECO_SRC) < $$patch_file; \
	done
	touch $@

# Synthesize the patched slice with release 1.0's settings. Its netlist gives
# the cones that the ECO copies into the routed slice, and equivalence
# compares the ECO netlist with it.
ECO_SLICE := $(ECO)/mca_slice
ECO_SLICE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(SLICE_THREADS) \
  DESIGN_CONFIG=$(CURDIR)/flow/mca_slice/config.mk \
  WORK_HOME=$(CURDIR)/$(ECO_SLICE)/orfs \
  PLATFORM_DIR=$(CURDIR)/$(KIT) \
  SDC_FILE=$(abspath $(SLICE_SDC)) \
  DONT_USE_CELLS="$(SLICE_DONT_USE)"
ECO_SLICE_RESULTS := $(ECO_SLICE)/orfs/results/asap7/mca_slice/base

.PHONY: eco-synth-slice
eco-synth-slice: $(ECO_SLICE)/synth.v

$(STAMPS)/eco.mca_slice.synth.hash: $(ECO_SRC)/patched $(KIT).removed FORCE
	@$(STAMP) $@ $(ECO_SRC)/rtl $(STAMPS)/kit.hash flow/mca_slice/config.mk $(SLICE_SDC)

$(ECO_SLICE)/synth.v: $(STAMPS)/eco.mca_slice.synth.hash
	@mkdir -p $(ECO_SLICE)
	verilog="$$(flow/common/rtl_files.sh mca_slice $(ECO_SRC)/rtl | xargs realpath | tr '\n' ' ')"; \
	$(ECO_SLICE_ORFS) VERILOG_FILES="$$verilog" clean_synth; \
	$(ECO_SLICE_ORFS) VERILOG_FILES="$$verilog" -j1 synth
	cp $(ECO_SLICE_RESULTS)/1_2_yosys.v $@

# Slice ECO stages in build/eco/mca_slice: the patch and its routing, a
# repair round, the fill, and the release's finish step on the result
ECO_SLICE_OPENROAD := KIT_DIR=$(KIT) STAGE_DIR=$(ECO_SLICE) SDC_FILE=$(SLICE_SDC) THREADS=$(SLICE_THREADS) \
  $(OPENROAD) -threads $(SLICE_THREADS) -no_init -no_splash -exit
ECO_LEFS := $(foreach flavour,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
ECO_LIBERTY = $(foreach flavour,L R SL,$(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_$(flavour)VT_SS_*))
ECO_MAP_LIBERTY = $(foreach flavour,L R,$(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_$(flavour)VT_SS_*))

# The corrector's registers take their whole cones from the patched
# synthesis, so that the equivalence check compares one structure with
# itself: on release 1.0's syndrome trees, which the patched synthesis builds
# in another order, its SAT run left them undecided (run release-3)
ECO_SLICE_EXACT_ROOTS := '^u_read_path\.(correct_|ecc_|restore_live)'

$(STAMPS)/eco.mca_slice.plan.hash: $(ECO_SLICE)/synth.v $(SLICE)/final.odb FORCE
	@STAMP_TEXT=$(ECO_SLICE_EXACT_ROOTS) $(STAMP) $@ $(SLICE)/synth.v $(ECO_SLICE)/synth.v $(SLICE)/final.v \
	  scripts/eco_cones.py

$(ECO_SLICE)/plan.tcl: $(STAMPS)/eco.mca_slice.plan.hash
	@mkdir -p $(ECO_SLICE)/reports
	$(PYTHON_EXE) scripts/eco_cones.py --old-synth $(SLICE)/synth.v --new-synth $(ECO_SLICE)/synth.v \
	  --routed $(SLICE)/final.v --lef $(ECO_LEFS) $(KIT)/lef/fakeram_256x64.lef --liberty $(ECO_LIBERTY) \
	  --exact-roots $(ECO_SLICE_EXACT_ROOTS) \
	  --map-liberty $(ECO_MAP_LIBERTY) --tcl $@.partial --summary $(ECO_SLICE)/reports/cones.txt
	mv $@.partial $@

# The patched synthesis with its unnamed registers under the release's names,
# which the equivalence check compares the ECO netlist with
$(STAMPS)/eco.mca_slice.named.hash: $(ECO_SLICE)/synth.v FORCE
	@$(STAMP) $@ $(SLICE)/synth.v $(ECO_SLICE)/synth.v scripts/eco_register_names.py scripts/eco_cones.py

$(ECO_SLICE)/synth_named.v: $(STAMPS)/eco.mca_slice.named.hash
	$(PYTHON_EXE) scripts/eco_register_names.py --old-synth $(SLICE)/synth.v --new-synth $(ECO_SLICE)/synth.v \
	  --lef $(ECO_LEFS) $(KIT)/lef/fakeram_256x64.lef --liberty $(ECO_LIBERTY) --out $@

# Frozen exceptions and cell goals of the slice ECO, derived from its plan
# before the layout. The sign-off configuration includes the committed copy,
# which must equal the one that the plan gives; after a change of the plan,
# copy the new one over it. The buffers allowed are one for each release net
# that feeds the corrector's copied cones, and for repair a quarter of the new
# gates and flops, as eco-slice-9 allowed 48 for 196.
ECO_SLICE_PLAN_LIMITS := signoff/mca_slice_eco_plan.toml

.PHONY: eco-plan-limits
eco-plan-limits: $(ECO_SLICE)/plan.tcl
	$(PYTHON_EXE) scripts/eco_plan_limits.py --plan $< --repair-share 0.25 --out $(ECO_SLICE)/plan_limits.toml
	@if ! cmp -s $(ECO_SLICE)/plan_limits.toml $(ECO_SLICE_PLAN_LIMITS); then \
	  diff $(ECO_SLICE_PLAN_LIMITS) $(ECO_SLICE)/plan_limits.toml | head -20 || true; \
	  echo "eco-plan-limits: $(ECO_SLICE_PLAN_LIMITS) differs from the plan's: FAIL"; exit 1; fi
	@echo "eco-plan-limits: $(ECO_SLICE_PLAN_LIMITS) equals the plan's: PASS"

# A copy of the committed file without its first removed cell must fail
.PHONY: eco-plan-limits-cases
eco-plan-limits-cases: $(ECO_SLICE)/plan.tcl
	@mkdir -p $(ECO_SLICE)/cases
	awk '/^  "_[0-9]+_",$$/ && !dropped {dropped = 1; next} {print}' $(ECO_SLICE_PLAN_LIMITS) \
	  > $(ECO_SLICE)/cases/plan_missing_cell.toml
	@if cmp -s $(ECO_SLICE)/cases/plan_missing_cell.toml $(ECO_SLICE_PLAN_LIMITS); then \
	  echo "eco-plan-limits-cases: no removed cell to drop"; exit 1; fi
	@$(call expect_failure,$(MAKE) --no-print-directory -o $(ECO_SLICE)/plan.tcl eco-plan-limits \
	  ECO_SLICE_PLAN_LIMITS=$(ECO_SLICE)/cases/plan_missing_cell.toml > $(ECO_SLICE)/cases/plan_missing_cell.log 2>&1,eco-plan-limits)
	@grep -q 'differs from the plan' $(ECO_SLICE)/cases/plan_missing_cell.log

ECO_SLICE_COMMON := flow/eco/patch.tcl flow/common/stage.tcl flow/mca_slice/settings.tcl \
  flow/mca_slice/stages.tcl $(SLICE_SDC)

$(STAMPS)/eco.mca_slice.eco_patch.hash: $(ECO_SLICE)/plan.tcl FORCE
	@$(STAMP) $@ $(ECO_SLICE)/plan.tcl $(SLICE)/final.odb $(SLICE)/final.spef flow/eco/slice_apply.tcl \
	  $(ECO_SLICE_COMMON)

$(ECO_SLICE)/eco_patch.odb: $(STAMPS)/eco.mca_slice.eco_patch.hash
	@mkdir -p $(ECO_SLICE)/logs
	ECO_START_DB=$(SLICE)/final.odb ECO_START_SPEF=$(SLICE)/final.spef ECO_PLAN=$(ECO_SLICE)/plan.tcl \
	  $(ECO_SLICE_OPENROAD) flow/eco/slice_apply.tcl 2>&1 | tee $(ECO_SLICE)/logs/eco_patch.log

$(STAMPS)/eco.mca_slice.eco_repair.hash: $(ECO_SLICE)/eco_patch.odb FORCE
	@$(STAMP) $@ $(ECO_SLICE)/eco_patch.odb flow/eco/slice_repair.tcl $(ECO_SLICE_COMMON)

$(ECO_SLICE)/eco_repair.odb: $(STAMPS)/eco.mca_slice.eco_repair.hash
	$(ECO_SLICE_OPENROAD) flow/eco/slice_repair.tcl 2>&1 | tee $(ECO_SLICE)/logs/eco_repair.log

$(STAMPS)/eco.mca_slice.eco_fill.hash: $(ECO_SLICE)/eco_repair.odb FORCE
	@$(STAMP) $@ $(ECO_SLICE)/eco_repair.odb flow/eco/fill.tcl $(ECO_SLICE_COMMON)

$(ECO_SLICE)/eco_slew.odb: $(STAMPS)/eco.mca_slice.eco_fill.hash
	ECO_LEVEL=mca_slice ECO_FILL_SOURCE=eco_repair $(ECO_SLICE_OPENROAD) flow/eco/fill.tcl 2>&1 | tee $(ECO_SLICE)/logs/eco_fill.log

$(STAMPS)/eco.mca_slice.final.hash: $(ECO_SLICE)/eco_slew.odb FORCE
	@$(STAMP) $@ $(ECO_SLICE)/eco_slew.odb flow/mca_slice/finish.tcl $(ECO_SLICE_COMMON)

$(ECO_SLICE)/final.odb: $(STAMPS)/eco.mca_slice.final.hash
	$(ECO_SLICE_OPENROAD) flow/mca_slice/finish.tcl 2>&1 | tee $(ECO_SLICE)/logs/final.log

# Stream the ECO slice as the release's slice is streamed
ECO_SLICE_LYT := $(ECO_SLICE)/klayout.lyt

$(STAMPS)/eco.mca_slice.gds.hash: $(ECO_SLICE)/final.odb FORCE
	@$(STAMP) $@ $(ECO_SLICE)/final.def $(STAMPS)/kit.hash

$(ECO_SLICE_LYT): $(STAMPS)/eco.mca_slice.gds.hash
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $@ --reference-dir $(ECO_SLICE) \
	  --lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(ECO_LEFS) $(KIT)/lef/fakeram_256x64.lef

$(ECO_SLICE)/final.gds: $(STAMPS)/eco.mca_slice.gds.hash $(ECO_SLICE_LYT)
	GDS_ALLOW_EMPTY='fakeram_256x64' klayout -zz -rd design_name=mca_slice \
	  -rd in_def=$(ECO_SLICE)/final.def -rd tech_file=$(ECO_SLICE_LYT) -rd layer_map= -rd seal_file= \
	  -rd in_files="$(foreach flavour,$(SLICE_FLAVOURS),$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" \
	  -rd out_file=$(ECO_SLICE)/final.partial.gds -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_SLICE)/logs/gds.log
	mv $(ECO_SLICE)/final.partial.gds $@

# Views of the ECO slice for the top, one session a view
$(STAMPS)/eco.mca_slice.views.hash: $(ECO_SLICE)/final.odb FORCE
	@$(STAMP) $@ $(ECO_SLICE)/final.odb $(ECO_SLICE)/final.v $(ECO_SLICE)/final.spef flow/mca_slice/views.tcl \
	  $(ECO_SLICE_COMMON)

$(ECO_SLICE)/views/mca_slice.lef: $(STAMPS)/eco.mca_slice.views.hash
	for view in abstract slow typical fast; do \
	  VIEW=$$view $(ECO_SLICE_OPENROAD) flow/mca_slice/views.tcl 2>&1 | tee $(ECO_SLICE)/logs/views_$$view.log; \
	done

.PHONY: eco-slice eco-views-slice
eco-slice: $(ECO_SLICE)/final.gds $(ECO_SLICE)/synth_named.v eco-plan-limits
eco-views-slice: eco-slice $(ECO_SLICE)/views/mca_slice.lef

# Synthesize the patched top with release 1.0's settings and slice views, so
# that only the RTL differs from the release's synthesis
ECO_TOP := $(ECO)/mca_top
ECO_TOP_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/mca_top/config.mk \
  WORK_HOME=$(CURDIR)/$(ECO_TOP)/orfs \
  PLATFORM_DIR=$(CURDIR)/$(KIT) \
  NUM_CORES=$(TOP_THREADS) \
  SDC_FILE=$(abspath $(TOP_SDC)) \
  MCA_SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) \
  MCA_SLICE_LIB=$(abspath $(TOP_SLICE_LIB_SLOW)) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"
ECO_TOP_RESULTS := $(ECO_TOP)/orfs/results/asap7/mca_top/base

.PHONY: eco-synth-top
eco-synth-top: $(ECO_TOP)/synth.v

$(STAMPS)/eco.mca_top.synth.hash: $(ECO_SRC)/patched $(KIT).removed $(TOP_SLICE_VIEW_FILES) FORCE
	@$(STAMP) $@ $(ECO_SRC)/rtl $(STAMPS)/kit.hash flow/mca_top/config.mk flow/mca_top/synth_keep.tcl \
	  $(TOP_SDC_FILES) $(TOP_SLICE_VIEW_FILES)

$(ECO_TOP)/synth.v: $(STAMPS)/eco.mca_top.synth.hash
	@mkdir -p $(ECO_TOP)
	verilog="$$(flow/mca_top/rtl_files.sh $(ECO_SRC)/rtl | xargs realpath | tr '\n' ' ')"; \
	$(ECO_TOP_ORFS) VERILOG_FILES="$$verilog" clean_synth; \
	$(ECO_TOP_ORFS) VERILOG_FILES="$$verilog" -j1 synth
	cp $(ECO_TOP_RESULTS)/1_2_yosys.v $@

# Top ECO stages in build/eco/mca_top, on the ECO slice's views: the patch
# and its routing, the fill, and the release's finish step on the result
ECO_SLICE_VIEWS := $(ECO_SLICE)/views
ECO_TOP_OPENROAD := KIT_DIR=$(KIT) STAGE_DIR=$(ECO_TOP) SDC_FILE=$(TOP_SDC) THREADS=$(TOP_THREADS) \
  SLICE_LEF=$(ECO_SLICE_VIEWS)/mca_slice.lef SLICE_LIB_SLOW=$(ECO_SLICE_VIEWS)/mca_slice_slow.lib \
  SLICE_LIB_FAST=$(ECO_SLICE_VIEWS)/mca_slice_fast.lib \
  $(OPENROAD) -threads $(TOP_THREADS) -no_init -no_splash -exit
ECO_TOP_COMMON := flow/eco/patch.tcl flow/common/stage.tcl flow/mca_top/settings.tcl flow/mca_top/stages.tcl \
  $(TOP_SDC_FILES) $(ECO_SLICE_VIEWS)/mca_slice.lef

# The ID register's bit 4 reaches the read response register only behind the
# configuration packet's all-zero bitmap, read operation and address 0, which
# random patterns do not reach, so the top names that register
ECO_TOP_EXACT_ROOTS := 'u_free_return.response_payload\[4\]$$'

$(STAMPS)/eco.mca_top.plan.hash: $(ECO_TOP)/synth.v $(TOP)/final.odb FORCE
	@$(STAMP) $@ $(TOP)/synth.v $(ECO_TOP)/synth.v $(TOP)/final.v scripts/eco_cones.py

$(ECO_TOP)/plan.tcl: $(STAMPS)/eco.mca_top.plan.hash
	@mkdir -p $(ECO_TOP)/reports
	$(PYTHON_EXE) scripts/eco_cones.py --old-synth $(TOP)/synth.v --new-synth $(ECO_TOP)/synth.v \
	  --routed $(TOP)/final.v --lef $(ECO_LEFS) $(TOP_SLICE_LEF) --liberty $(ECO_LIBERTY) --leaf-cells mca_slice \
	  --exact-roots $(ECO_TOP_EXACT_ROOTS) \
	  --map-liberty $(ECO_MAP_LIBERTY) --tcl $@.partial --summary $(ECO_TOP)/reports/cones.txt
	mv $@.partial $@

$(STAMPS)/eco.mca_top.eco_patch.hash: $(ECO_TOP)/plan.tcl $(ECO_SLICE_VIEWS)/mca_slice.lef FORCE
	@$(STAMP) $@ $(ECO_TOP)/plan.tcl $(TOP)/final.odb $(TOP)/final.spef flow/eco/top_apply.tcl \
	  $(ECO_TOP_COMMON) \
	  $(ECO_SLICE_VIEWS)/mca_slice_slow.lib $(ECO_SLICE_VIEWS)/mca_slice_fast.lib

$(ECO_TOP)/eco_patch.odb: $(STAMPS)/eco.mca_top.eco_patch.hash
	@mkdir -p $(ECO_TOP)/logs
	ECO_START_DB=$(TOP)/final.odb ECO_START_SPEF=$(TOP)/final.spef ECO_PLAN=$(ECO_TOP)/plan.tcl \
	  $(ECO_TOP_OPENROAD) flow/eco/top_apply.tcl 2>&1 | tee $(ECO_TOP)/logs/eco_patch.log

$(STAMPS)/eco.mca_top.eco_fill.hash: $(ECO_TOP)/eco_patch.odb FORCE
	@$(STAMP) $@ $(ECO_TOP)/eco_patch.odb flow/eco/fill.tcl $(ECO_TOP_COMMON)

$(ECO_TOP)/eco_slew.odb: $(STAMPS)/eco.mca_top.eco_fill.hash
	ECO_LEVEL=mca_top ECO_FILL_SOURCE=eco_patch $(ECO_TOP_OPENROAD) flow/eco/fill.tcl 2>&1 | tee $(ECO_TOP)/logs/eco_fill.log

$(STAMPS)/eco.mca_top.final.hash: $(ECO_TOP)/eco_slew.odb FORCE
	@$(STAMP) $@ $(ECO_TOP)/eco_slew.odb flow/mca_top/finish.tcl $(ECO_TOP_COMMON)

$(ECO_TOP)/final.odb: $(STAMPS)/eco.mca_top.final.hash
	$(ECO_TOP_OPENROAD) flow/mca_top/finish.tcl 2>&1 | tee $(ECO_TOP)/logs/final.log

# Stream the ECO top with the ECO slice merged into its eight instances
ECO_TOP_LYT := $(ECO_TOP)/klayout.lyt

$(STAMPS)/eco.mca_top.gds.hash: $(ECO_TOP)/final.odb $(ECO_SLICE)/final.gds FORCE
	@$(STAMP) $@ $(ECO_TOP)/final.def $(STAMPS)/kit.hash $(ECO_SLICE_VIEWS)/mca_slice.lef flow/mca_top/stream.py \
	  $(ECO_SLICE)/final.gds

$(ECO_TOP_LYT): $(STAMPS)/eco.mca_top.gds.hash
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $@ --reference-dir $(ECO_TOP) \
	  --lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(ECO_LEFS) $(ECO_SLICE_VIEWS)/mca_slice.lef

$(ECO_TOP)/final.gds: $(STAMPS)/eco.mca_top.gds.hash $(ECO_TOP_LYT)
	GDS_ALLOW_EMPTY='^(fakeram_256x64)$$' klayout -zz -rd design_name=mca_top \
	  -rd in_def=$(ECO_TOP)/final.def -rd tech_file=$(ECO_TOP_LYT) \
	  -rd in_files="$(ECO_SLICE)/final.gds $(foreach flavour,$(SLICE_FLAVOURS),$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" \
	  -rd out_file=$(ECO_TOP)/final.partial.gds -r flow/mca_top/stream.py 2>&1 | tee $(ECO_TOP)/logs/gds.log
	mv $(ECO_TOP)/final.partial.gds $@

.PHONY: eco-top
eco-top: $(ECO_TOP)/final.gds

# Own checks of release 1.1: the four-state check of the patched RTL, the scan
# shift through every chain of the ECO layouts, the checks of the targets on
# them, and the hand-off from them. The workload's activity for the drop
# comes from the patched RTL and bench.
ECO_LAYOUT := LAYOUT_SLICE=$(ECO_SLICE) LAYOUT_TOP=$(ECO_TOP) CHECKS=$(ECO)/checks \
  TOP_SLICE_VIEWS=$(ECO_SLICE_VIEWS) HANDOFF_SLICE=$(ECO_SLICE) HANDOFF_TOP=$(ECO_TOP)
ECO_ACTIVITY_SOURCES = $(shell flow/common/rtl_files.sh mca_top $(ECO_SRC)/rtl) tb/models/fakeram_256x64.sv \
  tb/models/ICGx1_ASAP7_75t_R.sv $(ECO_SRC)/tb/mca_ref_pkg.sv $(ECO_SRC)/tb/mca_tb.sv tb/activity.sv
ECO_WITHDRAWN_FILES = $(SLICE)/synth.v $(ECO_SLICE)/synth.v $(ECO_SLICE)/final.v $(ECO_SLICE)/final.def \
  $(ECO_SLICE_VIEWS) $(TOP)/synth.v $(ECO_TOP)/synth.v $(ECO_TOP)/final.v $(ECO_TOP)/final.def \
  $(if $(wildcard $(BUILD)/handoff/MANIFEST.tsv),$(HANDOFF_WITHDRAWN_FILES))

.PHONY: eco-xcheck eco-scan-shift eco-checks eco-handoff eco-reports
eco-xcheck: $(ECO_SRC)/patched
	tb/xcheck/run.sh $(ECO_SRC)/rtl $(ECO)/xcheck

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN=$(ECO)/scan SCAN_SLICE_NETLIST=$(ECO_SLICE)/final.v \
	  SCAN_TOP_NETLISTS="$(ECO_TOP)/final.v $(ECO_SLICE)/final.v"

eco-checks: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory -k checks $(ECO_LAYOUT) ACTIVITY_SOURCES="$(ECO_ACTIVITY_SOURCES)" \
	  WITHDRAWN_FILES="$(ECO_WITHDRAWN_FILES)"

eco-handoff:
	$(MAKE) --no-print-directory handoff $(ECO_LAYOUT) HANDOFF=$(BUILD)/handoff

# Own check of the corrector's registers by BDD (scripts/cone_equiv.py):
# their next-state functions and clock enables in the ECO netlist against
# the patched synthesis. It stood in for the sign-off's equivalence while
# the ECO kept release 1.0's syndrome trees, which the sign-off's SAT run
# left undecided (run release-3). Now that the corrector's cones come from
# the patched synthesis, the sign-off decides them, and make signoff no
# longer runs this check. The case after it swaps two corrected bits' D pins
# in a copy of the ECO netlist, and must fail.
ECO_CONE_REGISTERS := ^u_read_path\.(correct_|ecc_|restore_live)
ECO_CONE_EQUIV = $(PYTHON_EXE) scripts/cone_equiv.py --reference $(ECO_SLICE)/synth_named.v \
  --lef $(ECO_LEFS) $(KIT)/lef/fakeram_256x64.lef --liberty $(ECO_LIBERTY) \
  --registers '$(ECO_CONE_REGISTERS)' --hold scan_en=0
.PHONY: eco-cone-equiv eco-cone-equiv-case
eco-cone-equiv: $(ECO_SLICE)/synth_named.v
	@mkdir -p $(ECO_SLICE)/reports
	$(ECO_CONE_EQUIV) --implementation $(ECO_SLICE)/final.v --report $(ECO_SLICE)/reports/cone_equiv.txt

eco-cone-equiv-case: $(ECO_SLICE)/synth_named.v
	@mkdir -p $(ECO_SLICE)/cases
	sed 's/\.D(\\u_read_path\.decoded_record\[5\] )/.D(\\u_read_path.decoded_record[6] )/' \
	  $(ECO_SLICE)/final.v > $(ECO_SLICE)/cases/swapped_d.v
	@if cmp -s $(ECO_SLICE)/final.v $(ECO_SLICE)/cases/swapped_d.v; then \
	  echo "eco-cone-equiv-case: the swap matched nothing in $(ECO_SLICE)/final.v"; exit 1; fi
	@if $(ECO_CONE_EQUIV) --implementation $(ECO_SLICE)/cases/swapped_d.v \
	  --report $(ECO_SLICE)/cases/swapped_d.txt; then \
	  echo "eco-cone-equiv-case: the swapped D pins passed: FAIL"; exit 1; fi
	@grep -q 'DIFFERS D of u_read_path.correct_record\[5\]' $(ECO_SLICE)/cases/swapped_d.txt || \
	  { echo "eco-cone-equiv-case: the report does not name correct_record[5]: FAIL"; exit 1; }
	@echo "eco-cone-equiv-case: the swapped D pins fail as they should: PASS"

eco-reports: eco-wire-changes
	$(MAKE) --no-print-directory -k cell-classes boundary-paths boundary-pins $(ECO_LAYOUT)

# The nets whose wires differ from the release's, at each ECO level
.PHONY: eco-wire-changes
eco-wire-changes:
	RELEASE_DB=$(SLICE)/final.odb ECO_DB=$(ECO_SLICE)/final.odb WIRE_REPORT=$(ECO_SLICE)/reports/wire_changes.txt \
	  $(OPENROAD) -no_init -no_splash -exit flow/eco/wire_changes.tcl
	RELEASE_DB=$(TOP)/final.odb ECO_DB=$(ECO_TOP)/final.odb WIRE_REPORT=$(ECO_TOP)/reports/wire_changes.txt \
	  $(OPENROAD) -no_init -no_splash -exit flow/eco/wire_changes.tcl

# Release 1.1's whole build and sign-off: release 1.0's layouts from the
# checkout, the ECO on each, the sign-off of both ECO levels, then the own
# checks and the hand-off from the ECO layouts. The release top's flow and
# the patched top's synthesis read only the release slice's views, so they
# run beside the slice's ECO (log in build/release_top.log); the patched
# sources are made first, since both branches read them. The slice's
# sign-off runs beside the end of the release top's flow and the top's ECO,
# which only read the ECO slice's views; the top's sign-off runs beside the
# own checks and the hand-off. Every step runs, and the target fails at the
# end if any failed.
.PHONY: signoff release
signoff:
	$(MAKE) views-slice
	$(MAKE) eco-sources
	@status=0; mkdir -p $(BUILD)/signoff; \
	$(MAKE) gds-top eco-synth-top > $(BUILD)/release_top.log 2>&1 & release_top_job=$$!; \
	$(MAKE) eco-views-slice || status=1; \
	signoff run signoff/mca_slice_eco.toml --record --out $(BUILD)/signoff/mca_slice_eco -j $(SLICE_SIGNOFF_JOBS) \
	  > $(BUILD)/signoff_mca_slice_eco.log 2>&1 & slice_job=$$!; \
	wait $$release_top_job || { status=1; echo "signoff: the release top's flow failed, see $(BUILD)/release_top.log"; }; \
	$(MAKE) eco-top || status=1; \
	wait $$slice_job || status=1; \
	signoff run signoff/mca_top_eco.toml --record --out $(BUILD)/signoff/mca_top_eco -j $(TOP_SIGNOFF_JOBS) \
	  > $(BUILD)/signoff_mca_top_eco.log 2>&1 & top_job=$$!; \
	$(MAKE) -k eco-xcheck eco-scan-shift eco-handoff || status=1; \
	$(MAKE) -k eco-checks eco-reports || status=1; \
	wait $$top_job || status=1; \
	for level in mca_slice_eco mca_top_eco; do \
	  tail -n 3 $(BUILD)/signoff_$$level.log; \
	  grep -q '^SIGNOFF PASS' $(BUILD)/signoff_$$level.log || status=1; \
	done; \
	echo "signoff: make signoff ends with status $$status"; \
	exit $$status

# Release bars on both ECO levels, after make signoff, whose recorded
# figures a release run compares with
release:
	@status=0; mkdir -p $(BUILD)/signoff; \
	signoff run signoff/mca_slice_eco.toml --release --out $(BUILD)/signoff/mca_slice_eco_release -j $(SLICE_SIGNOFF_JOBS) \
	  > $(BUILD)/release_mca_slice_eco.log 2>&1 & slice_job=$$!; \
	signoff run signoff/mca_top_eco.toml --release --out $(BUILD)/signoff/mca_top_eco_release -j $(TOP_SIGNOFF_JOBS) \
	  > $(BUILD)/release_mca_top_eco.log 2>&1 || status=1; \
	wait $$slice_job || status=1; \
	for level in mca_slice_eco mca_top_eco; do \
	  tail -n 3 $(BUILD)/release_$$level.log; \
	  grep -q '^SIGNOFF PASS' $(BUILD)/release_$$level.log || status=1; \
	done; \
	echo "release: make release ends with status $$status"; \
	exit $$status

# The patched bench on broken copies of the patched RTL, each of which must fail
.PHONY: eco-bench-cases
eco-bench-cases: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory bench-cases BENCH_CASE_PATCHES=tests/cases/eco_bench BENCH_CASE_RTL=$(ECO_SRC)/rtl \
	  BENCH_CASE_DIR=$(ECO)/bench_cases \
	  BENCH_FILES="tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv $(ECO_SRC)/tb/mca_ref_pkg.sv $(ECO_SRC)/tb/mca_tb.sv"

# Picture of the ECO slice with its new cells marked
$(ECO_SLICE)/eco.png: $(ECO_SLICE)/final.odb flow/eco/picture.py
	KIT_DIR=$(KIT) RELEASE_DEF=$(SLICE)/final.def ECO_DEF=$(ECO_SLICE)/final.def PICTURE=$@ \
	  klayout -zz -r flow/eco/picture.py

eco-slice: $(ECO_SLICE)/eco.png

# Murphi models of release 1.1, outside CI
.PHONY: model-eco
model-eco: $(ECO_SRC)/patched
	MODEL_BUILD=$(ECO)/model $(ECO_SRC)/model/run.sh
