# ==============================================================================
# c_verify.mk
# C stepping: bench, power-up cases and mutant proofs
# ==============================================================================

# With GRADE set, the same checks run on that grade's C stepping, with its
# configuration, vectors, clk period and folders, against the grade's RTL.
C_BENCH_CONFIG ?= signoff/almach_csw_$(C_LEVEL).toml
C_BENCH_DIR    := $(VERIFY_DIR)/$(C_LEVEL)_bench
C_POWERUP_DIR  := $(VERIFY_DIR)/$(C_LEVEL)_powerup
C_PROOF_DIR    := $(VERIFY_DIR)/$(C_LEVEL)_proofs
C_RING_DIR     := $(VERIFY_DIR)/$(C_LEVEL)_ring

# Level names in messages, clk period, and the design that C's changes were
# made on
C_NAME_        := C
C_NAME_1g      := the grade's C
C_TEXT_        := C's
C_TEXT_1g      := the grade's C
C_BASE_TEXT_   := B's
C_BASE_TEXT_1g := the grade's
C_PERIOD_NS_   := 1.25
C_PERIOD_NS_1g := 1.0
C_NAME         := $(C_NAME_$(GRADE))
C_TEXT         := $(C_TEXT_$(GRADE))
C_BASE_TEXT    := $(C_BASE_TEXT_$(GRADE))
C_PERIOD_NS     = $(or $(C_PERIOD_NS_$(GRADE)),$(error c_verify.mk: no clk period for grade $(GRADE)))
C_BASE_DESIGN  := $(if $(GRADE),$(DESIGN),$(B_DESIGN))

C_BASE_RTL = $(shell $(B_PYTHON) -c 'import json; print(" ".join(json.load(open("$(C_BASE_DESIGN)"))["files"]))')

.PHONY: c-bench c-ring-id c-bench-powerup c-bench-powerup-selftest c-ci
.PHONY: c-mutant-proofs c-mutant-proofs-b c-mutant-proofs-c c-mutant-proofs-selftest

# ------------------------------------------------------------------------------
# Sign-off bench on C's RTL
# ------------------------------------------------------------------------------

# B's twelve runs, with c_ring and c_ring_reset for the two that read ID
c-bench: $(C_DESIGN)
	@test -f $(C_BENCH_CONFIG) || { echo "c-bench: no configuration $(C_BENCH_CONFIG)"; exit 1; }
	@grep -q '^design *= *"$(C_DESIGN)"' $(C_BENCH_CONFIG) \
	    || { echo "c-bench: $(C_BENCH_CONFIG) does not name $(C_DESIGN)"; exit 1; }
	signoff run $(C_BENCH_CONFIG) -j $(VERIFY_THREADS) --only lock,design,bench,coverage,mutants --out $(C_BENCH_DIR)

# ------------------------------------------------------------------------------
# ID reads of C's vectors
# ------------------------------------------------------------------------------

# c_ring and c_ring_reset pass on C's RTL in four states, and on B's RTL they
# fail on their ID reads alone, the only records in which they differ from
# b_ring and b_ring_reset. The grade's g1c_ring and g1c_ring_reset do the same
# at 1.0 ns against g1_ring and g1_ring_reset, and the grade's RTL, and must
# also have run at that period.
C_RING_RUNS_   := c_ring c_ring_reset
C_RING_RUNS_1g := g1c_ring g1c_ring_reset
C_RING_ID_     := ring: address 00 data expected 43530182 seen 43530180
C_RING_ID_1g   := ring: address 00 data expected 43530186 seen 43530180
C_RING_AT_1g   := [0-9]* cycles at 1.000 ns$$
C_RING_RUNS    := $(C_RING_RUNS_$(GRADE))
C_RING_ID      := $(C_RING_ID_$(GRADE))
C_RING_AT      := $(C_RING_AT_$(GRADE))

