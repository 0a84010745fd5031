# Own checks of the targets

CHECKS ?= $(BUILD)/checks
CHECK_THREADS ?= 2
STA ?= sta
CHECK_OPENROAD := $(OPENROAD) -threads $(CHECK_THREADS) -no_init -no_splash -exit

# Inputs. CHECK_STAGE=interim runs the checks on what exists before the top
# is routed: the placed top, and the placed slice or its earlier routed run.
# LAYOUT_SLICE and LAYOUT_TOP name the folders of the finished layouts, which
# for release 1.1 are those of the ECO.
CHECK_STAGE ?= final
LAYOUT_SLICE ?= $(SLICE)
LAYOUT_TOP ?= $(TOP)

ifeq ($(CHECK_STAGE),final)
FLAT_TOP_VERILOG ?= $(LAYOUT_TOP)/final.v
FLAT_TOP_SPEF ?= $(LAYOUT_TOP)/final.spef
FLAT_TOP_PARASITICS ?= extracted
FLAT_SLICE_VERILOG ?= $(LAYOUT_SLICE)/final.v
FLAT_SLICE_SPEF ?= $(LAYOUT_SLICE)/final.spef
TARGETS_SLICE_DB ?= $(LAYOUT_SLICE)/final.odb
TARGETS_TOP_DB ?= $(LAYOUT_TOP)/final.odb
IR_SLICE_DB ?= $(LAYOUT_SLICE)/final.odb
IR_SLICE_SPEF ?= $(LAYOUT_SLICE)/final.spef
IR_SLICE_LIB ?= $(LAYOUT_SLICE)/views/mca_slice_typical.lib
IR_TOP_DB ?= $(LAYOUT_TOP)/final.odb
IR_TOP_SPEF ?= $(LAYOUT_TOP)/final.spef
WITHDRAWN_FILES ?= $(SLICE)/synth.v $(SLICE)/detail_place.v $(SLICE)/detail_place.def \
  $(LAYOUT_SLICE)/final.v $(LAYOUT_SLICE)/final.def $(LAYOUT_SLICE)/views \
  $(TOP)/synth.v $(LAYOUT_TOP)/final.v $(LAYOUT_TOP)/final.def
else ifeq ($(CHECK_STAGE),interim)
FLAT_TOP_DB ?= $(TOP)/detail_place.odb
FLAT_TOP_VERILOG ?= $(CHECKS)/mca_top_detail_place.v
FLAT_TOP_SPEF ?= $(CHECKS)/mca_top_detail_place.spef
FLAT_TOP_PARASITICS ?= estimated from placement without a clock tree in the top
FLAT_SLICE_VERILOG ?= $(CHECKS)/mca_slice_detail_route.v
FLAT_SLICE_SPEF ?= $(SLICE)/extracted.spef
TARGETS_SLICE_DB ?= $(SLICE)/detail_place.odb
TARGETS_TOP_DB ?= $(TOP)/detail_place.odb
IR_SLICE_DB ?= $(SLICE)/detail_route.odb
IR_SLICE_SPEF ?= $(SLICE)/extracted.spef
IR_SLICE_LIB ?= $(SLICE)/abstract/mca_slice_typical.lib
IR_TOP_DB ?= $(TOP)/detail_place.odb
IR_TOP_SPEF ?=
WITHDRAWN_FILES ?= $(SLICE)/synth.v $(SLICE)/detail_place.v $(SLICE)/detail_place.def \
  $(SLICE)/abstract $(TOP)/synth.v
else
$(error CHECK_STAGE must be final or interim)
endif

# Write the inputs that the flow does not: for the interim run the netlists of
# the databases and the top's parasitics estimated from placement, and for the
# IR drop the bump sites of the top under analysis. The flow's databases are
# read here, never rebuilt.
.PHONY: flat-timing-inputs ir-drop-bumps
flat-timing-inputs:
ifeq ($(CHECK_STAGE),interim)
	@mkdir -p $(CHECKS)/logs
	KIT_DIR=$(KIT) FLAT_DATABASE=$(SLICE)/detail_route.odb FLAT_WRITE_NETLIST=$(CHECKS)/mca_slice_detail_route.v \
	  $(CHECK_OPENROAD) scripts/flat_timing.tcl > $(CHECKS)/logs/flat_timing_slice_netlist.log 2>&1
	KIT_DIR=$(KIT) FLAT_DATABASE=$(FLAT_TOP_DB) FLAT_WRITE_NETLIST=$(FLAT_TOP_VERILOG) \
	  FLAT_WRITE_SPEF=$(FLAT_TOP_SPEF) FLAT_EXTRA_LIBERTY=$(TOP_SLICE_LIB_SLOW) \
	  $(CHECK_OPENROAD) scripts/flat_timing.tcl > $(CHECKS)/logs/flat_timing_top_netlist.log 2>&1
