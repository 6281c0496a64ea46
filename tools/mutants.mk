# ==============================================================================
# mutants.mk
# Equivalence proofs of the surviving mutants
# ==============================================================================

FLOW_HOME      ?= /opt/orfs/flow
MUTANT_PYTHON  ?= python3
MUTANT_DIR     ?= build/mutants/proofs
MUTANT_CASES   := tests/cases/mutants
MUTANT_HARNESS := $(MUTANT_CASES)/csw_legal_reset.sv
MUTANT_THREADS ?= 4
MUTANT_WALL_S  ?= 1800
MUTANT_DEPTH   ?= 16
MUTANT_RTL      = $(shell $(MUTANT_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

MUTANT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MUTANT_LIBS    := $(MUTANT_LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
                  $(MUTANT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                  $(MUTANT_LIB_DIR)/fakeram7_64x256.lib \
                  $(MUTANT_LIB_DIR)/fakeregfile_64x64.lib

.PHONY: mutant-proofs mutant-proofs-selftest mutant-eqcheck mutant-sby

# ------------------------------------------------------------------------------
# Mutants listed as equivalent
# ------------------------------------------------------------------------------

# Each name is a patch in tests/cases/mutants. eqcheck proves the whole slice
# in its reset mode, or the arbiter alone with free inputs, which covers every
# instance. Those that need a reset of legal width, or an invariant over the
# frame phase, are proved by k-induction in sby instead.
MUTANT_EQCHECK ?= arbiter_left_reset queue_last_visible queue_visible_list0
MUTANT_SBY     ?= queue_uncommitted queue_late_list_reset draw2_uncommitted_19_reset draw3_uncommitted_27

MUTANT_TOP_arbiter_left_reset := csw_arbiter

# Registers of the queue manager that may differ between the copies, so the
# induction does not hold them equal
MUTANT_APART_queue_uncommitted          := u_queue.uncommitted u_queue.visible_list
MUTANT_APART_queue_late_list_reset      := u_queue.late_list
MUTANT_APART_draw2_uncommitted_19_reset := u_queue.uncommitted u_queue.visible_list
MUTANT_APART_draw3_uncommitted_27       := u_queue.uncommitted u_queue.visible_list
MUTANT_APART_bad_visible_commit         := u_queue.visible_list

# Units outside the queue manager and the arbiters are cut out of both sby
# copies alike. Their outputs become shared free inputs and their inputs are
# compared.
MUTANT_CUT := csw_ingress csw_egress csw_column csw_ring csw_sram_pointer

# The arbiter of output 6 may decide before the block runs, which the ingress
# lanes alone rule out, so they stay in both copies.
MUTANT_CUT_draw2_decide_6_run := csw_egress csw_column csw_ring csw_sram_pointer

# ------------------------------------------------------------------------------
# All proofs
# ------------------------------------------------------------------------------

# Every listed mutant must end proved. The table at the end gives each
# verdict and its time, and the target fails if any is not a proof.
mutant-proofs:
	@test -n "$(strip $(MUTANT_EQCHECK) $(MUTANT_SBY))" || { echo "mutant-proofs: no mutant listed"; exit 1; }
	@mkdir -p $(MUTANT_DIR); \
	failed=0; : > $(MUTANT_DIR)/summary.txt; \
	prove() { \
	    prover=$$1; name=$$2; start=$$(date +%s); \
	    if $(MAKE) --no-print-directory mutant-$$prover MUTANT=$$name; then verdict=proved; \
	    else verdict="NOT PROVED"; failed=$$((failed + 1)); fi; \
	    printf '%-28s %-8s %-11s %5d s\n' $$name $$prover "$$verdict" $$(( $$(date +%s) - start )) >> $(MUTANT_DIR)/summary.txt; \
	}; \
	for name in $(MUTANT_EQCHECK); do prove eqcheck $$name; done; \
	for name in $(MUTANT_SBY); do prove sby $$name; done; \
	echo "==== mutant proofs"; cat $(MUTANT_DIR)/summary.txt; \
	test $$failed -eq 0 || { echo "mutant-proofs: $$failed not proved"; exit 1; }

# A mutant that inverts list 0's visible flag in the commit cycle sends a
# cell from an empty list, so neither prover may pass it.
mutant-proofs-selftest:
	@status=0; \
	$(MAKE) --no-print-directory mutant-proofs MUTANT_DIR=$(MUTANT_DIR)/selftest \
	    MUTANT_EQCHECK=bad_visible_commit MUTANT_SBY=bad_visible_commit || status=$$?; \
	test $$status -ne 0 || { echo "mutant-proofs-selftest: the bad mutant was proved"; exit 1; }; \
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(MUTANT_DIR)/selftest/bad_visible_commit/eqcheck/eqcheck.out \
	    || { echo "mutant-proofs-selftest: eqcheck did not find the difference"; exit 1; }; \
	grep -q "DONE (FAIL" $(MUTANT_DIR)/selftest/bad_visible_commit/sby/proof.log \
	    || { echo "mutant-proofs-selftest: sby did not find the difference"; exit 1; }; \
	echo "mutant-proofs-selftest: the bad mutant is found unequal by both"

# ------------------------------------------------------------------------------
# One proof in eqcheck
# ------------------------------------------------------------------------------

# The golden is the RTL as written and the candidate the patched copy, each
# as gatesyn's reference, with the candidate's word cells mapped to gates,
# which eqcheck takes for a candidate. The macros are boxes in both and are
# compared at their pins. Unset registers power up alike in both copies.
mutant-eqcheck:
	@test -n "$(MUTANT)" || { echo "mutant-eqcheck: set MUTANT"; exit 1; }
	@test -f $(MUTANT_CASES)/$(MUTANT).patch || { echo "mutant-eqcheck: no $(MUTANT_CASES)/$(MUTANT).patch"; exit 1; }
	@rm -rf $(MUTANT_DIR)/$(MUTANT)/eqcheck
	@mkdir -p $(MUTANT_DIR)/$(MUTANT)/eqcheck/in/lib $(MUTANT_DIR)/$(MUTANT)/eqcheck/source
	@set -e; \
	run=$$(cd $(MUTANT_DIR)/$(MUTANT)/eqcheck && pwd -P); \
	top=$(or $(MUTANT_TOP_$(MUTANT)),almach_csw); \
	cp --parents $(MUTANT_RTL) $$run/source; \
	patch --batch --forward -d $$run/source -p1 < $(MUTANT_CASES)/$(MUTANT).patch > $$run/patch.log; \
	libs=""; \
	for lib in $(MUTANT_LIBS); do \
	    name=$$(basename $$lib .gz); \
	    case $$lib in *.gz) gzip -dc $$lib > $$run/in/lib/$$name ;; *) cp $$lib $$run/in/lib/$$name ;; esac; \
	    libs="$$libs --lib $$run/in/lib/$$name"; \
	done; \
	gatesyn ref --top $$top $$libs --ignore-assertions -o $$run/in/golden.v \
	    --findings $$run/golden.findings $(MUTANT_RTL) > $$run/golden.log 2>&1 \
	    || { tail -20 $$run/golden.log; exit 1; }; \
	( cd $$run/source && gatesyn ref --top $$top $$libs --ignore-assertions -o $$run/mutant_ref.v \
	    --findings $$run/mutant.findings $(MUTANT_RTL) ) > $$run/mutant.log 2>&1 \
	    || { tail -20 $$run/mutant.log; exit 1; }; \
	cmp -s $$run/in/golden.v.boxes $$run/mutant_ref.v.boxes || { echo "mutant-eqcheck: the boxes differ"; exit 1; }; \
	yosys -q -l $$run/gates.log -p "read_liberty -lib $$run/in/lib/*.lib; read_verilog -lib $$run/mutant_ref.v.boxes; \
	    read_verilog -icells $$run/mutant_ref.v; hierarchy -top $$top; techmap; setundef -zero; opt_clean; \
	    write_verilog -noattr -noexpr $$run/in/mutant.v" > /dev/null; \
	if [ $$top = almach_csw ]; then \
	    clocks="'clk', 'ring_clk'"; reset="rst_n: 0, ring_rst_n: 0"; constants="constants: {scan_en: 0}"; \
	else \
	    clocks="'clk'"; reset="rst_n: 0"; constants=""; \
	fi; \
	liberty=$$(cd $$run && ls in/lib/*.lib | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g'); \
	sed -e "s|@TOP@|$$top|" -e "s|@LIBERTY@|$$liberty|" -e "s|@CLOCKS@|$$clocks|" \
	    -e "s|@CONSTANTS@|$$constants|" -e "s|@RESET@|$$reset|" \
	    -e "s|@WALL@|$(MUTANT_WALL_S)|" -e "s|@THREADS@|$(MUTANT_THREADS)|" \
	    tools/eqcheck/mutant.yaml > $$run/job.yaml; \
	echo "mutant-eqcheck: $(MUTANT) on $$top"; \
	status=0; \
	cd $$run && eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	grep -h "Found difference for\|Verdict" eqcheck.out || tail -5 eqcheck.out; \
	exit $$status

# ------------------------------------------------------------------------------
# One proof in sby
# ------------------------------------------------------------------------------

# Both copies sit in the harness that holds every low rst_n for four cycles
# and resets them from power-up, so the proof covers the resets that the
# interface allows. Every flop starts at 0 in both. The miter compares the
# outputs, the pins of the cut units and every register but those listed
# apart, which gives the k-induction its invariant.
MUTANT_SBY_CUT   = $(or $(MUTANT_CUT_$(MUTANT)),$(MUTANT_CUT))
MUTANT_SBY_BOXES = $(foreach unit,$(MUTANT_SBY_CUT),t:$(unit)*) t:ICGx1_ASAP7_75t_R

mutant-sby:
	@test -n "$(MUTANT)" || { echo "mutant-sby: set MUTANT"; exit 1; }
	@test -f $(MUTANT_CASES)/$(MUTANT).patch || { echo "mutant-sby: no $(MUTANT_CASES)/$(MUTANT).patch"; exit 1; }
	@rm -rf $(MUTANT_DIR)/$(MUTANT)/sby
	@mkdir -p $(MUTANT_DIR)/$(MUTANT)/sby/lib $(MUTANT_DIR)/$(MUTANT)/sby/source
	@set -e; \
	run=$$(cd $(MUTANT_DIR)/$(MUTANT)/sby && pwd -P); \
	files="$(MUTANT_RTL) $(MUTANT_HARNESS)"; \
	cp --parents $$files $$run/source; \
	patch --batch --forward -d $$run/source -p1 < $(MUTANT_CASES)/$(MUTANT).patch > $$run/patch.log; \
	libs=""; \
	for lib in $(MUTANT_LIBS); do \
	    name=$$(basename $$lib .gz); \
	    case $$lib in *.gz) gzip -dc $$lib > $$run/lib/$$name ;; *) cp $$lib $$run/lib/$$name ;; esac; \
	    libs="$$libs --lib $$run/lib/$$name"; \
	done; \
	boxes="$(addprefix --blackbox ,$(MUTANT_SBY_CUT))"; \
	gatesyn ref --top csw_legal_reset $$libs $$boxes --ignore-assertions -o $$run/gold.v $$files > $$run/gold.log 2>&1 \
	    || { tail -20 $$run/gold.log; exit 1; }; \
	( cd $$run/source && gatesyn ref --top csw_legal_reset $$libs $$boxes --ignore-assertions -o $$run/gate.v $$files ) \
	    > $$run/gate.log 2>&1 || { tail -20 $$run/gate.log; exit 1; }; \
	apart=""; for name in $(MUTANT_APART_$(MUTANT)); do apart="$$apart w:u_slice.$$name %d"; done; \
	for copy in gold gate; do \
	    echo "design -reset"; \
	    echo "read_liberty -ignore_miss_func $$run/lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib"; \
	    echo "read_liberty -lib $$run/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"; \
	    echo "read_verilog -lib $$run/gold.v.boxes"; \
	    echo "read_verilog -icells $$run/$$copy.v"; \
	    echo "hierarchy -top csw_legal_reset"; \
	    echo "flatten; setundef -zero; opt_clean"; \
	    echo "expose -evert $(MUTANT_SBY_BOXES)"; \
	    echo "expose -dff w:* $$apart"; \
	    echo "rename csw_legal_reset $$copy"; \
	    echo "design -stash $$copy"; \
	done > $$run/miter.ys; \
	echo "design -reset" >> $$run/miter.ys; \
	echo "design -copy-from gold -as gold gold" >> $$run/miter.ys; \
	echo "design -copy-from gate -as gate gate" >> $$run/miter.ys; \
	echo "miter -equiv -flatten -make_assert gold gate miter" >> $$run/miter.ys; \
	echo "hierarchy -top miter; setundef -init -zero; opt -fast" >> $$run/miter.ys; \
	echo "write_rtlil $$run/miter.il" >> $$run/miter.ys; \
	yosys -q -l $$run/miter.log $$run/miter.ys > /dev/null; \
	printf '%s\n' "[options]" "mode prove" "multiclock off" "depth $(MUTANT_DEPTH)" "" \
	    "[engines]" "smtbmc yices" "" "[script]" "read_rtlil miter.il" "prep -top miter" "" \
	    "[files]" "miter.il" > $$run/proof.sby; \
	echo "mutant-sby: $(MUTANT), k-induction to depth $(MUTANT_DEPTH)"; \
	status=0; \
	cd $$run && timeout $(MUTANT_WALL_S) sby -f proof.sby > proof.log 2>&1 || status=$$?; \
	grep -h "summary: \(engine\|successful\|counterexample\|  failed\)\|DONE" proof.log || tail -5 proof.log; \
	test $$status -eq 0 && grep -q "DONE (PASS" proof.log