# $(call c_ring_run,LOG,RTL,RUN)
define c_ring_run
$(call simulate,$(1),$(CELL_MODELS) $(MACRO_MODELS) $(2) tb/almach_csw_tb.sv,almach_csw_tb,BENCH PASS,+test=$(3) +period_ns=$(C_PERIOD_NS)); \
grep -q "^RUN $(3) from tests/cases/$(3).hex, $(C_RING_AT)" $(1) || { echo "$(3) did not read its own vectors, log $(1)"; exit 1; }
endef

c-ring-id: $(CELL_MODELS) $(C_DESIGN)
	@test -n "$(C_RTL)" || { echo "$@: no RTL files in $(C_DESIGN)"; exit 1; }
	@test -f $(C_BASE_DESIGN) || { echo "$@: no $(C_BASE_DESIGN)"; exit 1; }
	@mkdir -p $(C_RING_DIR)
	@set -e; for run in $(C_RING_RUNS); do \
	    echo "c-ring-id: $$run on $(C_TEXT) RTL"; \
	    ( $(call c_ring_run,$(C_RING_DIR)/c_$$run.log,$(C_RTL),$$run) ); \
	    echo "c-ring-id: $$run on $(C_BASE_TEXT) RTL"; \
	    if ( $(call c_ring_run,$(C_RING_DIR)/b_$$run.log,$(C_BASE_RTL),$$run) ); then \
	        echo "c-ring-id: $$run passed on $(C_BASE_TEXT) RTL"; exit 1; fi; \
	    all=$$(grep -c '^MISMATCH' $(C_RING_DIR)/b_$$run.log || true); \
	    id=$$(grep -c '^MISMATCH .* $(C_RING_ID)$$' $(C_RING_DIR)/b_$$run.log || true); \
	    test "$$id" -gt 0 && test "$$id" -eq "$$all" \
	        || { echo "c-ring-id: $$run failed on $(C_BASE_TEXT) RTL elsewhere than ID ($$id of $$all)"; exit 1; }; \
	    echo "c-ring-id: $$run refused on $(C_BASE_TEXT) RTL by its $$id ID reads alone"; \
	done

# ------------------------------------------------------------------------------
# Ring node power-up on C's RTL
# ------------------------------------------------------------------------------

# C must pass every order of the two resets at 1.25 ns, and the grade's C at
# 1.0 ns: rst_n released four cycles after power-up or after the ring
# interface's reset, with ring_clk from 5.3 or 15.3 ns, or stopped until 200
# ns, long after rst_n has risen.
C_POWERUP_RING   := 5.3 15.3 200
C_POWERUP_PACKET := 5.3 200
C_POWERUP_CASE   := tests/cases/powerup/never_armed.sed
C_POWERUP_READ   := ^MISMATCH read of 0x10: flags 40 data 00000155, expected flags 40 data 00000020
C_POWERUP_WRITE  := ^MISMATCH write of 0x11: flags a0

# $(call c_powerup_run,LOG NAME,RTL,RING START,PLUSARGS)
define c_powerup_run
$(call simulate,$(C_POWERUP_DIR)/$(1).log,$(call POWERUP_FILES,$(2)),powerup_tb,BENCH PASS,+period_ns=$(C_PERIOD_NS) +ring_start_ns=$(3) $(4))
endef

define c_powerup_rtl
@test -n "$(C_RTL)" || { echo "$@: no RTL files in $(C_DESIGN)"; exit 1; }
@grep -q ring_reset_synced_n $(C_SRC)/rtl/csw_ring.sv || { echo "$@: $(C_SRC) lacks the arming change"; exit 1; }
endef

