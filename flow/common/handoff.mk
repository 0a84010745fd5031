# Hand-off views for chip integration

# The folder is built in HANDOFF_STAGE and replaces HANDOFF only when every
# file is written and checked. Each session takes HANDOFF_THREADS threads,
# HANDOFF_JOBS sessions at a time. The flow's databases are only read.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_STAGE := $(HANDOFF).partial
HANDOFF_WORK ?= $(HANDOFF).work
HANDOFF_THREADS ?= 2
HANDOFF_JOBS ?= 2
HANDOFF_SLICE ?= $(SLICE)
HANDOFF_TOP ?= $(TOP)
HANDOFF_SLICE_VIEWS ?= $(HANDOFF_SLICE)/views
HANDOFF_OPENROAD := $(OPENROAD) -threads $(HANDOFF_THREADS) -no_init -no_splash -exit

HANDOFF_LEVELS := mca_slice mca_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast

# The kit has one set of extraction rules, which sign-off uses at every
# corner, so each level has one parasitics file
HANDOFF_RC := nominal

HANDOFF_DATABASE_mca_slice := $(HANDOFF_SLICE)/final.odb
HANDOFF_DATABASE_mca_top := $(HANDOFF_TOP)/final.odb

HANDOFF_SDC_FILES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),sdc/$(level)_$(mode)_$(corner).sdc)))
HANDOFF_FILES := gds/mca_slice.gds gds/mca_top.gds lef/mca_slice.lef lef/mca_top.lef \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),lib/$(level)_$(corner).lib)) \
  $(foreach level,$(HANDOFF_LEVELS),verilog/$(level).v verilog/$(level)_pg.v \
    spef/$(level)_$(HANDOFF_RC).spef scan/$(level)_scan.txt) \
  $(HANDOFF_SDC_FILES) kit/kit_setup.sh NOTES.txt

HANDOFF_INPUTS := $(HANDOFF_SLICE)/final.odb $(HANDOFF_SLICE)/final.v $(HANDOFF_SLICE)/final.spef $(HANDOFF_SLICE)/final.gds \
  $(HANDOFF_SLICE_VIEWS)/mca_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEWS)/mca_slice_$(corner).lib) \
  $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.v $(HANDOFF_TOP)/final.spef $(HANDOFF_TOP)/final.gds $(KIT).removed scripts/kit_setup.sh

# Send a step's output to its own log, and on a failure show the end of it
handoff_log = > $(HANDOFF_WORK)/logs/$(1).log 2>&1 \
  || { tail -n 20 $(HANDOFF_WORK)/logs/$(1).log; echo "handoff: FAIL: $(1), log $(HANDOFF_WORK)/logs/$(1).log"; exit 1; }

.PHONY: handoff handoff-files
handoff:
	@echo "handoff: slice $(HANDOFF_SLICE), top $(HANDOFF_TOP), into $(HANDOFF)"
	@for input in $(HANDOFF_INPUTS); do \
	  test -s $$input || { echo "handoff: FAIL: $$input does not exist or is empty"; exit 1; }; \
	done
	@if [ -e $(HANDOFF) ] && [ ! -f $(HANDOFF)/MANIFEST.tsv ]; then \
	  echo "handoff: FAIL: $(HANDOFF) exists and is no hand-off folder"; exit 1; fi
	rm -rf $(HANDOFF_STAGE) $(HANDOFF_WORK)
	mkdir -p $(addprefix $(HANDOFF_STAGE)/,gds lef lib verilog spef sdc scan kit) \
	  $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/notes $(HANDOFF_WORK)/sdc
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-files
	rm -rf $(HANDOFF)
	mv $(HANDOFF_STAGE) $(HANDOFF)
	@echo "handoff: PASS, $(words $(HANDOFF_FILES)) files and MANIFEST.tsv in $(HANDOFF)"

handoff-files: $(HANDOFF_STAGE)/MANIFEST.tsv

# Copy the layouts and parasitics without the dates of writing, so that
# their checksums repeat for one layout
$(HANDOFF_STAGE)/gds/mca_slice.gds:
	$(PYTHON_EXE) scripts/handoff_undated.py $(HANDOFF_SLICE)/final.gds $@
$(HANDOFF_STAGE)/gds/mca_top.gds:
	$(PYTHON_EXE) scripts/handoff_undated.py $(HANDOFF_TOP)/final.gds $@
$(HANDOFF_STAGE)/spef/mca_slice_$(HANDOFF_RC).spef:
	$(PYTHON_EXE) scripts/handoff_undated.py $(HANDOFF_SLICE)/final.spef $@
