# ==============================================================================
# e_verify.mk
# E stepping: bench, gated clocks, vectors and proofs
# ==============================================================================

E_VERIFY_DIR   := build/e_verify
E_BENCH_CONFIG := signoff/almach_csw_e.toml
E_PERIOD_NS    := 1.25

# D's sources are read as they stand, since their stamp would rebuild D.
E_BASE_SRC     := build/d/src
E_BASE_DESIGN  := build/d/design.json

E_RTL       = $(shell $(VERIFY_PYTHON) -c 'import json; print(" ".join(json.load(open("$(E_DESIGN)"))["files"]))' 2>/dev/null)
E_BASE_RTL ?= $(shell $(VERIFY_PYTHON) -c 'import json; print(" ".join(json.load(open("$(E_BASE_DESIGN)"))["files"]))' 2>/dev/null)
E_RUN_NAMES = $(shell $(VERIFY_PYTHON) -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("$(E_DESIGN)"))["bench"]["plusargs"] if arg.startswith("+test=")))' 2>/dev/null)

.PHONY: e-bench e-ring-id e-ring-id-selftest e-vectors e-vectors-selftest
.PHONY: e-gate-checks e-gate-checks-selftest e-mutant-proofs e-mutant-proofs-selftest
.PHONY: e-equivalence-d e-equivalence-d-selftest e-verify-selftest

# ------------------------------------------------------------------------------
# Sign-off bench on E's RTL
# ------------------------------------------------------------------------------

# D's twelve runs, with e_ring and e_ring_reset for the two that read ID
e-bench: $(E_DESIGN)
	@test -f $(E_BENCH_CONFIG) || { echo "e-bench: no configuration $(E_BENCH_CONFIG)"; exit 1; }
	@grep -q '^design *= *"$(E_DESIGN)"' $(E_BENCH_CONFIG) \
	    || { echo "e-bench: $(E_BENCH_CONFIG) does not name $(E_DESIGN)"; exit 1; }
	signoff run $(E_BENCH_CONFIG) -j $(VERIFY_THREADS) --only lock,design,bench,coverage,mutants --out $(E_VERIFY_DIR)/bench

# ------------------------------------------------------------------------------
# ID reads of E's vectors
# ------------------------------------------------------------------------------

# e_ring and e_ring_reset pass on E's RTL, and on D's RTL they fail on their
# ID reads alone, the only records in which they differ from d_ring and
# d_ring_reset.
E_RING_DIR  := $(E_VERIFY_DIR)/ring
E_RING_RUNS := e_ring e_ring_reset
E_RING_ID   := ring: address 00 data expected 4353018b seen 43530183

# $(call e_ring_run,LOG,RTL,RUN)
define e_ring_run
$(call simulate,$(1),$(CELL_MODELS) $(MACRO_MODELS) $(2) tb/almach_csw_tb.sv,almach_csw_tb,BENCH PASS,+test=$(3) +period_ns=$(E_PERIOD_NS)); \
grep -q "^RUN $(3) from tests/cases/$(3).hex, [0-9]* cycles at 1.250 ns$$" $(1) || { echo "$(3) did not read its own vectors, log $(1)"; exit 1; }
endef

e-ring-id: $(CELL_MODELS) $(E_DESIGN)
	@test -n "$(E_RTL)" || { echo "$@: no RTL files in $(E_DESIGN)"; exit 1; }
	@test -n "$(E_BASE_RTL)" || { echo "$@: no RTL files in $(E_BASE_DESIGN)"; exit 1; }
	@mkdir -p $(E_RING_DIR)
	@set -e; for run in $(E_RING_RUNS); do \
	    echo "e-ring-id: $$run on E's RTL"; \
	    ( $(call e_ring_run,$(E_RING_DIR)/e_$$run.log,$(E_RTL),$$run) ); \
	    echo "e-ring-id: $$run on D's RTL"; \
	    if ( $(call e_ring_run,$(E_RING_DIR)/d_$$run.log,$(E_BASE_RTL),$$run) ); then \
	        echo "e-ring-id: $$run passed on D's RTL"; exit 1; fi; \
	    all=$$(grep -c '^MISMATCH' $(E_RING_DIR)/d_$$run.log || true); \
	    id=$$(grep -c '^MISMATCH .* $(E_RING_ID)$$' $(E_RING_DIR)/d_$$run.log || true); \
	    test "$$id" -gt 0 && test "$$id" -eq "$$all" \
	        || { echo "e-ring-id: $$run failed on D's RTL elsewhere than ID ($$id of $$all)"; exit 1; }; \
	    echo "e-ring-id: $$run refused on D's RTL by its $$id ID reads alone"; \
	done