c-bench-powerup: $(CELL_MODELS) $(C_DESIGN)
	$(c_powerup_rtl)
	@mkdir -p $(C_POWERUP_DIR)
	@set -e; for ring in $(C_POWERUP_RING); do for release in early after; do \
	    echo "c-bench-powerup: $(C_TEXT) RTL, ring_clk from $$ring ns, rst_n released $$release"; \
	    ( $(call c_powerup_run,c_$${release}_$$ring,$(C_RTL),$$ring,+release=$$release) ); \
	done; done
	@set -e; for ring in $(C_POWERUP_PACKET); do \
	    echo "c-bench-powerup: $(C_TEXT) RTL, ring_clk from $$ring ns, rst_n released early, a write at the third ring_clk edge after ring_rst_n rises"; \
	    ( $(call c_powerup_run,c_packet_$$ring,$(C_RTL),$$ring,+release=early +first_packet) ); \
	done

# C without eco/c_ring_arm.patch makes the power-up write when rst_n rises
# early, as B does. C whose arming never sees ring_rst_n high must refuse the
# write that follows the ring reset. At 1.25 ns the power-up request from a
# ring_clk started at 5.3 ns reaches the clk side before the block starts and
# is answered not done. At 1.0 ns it reaches the clk side after the start and
# the write is made (cycle 18), so the grade's case runs from all three starts.
C_NO_ARM         := $(C_POWERUP_DIR)/no_arm
C_NEVER_ARM      := $(C_POWERUP_DIR)/never_armed
C_NO_ARM_RING_   := 15.3 200
C_NO_ARM_RING_1g := 5.3 15.3 200
C_NO_ARM_RING    := $(C_NO_ARM_RING_$(GRADE))

c-bench-powerup-selftest: $(CELL_MODELS) $(C_DESIGN)
	$(c_powerup_rtl)
	@rm -rf $(C_NO_ARM) $(C_NEVER_ARM)
	@mkdir -p $(C_NO_ARM) $(C_NEVER_ARM)
	@cp -r $(C_SRC)/rtl $(C_NO_ARM)
	@patch --batch --reverse --no-backup-if-mismatch -s -p1 -d $(C_NO_ARM) < eco/c_ring_arm.patch
	@set -e; for ring in $(C_NO_ARM_RING); do \
	    if ( $(call c_powerup_run,no_arm_early_$$ring,$(subst $(C_SRC)/,$(C_NO_ARM)/,$(C_RTL)),$$ring,+release=early) ); then \
	        echo "c-bench-powerup-selftest: $(C_NAME) without the arming change passed from $$ring ns"; exit 1; fi; \
	    grep -q '$(C_POWERUP_READ)' $(C_POWERUP_DIR)/no_arm_early_$$ring.log \
	        || { echo "c-bench-powerup-selftest: no_arm_early_$$ring failed elsewhere than the read of 0x10"; exit 1; }; \
	done
	@cp -r $(C_SRC)/rtl $(C_NEVER_ARM)
	@sed -i -f $(C_POWERUP_CASE) $(C_NEVER_ARM)/rtl/csw_ring.sv
	@! cmp -s $(C_SRC)/rtl/csw_ring.sv $(C_NEVER_ARM)/rtl/csw_ring.sv \
	    || { echo "c-bench-powerup-selftest: $(C_POWERUP_CASE) changed nothing"; exit 1; }
	@if ( $(call c_powerup_run,never_armed_packet,$(subst $(C_SRC)/,$(C_NEVER_ARM)/,$(C_RTL)),5.3,+release=early +first_packet) ); then \
	    echo "c-bench-powerup-selftest: a clk side that never arms passed the write after the ring reset"; exit 1; fi
	@grep -q '$(C_POWERUP_WRITE)' $(C_POWERUP_DIR)/never_armed_packet.log \
	    || { echo "c-bench-powerup-selftest: never_armed_packet failed elsewhere than the write of 0x11"; exit 1; }
	@echo "c-bench-powerup-selftest: $(C_NAME) without the arming change makes the power-up write, a clk side that never arms refused"

# The arming guards power-up alone. With ring_rst_n held high, as after a
# scan shift with the ring reset held off, C and the grade's C must still
# make the write of the ring interface's state, so that the rule of applying
# both resets after a shift stays needed. Its self-test gives the same run a
# ring reset (+release=early), which must leave no write to find.
C_LIMIT_RING := 15.3

