# Four-state reset check and scan shift simulation

BUILD ?= build
XCHECK := $(BUILD)/xcheck
XCHECK_CASES := $(notdir $(basename $(wildcard tests/cases/xcheck/*.patch)))

.PHONY: xcheck xcheck-cases
xcheck:
	tb/xcheck/run.sh rtl $(XCHECK)/rtl

# Each case copies the RTL, drops one reset with its patch and must fail the check.
# The clock gate case is the gate that stays shut in reset, which only the run with the
# shut-on-unknown gate model can see.
xcheck-cases:
	@for case in $(XCHECK_CASES); do \
	  rm -rf $(XCHECK)/cases/$$case; \
	  mkdir -p $(XCHECK)/cases/$$case; \
	  cp -r rtl $(XCHECK)/cases/$$case/rtl; \
	  patch --batch --forward -p1 -d $(XCHECK)/cases/$$case < tests/cases/xcheck/$$case.patch; \
	  if tb/xcheck/run.sh $(XCHECK)/cases/$$case/rtl $(XCHECK)/cases/$$case > $(XCHECK)/cases/$$case/check.log 2>&1; then \
	    echo "xcheck-cases: $$case passed the check, expected a failure"; exit 1; \
	  else \
	    grep -E '^xcheck: run .*(passed|FAILED)' $(XCHECK)/cases/$$case/check.log; \
	    grep -m 3 '^ERROR' $(XCHECK)/cases/$$case/check.log || true; \
	    echo "xcheck-cases: $$case failed the check as expected"; \
	  fi; \
	done

# Scan shift through every chain. The slice is read from its routed netlist
# once that exists, else from the placed one, which has the same chains. The
# top is read with the slice's netlist below it, flattened.
KIT ?= $(BUILD)/kit/asap7
SCAN := $(BUILD)/scan
SCAN_SLICE_NETLIST ?= $(firstword $(wildcard $(BUILD)/mca_slice/final.v) $(BUILD)/mca_slice/detail_place.v)
SCAN_TOP_NETLISTS ?= $(BUILD)/mca_top/final.v $(BUILD)/mca_slice/final.v
SCAN_CASES := $(notdir $(basename $(wildcard tests/cases/scan_shift/*.sh)))

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-cases
scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice:
	KIT_DIR=$(KIT) tb/scan/run.sh mca_slice $(SCAN)/mca_slice $(SCAN_SLICE_NETLIST)

scan-shift-top:
	KIT_DIR=$(KIT) tb/scan/run.sh mca_top $(SCAN)/mca_top $(SCAN_TOP_NETLISTS)

# Each case breaks one chain of a copy of the slice netlist and must fail
scan-shift-cases:
	@mkdir -p $(SCAN)/cases
	@for case in $(SCAN_CASES); do \
	  tests/cases/scan_shift/$$case.sh $(SCAN_SLICE_NETLIST) $(SCAN)/cases/$$case.v; \
	  if KIT_DIR=$(KIT) tb/scan/run.sh mca_slice $(SCAN)/cases/$$case $(SCAN)/cases/$$case.v > $(SCAN)/cases/$$case.log 2>&1; then \
	    echo "scan-shift-cases: $$case passed the check, expected a failure"; exit 1; \
	  else \
	    grep -E 'ERROR|FAIL' $(SCAN)/cases/$$case.log | sed -n 1,6p || true; \
	    echo "scan-shift-cases: $$case failed the check as expected"; \
	  fi; \
	done
