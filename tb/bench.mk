# Testbench cases

BUILD ?= build
BENCH_CASE_DIR ?= $(BUILD)/bench_cases
BENCH_CASE_PATCHES ?= tests/cases/bench
BENCH_CASE_RTL ?= rtl
BENCH_CASES := $(sort $(basename $(notdir $(wildcard $(BENCH_CASE_PATCHES)/*.patch))))
BENCH_CASE_TARGETS := $(addprefix bench-case-,$(BENCH_CASES))
BENCH_THREADS ?= 2

# Build as the sign-off builds the bench
BENCH_VERILATOR := verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -DFUNCTIONAL --top-module mca_tb --output-groups $(BENCH_THREADS) \
  --output-split-cfuncs 1000
BENCH_FILES ?= tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/mca_ref_pkg.sv tb/mca_tb.sv

.PHONY: bench-cases $(BENCH_CASE_TARGETS)
bench-cases: $(BENCH_CASE_TARGETS)
	@echo "bench-cases: all $(words $(BENCH_CASES)) cases caught"

# The patch header names the run that must fail (Run:) and a pattern of its error (Expect:)
$(BENCH_CASE_TARGETS): bench-case-%:
	@case_dir=$(BENCH_CASE_DIR)/$*; \
	patch_file=$(BENCH_CASE_PATCHES)/$*.patch; \
	run=$$(sed -n 's/^Run: //p' $$patch_file); \
	expect=$$(sed -n 's/^Expect: //p' $$patch_file); \
	echo "bench-cases: $*: $$(head -n 1 $$patch_file)"; \
	rm -rf $$case_dir; \
	mkdir -p $$case_dir; \
	cp -r $(BENCH_CASE_RTL) $$case_dir/rtl; \
	patch -s --batch -p1 -d $$case_dir < $$patch_file; \
	echo "bench-cases: $*: building the patched copy"; \
	if ! { $(BENCH_VERILATOR) -Mdir $$case_dir/obj $$(flow/common/rtl_files.sh mca_top $$case_dir/rtl) $(BENCH_FILES) && \
	    $(MAKE) -s -C $$case_dir/obj -f Vmca_tb.mk -j $(BENCH_THREADS) OPT_FAST=-O0 OPT_GLOBAL=-O1; } \
	    > $$case_dir/build.log 2>&1; then \
	  echo "bench-cases: $*: build failed, see $$case_dir/build.log"; \
	  exit 1; \
	fi; \
	echo "bench-cases: $*: running $$run"; \
	$$case_dir/obj/Vmca_tb +verilator+seed+1 $$run +period_ns=1.25 > $$case_dir/run.log 2>&1 || true; \
	if grep -qx 'BENCH PASS' $$case_dir/run.log; then \
	  echo "bench-cases: $*: MISSED, the run passed"; \
	  exit 1; \
	fi; \
	if ! grep -qE -- "$$expect" $$case_dir/run.log; then \
	  echo "bench-cases: $*: MISSED, the run failed without '$$expect'"; \
	  tail -n 5 $$case_dir/run.log; \
	  exit 1; \
	fi; \
	echo "bench-cases: $*: caught: $$(grep -m 1 -E -- "$$expect" $$case_dir/run.log)"

# Formal runs on the sign-off mutants that no bench run can catch

FORMAL := $(BUILD)/formal
FORMAL_PATCHES := $(sort $(wildcard tests/cases/formal/*.patch))

# The patch header names the check (Check:), the compared port (Port:) and the
# verdict that the run must give (Expect: pass or fail)
formal_patches = \
	for patch_file in $(FORMAL_PATCHES); do \
	  grep -qx "Expect: $(1)" $$patch_file || continue; \
	  name=$$(basename $$patch_file .patch); \
	  check=$$(sed -n 's/^Check: //p' $$patch_file); \
	  port=$$(sed -n 's/^Port: //p' $$patch_file); \
	  echo "formal: $$name: $$(head -n 1 $$patch_file)"; \
	  rm -rf $(FORMAL)/$$name; \
	  mkdir -p $(FORMAL)/$$name; \
	  cp -r rtl $(FORMAL)/$$name/; \
	  patch -s --batch -p1 -d $(FORMAL)/$$name < $$patch_file || { echo "formal: $$name: the patch does not apply"; exit 1; }; \
	  status=0; \
	  formal/run.sh $$check $(FORMAL)/$$name/run $(FORMAL)/$$name/rtl $$port || status=$$?; \
	  case $(1)$$status in \
	    pass0|fail1) echo "formal: $$name gave the expected verdict ($(1))" ;; \
	    *) echo "formal: $$name did not give the expected verdict ($(1))"; exit 1 ;; \
	  esac; \
	done

.PHONY: formal formal-cases
formal:
	formal/run.sh pick_pending $(FORMAL)/pick_pending rtl 0
	@$(call formal_patches,pass)
	@echo "formal: every run proved"

formal-cases:
	@$(call formal_patches,fail)
	@echo "formal-cases: every bad input refuted"

# The bench on a copy of the RTL with 256 slots, with the design's assertions on
BENCH_256 := $(BUILD)/bench_256
BENCH_RUNS ?= workload latency idle_return order release reset_core reset_mac ecc registers backpressure protocol drop

.PHONY: bench-256
bench-256:
	rm -rf $(BENCH_256)
	mkdir -p $(BENCH_256)/rtl
	cp rtl/*.sv $(BENCH_256)/rtl/
	sed -i 's/localparam int SLOTS = [0-9]*;/localparam int SLOTS = 256;/' $(BENCH_256)/rtl/mca_pkg.sv
	grep -q 'localparam int SLOTS = 256;' $(BENCH_256)/rtl/mca_pkg.sv
	$(BENCH_VERILATOR) --assert -Mdir $(BENCH_256)/obj $$(flow/common/rtl_files.sh mca_top $(BENCH_256)/rtl) $(BENCH_FILES) \
	  > $(BENCH_256)/build.log 2>&1
	$(MAKE) -s -C $(BENCH_256)/obj -f Vmca_tb.mk -j $(BENCH_THREADS) OPT_FAST=-O0 OPT_GLOBAL=-O1 >> $(BENCH_256)/build.log 2>&1
	@for test in $(BENCH_RUNS); do \
	  echo "bench-256: run $$test"; \
	  $(BENCH_256)/obj/Vmca_tb +verilator+seed+1 +test=$$test +period_ns=1.25 > $(BENCH_256)/$$test.log 2>&1 || true; \
	  if grep -qx 'BENCH PASS' $(BENCH_256)/$$test.log; then \
	    echo "bench-256: $$test passed, $$(grep -m 1 'FIGURE' $(BENCH_256)/$$test.log)"; \
	  else \
	    echo "bench-256: $$test failed"; tail -n 5 $(BENCH_256)/$$test.log; exit 1; \
	  fi; \
	done
	@echo "bench-256: every run passed at 256 slots"