# $(call c_powerup_limit,LOG NAME,RELEASE) passes when the run fails on the
# read of 0x10, with no mismatch but that read and the accesses before the
# master's first packet.
define c_powerup_limit
if ( $(call c_powerup_run,$(1),$(C_RTL),$(C_LIMIT_RING),+release=$(2)) ); then \
    echo "$@: $(C_TEXT) RTL made no write with +release=$(2)"; exit 1; fi; \
grep -q '$(C_POWERUP_READ)' $(C_POWERUP_DIR)/$(1).log \
    && ! grep '^MISMATCH' $(C_POWERUP_DIR)/$(1).log | grep -Ev '$(C_POWERUP_READ:^%=%)|accesses made before' \
    || { echo "$@: $(1) failed elsewhere than the read of 0x10"; exit 1; }
endef

.PHONY: c-bench-powerup-limit c-bench-powerup-limit-selftest

c-bench-powerup-limit: $(CELL_MODELS) $(C_DESIGN)
	$(c_powerup_rtl)
	@mkdir -p $(C_POWERUP_DIR)
	@$(call c_powerup_limit,limit_none_$(C_LIMIT_RING),none)
	@echo "c-bench-powerup-limit: $(C_TEXT) RTL makes the write with ring_rst_n held high"

c-bench-powerup-limit-selftest: $(CELL_MODELS) $(C_DESIGN)
	$(c_powerup_rtl)
	@mkdir -p $(C_POWERUP_DIR)
	@if ( $(call c_powerup_limit,limit_early_$(C_LIMIT_RING),early) ); then \
	    echo "c-bench-powerup-limit-selftest: a run with a ring reset passed as the limit"; exit 1; fi
	@echo "c-bench-powerup-limit-selftest: a run with a ring reset refused"

# make bench-powerup and its self-test take C's cases and the grade's C's as
# well.
C_GRADES := 1g

.PHONY: $(addprefix c-bench-powerup-,$(C_GRADES)) $(addprefix c-bench-powerup-selftest-,$(C_GRADES))

$(addprefix c-bench-powerup-,$(C_GRADES)): c-bench-powerup-%: $(CELL_MODELS)
	@$(MAKE) --no-print-directory c-bench-powerup GRADE=$*

$(addprefix c-bench-powerup-selftest-,$(C_GRADES)): c-bench-powerup-selftest-%: $(CELL_MODELS)
	@$(MAKE) --no-print-directory c-bench-powerup-selftest GRADE=$*

.PHONY: bench-powerup-limit bench-powerup-limit-selftest

bench-powerup-limit: c-bench-powerup-limit
	@$(MAKE) --no-print-directory c-bench-powerup-limit GRADE=1g

bench-powerup-limit-selftest: c-bench-powerup-limit-selftest
	@$(MAKE) --no-print-directory c-bench-powerup-limit-selftest GRADE=1g

ifeq ($(GRADE),)
bench-powerup: c-bench-powerup $(addprefix c-bench-powerup-,$(C_GRADES))
bench-powerup-selftest: c-bench-powerup-selftest $(addprefix c-bench-powerup-selftest-,$(C_GRADES))
endif

# ------------------------------------------------------------------------------
# Survivors of A's default draw proved on B's and C's RTL
# ------------------------------------------------------------------------------

# The proofs of tools/mutants.mk run in a folder that holds the level's
# patched RTL under the names that the mutant patches use. B's copy is read
# as it stands, because its source stamp would rebuild B.
C_PROOF_EQCHECK ?= arbiter_left_reset queue_last_visible queue_visible_list0
C_PROOF_SBY     ?= queue_late_list_reset queue_uncommitted