# E's RTL in the place of D's must pass and be refused. D's RTL with a B
# fault that sets DEPTH at 47 cells must fail e_ring on more than its ID
# reads and be refused.
E_RING_FAULT := tests/cases/b_faults/depth_at_47.patch

e-ring-id-selftest: $(CELL_MODELS) $(E_DESIGN)
	@test -f $(E_BASE_DESIGN) || { echo "$@: no $(E_BASE_DESIGN)"; exit 1; }
	@rm -rf $(E_RING_DIR)/selftest
	@mkdir -p $(E_RING_DIR)/selftest/same $(E_RING_DIR)/selftest/fault
	@if $(MAKE) --no-print-directory e-ring-id E_RING_RUNS=e_ring E_RING_DIR=$(E_RING_DIR)/selftest/same \
	    E_BASE_RTL="$(E_RTL)" > $(E_RING_DIR)/selftest/same.log 2>&1; then \
	    echo "e-ring-id-selftest: E's RTL as the base passed"; exit 1; fi
	@grep -q '^e-ring-id: e_ring passed on D.s RTL' $(E_RING_DIR)/selftest/same.log \
	    || { echo "e-ring-id-selftest: E's RTL as the base refused for another reason"; exit 1; }
	@cp -r $(E_BASE_SRC)/rtl $(E_RING_DIR)/selftest/fault
	@patch --batch --forward --no-backup-if-mismatch -s -p1 -d $(E_RING_DIR)/selftest/fault < $(E_RING_FAULT)
	@if $(MAKE) --no-print-directory e-ring-id E_RING_RUNS=e_ring E_RING_DIR=$(E_RING_DIR)/selftest/fault \
	    E_BASE_RTL="$(subst $(E_BASE_SRC)/,$(E_RING_DIR)/selftest/fault/,$(E_BASE_RTL))" \
	    > $(E_RING_DIR)/selftest/fault.log 2>&1; then \
	    echo "e-ring-id-selftest: D's RTL with $(E_RING_FAULT) passed"; exit 1; fi
	@grep -q '^e-ring-id: e_ring failed on D.s RTL elsewhere than ID' $(E_RING_DIR)/selftest/fault.log \
	    || { echo "e-ring-id-selftest: D's RTL with $(E_RING_FAULT) refused for another reason"; exit 1; }
	@grep '^e-ring-id: e_ring failed' $(E_RING_DIR)/selftest/fault.log
	@echo "e-ring-id-selftest: E's RTL as the base and D's RTL with a DEPTH fault refused"

# ------------------------------------------------------------------------------
# Vector files written again
# ------------------------------------------------------------------------------

