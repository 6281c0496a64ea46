# ==============================================================================
# counters.mk
# Cell counter carry runs, every level
# ==============================================================================

COUNTERS_DIR    := build/counters
COUNTERS_BENCH  := scripts/counter_wrap_tb.sv
COUNTERS_LEVELS := a b 1g c 1g-c d e

.PHONY: counters counters-selftest $(addprefix counters-,$(COUNTERS_LEVELS))

# ------------------------------------------------------------------------------
# One run
# ------------------------------------------------------------------------------

# $(call counters_run,LOG,DESIGN,PERIOD) passes on the pass word with no
# design check failed.
define counters_run
$(call mend_run,$(1),$(call MEND_SLICE_FILES,$(2),$(COUNTERS_BENCH)),counter_wrap_tb,COUNTERS PASS,+period_ns=$(3),)
endef

# $(call counters_level,LEVEL)
define counters_level
@$(if $(MEND_SOURCE_$(1)),$(MAKE) --no-print-directory $(MEND_SOURCE_$(1)) > /dev/null,true)
@test -n "$(call MEND_RTL,$(MEND_DESIGN_$(1)))" || { echo "$@: no RTL files in $(MEND_DESIGN_$(1))"; exit 1; }
$(if $(filter e,$(1)),$(mend_gate_checks))
@mkdir -p $(COUNTERS_DIR)/$(1)
@log=$(COUNTERS_DIR)/$(1)/wrap.log; begin=$$(date +%s.%N); \
if ( $(call counters_run,$$log,$(MEND_DESIGN_$(1)),$(MEND_PERIOD_$(1))) ) > $$log.check 2>&1; then result=PASS; \
else result=FAIL; fi; \
printf 'counters-%s: %s in %.1f s at %s threads, %s cycles at %s ns\n' '$(1)' $$result \
    $$(echo "$$(date +%s.%N) - $$begin" | bc) $(VERIFY_THREADS) \
    "$$(sed -n 's/^FIGURE cycles //p' $$log)" $(MEND_PERIOD_$(1)) | tee $(COUNTERS_DIR)/$(1)/times.txt; \
{ grep -h '^COUNTERS checkpoint\|MISMATCH' $$log; grep -h '^simulation\|failures\|checks failed' $$log.check; } \
    | head -12 | sed 's/^/    /'; \
test $$result = PASS
endef

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

define counters_target
counters-$(1): $(CELL_MODELS)
	$$(call counters_level,$(1))
endef

$(foreach level,$(COUNTERS_LEVELS),$(eval $(call counters_target,$(level))))

# Every level, each run made before the result
counters:
	@failed=""; for level in $(COUNTERS_LEVELS); do \
	    $(MAKE) --no-print-directory counters-$$level || failed="$$failed $$level"; \
	done; \
	test -z "$$failed" || { echo "counters: failed on$$failed"; exit 1; }; \
	echo "counters: IN_CELLS and OUT_CELLS carry on $(words $(COUNTERS_LEVELS)) levels"

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# A's ring node with the upper half of IN_CELLS, then of OUT_CELLS, counted
# down at the carry must fail, and only on the counters of that register.
COUNTERS_SELF := $(COUNTERS_DIR)/selftest

counters-selftest: $(CELL_MODELS)
	@rm -rf $(COUNTERS_SELF)
	@set -e; for register in IN_CELLS OUT_CELLS; do \
	    name=$$(echo $$register | tr A-Z a-z); dir=$(COUNTERS_SELF)/$$name; log=$$dir/wrap.log; \
	    mkdir -p $$dir; \
	    sed "s/^\( *$$name\[index\]\[31:16\] <= $$name\[index\]\[31:16\]\) + 16'd1;$$/\1 - 16'd1;/" rtl/csw_ring.sv > $$dir/csw_ring.sv; \
	    test $$(diff rtl/csw_ring.sv $$dir/csw_ring.sv | grep -c '^>') -eq 1 \
	        || { echo "$@: the $$register carry is not one line of rtl/csw_ring.sv"; exit 1; }; \
	    $(VERIFY_PYTHON) -c 'import json, sys; files = [sys.argv[2] if f == "rtl/csw_ring.sv" else f for f in json.load(open(sys.argv[1]))["files"]]; print(json.dumps({"files": files}))' \
	        $(MEND_DESIGN_a) $$dir/csw_ring.sv > $$dir/design.json; \
	    grep -q "$$dir/csw_ring.sv" $$dir/design.json || { echo "$@: no ring node in $(MEND_DESIGN_a)"; exit 1; }; \
	    begin=$$(date +%s.%N); \
	    if ( $(call counters_run,$$log,$$dir/design.json,1.25) ) > $$log.check 2>&1; then \
	        echo "$@: the $$register fault passed, log $$log"; exit 1; fi; \
	    printf '%s fault: FAIL as required in %.1f s\n' $$register $$(echo "$$(date +%s.%N) - $$begin" | bc) >> $(COUNTERS_SELF)/times.txt; \
	    hits=$$(grep -c "^COUNTERS MISMATCH checkpoint . $$register\[" $$log || true); \
	    test $$hits -gt 0 || { echo "$@: the $$register fault failed without a $$register mismatch, log $$log"; exit 1; }; \
	    other=$$(grep '^COUNTERS MISMATCH' $$log | grep -v "^COUNTERS MISMATCH checkpoint . $$register\[" | head -1); \
	    test -z "$$other" || { echo "$@: the $$register fault also failed on: $$other"; exit 1; }; \
	    echo "$@: $$register fault refused with $$hits mismatches, first: $$(grep -m 1 '^COUNTERS MISMATCH' $$log | sed 's/^COUNTERS MISMATCH //')"; \
	done