# $(call c_proofs,LEVEL,SOURCE,EQCHECK MUTANTS,SBY MUTANTS)
define c_proofs
@test -f $(2)/design.json || { echo "$@: no patched sources in $(2)"; exit 1; }
@rm -rf $(C_PROOF_DIR)/$(1)
@mkdir -p $(C_PROOF_DIR)/$(1)/root/tests/cases $(C_PROOF_DIR)/$(1)/root/tools
@cp -r $(2)/rtl $(2)/design.json $(C_PROOF_DIR)/$(1)/root
@cp -r $(MUTANT_CASES) $(C_PROOF_DIR)/$(1)/root/tests/cases
@cp -r tools/eqcheck $(C_PROOF_DIR)/$(1)/root/tools
@failed=0; : > $(C_PROOF_DIR)/$(1)/summary.txt; \
prove() { \
    prover=$$1; name=$$2; start=$$(date +%s); \
    if $(MAKE) --no-print-directory -C $(C_PROOF_DIR)/$(1)/root -f $(CURDIR)/tools/mutants.mk mutant-$$prover \
        MUTANT=$$name MUTANT_DIR=$(CURDIR)/$(C_PROOF_DIR)/$(1) MUTANT_THREADS=$(MUTANT_THREADS); then verdict=proved; \
    else verdict="NOT PROVED"; failed=$$((failed + 1)); fi; \
    printf '%-24s %-8s %-11s %5d s\n' $$name $$prover "$$verdict" $$(( $$(date +%s) - start )) >> $(C_PROOF_DIR)/$(1)/summary.txt; \
}; \
for name in $(3); do prove eqcheck $$name; done; \
for name in $(4); do prove sby $$name; done; \
echo "==== mutant proofs on $(1)"; cat $(C_PROOF_DIR)/$(1)/summary.txt; \
test $$failed -eq 0 || { echo "$@: $$failed not proved"; exit 1; }
endef

c-mutant-proofs-b:
	$(call c_proofs,b,$(B_SRC),$(C_PROOF_EQCHECK),$(C_PROOF_SBY))

c-mutant-proofs-c: $(C_DESIGN)
	$(call c_proofs,$(C_LEVEL),$(C_SRC),$(C_PROOF_EQCHECK),$(C_PROOF_SBY))

c-mutant-proofs: c-mutant-proofs-b c-mutant-proofs-c

# The bad mutant of tools/mutants.mk on C's RTL must end unproved in both.
c-mutant-proofs-selftest: $(C_DESIGN)
	@status=0; \
	$(MAKE) --no-print-directory c-mutant-proofs-c C_PROOF_EQCHECK=bad_visible_commit C_PROOF_SBY=bad_visible_commit \
	    C_PROOF_DIR=$(C_PROOF_DIR)/selftest || status=$$?; \
	test $$status -ne 0 || { echo "c-mutant-proofs-selftest: the bad mutant was proved"; exit 1; }; \
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(C_PROOF_DIR)/selftest/$(C_LEVEL)/bad_visible_commit/eqcheck/eqcheck.out \
	    || { echo "c-mutant-proofs-selftest: eqcheck did not find the difference"; exit 1; }; \
	grep -q "DONE (FAIL" $(C_PROOF_DIR)/selftest/$(C_LEVEL)/bad_visible_commit/sby/proof.log \
	    || { echo "c-mutant-proofs-selftest: sby did not find the difference"; exit 1; }; \
	echo "c-mutant-proofs-selftest: the bad mutant is found unequal by both on $(C_TEXT) RTL"

# ------------------------------------------------------------------------------
# CI steps of C
# ------------------------------------------------------------------------------

c-ci:
	@failed=""; \
	$(MAKE) --no-print-directory c-bench || failed="$$failed c-bench"; \
	$(MAKE) --no-print-directory c-ring-id || failed="$$failed c-ring-id"; \
	$(MAKE) --no-print-directory c-bench-powerup || failed="$$failed c-bench-powerup"; \
	$(MAKE) --no-print-directory c-bench-powerup-selftest || failed="$$failed c-bench-powerup-selftest"; \
	test -z "$$failed" || { echo "c-ci: failed:$$failed"; exit 1; }
