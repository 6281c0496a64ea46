# ==============================================================================
# e_reset.mk
# E stepping: reset cases with gated SRAM clocks
# ==============================================================================

E_RESET_DIR := build/e_reset

# A's three reset runs, as bench-reset-edges runs them, with E's own vectors
# where E differs from A: the arming trials of e_reset_edge and E's ID in
# e_ring_reset.
E_RESET_EDGE_RUN ?= e_reset_edge
E_RESET_RUN      ?= reset
E_RESET_RING_RUN ?= e_ring_reset
E_RESET_OLD_RUNS  = $(E_RESET_EDGE_RUN) $(E_RESET_RUN) $(E_RESET_RING_RUN)
E_RESET_NEW_RUNS ?= e_reset_phases
E_RESET_RUNS      = $(E_RESET_OLD_RUNS) $(E_RESET_NEW_RUNS)

E_RESET_CHECK := scripts/e_macro_clock_check.sv
E_RESET_SCAN  := scripts/e_reset_scan_tb.sv
E_RESET_CASES := tests/cases/e_reset
E_RESET_SRAM  := csw_sram_cell.sv

# E's final netlist of this build; a development run names another.
E_RESET_NETLIST ?= $(E_DIR)/final/almach_csw.v

.PHONY: e-reset-cases e-reset-cases-selftest e-reset-gates e-reset-gates-selftest

# ------------------------------------------------------------------------------
# Run macros
# ------------------------------------------------------------------------------

# $(call e_reset_macros,LOG) passes when the macro clock check reports from all
# eight cell SRAMs with no failure.
define e_reset_macros
test $$(grep -c '^MACRO CLOCK .*u_clock_check: [0-9]* edges in func, [0-9]* in test, 0 failures$$' $(1)) -eq 8 \
    || { echo "$(1): macro clock check not clean at eight SRAMs"; exit 1; }
endef

# $(call e_reset_run,LOG,DESIGN FILES,RUN,SYNCHRONIZERS) runs the slice bench
# in four states with the macro clock check bound in. RTL runs add the reset
# synchronizer check and give the number of synchronizers it must report.
define e_reset_run
$(call simulate,$(1),$(CELL_MODELS) $(MACRO_MODELS) $(2) $(E_RESET_CHECK) tb/almach_csw_tb.sv,almach_csw_tb,BENCH PASS,+period_ns=$(E_PERIOD_NS) +test=$(3)); \
grep -q "^RUN $(3) from tests/cases/$(3).hex, [0-9]* cycles at 1.250 ns$$" $(1) || { echo "$(3) did not read its own vectors, log $(1)"; exit 1; }; \
test $$(grep -c '^RESET EDGES ' $(1)) -eq $(4) || { echo "$(1): reset check bound to other than $(4) synchronizers"; exit 1; }; \
$(call e_reset_macros,$(1))
endef

# $(call e_reset_scan_run,LOG,DESIGN FILES,SYNCHRONIZERS) runs the scan bench;
# every SRAM must see one edge in each test cycle and edges in mode func.
define e_reset_scan_run
$(call simulate,$(1),$(CELL_MODELS) $(MACRO_MODELS) $(2) $(E_RESET_CHECK) $(E_RESET_SCAN),e_reset_scan_tb,BENCH PASS); \
test $$(grep -c '^RESET EDGES ' $(1)) -eq $(3) || { echo "$(1): reset check bound to other than $(3) synchronizers"; exit 1; }; \
$(call e_reset_macros,$(1)); \
tests=$$(sed -n 's/^SCAN AFTER RESET \([0-9]*\) test cycles$$/\1/p' $(1)); \
test -n "$$tests" && test "$$tests" -gt 0 || { echo "$(1): no test cycles"; exit 1; }; \
test $$(grep -c "^MACRO CLOCK .*: [1-9][0-9]* edges in func, $$tests in test, 0 failures$$" $(1)) -eq 8 \
    || { echo "$(1): not every SRAM clocked in each of $$tests test cycles"; exit 1; }
endef

define e_reset_rtl
@test -n "$(E_RTL)" || { echo "$@: no RTL files in $(E_DESIGN)"; exit 1; }
@for check in macro_clock_func macro_clock_test access_is_ce; do \
    grep -q "^ *$$check : assert" $(E_SRC)/rtl/$(E_RESET_SRAM) || { echo "$@: $(E_SRC)/rtl/$(E_RESET_SRAM) has no $$check"; exit 1; }; \
done
endef

# ------------------------------------------------------------------------------
# Reset cases on E's RTL
# ------------------------------------------------------------------------------