endif

ir-drop-bumps:
	@mkdir -p $(CHECKS)/bumps $(CHECKS)/logs
	@test -f $(IR_TOP_DB) || { echo "ir-drop: FAIL: $(IR_TOP_DB) does not exist"; exit 1; }
	ln -sf $(abspath $(IR_TOP_DB)) $(CHECKS)/bumps/pdn.odb
	KIT_DIR=$(KIT) STAGE_DIR=$(CHECKS)/bumps SDC_FILE=$(TOP_SDC) THREADS=$(CHECK_THREADS) \
	  SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB_SLOW=$(TOP_SLICE_LIB_SLOW) SLICE_LIB_FAST=$(TOP_SLICE_LIB_FAST) \
	  $(CHECK_OPENROAD) flow/mca_top/bumps.tcl > $(CHECKS)/logs/bumps.log 2>&1
	@grep '^bumps:' $(CHECKS)/logs/bumps.log

# Flat timing of the top with its eight slices, one session a mode and corner,
# CHECK_THREADS sessions at a time
FLAT_RUNS ?= func_slow func_typical func_fast shift_slow shift_fast

flat_session = KIT_DIR=$(KIT) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) \
  FLAT_TOP_VERILOG=$(4) FLAT_TOP_SPEF=$(5) FLAT_TOP_PARASITICS="$(6)" \
  FLAT_SLICE_VERILOG=$(7) FLAT_SLICE_SPEF=$(8) FLAT_REPORT=$(9) SIGNOFF_MODE=$(1) \
  $(STA) -threads 1 -no_init -no_splash -exit scripts/flat_timing.tcl

