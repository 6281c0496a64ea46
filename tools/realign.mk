# ==============================================================================
# realign.mk
# frame_sync off phase under load, every level
# ==============================================================================

REALIGN_DIR     := build/realign
REALIGN_BENCH   := scripts/realign_tb.sv
REALIGN_CASES   := tests/cases/realign
REALIGN_PHASES  := 1 2 3 4 5 6 7
REALIGN_SEEDS   := 1f2e3d4c 5a17c0de 0badf00d 7e57ab1e 3c0ffee1 a5a5e11d 600df00d 0dd5eed5
REALIGN_GATE    := macro_clock_func macro_clock_test access_is_ce

# The cell SRAM wrapper's write-before-read check fails by design when a
# linked cell of the realigned frame is read without its word written, so it
# alone may fire. Every other design check must stay quiet.
REALIGN_EXPECTED := read_after_write

.PHONY: realign realign-a realign-b realign-1g realign-c realign-1g-c realign-d realign-e realign-selftest

# ------------------------------------------------------------------------------
# One run
# ------------------------------------------------------------------------------

# $(call realign_run,LOG,RTL,PHASE,SEED,PERIOD) passes on the bench's pass word
# with no design check failed but the expected one. The simulator's exit
# status is kept clear of failed checks, which are counted here by name
# instead, and a failure line without its scope fails. PERIOD is the clk
# period in ns, 1.25 where it is left out.
define realign_run
$(call simulate,$(1),$(CELL_MODELS) $(MACRO_MODELS) $(2) $(REALIGN_BENCH),realign_tb,REALIGN PASS,--error-exit 0 +phase=$(3) +seed=$(4) +period_ns=$(or $(5),1.25)); \
grep -q "^REALIGN frame_sync at cycle [0-9]* in phase $(3)\$$" $(1) || { echo "$(1): no realignment in phase $(3)"; exit 1; }; \
unscoped=$$(grep -c '^ERROR:' $(1) || true); \
scoped=$$(grep -c '^ *Time: .*Scope: ' $(1) || true); \
test $$unscoped -eq $$scoped || { echo "$(1): $$unscoped failures, $$scoped with a scope"; exit 1; }; \
other=$$(grep -o 'Scope: .*' $(1) | sed 's/.*\.//' | grep -v -x '$(REALIGN_EXPECTED)' | sort | uniq -c | tr -s ' ' || true); \
test -z "$$other" || { echo "$(1): design checks failed:$$other"; exit 1; }; \
echo "$(1): $$(grep -c 'Scope: .*\.$(REALIGN_EXPECTED)$$' $(1) || true) reads before a write, as stated"
endef

# $(call realign_all,LEVEL,RTL,PERIOD) makes every phase's runs, one for each
# seed of the traffic, and fails at the end if one failed.
define realign_all
@mkdir -p $(REALIGN_DIR)/$(1)
@failed=""; for phase in $(REALIGN_PHASES); do \
    for seed in $(REALIGN_SEEDS); do \
        log=$(REALIGN_DIR)/$(1)/phase_$${phase}_$$seed.log; \
        begin=$$(date +%s.%N); \
        if ( $(call realign_run,$$log,$(2),$$phase,$$seed,$(3)) ) > $$log.check 2>&1; then result=PASS; \
        else result=FAIL; failed="$$failed $$phase/$$seed"; fi; \
        seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
        printf 'realign-%s: phase %s seed %s %s in %.1f s at %s threads\n' $(1) $$phase $$seed $$result $$seconds \
            $(VERIFY_THREADS) | tee -a $(REALIGN_DIR)/$(1)/times.txt; \
        grep -h '^REALIGN phase \|^REALIGN frame F \|MISMATCH\|^simulation\|checks failed\|reads before' $$log $$log.check | head -8 | sed 's/^/    /'; \
    done; \
done; \
if [ -n "$$failed" ]; then echo "realign-$(1): failed in phase/seed$$failed"; exit 1; fi; \
echo "realign-$(1): all $(words $(REALIGN_PHASES)) phases pass with $(words $(REALIGN_SEEDS)) seeds each"
endef

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

realign-a: $(CELL_MODELS)
	@rm -f $(REALIGN_DIR)/a/times.txt
	$(call realign_all,a,$(EQ_RTL))

