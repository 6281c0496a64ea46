# ==============================================================================
# d_verify.mk
# D stepping: bench, ID reads and mutant proofs
# ==============================================================================

D_BENCH_CONFIG := signoff/almach_csw_d.toml
D_BENCH_DIR    := $(VERIFY_DIR)/d_bench
D_RING_DIR     := $(VERIFY_DIR)/d_ring
D_PROOF_DIR    := $(VERIFY_DIR)/d_proofs
D_PERIOD_NS    := 1.25

# C's sources are read as they stand, since their stamp would rebuild C.
D_BASE_SRC     := build/c/src
D_BASE_DESIGN  := build/c/design.json

D_RTL       = $(shell $(B_PYTHON) -c 'import json; print(" ".join(json.load(open("$(D_DESIGN)"))["files"]))')
D_BASE_RTL ?= $(shell $(B_PYTHON) -c 'import json; print(" ".join(json.load(open("$(D_BASE_DESIGN)"))["files"]))')

.PHONY: d-bench d-ring-id d-ring-id-selftest d-mutant-proofs d-mutant-proofs-selftest d-verify-selftest

# ------------------------------------------------------------------------------
# Sign-off bench on D's RTL
# ------------------------------------------------------------------------------

# B's twelve runs, with d_ring and d_ring_reset for the two that read ID
d-bench: $(D_DESIGN)
	@test -f $(D_BENCH_CONFIG) || { echo "d-bench: no configuration $(D_BENCH_CONFIG)"; exit 1; }
	@grep -q '^design *= *"$(D_DESIGN)"' $(D_BENCH_CONFIG) \
	    || { echo "d-bench: $(D_BENCH_CONFIG) does not name $(D_DESIGN)"; exit 1; }
	signoff run $(D_BENCH_CONFIG) -j $(VERIFY_THREADS) --only lock,design,bench,coverage,mutants --out $(D_BENCH_DIR)

# ------------------------------------------------------------------------------
# ID reads of D's vectors
# ------------------------------------------------------------------------------

# d_ring and d_ring_reset pass on D's RTL, and on C's RTL they fail on their
# ID reads alone, the only records in which they differ from c_ring and
# c_ring_reset.
D_RING_RUNS := d_ring d_ring_reset
D_RING_ID   := ring: address 00 data expected 43530183 seen 43530182

# $(call d_ring_run,LOG,RTL,RUN)
define d_ring_run
$(call simulate,$(1),$(CELL_MODELS) $(MACRO_MODELS) $(2) tb/almach_csw_tb.sv,almach_csw_tb,BENCH PASS,+test=$(3) +period_ns=$(D_PERIOD_NS)); \
grep -q "^RUN $(3) from tests/cases/$(3).hex, [0-9]* cycles at 1.250 ns$$" $(1) || { echo "$(3) did not read its own vectors, log $(1)"; exit 1; }
endef

d-ring-id: $(CELL_MODELS) $(D_DESIGN)
	@test -n "$(D_RTL)" || { echo "$@: no RTL files in $(D_DESIGN)"; exit 1; }
	@test -n "$(D_BASE_RTL)" || { echo "$@: no RTL files in $(D_BASE_DESIGN)"; exit 1; }
	@mkdir -p $(D_RING_DIR)
	@set -e; for run in $(D_RING_RUNS); do \
	    echo "d-ring-id: $$run on D's RTL"; \
	    ( $(call d_ring_run,$(D_RING_DIR)/d_$$run.log,$(D_RTL),$$run) ); \
	    echo "d-ring-id: $$run on C's RTL"; \
	    if ( $(call d_ring_run,$(D_RING_DIR)/c_$$run.log,$(D_BASE_RTL),$$run) ); then \
	        echo "d-ring-id: $$run passed on C's RTL"; exit 1; fi; \
	    all=$$(grep -c '^MISMATCH' $(D_RING_DIR)/c_$$run.log || true); \
	    id=$$(grep -c '^MISMATCH .* $(D_RING_ID)$$' $(D_RING_DIR)/c_$$run.log || true); \
	    test "$$id" -gt 0 && test "$$id" -eq "$$all" \
	        || { echo "d-ring-id: $$run failed on C's RTL elsewhere than ID ($$id of $$all)"; exit 1; }; \
	    echo "d-ring-id: $$run refused on C's RTL by its $$id ID reads alone"; \
	done

