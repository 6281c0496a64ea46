# ==============================================================================
# e_gates.mk
# E stepping: power-up and gate-level checks
# ==============================================================================

# The checks read E's layout as it stands in build/e and never build it, so
# a missing file fails. Until the layout has a final netlist, the synthesized
# one stands in for it, and scan flush takes the placed one.
E_VERIFY_DIR    ?= build/e_verify
E_GATES_NETLIST ?= $(firstword $(wildcard $(E_DIR)/final/almach_csw.v) $(E_DIR)/synth/almach_csw.v)
E_GATES_SCANNED ?= $(firstword $(wildcard $(E_DIR)/final/almach_csw.v) $(E_DIR)/place/almach_csw.v)
E_GATES_CHAINS  := $(E_DIR)/place/almach_csw_chains.txt
E_GATES_CHECK   := $(E_VERIFY_DIR)/check
E_GATES_D_FINAL := build/d/final/almach_csw.v

# $(call e_gates_need,FILE) stops the recipe when a file of a build is missing.
e_gates_need = test -f $(1) || { echo "$@: no $(1) (layouts are read, not built)"; exit 1; }

.PHONY: e-bench-powerup e-bench-powerup-selftest e-powerup-gates e-powerup-gates-selftest
.PHONY: e-gates-four-state e-gates-four-state-selftest e-scan-flush e-scan-flush-selftest
.PHONY: e-xcheck e-xcheck-selftest e-equivalence e-equivalence-selftest

# ------------------------------------------------------------------------------
# Ring node power-up on E's RTL
# ------------------------------------------------------------------------------

# C's eight cases at 1.25 ns, which D passes. Random two-state starts are run
# on the netlist alone, as for D.
E_POWERUP_DIR := $(E_VERIFY_DIR)/powerup

# $(call e_powerup_run,LOG NAME,RTL,RING START,PLUSARGS)
define e_powerup_run
$(call simulate,$(E_POWERUP_DIR)/$(1).log,$(call POWERUP_FILES,$(2)),powerup_tb,BENCH PASS,+period_ns=$(E_PERIOD_NS) +ring_start_ns=$(3) $(4))
endef

define e_powerup_rtl
@test -n "$(E_RTL)" || { echo "$@: no RTL files in $(E_DESIGN)"; exit 1; }
@grep -q ring_reset_synced_n $(E_SRC)/rtl/csw_ring.sv || { echo "$@: $(E_SRC) lacks the arming change"; exit 1; }
endef

e-bench-powerup: $(CELL_MODELS) $(E_DESIGN)
	$(e_powerup_rtl)
	@mkdir -p $(E_POWERUP_DIR)
	@set -e; for ring in $(C_POWERUP_RING); do for release in early after; do \
	    echo "e-bench-powerup: E's RTL, ring_clk from $$ring ns, rst_n released $$release"; \
	    ( $(call e_powerup_run,e_$${release}_$$ring,$(E_RTL),$$ring,+release=$$release) ); \
	done; done
	@set -e; for ring in $(C_POWERUP_PACKET); do \
	    echo "e-bench-powerup: E's RTL, ring_clk from $$ring ns, rst_n released early, a write at the third ring_clk edge after ring_rst_n rises"; \
	    ( $(call e_powerup_run,e_packet_$$ring,$(E_RTL),$$ring,+release=early +first_packet) ); \
	done
	@echo "e-bench-powerup: E's RTL passes C's $(words $(C_POWERUP_RING) $(C_POWERUP_RING) $(C_POWERUP_PACKET)) cases"

# C's bad inputs on E's RTL: without eco/c_ring_arm.patch E must make the
# power-up write when rst_n rises early, and with a clk side that never arms
# it must refuse the write after the ring reset.
E_POWERUP_NO_ARM    := $(E_POWERUP_DIR)/no_arm
E_POWERUP_NEVER_ARM := $(E_POWERUP_DIR)/never_armed