$(HANDOFF_STAGE)/spef/mca_top_$(HANDOFF_RC).spef:
	$(PYTHON_EXE) scripts/handoff_undated.py $(HANDOFF_TOP)/final.spef $@

# Copy the rest as the flow writes it
$(HANDOFF_STAGE)/lef/mca_slice.lef:
	cp $(HANDOFF_SLICE_VIEWS)/mca_slice.lef $@
$(HANDOFF_STAGE)/lib/mca_slice_%.lib:
	cp $(HANDOFF_SLICE_VIEWS)/mca_slice_$*.lib $@
$(HANDOFF_STAGE)/verilog/mca_slice.v:
	cp $(HANDOFF_SLICE)/final.v $@
$(HANDOFF_STAGE)/verilog/mca_top.v:
	cp $(HANDOFF_TOP)/final.v $@
$(HANDOFF_STAGE)/kit/kit_setup.sh:
	cp scripts/kit_setup.sh $@

# Check that the top's layout holds eight copies of the slice's
$(HANDOFF_WORK)/gds.checked: $(HANDOFF_STAGE)/gds/mca_slice.gds $(HANDOFF_STAGE)/gds/mca_top.gds
	@echo "handoff: layouts"
	@$(PYTHON_EXE) scripts/handoff_gds.py $^ $(call handoff_log,gds)
	@grep '^handoff_gds:' $(HANDOFF_WORK)/logs/gds.log
	@touch $@

# Netlists with supply pins, and the top's abstract with its M8 and M9 supply
$(HANDOFF_STAGE)/verilog/mca_slice_pg.v:
	@echo "handoff: netlist with supplies of mca_slice"
	@HANDOFF_DATABASE=$(HANDOFF_SLICE)/final.odb HANDOFF_PG_NETLIST=$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff_views.tcl $(call handoff_log,views_mca_slice)
	@grep '^handoff_views:' $(HANDOFF_WORK)/logs/views_mca_slice.log

$(HANDOFF_STAGE)/verilog/mca_top_pg.v $(HANDOFF_STAGE)/lef/mca_top.lef &: $(HANDOFF_STAGE)/lef/mca_slice.lef
	@echo "handoff: netlist with supplies and abstract of mca_top"
	@HANDOFF_DATABASE=$(HANDOFF_TOP)/final.odb HANDOFF_PG_NETLIST=$(HANDOFF_STAGE)/verilog/mca_top_pg.v \
	  HANDOFF_SLICE_LEF=$< HANDOFF_LEF=$(HANDOFF_STAGE)/lef/mca_top.lef HANDOFF_NOTE=$(HANDOFF_WORK)/notes/lef.txt \
	  $(HANDOFF_OPENROAD) scripts/handoff_views.tcl $(call handoff_log,views_mca_top)
	@grep '^handoff_views:' $(HANDOFF_WORK)/logs/views_mca_top.log

# Top timing view of each corner, on the slice's view of that corner. The
# session's stage folder links the top's database, so that the flow's
# folder is never written.
$(HANDOFF_STAGE)/lib/mca_top_%.lib: $(HANDOFF_STAGE)/lib/mca_slice_%.lib $(HANDOFF_STAGE)/lef/mca_slice.lef \
  $(HANDOFF_STAGE)/spef/mca_top_$(HANDOFF_RC).spef
	@echo "handoff: timing view of mca_top at $*"
	@mkdir -p $(HANDOFF_WORK)/liberty_$*
	@ln -sf $(abspath $(HANDOFF_TOP))/final.odb $(HANDOFF_WORK)/liberty_$*/final.odb
	@KIT_DIR=$(KIT) STAGE_DIR=$(HANDOFF_WORK)/liberty_$* SDC_FILE=$(TOP_SDC) THREADS=$(HANDOFF_THREADS) \
	  SLICE_LEF=$(HANDOFF_STAGE)/lef/mca_slice.lef SLICE_LIB_SLOW=$< SLICE_LIB_FAST=$< \
	  HANDOFF_CORNER=$* HANDOFF_SPEF=$(HANDOFF_STAGE)/spef/mca_top_$(HANDOFF_RC).spef HANDOFF_LIB=$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff_liberty.tcl $(call handoff_log,liberty_mca_top_$*)
	@grep '^handoff_liberty:' $(HANDOFF_WORK)/logs/liberty_mca_top_$*.log