# Every vector file is written again into a folder of its own by the command
# on its second line and must come out byte for byte. E's two files must
# differ from D's in their comment lines and ID reads alone.
E_VECTOR_FILES ?= $(wildcard tests/cases/*.hex)
E_VECTOR_DIR   ?= $(E_VERIFY_DIR)/vectors
E_VECTOR_PAIRS := d_ring:e_ring d_ring_reset:e_ring_reset
E_VECTOR_ID_D  := 43530183
E_VECTOR_ID_E  := 4353018b

e-vectors:
	@test -n "$(E_VECTOR_FILES)" || { echo "e-vectors: no vector files"; exit 1; }
	@rm -rf $(E_VECTOR_DIR)
	@mkdir -p $(E_VECTOR_DIR)/out
	@set -e; same=0; differ=""; \
	for file in $(E_VECTOR_FILES); do \
	    name=$$(basename $$file); \
	    command=$$(sed -n '2s|^// Generated by [^ ]* (\(python3 [^)]*\)); do not edit$$|\1|p' $$file); \
	    test -n "$$command" || { echo "e-vectors: $$file names no generator on its second line"; exit 1; }; \
	    $$command --out $(E_VECTOR_DIR)/out > $(E_VECTOR_DIR)/$$name.log 2>&1 \
	        || { echo "e-vectors: '$$command' failed, log $(E_VECTOR_DIR)/$$name.log"; exit 1; }; \
	    if cmp -s $$file $(E_VECTOR_DIR)/out/$$name; then same=$$((same + 1)); \
	    else differ="$$differ $$file"; fi; \
	done; \
	test -z "$$differ" || { echo "e-vectors: not written again byte for byte:$$differ"; exit 1; }; \
	echo "e-vectors: $$same vector files written again byte for byte"
	@set -e; for pair in $(E_VECTOR_PAIRS); do \
	    old=tests/cases/$${pair%%:*}.hex; new=tests/cases/$${pair##*:}.hex; \
	    test $$(wc -l < $$old) -eq $$(wc -l < $$new) || { echo "e-vectors: $$old and $$new differ in length"; exit 1; }; \
	    records=$$(paste -d ' ' $$old $$new | tail -n +3 | awk '$$1 != $$2' | wc -l); \
	    other=$$(paste -d ' ' $$old $$new | tail -n +3 \
	        | awk '$$1 != $$2 { id = $$1; if (gsub(/$(E_VECTOR_ID_D)/, "$(E_VECTOR_ID_E)", id) == 0 || id != $$2) print }' | wc -l); \
	    test $$records -gt 0 && test $$other -eq 0 \
	        || { echo "e-vectors: $$new differs from $$old in $$other records other than ID reads"; exit 1; }; \
	    echo "e-vectors: $$new differs from $$old in $$records ID reads alone"; \
	done

# A copy of e_ring whose first ID read expects D's value must be refused.
E_VECTOR_CASE := tests/cases/e_gate/vector_id.sed

e-vectors-selftest:
	@rm -rf $(E_VERIFY_DIR)/vectors_selftest
	@mkdir -p $(E_VERIFY_DIR)/vectors_selftest
	@sed -f $(E_VECTOR_CASE) tests/cases/e_ring.hex > $(E_VERIFY_DIR)/vectors_selftest/e_ring.hex
	@! cmp -s tests/cases/e_ring.hex $(E_VERIFY_DIR)/vectors_selftest/e_ring.hex \
	    || { echo "e-vectors-selftest: $(E_VECTOR_CASE) changed nothing"; exit 1; }
	@if $(MAKE) --no-print-directory e-vectors E_VECTOR_FILES=$(E_VERIFY_DIR)/vectors_selftest/e_ring.hex \
	    E_VECTOR_DIR=$(E_VERIFY_DIR)/vectors_selftest/run > $(E_VERIFY_DIR)/vectors_selftest.log 2>&1; then \
	    echo "e-vectors-selftest: the changed e_ring passed"; exit 1; fi
	@grep -q '^e-vectors: not written again byte for byte: .*e_ring.hex$$' $(E_VERIFY_DIR)/vectors_selftest.log \
	    || { echo "e-vectors-selftest: the changed e_ring refused for another reason"; exit 1; }
	@echo "e-vectors-selftest: a changed ID record of e_ring refused"

# ------------------------------------------------------------------------------
# Gated SRAM clocks
# ------------------------------------------------------------------------------

# The design's own checks of its gated macro clocks (macro_clock_func,
# macro_clock_test and access_is_ce) run in the sign-off bench too, but in two
# states, and it stops at the first failure and never raises scan_en. Here
# D's twelve runs are repeated on E's RTL in four states, where an unknown ce
# or enable fails, and the scan bench raises the test enable in traffic, in
# single cycles and in reset.
E_GATE_DIR   := $(E_VERIFY_DIR)/gate_checks
E_GATE_BENCH := scripts/e_gate_scan_tb.sv
E_GATE_CASES := tests/cases/e_gate
E_GATE_SRAM  := csw_sram_cell.sv

# $(call e_gate_scan,LOG,RTL)
define e_gate_scan
$(call simulate,$(1),$(CELL_MODELS) $(MACRO_MODELS) $(2) $(E_GATE_BENCH),e_gate_scan_tb,BENCH PASS); \
test $$(grep -c '^GATE CHECK column [01] row [0-3]: [1-9][0-9]* edges in func, \([1-9][0-9]*\) of \1 in test$$' $(1)) -eq 8 \
    || { echo "$(1): not every SRAM judged in both modes"; exit 1; }
endef

define e_gate_rtl
@test -n "$(E_RTL)" || { echo "$@: no RTL files in $(E_DESIGN)"; exit 1; }
@test -n "$(E_RUN_NAMES)" || { echo "$@: no runs in $(E_DESIGN)"; exit 1; }
@for check in macro_clock_func macro_clock_test access_is_ce; do \
    grep -q "^ *$$check : assert" $(E_SRC)/rtl/$(E_GATE_SRAM) || { echo "$@: $(E_SRC)/rtl/$(E_GATE_SRAM) has no $$check"; exit 1; }; \
done
endef

# Every run is made, and the target fails at the end if one failed.
e-gate-checks: $(CELL_MODELS) $(E_DESIGN)
	$(e_gate_rtl)
	@mkdir -p $(E_GATE_DIR)
	@failed=""; for run in $(E_RUN_NAMES); do \
	    echo "e-gate-checks: $$run on E's RTL"; \
	    ( $(call e_ring_run,$(E_GATE_DIR)/$$run.log,$(E_RTL),$$run) ) || failed="$$failed $$run"; \
	done; \
	echo "e-gate-checks: scan bench on E's RTL"; \
	( $(call e_gate_scan,$(E_GATE_DIR)/scan.log,$(E_RTL)) ) || failed="$$failed scan"; \
	if [ -n "$$failed" ]; then echo "e-gate-checks: failed:$$failed"; exit 1; fi; \
	echo "e-gate-checks: $(words $(E_RUN_NAMES)) runs and the scan bench pass with the gated clock checks on"

# Each bad copy of the SRAM wrapper must fail its run on the named check and
# on no check that it must leave alone. The open gate and the gate shut for
# writes keep the enable flop right, so only the edge counts can find them,
# and the late flop beside a gate that takes ce keeps the clock right.
E_GATE_SELFTESTS := enable_high:b_column:macro_clock_func:access_is_ce \
                    reads_only:b_column:macro_clock_func:access_is_ce \
                    access_late:b_column:macro_clock_func:macro_clock_test \
                    flop_late:b_column:access_is_ce:macro_clock_func \
                    test_low:scan:macro_clock_test:macro_clock_func

e-gate-checks-selftest: $(CELL_MODELS) $(E_DESIGN)
	$(e_gate_rtl)
	@rm -rf $(E_GATE_DIR)/selftest
	@set -e; for item in $(E_GATE_SELFTESTS); do \
	    case=$$(echo $$item | cut -d: -f1); run=$$(echo $$item | cut -d: -f2); \
	    found=$$(echo $$item | cut -d: -f3); quiet=$$(echo $$item | cut -d: -f4); \
	    mkdir -p $(E_GATE_DIR)/selftest/$$case; \
	    sed -f $(E_GATE_CASES)/$$case.sed $(E_SRC)/rtl/$(E_GATE_SRAM) > $(E_GATE_DIR)/selftest/$$case/$(E_GATE_SRAM); \
	    ! cmp -s $(E_SRC)/rtl/$(E_GATE_SRAM) $(E_GATE_DIR)/selftest/$$case/$(E_GATE_SRAM) \
	        || { echo "e-gate-checks-selftest: $(E_GATE_CASES)/$$case.sed changed nothing"; exit 1; }; \
	    rtl="$(subst $(E_SRC)/rtl/$(E_GATE_SRAM),$(E_GATE_DIR)/selftest/$$case/$(E_GATE_SRAM),$(E_RTL))"; \
	    log=$(E_GATE_DIR)/selftest/$$case.log; \
	    if [ $$run = scan ]; then \
	        if ( $(call e_gate_scan,$$log,$$rtl) ) > /dev/null; then \
	            echo "e-gate-checks-selftest: $$case passed the scan bench"; exit 1; fi; \
	    elif ( $(call e_ring_run,$$log,$$rtl,$$run) ) > /dev/null; then \
	        echo "e-gate-checks-selftest: $$case passed $$run"; exit 1; fi; \
	    fails=$$(grep -c "Scope: .*\.u_sram\.$$found$$" $$log || true); \
	    others=$$(grep -c "Scope: .*\.u_sram\.$$quiet$$" $$log || true); \
	    test $$fails -gt 0 && test $$others -eq 0 \
	        || { echo "e-gate-checks-selftest: $$case gave $$fails $$found and $$others $$quiet, log $$log"; exit 1; }; \
	    echo "e-gate-checks-selftest: $$case refused by $$fails failures of $$found, none of $$quiet"; \
	done

# ------------------------------------------------------------------------------
# Survivors proved on E's RTL
# ------------------------------------------------------------------------------

# C's five proofs repeated on a copy of E's RTL. c_proofs writes under
# C_PROOF_DIR, which E's targets set to their own folder.
E_PROOF_DIR     := $(E_VERIFY_DIR)/proofs
E_PROOF_EQCHECK ?= $(C_PROOF_EQCHECK)
E_PROOF_SBY     ?= $(C_PROOF_SBY)

e-mutant-proofs: C_PROOF_DIR := $(E_PROOF_DIR)
e-mutant-proofs: $(E_DESIGN)
	$(call c_proofs,e,$(E_SRC),$(E_PROOF_EQCHECK),$(E_PROOF_SBY))

# The bad mutant of tools/mutants.mk on E's RTL must end unproved in both.
e-mutant-proofs-selftest: $(E_DESIGN)
	@status=0; \
	$(MAKE) --no-print-directory e-mutant-proofs E_PROOF_EQCHECK=bad_visible_commit E_PROOF_SBY=bad_visible_commit \
	    E_PROOF_DIR=$(E_PROOF_DIR)/selftest || status=$$?; \
	test $$status -ne 0 || { echo "e-mutant-proofs-selftest: the bad mutant was proved"; exit 1; }; \
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(E_PROOF_DIR)/selftest/e/bad_visible_commit/eqcheck/eqcheck.out \
	    || { echo "e-mutant-proofs-selftest: eqcheck did not find the difference"; exit 1; }; \
	grep -q "DONE (FAIL" $(E_PROOF_DIR)/selftest/e/bad_visible_commit/sby/proof.log \
	    || { echo "e-mutant-proofs-selftest: sby did not find the difference"; exit 1; }; \
	echo "e-mutant-proofs-selftest: the bad mutant is found unequal by both on E's RTL"

e-verify-selftest: e-ring-id-selftest e-vectors-selftest e-gate-checks-selftest e-mutant-proofs-selftest \
                   e-equivalence-d-selftest

# ------------------------------------------------------------------------------
# E's RTL against D's at the ports
# ------------------------------------------------------------------------------

# The macros are compared at their pins, where a gated clock can never equal
# clk, so E's copy has each SRAM gate replaced by a wire (E_EQD_BYPASS). The
# gate itself is judged by the gated clock checks in simulation. ID is held
# to D's value by reversing eco/e_id.patch in the copy, which must leave
# csw_ring.sv equal to D's. Both are proved from reset as the mutant proofs
# are, with scan_en held low, and only exit 0 passes.
E_EQD_DIR    ?= $(E_VERIFY_DIR)/equivalence_d
E_EQD_BYPASS := tests/cases/e_gate/gate_bypass.sed
E_EQD_ID     ?= eco/e_id.patch
E_EQD_EDIT   ?=
E_EQD_WALL_S ?= 1800

e-equivalence-d: $(E_DESIGN)
	@test -n "$(E_RTL)" || { echo "$@: no RTL files in $(E_DESIGN)"; exit 1; }
	@test -n "$(E_BASE_RTL)" || { echo "$@: no RTL files in $(E_BASE_DESIGN)"; exit 1; }
	rm -rf $(E_EQD_DIR)
	mkdir -p $(E_EQD_DIR)/in/lib $(E_EQD_DIR)/source
	cp --parents $(E_RTL) $(E_EQD_DIR)/source
	$(if $(E_EQD_ID),patch --batch --reverse --no-backup-if-mismatch -s -p1 -d $(E_EQD_DIR)/source/$(E_SRC) < $(E_EQD_ID))
	$(if $(E_EQD_ID),cmp $(E_EQD_DIR)/source/$(E_SRC)/rtl/csw_ring.sv $(E_BASE_SRC)/rtl/csw_ring.sv)
	sed -i -f $(E_EQD_BYPASS) $(E_EQD_DIR)/source/$(E_SRC)/rtl/csw_clock_gate.sv
	! grep -q ICGx8DC $(E_EQD_DIR)/source/$(E_SRC)/rtl/csw_clock_gate.sv
	$(if $(E_EQD_EDIT),cp -r $(E_EQD_DIR)/source/$(E_SRC)/rtl $(E_EQD_DIR)/before; \
	    sed -i -f $(E_EQD_EDIT) $(E_EQD_DIR)/source/$(E_SRC)/rtl/*.sv; \
	    ! diff -rq $(E_EQD_DIR)/before $(E_EQD_DIR)/source/$(E_SRC)/rtl > /dev/null \
	    || { echo "e-equivalence-d: $(E_EQD_EDIT) changed nothing"; exit 1; })
	@set -e; \
	run=$$(cd $(E_EQD_DIR) && pwd -P); \
	libs=""; \
	for lib in $(MUTANT_LIBS); do \
	    name=$$(basename $$lib .gz); \
	    case $$lib in *.gz) gzip -dc $$lib > $$run/in/lib/$$name ;; *) cp $$lib $$run/in/lib/$$name ;; esac; \
	    libs="$$libs --lib $$run/in/lib/$$name"; \
	done; \
	gatesyn ref --top almach_csw $$libs --ignore-assertions -o $$run/in/golden.v \
	    --findings $$run/golden.findings $(E_BASE_RTL) > $$run/golden.log 2>&1 \
	    || { tail -20 $$run/golden.log; exit 1; }; \
	gatesyn ref --top almach_csw $$libs --ignore-assertions -o $$run/revised_ref.v \
	    --findings $$run/revised.findings $(addprefix $$run/source/,$(E_RTL)) > $$run/revised.log 2>&1 \
	    || { tail -20 $$run/revised.log; exit 1; }; \
	cmp -s $$run/in/golden.v.boxes $$run/revised_ref.v.boxes || { echo "e-equivalence-d: the boxes differ"; exit 1; }; \
	yosys -q -l $$run/gates.log -p "read_liberty -lib $$run/in/lib/*.lib; read_verilog -lib $$run/revised_ref.v.boxes; \
	    read_verilog -icells $$run/revised_ref.v; hierarchy -top almach_csw; techmap; setundef -zero; opt_clean; \
	    write_verilog -noattr -noexpr $$run/in/mutant.v" > /dev/null; \
	liberty=$$(cd $$run && ls in/lib/*.lib | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g'); \
	sed -e "s|@TOP@|almach_csw|" -e "s|@LIBERTY@|$$liberty|" -e "s|@CLOCKS@|'clk', 'ring_clk'|" \
	    -e "s|@CONSTANTS@|constants: {scan_en: 0}|" -e "s|@RESET@|rst_n: 0, ring_rst_n: 0|" \
	    -e "s|@WALL@|$(E_EQD_WALL_S)|" -e "s|@THREADS@|$(VERIFY_THREADS)|" \
	    tools/eqcheck/mutant.yaml > $$run/job.yaml; \
	echo "e-equivalence-d: E's RTL$(if $(E_EQD_ID), with D's ID)$(if $(E_EQD_EDIT), edited by $(E_EQD_EDIT)) against D's RTL at the ports"; \
	status=0; \
	cd $$run && eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	echo $$status > status; \
	sed -n 's/.*Found difference for PO: \([^ ]*\).*/\1/p' eqcheck.out | head -1 > point; \
	grep -h "Found difference for\|Verdict" eqcheck.out || tail -5 eqcheck.out; \
	exit $$status

# E's copy with its grants loaded a cycle early must be found unequal (exit
# 1) at grant[0]. An undecided proof is no refusal.
E_EQD_CASE  := tests/cases/e_gate/grant_early.sed
E_EQD_POINT := grant[0]

e-equivalence-d-selftest: $(E_DESIGN)
	@$(MAKE) --no-print-directory e-equivalence-d E_EQD_EDIT=$(E_EQD_CASE) E_EQD_DIR=$(E_EQD_DIR)_selftest || true
	@status=$$(cat $(E_EQD_DIR)_selftest/status 2>/dev/null || echo none); \
	point=$$(cat $(E_EQD_DIR)_selftest/point 2>/dev/null); \
	if [ "$$status" != 1 ] || [ "$$point" != "$(E_EQD_POINT)" ]; then \
	    echo "e-equivalence-d-selftest: expected exit 1 at $(E_EQD_POINT), got exit $$status at '$$point'"; exit 1; fi
	@echo "e-equivalence-d-selftest: E's copy with early grants unequal to D's RTL at $(E_EQD_POINT) (exit 1)"