e-bench-powerup-selftest: $(CELL_MODELS) $(E_DESIGN)
	$(e_powerup_rtl)
	@rm -rf $(E_POWERUP_NO_ARM) $(E_POWERUP_NEVER_ARM)
	@mkdir -p $(E_POWERUP_NO_ARM) $(E_POWERUP_NEVER_ARM)
	@cp -r $(E_SRC)/rtl $(E_POWERUP_NO_ARM)
	@patch --batch --reverse --no-backup-if-mismatch -s -p1 -d $(E_POWERUP_NO_ARM) < eco/c_ring_arm.patch
	@set -e; for ring in $(C_NO_ARM_RING_); do \
	    if ( $(call e_powerup_run,no_arm_early_$$ring,$(subst $(E_SRC)/,$(E_POWERUP_NO_ARM)/,$(E_RTL)),$$ring,+release=early) ); then \
	        echo "e-bench-powerup-selftest: E without the arming change passed from $$ring ns"; exit 1; fi; \
	    grep -q '$(C_POWERUP_READ)' $(E_POWERUP_DIR)/no_arm_early_$$ring.log \
	        || { echo "e-bench-powerup-selftest: no_arm_early_$$ring failed elsewhere than the read of 0x10"; exit 1; }; \
	done
	@cp -r $(E_SRC)/rtl $(E_POWERUP_NEVER_ARM)
	@sed -i -f $(C_POWERUP_CASE) $(E_POWERUP_NEVER_ARM)/rtl/csw_ring.sv
	@! cmp -s $(E_SRC)/rtl/csw_ring.sv $(E_POWERUP_NEVER_ARM)/rtl/csw_ring.sv \
	    || { echo "e-bench-powerup-selftest: $(C_POWERUP_CASE) changed nothing"; exit 1; }
	@if ( $(call e_powerup_run,never_armed_packet,$(subst $(E_SRC)/,$(E_POWERUP_NEVER_ARM)/,$(E_RTL)),5.3,+release=early +first_packet) ); then \
	    echo "e-bench-powerup-selftest: a clk side that never arms passed the write after the ring reset"; exit 1; fi
	@grep -q '$(C_POWERUP_WRITE)' $(E_POWERUP_DIR)/never_armed_packet.log \
	    || { echo "e-bench-powerup-selftest: never_armed_packet failed elsewhere than the write of 0x11"; exit 1; }
	@echo "e-bench-powerup-selftest: E without the arming change makes the power-up write, a clk side that never arms refused"

# ------------------------------------------------------------------------------
# Power-up on E's netlist
# ------------------------------------------------------------------------------

# C's criterion: the netlist passes from the deposited state, from an
# all-unknown start and from random two-state starts, with both release
# orders and ring_clk running or stopped, and a deposited run also shows the
# power-up request.
E_POWERUP_GATES_DIR := $(E_VERIFY_DIR)/powerup_gates

e-powerup-gates: $(CELL_MODELS)
	@$(call powerup_gates_include,$(E_GATES_NETLIST),$(E_POWERUP_GATES_DIR))
	@set -e; runs=0; \
	for ring in $(POWERUP_GATES_RINGS); do for release in early after; do \
	    for start in deposit unknown $(addprefix random:,$(POWERUP_GATES_SEEDS)); do \
	        name=$$(echo $$start | tr : _)_$${release}_$$ring; \
	        case $$start in \
	            random:*) plusargs="+start=random --two-state=$$start --two-state-module almach_csw" ;; \
	            *) plusargs="+start=$$start" ;; \
	        esac; \
	        echo "e-powerup-gates: $(E_GATES_NETLIST), $$start start, rst_n $$release, ring_clk from $$ring ns"; \
	        ( $(call powerup_gates_run,$(E_POWERUP_GATES_DIR)/$$name.log,$(E_POWERUP_GATES_DIR),$(E_GATES_NETLIST),$$plusargs +release=$$release +ring_start_ns=$$ring) ); \
	        if [ $$start = deposit ] && ! grep -q '^POWERUP power-up request' $(E_POWERUP_GATES_DIR)/$$name.log; then \
	            echo "e-powerup-gates: no power-up request in $$name"; exit 1; fi; \
	        runs=$$((runs + 1)); \
	    done; done; done; \
	echo "e-powerup-gates: $(E_GATES_NETLIST) passes $$runs runs"