# The RTL files of a level's design description, read by the shell of each
# run, since the description is made by the recipe itself
REALIGN_RTL = $$($(VERIFY_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# $(call realign_level,LEVEL,SOURCE TARGET,DESIGN,PERIOD)
define realign_level
@$(MAKE) --no-print-directory $(2) > /dev/null
@test -n "$(call REALIGN_RTL,$(3))" || { echo "$@: no RTL files in $(3)"; exit 1; }
@rm -f $(REALIGN_DIR)/$(1)/times.txt
$(call realign_all,$(1),$(call REALIGN_RTL,$(3)),$(4))
endef

# B, C and D at 1.25 ns, and the grade (B's RTL) and the grade's C at 1.0 ns
realign-b: $(CELL_MODELS)
	$(call realign_level,b,b-source,$(B_DESIGN),1.25)

realign-1g: $(CELL_MODELS)
	$(call realign_level,1g,grade-1g-source,$(GRADE_1G_DESIGN),1.0)

realign-c: $(CELL_MODELS)
	$(call realign_level,c,c-source,build/c/design.json,1.25)

realign-1g-c: $(CELL_MODELS)
	$(call realign_level,1g_c,c-source GRADE=1g,build/1g_c/design.json,1.0)

realign-d: $(CELL_MODELS)
	$(call realign_level,d,d-source,$(D_DESIGN),1.25)

# E's runs need the gate checks in the SRAM wrapper, since a gate that misses
# a write after the realignment corrupts a cell without any port showing it
# at once.
realign-e: $(CELL_MODELS) $(E_DESIGN)
	@test -n "$(E_RTL)" || { echo "$@: no RTL files in $(E_DESIGN)"; exit 1; }
	@for check in $(REALIGN_GATE); do \
	    grep -q "^ *$$check : assert" $(E_SRC)/rtl/csw_sram_cell.sv \
	        || { echo "$@: $(E_SRC)/rtl/csw_sram_cell.sv has no $$check"; exit 1; }; \
	done
	@rm -f $(REALIGN_DIR)/e/times.txt
	$(call realign_all,e,$(E_RTL))

REALIGN_LEVELS := a b 1g c 1g-c d e

realign:
	@status=0; \
	for level in $(REALIGN_LEVELS); do \
	    $(MAKE) --no-print-directory realign-$$level || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# Three bad inputs must fail: a frame timer whose copies keep their phase at
# an off-phase frame_sync (A), SRAM gate write enables from a phase copy that
# is never realigned (E), and a run with no realignment at all. The first two
# must fail on cells of the bench's scoreboard, and E's on its gate checks as
# well.
REALIGN_SELF := $(REALIGN_DIR)/selftest

define realign_bad_copy
mkdir -p $(REALIGN_SELF)/$(1); \
for file in $(3); do \
    sed -f $(REALIGN_CASES)/$(2).sed $$file > $(REALIGN_SELF)/$(1)/$$(basename $$file); \
    ! cmp -s $$file $(REALIGN_SELF)/$(1)/$$(basename $$file) \
        || { echo "realign-selftest: $(2).sed changed nothing in $$file"; exit 1; }; \
done
endef

REALIGN_A_BAD   := rtl/csw_frame.sv rtl/almach_csw.sv
REALIGN_E_BAD   := $(E_SRC)/rtl/almach_csw.sv $(E_SRC)/rtl/csw_row_write.sv
REALIGN_A_COPY   = $(foreach file,$(EQ_RTL),$(if $(filter $(file),$(REALIGN_A_BAD)),$(REALIGN_SELF)/frame_hold/$(notdir $(file)),$(file)))
REALIGN_E_COPY   = $(foreach file,$(E_RTL),$(if $(filter $(file),$(REALIGN_E_BAD)),$(REALIGN_SELF)/gate_stale/$(notdir $(file)),$(file)))

realign-selftest: $(CELL_MODELS) $(E_DESIGN)
	@rm -rf $(REALIGN_SELF)
	@$(call realign_bad_copy,frame_hold,frame_hold,$(REALIGN_A_BAD))
	@$(call realign_bad_copy,gate_stale,gate_stale,$(REALIGN_E_BAD))

	@if ( $(call realign_run,$(REALIGN_SELF)/frame_hold.log,$(REALIGN_A_COPY),3,$(firstword $(REALIGN_SEEDS))) ) > /dev/null; then \
	    echo "realign-selftest: the timer that keeps its phase passed"; exit 1; fi
	@grep -q '^REALIGN MISMATCH .* never sent whole$$' $(REALIGN_SELF)/frame_hold.log \
	    || { echo "realign-selftest: the timer that keeps its phase lost no cell"; exit 1; }
	@echo "realign-selftest: frame_hold refused, $$(grep -c '^REALIGN MISMATCH' $(REALIGN_SELF)/frame_hold.log) mismatches"

	@if ( $(call realign_run,$(REALIGN_SELF)/gate_stale.log,$(REALIGN_E_COPY),3,$(firstword $(REALIGN_SEEDS))) ) > /dev/null; then \
	    echo "realign-selftest: the gate that is not realigned passed"; exit 1; fi
	@grep -q '^REALIGN MISMATCH .* \(never sent whole\|is not whole\)$$' $(REALIGN_SELF)/gate_stale.log \
	    || { echo "realign-selftest: the gate that is not realigned corrupted no cell"; exit 1; }
	@for check in access_is_ce macro_clock_func; do \
	    grep -q "Scope: .*\.u_sram\.$$check$$" $(REALIGN_SELF)/gate_stale.log \
	        || { echo "realign-selftest: the gate that is not realigned passed $$check"; exit 1; }; \
	done
	@echo "realign-selftest: gate_stale refused, $$(grep -c '^REALIGN MISMATCH' $(REALIGN_SELF)/gate_stale.log) mismatches, $$(grep -c 'Scope: .*\.u_sram\.access_is_ce$$' $(REALIGN_SELF)/gate_stale.log) access_is_ce failures"

	@if ( $(call realign_run,$(REALIGN_SELF)/no_realign.log,$(EQ_RTL),0,$(firstword $(REALIGN_SEEDS))) ) > /dev/null; then \
	    echo "realign-selftest: a run without a realignment passed"; exit 1; fi
	@grep -q '^REALIGN MISMATCH .* no realignment was made$$' $(REALIGN_SELF)/no_realign.log \
	    || { echo "realign-selftest: the run without a realignment failed for another reason"; exit 1; }
	@echo "realign-selftest: a run without a realignment refused"
