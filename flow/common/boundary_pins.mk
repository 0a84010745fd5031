# Slice pin slacks, timing views against flat timing

# Worst slack through every signal pin of the eight slices, on the top with
# the slice's timing views and again flat, and the widest difference by kind
# of pin: setup at SS and hold at FF, in the functional mode. The flat
# sessions count the port budgets from the views sessions' reference
# registers, so the views sessions run first.
BOUNDARY_PINS_DIR = $(CHECKS)/boundary_pins
BOUNDARY_PINS_CASES := tests/cases/boundary_pins

boundary_pins_session = KIT_DIR=$(KIT) BOUNDARY_SESSION=$(1) BOUNDARY_CORNER=$(2) \
  BOUNDARY_PINS=$(BOUNDARY_PINS_DIR)/$(1)_$(2).txt BOUNDARY_REFERENCES=$(BOUNDARY_PINS_DIR)/views_$(2).txt \
  BOUNDARY_SLICE_LIB=$(TOP_SLICE_VIEWS)/mca_slice_$(2).lib BOUNDARY_SLICE_VERILOG=$(FLAT_SLICE_VERILOG) \
  BOUNDARY_SLICE_SPEF=$(FLAT_SLICE_SPEF) BOUNDARY_TOP_VERILOG=$(FLAT_TOP_VERILOG) BOUNDARY_TOP_SPEF=$(FLAT_TOP_SPEF) \
  $(STA) -threads 1 -no_init -no_splash -exit scripts/boundary_pins.tcl > $(CHECKS)/logs/boundary_pins_$(1)_$(2).log 2>&1

.PHONY: boundary-pins boundary-pins-cases
boundary-pins:
	@mkdir -p $(BOUNDARY_PINS_DIR) $(CHECKS)/logs
	@rm -f $(BOUNDARY_PINS_DIR)/*.txt
	@for session in views flat; do \
	  pids=; \
	  for corner in slow fast; do \
	    echo "boundary-pins: start the $$session session at $$corner"; \
	    $(call boundary_pins_session,$${session},$${corner}) & pids="$$pids $$!"; \
	  done; \
	  status=0; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  for corner in slow fast; do \
	    grep '^boundary_pins: .*\(reference\|wrote\|FAIL\)' $(CHECKS)/logs/boundary_pins_$${session}_$$corner.log; \
	    test -f $(BOUNDARY_PINS_DIR)/$${session}_$$corner.txt || status=1; \
	  done; \
	  if [ $$status -ne 0 ]; then echo "boundary-pins: FAIL in the $$session sessions, see $(CHECKS)/logs"; exit 1; fi; \
	done
	@status=0; for corner in slow fast; do \
	  tclsh scripts/boundary_kinds.tcl $(BOUNDARY_PINS_DIR)/views_$$corner.txt $(BOUNDARY_PINS_DIR)/flat_$$corner.txt \
	    $(BOUNDARY_PINS_DIR)/kinds_$$corner.txt || status=1; \
	done; exit $$status

# The table of kinds on a flat session's file that lacks one pin, and on one
# with a line that does not parse, must fail on each
boundary-pins-cases:
	@mkdir -p $(BUILD)/cases
	@$(call expect_failure,tclsh scripts/boundary_kinds.tcl $(BOUNDARY_PINS_CASES)/views_slow.txt \
	  $(BOUNDARY_PINS_CASES)/flat_slow_missing_pin.txt $(BUILD)/cases/boundary_kinds_missing_pin.txt \
	  > $(BUILD)/cases/boundary_kinds_missing_pin.log 2>&1,boundary_kinds.tcl)
	@grep '^boundary_kinds: u_slice_3/bc_port_en\[0\] is missing in the flat session' $(BUILD)/cases/boundary_kinds_missing_pin.log
	@$(call expect_failure,tclsh scripts/boundary_kinds.tcl $(BOUNDARY_PINS_CASES)/views_slow.txt \
	  $(BOUNDARY_PINS_CASES)/flat_slow_bad_line.txt $(BUILD)/cases/boundary_kinds_bad_line.txt \
	  > $(BUILD)/cases/boundary_kinds_bad_line.log 2>&1,boundary_kinds.tcl)
	@grep '^boundary_kinds: FAIL: .*flat_slow_bad_line.txt:9: cannot parse' $(BUILD)/cases/boundary_kinds_bad_line.log