# Every run is made and timed, and the target fails at the end if one failed.
e-reset-cases: $(CELL_MODELS) $(E_DESIGN)
	$(e_reset_rtl)
	@mkdir -p $(E_RESET_DIR)/rtl
	@failed=""; for run in $(E_RESET_RUNS); do \
	    echo "e-reset-cases: $$run on E's RTL"; start=$$(date +%s.%N); \
	    ( $(call e_reset_run,$(E_RESET_DIR)/rtl/$$run.log,$(E_RTL) $(BENCH_CHECK),$$run,2) ) || failed="$$failed $$run"; \
	    echo "e-reset-cases: $$run took $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s"; \
	done; \
	echo "e-reset-cases: scan bench on E's RTL"; start=$$(date +%s.%N); \
	( $(call e_reset_scan_run,$(E_RESET_DIR)/rtl/scan.log,$(E_RTL) $(BENCH_CHECK),2) ) || failed="$$failed scan"; \
	echo "e-reset-cases: scan bench took $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s"; \
	if [ -n "$$failed" ]; then echo "e-reset-cases: failed:$$failed"; exit 1; fi; \
	echo "e-reset-cases: $(words $(E_RESET_RUNS)) runs and the scan bench pass on E's RTL"

# The enable flop left out of the reset loads the last access_next before
# the reset at the entry edge and clocks a macro in the first reset cycle.
# The wrapper's own checks judge no reset cycle, so only the macro clock
# check can refuse it. A test enable held low until the logic leaves reset
# must fail the scan bench on the wrapper's macro_clock_test.
E_RESET_SELFTESTS := access_no_reset:e_reset_phases:MACRO.CLOCK.FAIL \
                     access_no_reset:$(E_RESET_EDGE_RUN):MACRO.CLOCK.FAIL \
                     test_low_in_reset:scan:Scope:.*macro_clock_test

e-reset-cases-selftest: $(CELL_MODELS) $(E_DESIGN)
	$(e_reset_rtl)
	@rm -rf $(E_RESET_DIR)/rtl_selftest
	@set -e; for item in $(E_RESET_SELFTESTS); do \
	    case=$$(echo "$$item" | cut -d: -f1); run=$$(echo "$$item" | cut -d: -f2); found=$$(echo "$$item" | cut -d: -f3-); \
	    mkdir -p $(E_RESET_DIR)/rtl_selftest/$$case; \
	    sed -f $(E_RESET_CASES)/$$case.sed $(E_SRC)/rtl/$(E_RESET_SRAM) > $(E_RESET_DIR)/rtl_selftest/$$case/$(E_RESET_SRAM); \
	    ! cmp -s $(E_SRC)/rtl/$(E_RESET_SRAM) $(E_RESET_DIR)/rtl_selftest/$$case/$(E_RESET_SRAM) \
	        || { echo "e-reset-cases-selftest: $(E_RESET_CASES)/$$case.sed changed nothing"; exit 1; }; \
	    rtl="$(subst $(E_SRC)/rtl/$(E_RESET_SRAM),$(E_RESET_DIR)/rtl_selftest/$$case/$(E_RESET_SRAM),$(E_RTL)) $(BENCH_CHECK)"; \
	    log=$(E_RESET_DIR)/rtl_selftest/$${case}_$$run.log; \
	    if [ $$run = scan ]; then \
	        if ( $(call e_reset_scan_run,$$log,$$rtl,2) ) > /dev/null; then \
	            echo "e-reset-cases-selftest: $$case passed the scan bench"; exit 1; fi; \
	    elif ( $(call e_reset_run,$$log,$$rtl,$$run,2) ) > /dev/null; then \
	        echo "e-reset-cases-selftest: $$case passed $$run"; exit 1; fi; \
	    count=$$(grep -c "$$found" $$log || true); \
	    test $$count -gt 0 || { echo "e-reset-cases-selftest: $$case failed $$run elsewhere than $$found, log $$log"; exit 1; }; \
	    echo "e-reset-cases-selftest: $$case refused by $$run with $$count lines of $$found"; \
	done

# ------------------------------------------------------------------------------
# Reset cases on E's final netlist
# ------------------------------------------------------------------------------

# The netlist is flat, so neither the synchronizer check (bound to
# csw_reset_sync) nor the wrapper's checks exist in it. The macro clock check
# binds to the macros, which keep their module. The synchronizers are held
# to four plain flops without an asynchronous pin, each on its own clock's
# tree, and their timing at the ports is compared by the bench as on the RTL.
E_RESET_SYNC_FLOPS := u_reset_core.stage:clk u_reset_core.rst_n_out:clk \
                      u_reset_ring.stage:ring_clk u_reset_ring.rst_n_out:ring_clk