# Standalone constraints of each level, mode and corner: written from the
# project's SDC on the routed database, then read alone on the hand-off
# netlist, Liberty and parasitics, where the slack must match
define handoff_sdc
$(HANDOFF_STAGE)/sdc/$(1)_$(2)_$(3).sdc $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).slack &: \
  $(HANDOFF_STAGE)/spef/$(1)_$(HANDOFF_RC).spef $(HANDOFF_STAGE)/lib/mca_slice_$(3).lib
	@echo "handoff: constraints of $(1) in $(2) at $(3)"
	@HANDOFF_STEP=write HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) KIT_DIR=$(KIT) \
	  HANDOFF_DATABASE=$(HANDOFF_DATABASE_$(1)) HANDOFF_SPEF=$(HANDOFF_STAGE)/spef/$(1)_$(HANDOFF_RC).spef \
	  HANDOFF_SLICE_LIB=$(HANDOFF_STAGE)/lib/mca_slice_$(3).lib HANDOFF_SDC=$(HANDOFF_STAGE)/sdc/$(1)_$(2)_$(3).sdc \
	  HANDOFF_SLACK=$(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).slack \
	  $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl $(call handoff_log,sdc_write_$(1)_$(2)_$(3))
	@grep '^handoff_sdc: wrote' $(HANDOFF_WORK)/logs/sdc_write_$(1)_$(2)_$(3).log

$(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).checked: $(HANDOFF_STAGE)/sdc/$(1)_$(2)_$(3).sdc \
  $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).slack $(HANDOFF_STAGE)/verilog/$(1).v
	@HANDOFF_STEP=check HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) KIT_DIR=$(KIT) \
	  HANDOFF_NETLIST=$(HANDOFF_STAGE)/verilog/$(1).v HANDOFF_SPEF=$(HANDOFF_STAGE)/spef/$(1)_$(HANDOFF_RC).spef \
	  HANDOFF_SLICE_LIB=$(HANDOFF_STAGE)/lib/mca_slice_$(3).lib HANDOFF_SDC=$(HANDOFF_STAGE)/sdc/$(1)_$(2)_$(3).sdc \
	  HANDOFF_SLACK=$(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).slack \
	  $(STA) -threads 1 -no_init -no_splash -exit scripts/handoff_sdc.tcl $(call handoff_log,sdc_check_$(1)_$(2)_$(3))
	@grep '^handoff_sdc: \(setup_all\|hold_all\|PASS\)' $(HANDOFF_WORK)/logs/sdc_check_$(1)_$(2)_$(3).log
	@touch $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

HANDOFF_SDC_CHECKS := $(patsubst sdc/%.sdc,$(HANDOFF_WORK)/sdc/%.checked,$(HANDOFF_SDC_FILES))

# Scan chains traced from the hand-off netlists by the scan shift's own
# trace. Every chain must shift on scan_en alone.
handoff_scan_trace = KIT_DIR=$(KIT) SCAN_NETLISTS="$(2)" SCAN_TOP=$(1) SCAN_OUT=$(3) \
  $(OPENROAD) -threads 1 -no_init -no_splash -exit tb/scan/chains.tcl
handoff_scan_enables = awk '/^\#/ {next} {chains++} NF != 9 || $$7 != "scan_en" \
  {print "handoff: FAIL: chain " $$1 " shifts on " $$7; bad = 1} END {exit bad || chains == 0}' $(1)

$(HANDOFF_STAGE)/scan/mca_slice_scan.txt: $(HANDOFF_STAGE)/verilog/mca_slice.v
$(HANDOFF_STAGE)/scan/mca_top_scan.txt: $(HANDOFF_STAGE)/verilog/mca_top.v $(HANDOFF_STAGE)/verilog/mca_slice.v
$(HANDOFF_STAGE)/scan/%_scan.txt:
	@echo "handoff: scan chains of $*"
	@$(call handoff_scan_trace,$*,$^,$(HANDOFF_WORK)/scan/$*) $(call handoff_log,scan_$*)
	@grep '^scan: [0-9]* \(chains\|of\)' $(HANDOFF_WORK)/logs/scan_$*.log
	@$(call handoff_scan_enables,$(HANDOFF_WORK)/scan/$*/chains.txt)
	cp $(HANDOFF_WORK)/scan/$*/chains.txt $@

# Notes and manifest, once every file is written and checked
$(HANDOFF_STAGE)/MANIFEST.tsv: $(addprefix $(HANDOFF_STAGE)/,$(filter-out NOTES.txt,$(HANDOFF_FILES))) \
  $(HANDOFF_WORK)/gds.checked $(HANDOFF_SDC_CHECKS)
	@echo "handoff: notes and manifest"
	@$(PYTHON_EXE) scripts/handoff_manifest.py $(HANDOFF_STAGE) --notes $(HANDOFF_WORK)/notes \
	  --source "mca_slice $(abspath $(HANDOFF_SLICE))" --source "mca_top $(abspath $(HANDOFF_TOP))" --expect $(HANDOFF_FILES)