# E's register include with the ring state deposit taken out must fail on
# the bench's state check.
e-powerup-gates-selftest: $(CELL_MODELS)
	@$(call powerup_gates_include,$(E_GATES_NETLIST),$(E_POWERUP_GATES_DIR)/selftest)
	@mkdir -p $(E_POWERUP_GATES_DIR)/selftest/lost
	@sed -f $(POWERUP_GATES_CASE) $(E_POWERUP_GATES_DIR)/selftest/powerup_gates_registers.svh \
	    > $(E_POWERUP_GATES_DIR)/selftest/lost/powerup_gates_registers.svh
	@! cmp -s $(E_POWERUP_GATES_DIR)/selftest/powerup_gates_registers.svh $(E_POWERUP_GATES_DIR)/selftest/lost/powerup_gates_registers.svh \
	    || { echo "e-powerup-gates-selftest: $(POWERUP_GATES_CASE) changed nothing"; exit 1; }
	@if ( $(call powerup_gates_run,$(E_POWERUP_GATES_DIR)/selftest/lost.log,$(E_POWERUP_GATES_DIR)/selftest/lost,$(E_GATES_NETLIST),+start=deposit +release=after +ring_start_ns=15.3) ); then \
	    echo "e-powerup-gates-selftest: a bench whose deposit did not take passed"; exit 1; fi
	@grep -q 'POWERUP the power-up state did not take' $(E_POWERUP_GATES_DIR)/selftest/lost.log \
	    || { echo "e-powerup-gates-selftest: the lost deposit was not named"; exit 1; }
	@echo "e-powerup-gates-selftest: a lost deposit refused on $(E_GATES_NETLIST)"

# ------------------------------------------------------------------------------
# Slice bench in four states on E's netlist
# ------------------------------------------------------------------------------

E_GATES_SLICE_DIR := $(E_VERIFY_DIR)/slice

# Every run is made, and the target fails at the end if one failed.
e-gates-four-state: $(CELL_MODELS) $(E_DESIGN)
	@test -n "$(E_RUN_NAMES)" || { echo "e-gates-four-state: no runs in $(E_DESIGN)"; exit 1; }
	@$(call powerup_gates_include,$(E_GATES_NETLIST),$(E_GATES_SLICE_DIR)) --root almach_csw_tb.dut
	@failed=""; for run in $(E_RUN_NAMES); do \
	    echo "e-gates-four-state: $$run on $(E_GATES_NETLIST)"; \
	    ( $(call c_gates_run,$(E_GATES_SLICE_DIR)/$$run.log,$(E_GATES_SLICE_DIR),$(E_GATES_NETLIST),$$run) ) || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "e-gates-four-state: failed:$$failed"; exit 1; fi; \
	echo "e-gates-four-state: $(words $(E_RUN_NAMES)) runs pass in four states with the write decode known"

# D's final netlist must fail E's run of the ring reset, each mismatch an ID
# read that shows D's stepping, so the runs are seen to be E's own.
E_GATES_RING_RESET = $(patsubst b_ring_reset=%,%,$(filter b_ring_reset=%,$(E_RUNS)))