# $(call e_reset_synchronizers,NETLIST)
define e_reset_synchronizers
for item in $(E_RESET_SYNC_FLOPS); do \
    flop=$${item%%:*}; clock=$${item##*:}; \
    line=$$(grep -F "\\$$flop\$$_DFF_P_ " $(1)); \
    echo "$$line" | grep -Eq "^ *DFFHQNx[0-9]+_ASAP7_75t_[A-Z]+ .*\.CLK\(clknet_[a-z0-9_]*_$$clock\)" \
        || { echo "$(1): $$flop is not a plain flop on the $$clock tree"; exit 1; }; \
    echo "$(1): $$flop plain flop on the $$clock tree"; \
done
endef

e-reset-gates: $(CELL_MODELS)
	@test -f $(E_RESET_NETLIST) || { echo "e-reset-gates: no netlist at $(E_RESET_NETLIST)"; exit 1; }
	@mkdir -p $(E_RESET_DIR)/gates
	@$(call e_reset_synchronizers,$(E_RESET_NETLIST))
	@failed=""; for run in $(E_RESET_RUNS); do \
	    echo "e-reset-gates: $$run on $(E_RESET_NETLIST)"; start=$$(date +%s.%N); \
	    ( $(call e_reset_run,$(E_RESET_DIR)/gates/$$run.log,$(E_RESET_NETLIST),$$run,0) ) || failed="$$failed $$run"; \
	    echo "e-reset-gates: $$run took $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s"; \
	done; \
	echo "e-reset-gates: scan bench on $(E_RESET_NETLIST)"; start=$$(date +%s.%N); \
	( $(call e_reset_scan_run,$(E_RESET_DIR)/gates/scan.log,$(E_RESET_NETLIST),0) ) || failed="$$failed scan"; \
	echo "e-reset-gates: scan bench took $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s"; \
	if [ -n "$$failed" ]; then echo "e-reset-gates: failed:$$failed"; exit 1; fi; \
	echo "e-reset-gates: $(words $(E_RESET_RUNS)) runs and the scan bench pass on $(E_RESET_NETLIST)"

# Copies of the netlist: the gate of column 0, row 1 enabled in every cycle
# must fail e_reset_phases at that SRAM alone, its test enable tied low must
# fail the scan bench at that SRAM alone, and a core synchronizer flop with an
# asynchronous clear must be refused.
E_RESET_GATE_SRAM := u_column_0.g_row[1].u_sram

e-reset-gates-selftest: $(CELL_MODELS)
	@test -f $(E_RESET_NETLIST) || { echo "e-reset-gates-selftest: no netlist at $(E_RESET_NETLIST)"; exit 1; }
	@rm -rf $(E_RESET_DIR)/gates_selftest
	@mkdir -p $(E_RESET_DIR)/gates_selftest
	@set -e; for case in enable_high:e_reset_phases test_low:scan; do \
	    name=$${case%%:*}; run=$${case##*:}; \
	    netlist=$(E_RESET_DIR)/gates_selftest/$$name.v; log=$(E_RESET_DIR)/gates_selftest/$$name.log; \
	    sed -f $(E_RESET_CASES)/netlist_$$name.sed $(E_RESET_NETLIST) > $$netlist; \
	    ! cmp -s $(E_RESET_NETLIST) $$netlist \
	        || { echo "e-reset-gates-selftest: netlist_$$name.sed changed nothing"; exit 1; }; \
	    if [ $$run = scan ]; then \
	        if ( $(call e_reset_scan_run,$$log,$$netlist,0) ) > /dev/null; then \
	            echo "e-reset-gates-selftest: $$name passed the scan bench"; exit 1; fi; \
	    elif ( $(call e_reset_run,$$log,$$netlist,$$run,0) ) > /dev/null; then \
	        echo "e-reset-gates-selftest: $$name passed $$run"; exit 1; fi; \
	    all=$$(grep -c 'MACRO CLOCK FAIL' $$log || true); \
	    own=$$(grep 'MACRO CLOCK FAIL' $$log | grep -cF '.$(E_RESET_GATE_SRAM).u_ram.' || true); \
	    test $$all -gt 0 && test $$all -eq $$own \
	        || { echo "e-reset-gates-selftest: $$name gave $$own failures at $(E_RESET_GATE_SRAM) of $$all, log $$log"; exit 1; }; \
	    echo "e-reset-gates-selftest: $$name refused by $$run with $$own failures at $(E_RESET_GATE_SRAM) alone"; \
	done
	@sed -f $(E_RESET_CASES)/netlist_async_sync.sed $(E_RESET_NETLIST) > $(E_RESET_DIR)/gates_selftest/async_sync.v
	@if ( $(call e_reset_synchronizers,$(E_RESET_DIR)/gates_selftest/async_sync.v) ) > $(E_RESET_DIR)/gates_selftest/async_sync.log; then \
	    echo "e-reset-gates-selftest: a synchronizer flop with an asynchronous clear passed"; exit 1; fi
	@grep -q 'u_reset_core.rst_n_out is not a plain flop' $(E_RESET_DIR)/gates_selftest/async_sync.log \
	    || { echo "e-reset-gates-selftest: the asynchronous clear refused for another reason"; exit 1; }
	@echo "e-reset-gates-selftest: open gate, low test enable and an asynchronous synchronizer refused"
