# ==============================================================================
# grade_ring.mk
# Bad inputs of the 1 GHz grade's ring vectors at its clocks
# ==============================================================================

GRADE_RING_DIR     := build/grade_ring
GRADE_RING_DESIGN  := build/1g/design.json
GRADE_RING_PERIOD  := 1.0
GRADE_RING_FAULTS  := clear_wins depth_at_47
GRADE_RING_BENCH   := tb/almach_csw_tb.sv

GRADE_RING_RTL = $(shell $(VERIFY_PYTHON) -c 'import json; print(" ".join(json.load(open("$(GRADE_RING_DESIGN)"))["files"]))' 2>/dev/null)

.PHONY: grade-1g-ring-selftest

# $(call grade_ring_run,LOG,FILES,RUN,EXTRA) runs the locked testbench once at
# the grade's period. It passes only on exit 0 when the run read its own
# vectors at that period and its last verdict is BENCH PASS.
define grade_ring_run
status=0; \
$(SIM) $(SIM_FLAGS) $(CELL_MODELS) $(MACRO_MODELS) $(2) $(GRADE_RING_BENCH) --top almach_csw_tb \
    +test=$(3) +period_ns=$(GRADE_RING_PERIOD) $(4) > $(1) 2>&1 || status=$$?; \
grep -E '^(RUN|MISMATCH|BENCH)' $(1) | head -8; \
period=$$(printf '%.3f' $(GRADE_RING_PERIOD)); \
if [ $$status -ne 0 ] \
    || ! grep -Eq "^RUN $(3) from tests/cases/$(3).hex, [0-9]+ cycles at $$period ns$$" $(1) \
    || [ "$$(grep '^BENCH ' $(1) | tail -1)" != "BENCH PASS" ]; then \
    echo "$(3) failed (exit $$status), log $(1)"; exit 1; fi
endef

define grade_ring_design
@test -f $(GRADE_RING_DESIGN) || { echo "$@: no $(GRADE_RING_DESIGN) (make grade-1g-source)"; exit 1; }
@test -n "$(GRADE_RING_RTL)" || { echo "$@: no file list in $(GRADE_RING_DESIGN)"; exit 1; }
endef

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# The locked b_ring vectors, timed for 1.25 ns, must fail at the grade's
# period on the timed OCCUPANCY read. Copies of the grade's RTL with a B fault
# patch that sets DEPTH on a link onto 47 cells, or lets a clear win over a
# setting link in its cycle, must fail g1_ring on an ERROR read. A run without
# vectors must fail.
GRADE_RING_STALE := ^MISMATCH .* ring: address 18 data expected 00000031 seen 00000032

grade-1g-ring-selftest: $(CELL_MODELS)
	$(grade_ring_design)
	@mkdir -p $(GRADE_RING_DIR)/selftest
	@if ( $(call grade_ring_run,$(GRADE_RING_DIR)/selftest/b_ring.log,$(GRADE_RING_RTL),b_ring) ); then \
	    echo "grade-1g-ring-selftest: the locked b_ring vectors passed"; exit 1; fi
	@grep -q '$(GRADE_RING_STALE)' $(GRADE_RING_DIR)/selftest/b_ring.log \
	    || { echo "grade-1g-ring-selftest: b_ring failed elsewhere than the timed read"; exit 1; }
	@set -e; for fault in $(GRADE_RING_FAULTS); do \
	    dir=$(GRADE_RING_DIR)/selftest/$$fault; \
	    rm -rf $$dir; mkdir -p $$dir/rtl; \
	    cp $(GRADE_RING_RTL) $$dir/rtl/; \
	    patch --batch --forward -s -p1 -d $$dir < tests/cases/b_faults/$$fault.patch; \
	    files=$$(for file in $(GRADE_RING_RTL); do printf '%s ' $$dir/rtl/$$(basename $$file); done); \
	    if ( $(call grade_ring_run,$$dir/g1_ring.log,$$files,g1_ring) ); then \
	        echo "grade-1g-ring-selftest: $$fault passed g1_ring"; exit 1; fi; \
	    grep -q '^MISMATCH .* ring: address 01 ' $$dir/g1_ring.log \
	        || { echo "grade-1g-ring-selftest: $$fault failed elsewhere than ERROR"; exit 1; }; \
	done
	@if ( $(call grade_ring_run,$(GRADE_RING_DIR)/selftest/missing.log,$(GRADE_RING_RTL),g1_missing) ); then \
	    echo "grade-1g-ring-selftest: a run without vectors passed"; exit 1; fi
	@echo "grade-1g-ring-selftest: stale b_ring timing, $(GRADE_RING_FAULTS) and missing vectors refused"