e-gates-four-state-selftest: $(CELL_MODELS)
	@test -n "$(E_GATES_RING_RESET)" || { echo "e-gates-four-state-selftest: E_RUNS replaces no b_ring_reset"; exit 1; }
	@$(call e_gates_need,$(E_GATES_D_FINAL))
	@$(call powerup_gates_include,$(E_GATES_D_FINAL),$(E_GATES_SLICE_DIR)/selftest) --root almach_csw_tb.dut
	@log=$(E_GATES_SLICE_DIR)/selftest/$(E_GATES_RING_RESET).log; \
	if ( $(call c_gates_run,$$log,$(E_GATES_SLICE_DIR)/selftest,$(E_GATES_D_FINAL),$(E_GATES_RING_RESET)) ); then \
	    echo "e-gates-four-state-selftest: D's final netlist passed $(E_GATES_RING_RESET)"; exit 1; fi; \
	all=$$(grep -c '^MISMATCH' $$log || true); \
	id=$$(grep -c '^MISMATCH .* $(E_RING_ID)$$' $$log || true); \
	test "$$id" -gt 0 && test "$$id" -eq "$$all" \
	    || { echo "e-gates-four-state-selftest: D's netlist failed elsewhere than ID ($$id of $$all)"; exit 1; }; \
	echo "e-gates-four-state-selftest: D's final netlist refused by its $$id ID reads alone"

# ------------------------------------------------------------------------------
# Scan flush, four-state check and equivalence of E's netlist
# ------------------------------------------------------------------------------

E_GATES_SCAN = SCAN_NETLIST=$(E_GATES_SCANNED) SCAN_CHAINS=$(E_GATES_CHAINS) SCAN_DIR=$(E_GATES_CHECK)/scan_flush
E_GATES_EQ   = EQ_NETLIST=$(E_GATES_NETLIST) EQ_RTL="$(E_RTL)" EQ_STAGES=$(E_DIR)/synth/stages \
               EQ_RUN=$(E_GATES_CHECK)/equivalence

e-scan-flush:
	@$(call e_gates_need,$(E_GATES_CHAINS))
	@$(MAKE) --no-print-directory scan-flush $(E_GATES_SCAN)

# One flop of chain 4 cut off its chain in a copy of E's netlist
e-scan-flush-selftest:
	@$(call e_gates_need,$(E_GATES_CHAINS))
	@$(MAKE) --no-print-directory scan-flush-selftest $(E_GATES_SCAN)

e-xcheck: $(E_DESIGN)
	@$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(E_GATES_NETLIST) EQ_RTL="$(E_RTL)" \
	    XCHECK_DIR=$(E_GATES_CHECK)/xcheck

# E's RTL with the reset of out_valid taken out (XCHECK_CASE) must fail.
E_XCHECK_BAD := $(E_GATES_CHECK)/xcheck/bad

e-xcheck-selftest: $(CELL_MODELS) $(E_DESIGN)
	@test -n "$(E_RTL)" || { echo "$@: no RTL files in $(E_DESIGN)"; exit 1; }
	@mkdir -p $(E_XCHECK_BAD)
	@sed -f $(XCHECK_CASE) $(E_SRC)/rtl/csw_egress.sv > $(E_XCHECK_BAD)/csw_egress.sv
	@! cmp -s $(E_SRC)/rtl/csw_egress.sv $(E_XCHECK_BAD)/csw_egress.sv \
	    || { echo "e-xcheck-selftest: $(XCHECK_CASE) changed nothing"; exit 1; }
	@if ( $(call simulate,$(E_XCHECK_BAD).log,$(call XCHECK_FILES,$(subst $(E_SRC)/rtl/csw_egress.sv,$(E_XCHECK_BAD)/csw_egress.sv,$(E_RTL))),xcheck_tb,XCHECK PASS) ); then \
	    echo "e-xcheck-selftest: E's RTL without the out_valid reset passed"; exit 1; fi
	@grep -q '^XCHECK FAIL: .* first out_valid' $(E_XCHECK_BAD).log || { echo "e-xcheck-selftest: out_valid not named"; exit 1; }
	@echo "e-xcheck-selftest: unknown out_valid found in E's RTL"

e-equivalence: $(E_DESIGN)
	@$(MAKE) --no-print-directory equivalence $(E_GATES_EQ)

# The proof again, then a copy of E's netlist with one cell swapped, which
# must end unequal (exit 1)
e-equivalence-selftest: $(E_DESIGN)
	@$(MAKE) --no-print-directory equivalence-selftest $(E_GATES_EQ)