# D's RTL in the place of C's must pass and be refused. C's RTL with a B
# fault that sets DEPTH at 47 cells must fail d_ring on more than its ID
# reads and be refused.
D_RING_FAULT := tests/cases/b_faults/depth_at_47.patch

d-ring-id-selftest: $(CELL_MODELS) $(D_DESIGN)
	@test -f $(D_BASE_DESIGN) || { echo "$@: no $(D_BASE_DESIGN)"; exit 1; }
	@rm -rf $(D_RING_DIR)/selftest
	@mkdir -p $(D_RING_DIR)/selftest/same $(D_RING_DIR)/selftest/fault
	@if $(MAKE) --no-print-directory d-ring-id D_RING_RUNS=d_ring D_RING_DIR=$(D_RING_DIR)/selftest/same \
	    D_BASE_RTL="$(D_RTL)" > $(D_RING_DIR)/selftest/same.log 2>&1; then \
	    echo "d-ring-id-selftest: D's RTL as the base passed"; exit 1; fi
	@grep -q '^d-ring-id: d_ring passed on C.s RTL' $(D_RING_DIR)/selftest/same.log \
	    || { echo "d-ring-id-selftest: D's RTL as the base refused for another reason"; exit 1; }
	@cp -r $(D_BASE_SRC)/rtl $(D_RING_DIR)/selftest/fault
	@patch --batch --forward --no-backup-if-mismatch -s -p1 -d $(D_RING_DIR)/selftest/fault < $(D_RING_FAULT)
	@if $(MAKE) --no-print-directory d-ring-id D_RING_RUNS=d_ring D_RING_DIR=$(D_RING_DIR)/selftest/fault \
	    D_BASE_RTL="$(subst $(D_BASE_SRC)/,$(D_RING_DIR)/selftest/fault/,$(D_BASE_RTL))" \
	    > $(D_RING_DIR)/selftest/fault.log 2>&1; then \
	    echo "d-ring-id-selftest: C's RTL with $(D_RING_FAULT) passed"; exit 1; fi
	@grep -q '^d-ring-id: d_ring failed on C.s RTL elsewhere than ID' $(D_RING_DIR)/selftest/fault.log \
	    || { echo "d-ring-id-selftest: C's RTL with $(D_RING_FAULT) refused for another reason"; exit 1; }
	@grep '^d-ring-id: d_ring failed' $(D_RING_DIR)/selftest/fault.log
	@echo "d-ring-id-selftest: D's RTL as the base and C's RTL with a DEPTH fault refused"

# ------------------------------------------------------------------------------
# Survivors proved on D's RTL
# ------------------------------------------------------------------------------

# D's mutant run leaves C's survivors, so C's five proofs are repeated on a
# copy of D's RTL. c_proofs writes under C_PROOF_DIR, which D's targets set to
# their own folder.
D_PROOF_EQCHECK ?= $(C_PROOF_EQCHECK)
D_PROOF_SBY     ?= $(C_PROOF_SBY)

d-mutant-proofs: C_PROOF_DIR := $(D_PROOF_DIR)
d-mutant-proofs: $(D_DESIGN)
	$(call c_proofs,d,$(D_SRC),$(D_PROOF_EQCHECK),$(D_PROOF_SBY))

# The bad mutant of tools/mutants.mk on D's RTL must end unproved in both.
d-mutant-proofs-selftest: $(D_DESIGN)
	@status=0; \
	$(MAKE) --no-print-directory d-mutant-proofs D_PROOF_EQCHECK=bad_visible_commit D_PROOF_SBY=bad_visible_commit \
	    D_PROOF_DIR=$(D_PROOF_DIR)/selftest || status=$$?; \
	test $$status -ne 0 || { echo "d-mutant-proofs-selftest: the bad mutant was proved"; exit 1; }; \
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(D_PROOF_DIR)/selftest/d/bad_visible_commit/eqcheck/eqcheck.out \
	    || { echo "d-mutant-proofs-selftest: eqcheck did not find the difference"; exit 1; }; \
	grep -q "DONE (FAIL" $(D_PROOF_DIR)/selftest/d/bad_visible_commit/sby/proof.log \
	    || { echo "d-mutant-proofs-selftest: sby did not find the difference"; exit 1; }; \
	echo "d-mutant-proofs-selftest: the bad mutant is found unequal by both on D's RTL"

d-verify-selftest: d-ring-id-selftest d-mutant-proofs-selftest