.PHONY: flat-timing
flat-timing: flat-timing-inputs
	@mkdir -p $(CHECKS)/flat_timing $(CHECKS)/logs
	@rm -f $(CHECKS)/flat_timing/*.txt
	@echo "flat-timing: sessions $(FLAT_RUNS), $(CHECK_THREADS) at a time"
	@printf '%s\n' $(FLAT_RUNS) | xargs -P $(CHECK_THREADS) -I RUN bash -c 'run=RUN; \
	  echo "flat-timing: start $$run"; \
	  if $(call flat_session,$${run%_*},$${run#*_},sdc/mca_top_$${run%_*}.sdc,$(FLAT_TOP_VERILOG),$(FLAT_TOP_SPEF),$(FLAT_TOP_PARASITICS),$(FLAT_SLICE_VERILOG),$(FLAT_SLICE_SPEF),$(CHECKS)/flat_timing/$$run.txt) \
	    > $(CHECKS)/logs/flat_timing_$$run.log 2>&1; then status=passed; else status=failed; fi; \
	  grep "^flat_timing: \(func\|shift\|FAIL\|PASS\)" $(CHECKS)/logs/flat_timing_$$run.log; \
	  if grep -q "^Warning 16[0-9][0-9]: .*spef.* not found" $(CHECKS)/logs/flat_timing_$$run.log; then \
	    echo "flat-timing: $$run FAIL: the parasitics name nets or pins that the netlist lacks"; \
	    echo "verdict FAIL parasitics do not match the netlist" >> $(CHECKS)/flat_timing/$$run.txt; status=failed; fi; \
	  echo "flat-timing: $$run $$status"; test $$status = passed' || true
	@for run in $(FLAT_RUNS); do \
	  test -f $(CHECKS)/flat_timing/$$run.txt && echo "$$run $$(grep '^verdict' $(CHECKS)/flat_timing/$$run.txt | tail -n 1)" \
	    || echo "$$run verdict FAIL no report, see $(CHECKS)/logs/flat_timing_$$run.log"; \
	done | tee $(CHECKS)/flat_timing.txt
	@if grep -qv 'verdict PASS$$' $(CHECKS)/flat_timing.txt; then \
	  echo "flat-timing: FAIL"; exit 1; else echo "flat-timing: PASS"; fi

# Floorplan and threshold-voltage targets
.PHONY: check-targets
check-targets:
	@mkdir -p $(CHECKS)
	CHECK_SLICE_START_DB=$(SLICE)/floorplan.odb CHECK_SLICE_DB=$(TARGETS_SLICE_DB) CHECK_TOP_DB=$(TARGETS_TOP_DB) \
	  CHECK_REPORT=$(CHECKS)/targets.txt $(CHECK_OPENROAD) scripts/check_targets.tcl

# Workload activity: the bench's sustained all-port workload on the RTL, dumped
# from the cycle at which the ring is full for ACTIVITY_CYCLES cycles, then
# counted per bit of the design under test
ACTIVITY := $(CHECKS)/activity
ACTIVITY_CYCLES ?= 2000
ACTIVITY_SOURCES := $(shell flow/common/rtl_files.sh mca_top rtl) $(BENCH_FILES) tb/activity.sv

.PHONY: activity
activity: $(ACTIVITY)/workload.saif

# Gate optimization stays off, because Verilator 5.046 stops with an internal
# error in V3Localize when it traces this bench with it on.
$(ACTIVITY)/workload.vcd: $(ACTIVITY_SOURCES)
	@mkdir -p $(ACTIVITY)
	@echo "activity: building the bench with tracing in $(ACTIVITY)/obj"
	@rm -rf $(ACTIVITY)/obj
	@$(BENCH_VERILATOR) --trace -fno-gate -j $(BENCH_THREADS) -Mdir $(ACTIVITY)/obj $(ACTIVITY_SOURCES) \
	  > $(ACTIVITY)/build.log 2>&1 || { echo "activity: FAIL, build stopped, see $(ACTIVITY)/build.log"; exit 1; }
	@$(MAKE) -s -C $(ACTIVITY)/obj -f Vmca_tb.mk -j $(BENCH_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	  >> $(ACTIVITY)/build.log 2>&1 || { echo "activity: FAIL, build stopped, see $(ACTIVITY)/build.log"; exit 1; }
	@echo "activity: running +test=workload, $(ACTIVITY_CYCLES) cycles dumped"
	@$(ACTIVITY)/obj/Vmca_tb +verilator+seed+1 +test=workload +period_ns=1.25 +activity_cycles=$(ACTIVITY_CYCLES) \
	  +activity_file=$@.partial > $(ACTIVITY)/run.log 2>&1 || true
	@grep '^\[.*\] \(workload\|activity\):' $(ACTIVITY)/run.log
	@if grep -q '^BENCH FAIL' $(ACTIVITY)/run.log || ! grep -q 'activity: window closed' $(ACTIVITY)/run.log; then \
	  echo "activity: FAIL, the workload run did not reach the end of the window, see $(ACTIVITY)/run.log"; exit 1; fi
	@mv $@.partial $@
	@echo "activity: wrote $@ ($$(du -m $@ | cut -f1) MB)"

$(ACTIVITY)/workload.saif: $(ACTIVITY)/workload.vcd scripts/vcd_to_saif.py
	scripts/vcd_to_saif.py $< mca_tb.dut $@

# Static IR drop: the slice fed at its own pins, then the top fed at its
# bumps with each slice drawing the slice's power. Cells switch at the
# workload's activity, or at the timer's default with IR_ACTIVITY=default. The
# slice takes the activity of u_slice_1, which toggled most in the window (tied
# with u_slice_5), though all eight lie within 0.05% of each other.
IR_ACTIVITY ?= workload
IR_ACTIVITY_FILE ?= $(ACTIVITY)/workload.saif
IR_SLICE_SCOPE ?= mca_tb/dut/u_slice_1
IR_TOP_SCOPE ?= mca_tb/dut
IR_NAME := $(if $(filter default,$(IR_ACTIVITY)),_default)

.PHONY: ir-drop
ir-drop: ir-drop-bumps $(if $(filter workload,$(IR_ACTIVITY)),activity)
	@mkdir -p $(CHECKS)/logs
	@status=0; \
	KIT_DIR=$(KIT) THREADS=$(CHECK_THREADS) IR_LEVEL=slice IR_DATABASE=$(IR_SLICE_DB) IR_SPEF=$(IR_SLICE_SPEF) \
	  IR_SDC=sdc/mca_slice_func.sdc IR_REPORT=$(CHECKS)/ir_drop_slice$(IR_NAME).txt IR_ACTIVITY=$(IR_ACTIVITY) \
	  IR_ACTIVITY_FILE=$(IR_ACTIVITY_FILE) IR_ACTIVITY_SCOPE=$(IR_SLICE_SCOPE) \
	  $(CHECK_OPENROAD) scripts/ir_drop.tcl > $(CHECKS)/logs/ir_drop_slice$(IR_NAME).log 2>&1 || status=1; \
	grep '^ir_drop:' $(CHECKS)/logs/ir_drop_slice$(IR_NAME).log; \
	KIT_DIR=$(KIT) THREADS=$(CHECK_THREADS) IR_LEVEL=top IR_DATABASE=$(IR_TOP_DB) IR_SPEF=$(IR_TOP_SPEF) IR_SDC=sdc/mca_top_func.sdc \
	  IR_SLICE_LIB=$(IR_SLICE_LIB) IR_SLICE_REPORT=$(CHECKS)/ir_drop_slice$(IR_NAME).txt IR_BUMPS=$(CHECKS)/bumps/bumps.toml \
	  IR_REPORT=$(CHECKS)/ir_drop_top$(IR_NAME).txt IR_ACTIVITY=$(IR_ACTIVITY) \
	  IR_ACTIVITY_FILE=$(IR_ACTIVITY_FILE) IR_ACTIVITY_SCOPE=$(IR_TOP_SCOPE) \
	  $(CHECK_OPENROAD) scripts/ir_drop.tcl > $(CHECKS)/logs/ir_drop_top$(IR_NAME).log 2>&1 || status=1; \
	grep '^ir_drop:\|ERROR' $(CHECKS)/logs/ir_drop_top$(IR_NAME).log; \
	if [ $$status -ne 0 ]; then echo "ir-drop: FAIL"; exit 1; fi; echo "ir-drop: PASS"

# The withdrawn SRAM shape in every netlist, DEF and view that the flow writes
.PHONY: check-withdrawn
check-withdrawn:
	scripts/check_withdrawn.tcl $(WITHDRAWN_FILES)

.PHONY: checks
checks: check-withdrawn check-targets flat-timing ir-drop

# Each check must fail on its bad input in tests/cases
.PHONY: flat-timing-cases check-targets-cases ir-drop-cases withdrawn-cases banking-figures-cases checks-cases
checks-cases: flat-timing-cases check-targets-cases ir-drop-cases withdrawn-cases banking-figures-cases

FLAT_CASE := tests/cases/flat_timing/late_slice_clock

flat-timing-cases:
	@mkdir -p $(BUILD)/cases
	@$(call expect_failure,$(call flat_session,func,slow,$(FLAT_CASE)/mca_top.sdc,$(FLAT_CASE)/mca_top.v,,none,$(FLAT_CASE)/mca_slice.v,$(FLAT_CASE)/mca_slice.spef,$(BUILD)/cases/flat_timing/late_slice_clock.txt),flat_timing.tcl)

check-targets-cases:
	@mkdir -p $(BUILD)/cases
	STAGE_DIR=$(TOP) CASE_DB=$(BUILD)/cases/wide_channel.odb $(CHECK_OPENROAD) tests/cases/check_targets/wide_channel.tcl
	@$(call expect_failure,CHECK_SLICE_START_DB=$(SLICE)/floorplan.odb CHECK_SLICE_DB=$(SLICE)/detail_place.odb \
	  CHECK_TOP_DB=$(BUILD)/cases/wide_channel.odb CHECK_REPORT=$(BUILD)/cases/wide_channel.txt \
	  $(CHECK_OPENROAD) scripts/check_targets.tcl,check_targets.tcl)

# The activity cases run on the placed slice: an activity file whose scope
# matches nothing, and one that names the slice's ports but no register. The
# bump case takes the slice's timing view, or its abstract before the views
# exist.
IR_CASE_SLICE_LIB = $(firstword $(wildcard $(SLICE)/views/mca_slice_typical.lib) $(SLICE)/abstract/mca_slice_typical.lib)
IR_CASE_SLICE = KIT_DIR=$(KIT) THREADS=$(CHECK_THREADS) IR_LEVEL=slice IR_DATABASE=$(SLICE)/detail_place.odb \
  IR_SDC=sdc/mca_slice_func.sdc IR_ACTIVITY_SCOPE=$(IR_SLICE_SCOPE)

ir-drop-cases:
	@mkdir -p $(BUILD)/cases
	@$(call expect_failure,$(IR_CASE_SLICE) IR_ACTIVITY_FILE=tests/cases/ir_drop/wrong_scope/activity.saif \
	  IR_REPORT=$(BUILD)/cases/ir_drop_wrong_scope.txt $(CHECK_OPENROAD) scripts/ir_drop.tcl \
	  > $(BUILD)/cases/ir_drop_wrong_scope.log 2>&1,ir_drop.tcl)
	@grep '^ir_drop: FAIL: .*no activity under the scope' $(BUILD)/cases/ir_drop_wrong_scope.log
	@$(call expect_failure,$(IR_CASE_SLICE) IR_ACTIVITY_FILE=tests/cases/ir_drop/ports_only/activity.saif \
	  IR_REPORT=$(BUILD)/cases/ir_drop_ports_only.txt $(CHECK_OPENROAD) scripts/ir_drop.tcl \
	  > $(BUILD)/cases/ir_drop_ports_only.log 2>&1,ir_drop.tcl)
	@grep '^ir_drop: FAIL: .*under the floor' $(BUILD)/cases/ir_drop_ports_only.log
	@$(call expect_failure,KIT_DIR=$(KIT) THREADS=$(CHECK_THREADS) IR_LEVEL=top IR_DATABASE=$(TOP)/detail_place.odb \
	  IR_SDC=sdc/mca_top_func.sdc IR_SLICE_LIB=$(IR_CASE_SLICE_LIB) IR_ACTIVITY=default \
	  IR_SLICE_REPORT=tests/cases/ir_drop/one_bump/slice.txt IR_BUMPS=tests/cases/ir_drop/one_bump/bumps.toml \
	  IR_REPORT=$(BUILD)/cases/ir_drop_one_bump.txt $(CHECK_OPENROAD) scripts/ir_drop.tcl \
	  > $(BUILD)/cases/ir_drop_one_bump.log 2>&1,ir_drop.tcl)
	@grep '^ir_drop: FAIL: .*over' $(BUILD)/cases/ir_drop_one_bump.log

withdrawn-cases:
	@mkdir -p $(BUILD)/cases
	@$(call expect_failure,scripts/check_withdrawn.tcl tests/cases/check_withdrawn,check_withdrawn.tcl)
	@$(call expect_failure,scripts/check_withdrawn.tcl $(SLICE)/synth.v tests/cases/check_withdrawn/missing.v,check_withdrawn.tcl)
	$(PYTHON_EXE) tests/cases/check_withdrawn/store_on_withdrawn_shape_gds.py $(BUILD)/cases/store_on_withdrawn_shape.gds
	@$(call expect_failure,scripts/check_withdrawn.tcl $(BUILD)/cases/store_on_withdrawn_shape.gds \
	  > $(BUILD)/cases/withdrawn_gds.log 2>&1,check_withdrawn.tcl)
	@grep '^withdrawn: .*store_on_withdrawn_shape.gds names fakeram_256x128' $(BUILD)/cases/withdrawn_gds.log

# Placed cells of the routed top by class, with the hold buffers grouped by
# the port or cell that starts their path
.PHONY: cell-classes
cell-classes:
	@mkdir -p $(CHECKS)/logs
	@test -f $(LAYOUT_TOP)/final.odb || { echo "cell-classes: FAIL: $(LAYOUT_TOP)/final.odb does not exist"; exit 1; }
	CELLS_DATABASE=$(LAYOUT_TOP)/final.odb CELLS_REPORT=$(CHECKS)/cell_classes_top.txt \
	  $(CHECK_OPENROAD) scripts/cell_classes.tcl > $(CHECKS)/logs/cell_classes_top.log 2>&1 \
	  || { cat $(CHECKS)/logs/cell_classes_top.log; exit 1; }
	@cat $(CHECKS)/cell_classes_top.txt

# The five worst paths through each kind of slice pin on the top with the
# slice's timing views, each timed again flat through the same pin: setup at
# SS and hold at FF, in the functional mode
.PHONY: boundary-paths
boundary-paths:
	@mkdir -p $(CHECKS)/boundary $(CHECKS)/logs
	@for corner in slow fast; do \
	  KIT_DIR=$(KIT) BOUNDARY_SESSION=views BOUNDARY_CORNER=$$corner BOUNDARY_LIST=$(CHECKS)/boundary/$$corner.list \
	    BOUNDARY_SLICE_LIB=$(TOP_SLICE_VIEWS)/mca_slice_$$corner.lib BOUNDARY_TOP_VERILOG=$(FLAT_TOP_VERILOG) \
	    BOUNDARY_TOP_SPEF=$(FLAT_TOP_SPEF) $(STA) -threads 1 -no_init -no_splash -exit scripts/boundary_paths.tcl \
	    > $(CHECKS)/logs/boundary_views_$$corner.log 2>&1 & \
	done; wait
	@for corner in slow fast; do \
	  grep -q '^boundary_paths: FAIL' $(CHECKS)/logs/boundary_views_$$corner.log && { grep '^boundary_paths: FAIL' $(CHECKS)/logs/boundary_views_$$corner.log; exit 1; }; \
	  KIT_DIR=$(KIT) BOUNDARY_SESSION=flat BOUNDARY_CORNER=$$corner BOUNDARY_LIST=$(CHECKS)/boundary/$$corner.list \
	    BOUNDARY_REPORT=$(CHECKS)/boundary/$$corner.txt BOUNDARY_SLICE_VERILOG=$(FLAT_SLICE_VERILOG) \
	    BOUNDARY_SLICE_SPEF=$(FLAT_SLICE_SPEF) BOUNDARY_TOP_VERILOG=$(FLAT_TOP_VERILOG) BOUNDARY_TOP_SPEF=$(FLAT_TOP_SPEF) \
	    $(STA) -threads 1 -no_init -no_splash -exit scripts/boundary_paths.tcl > $(CHECKS)/logs/boundary_flat_$$corner.log 2>&1 & \
	done; wait
	@status=0; for corner in slow fast; do \
	  grep '^boundary_paths: [a-z]' $(CHECKS)/logs/boundary_flat_$$corner.log; \
	  if grep -q '^boundary_paths: FAIL' $(CHECKS)/logs/boundary_flat_$$corner.log || test ! -s $(CHECKS)/boundary/$$corner.txt; then \
	    echo "boundary-paths: FAIL at $$corner, see $(CHECKS)/logs/boundary_flat_$$corner.log"; status=1; fi; \
	done; exit $$status

# The banking figures on a slice whose low bank has two read data bits
# crossed, which must fail on the bit that reaches the wrong register
banking-figures-cases:
	@mkdir -p $(BUILD)/cases
	CASE_SOURCE_DB=$(LAYOUT_SLICE)/final.odb CASE_DB=$(BUILD)/cases/crossed_read_data.odb $(CHECK_OPENROAD) \
	  tests/cases/banking_figures/crossed_read_data.tcl
	@$(call expect_failure,KIT_DIR=$(KIT) BANKING_CORNER=slow BANKING_DATABASE=$(BUILD)/cases/crossed_read_data.odb \
	  BANKING_SPEF=$(LAYOUT_SLICE)/final.spef BANKING_REPORT=$(BUILD)/cases/crossed_read_data.txt \
	  $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/banking_figures.tcl \
	  > $(BUILD)/cases/crossed_read_data.log 2>&1,banking_figures.tcl)
	@grep '^banking_figures: FAIL: u_store.u_bank_low/rd_out\[0\] ends at .*read_code\[1\]' $(BUILD)/cases/crossed_read_data.log

# Read-path figures of the slice's store banks for the banking note, setup at
# SS and hold at FF, in one single-thread session a corner
.PHONY: banking-figures
banking-figures:
	@mkdir -p $(CHECKS)/banking $(CHECKS)/logs
	@for corner in slow fast; do \
	  echo "banking-figures: $$corner corner"; \
	  KIT_DIR=$(KIT) BANKING_CORNER=$$corner BANKING_DATABASE=$(LAYOUT_SLICE)/final.odb BANKING_SPEF=$(LAYOUT_SLICE)/final.spef \
	    BANKING_REPORT=$(CHECKS)/banking/$$corner.txt $(OPENROAD) -threads 1 -no_init -no_splash -exit \
	    scripts/banking_figures.tcl > $(CHECKS)/logs/banking_figures_$$corner.log 2>&1 \
	    || { grep '^banking_figures' $(CHECKS)/logs/banking_figures_$$corner.log; \
	         echo "banking-figures: FAIL at $$corner, see $(CHECKS)/logs/banking_figures_$$corner.log"; exit 1; }; \
	  grep '^banking_figures:' $(CHECKS)/logs/banking_figures_$$corner.log; \
	done