# The withdrawn shape in the hand-off's netlists, abstracts and layouts,
# once the folder exists or is being built in the same run
HANDOFF_WITHDRAWN_FILES := $(addprefix $(HANDOFF)/,verilog/mca_slice.v verilog/mca_top.v verilog/mca_slice_pg.v \
  verilog/mca_top_pg.v lef/mca_slice.lef lef/mca_top.lef gds/mca_slice.gds gds/mca_top.gds)
ifneq ($(wildcard $(HANDOFF))$(filter handoff,$(MAKECMDGOALS)),)
WITHDRAWN_FILES += $(HANDOFF_WITHDRAWN_FILES)
endif
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
check-withdrawn: handoff
endif

# Each hand-off check must fail on its bad inputs in tests/cases. The
# constraint cases change the top's functional SDC at the slow corner from
# the hand-off folder, and the scan case ties one enable of the slice low.
HANDOFF_CASES := $(BUILD)/cases/handoff
handoff_sdc_case = HANDOFF_STEP=check HANDOFF_LEVEL=mca_top HANDOFF_MODE=func HANDOFF_CORNER=slow KIT_DIR=$(KIT) \
  HANDOFF_NETLIST=$(HANDOFF)/verilog/mca_top.v HANDOFF_SPEF=$(HANDOFF)/spef/mca_top_$(HANDOFF_RC).spef \
  HANDOFF_SLICE_LIB=$(HANDOFF)/lib/mca_slice_slow.lib HANDOFF_SDC=$(HANDOFF_CASES)/$(1).sdc \
  HANDOFF_SLACK=$(HANDOFF_WORK)/sdc/mca_top_func_slow.slack \
  $(STA) -threads 1 -no_init -no_splash -exit scripts/handoff_sdc.tcl > $(HANDOFF_CASES)/$(1).log 2>&1

.PHONY: handoff-cases
handoff-cases:
	@test -f $(HANDOFF)/MANIFEST.tsv && test -f $(HANDOFF_WORK)/sdc/mca_top_func_slow.slack \
	  || { echo "handoff-cases: FAIL: no hand-off in $(HANDOFF) and $(HANDOFF_WORK); run make handoff"; exit 1; }
	@rm -rf $(HANDOFF_CASES)
	@mkdir -p $(HANDOFF_CASES)
	@tests/cases/handoff/shifted_output_delay.sh $(HANDOFF)/sdc/mca_top_func_slow.sdc $(HANDOFF_CASES)/shifted_output_delay.sdc
	@$(call expect_failure,$(call handoff_sdc_case,shifted_output_delay),handoff_sdc.tcl)
	@grep '^handoff_sdc: FAIL: .*differ' $(HANDOFF_CASES)/shifted_output_delay.log
	@tests/cases/handoff/unknown_port.sh $(HANDOFF)/sdc/mca_top_func_slow.sdc $(HANDOFF_CASES)/unknown_port.sdc
	@$(call expect_failure,$(call handoff_sdc_case,unknown_port),handoff_sdc.tcl)
	@grep '^handoff_sdc: FAIL: read_sdc .*warnings' $(HANDOFF_CASES)/unknown_port.log
	@$(PYTHON_EXE) tests/cases/handoff/seven_slices_gds.py $(HANDOFF_CASES)/mca_slice.gds $(HANDOFF_CASES)/mca_top.gds
	@$(call expect_failure,$(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF_CASES)/mca_slice.gds $(HANDOFF_CASES)/mca_top.gds \
	  > $(HANDOFF_CASES)/seven_slices.log 2>&1,handoff_gds.py)
	@grep '^handoff_gds: FAIL: .*places 7 slices' $(HANDOFF_CASES)/seven_slices.log
	@tests/cases/scan_shift/enable_low.sh $(HANDOFF)/verilog/mca_slice.v $(HANDOFF_CASES)/enable_low.v
	@$(call handoff_scan_trace,mca_slice,$(HANDOFF_CASES)/enable_low.v,$(HANDOFF_CASES)/enable_low) \
	  > $(HANDOFF_CASES)/enable_low.log 2>&1 || { echo "handoff-cases: FAIL: the trace of enable_low.v stopped"; exit 1; }
	@$(call expect_failure,$(call handoff_scan_enables,$(HANDOFF_CASES)/enable_low/chains.txt),scan enable check)
