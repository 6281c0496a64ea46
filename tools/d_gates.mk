# ==============================================================================
# d_gates.mk
# D stepping: power-up, gate-level and early checks
# ==============================================================================

# The checks read D's layout as it stands in build/d and never build it, so
# a missing file fails. Their results go to folders of their own.
D_GATES_FINAL   := $(D_DIR)/final
D_GATES_PLACE   := $(D_DIR)/place
D_GATES_NETLIST := $(D_GATES_FINAL)/almach_csw.v
D_GATES_SYNTH   := $(D_DIR)/synth/almach_csw.v
D_GATES_CHECK   := $(VERIFY_DIR)/d_check
D_GATES_CONFIG  := signoff/almach_csw_d.toml

D_GATES_RTL = $(shell $(B_PYTHON) -c 'import json; print(" ".join(json.load(open("$(D_DESIGN)"))["files"]))' 2>/dev/null)

# $(call d_gates_need,FILE) stops the recipe when a file of D's build is missing.
d_gates_need = test -f $(1) || { echo "$@: no $(1) (D's layout is read, not built)"; exit 1; }

.PHONY: d-bench-powerup d-bench-powerup-selftest d-powerup-gates d-powerup-gates-selftest
.PHONY: d-gates-four-state d-gates-four-state-selftest d-scan-flush d-scan-flush-selftest
.PHONY: d-xcheck d-xcheck-selftest d-equivalence d-equivalence-selftest d-early

# ------------------------------------------------------------------------------
# Ring node power-up on D's RTL
# ------------------------------------------------------------------------------

# C's eight cases at 1.25 ns: ring_clk from 5.3 or 15.3 ns, or stopped until
# 200 ns, rst_n released four cycles after power-up or after the ring
# interface's reset, and a first packet at the third ring_clk edge after
# ring_rst_n rises. D must pass all of them, so it needs no rule on the order
# of the resets. Random two-state starts are run on the final netlist alone,
# because on the RTL they break the design's own assertions while rst_n is
# still low.
D_POWERUP_DIR := $(VERIFY_DIR)/d_powerup

# $(call d_powerup_run,LOG NAME,RTL,RING START,PLUSARGS)
define d_powerup_run
$(call simulate,$(D_POWERUP_DIR)/$(1).log,$(call POWERUP_FILES,$(2)),powerup_tb,BENCH PASS,+period_ns=$(C_PERIOD_NS_) +ring_start_ns=$(3) $(4))
endef

define d_powerup_rtl
@test -n "$(D_GATES_RTL)" || { echo "$@: no RTL files in $(D_DESIGN)"; exit 1; }
@grep -q ring_reset_synced_n $(D_SRC)/rtl/csw_ring.sv || { echo "$@: $(D_SRC) lacks the arming change"; exit 1; }
endef

d-bench-powerup: $(CELL_MODELS) $(D_DESIGN)
	$(d_powerup_rtl)
	@mkdir -p $(D_POWERUP_DIR)
	@set -e; for ring in $(C_POWERUP_RING); do for release in early after; do \
	    echo "d-bench-powerup: D's RTL, ring_clk from $$ring ns, rst_n released $$release"; \
	    ( $(call d_powerup_run,d_$${release}_$$ring,$(D_GATES_RTL),$$ring,+release=$$release) ); \
	done; done
	@set -e; for ring in $(C_POWERUP_PACKET); do \
	    echo "d-bench-powerup: D's RTL, ring_clk from $$ring ns, rst_n released early, a write at the third ring_clk edge after ring_rst_n rises"; \
	    ( $(call d_powerup_run,d_packet_$$ring,$(D_GATES_RTL),$$ring,+release=early +first_packet) ); \
	done
	@echo "d-bench-powerup: D's RTL passes C's $(words $(C_POWERUP_RING) $(C_POWERUP_RING) $(C_POWERUP_PACKET)) cases"

# C's bad inputs on D's RTL: without eco/c_ring_arm.patch D must make the
# power-up write when rst_n rises early, and with a clk side that never arms
# (C_POWERUP_CASE) it must refuse the write after the ring reset.
D_POWERUP_NO_ARM     := $(D_POWERUP_DIR)/no_arm
D_POWERUP_NEVER_ARM  := $(D_POWERUP_DIR)/never_armed

d-bench-powerup-selftest: $(CELL_MODELS) $(D_DESIGN)
	$(d_powerup_rtl)
	@rm -rf $(D_POWERUP_NO_ARM) $(D_POWERUP_NEVER_ARM)
	@mkdir -p $(D_POWERUP_NO_ARM) $(D_POWERUP_NEVER_ARM)
	@cp -r $(D_SRC)/rtl $(D_POWERUP_NO_ARM)
	@patch --batch --reverse --no-backup-if-mismatch -s -p1 -d $(D_POWERUP_NO_ARM) < eco/c_ring_arm.patch
	@set -e; for ring in $(C_NO_ARM_RING_); do \
	    if ( $(call d_powerup_run,no_arm_early_$$ring,$(subst $(D_SRC)/,$(D_POWERUP_NO_ARM)/,$(D_GATES_RTL)),$$ring,+release=early) ); then \
	        echo "d-bench-powerup-selftest: D without the arming change passed from $$ring ns"; exit 1; fi; \
	    grep -q '$(C_POWERUP_READ)' $(D_POWERUP_DIR)/no_arm_early_$$ring.log \
	        || { echo "d-bench-powerup-selftest: no_arm_early_$$ring failed elsewhere than the read of 0x10"; exit 1; }; \
	done
	@cp -r $(D_SRC)/rtl $(D_POWERUP_NEVER_ARM)
	@sed -i -f $(C_POWERUP_CASE) $(D_POWERUP_NEVER_ARM)/rtl/csw_ring.sv
	@! cmp -s $(D_SRC)/rtl/csw_ring.sv $(D_POWERUP_NEVER_ARM)/rtl/csw_ring.sv \
	    || { echo "d-bench-powerup-selftest: $(C_POWERUP_CASE) changed nothing"; exit 1; }
	@if ( $(call d_powerup_run,never_armed_packet,$(subst $(D_SRC)/,$(D_POWERUP_NEVER_ARM)/,$(D_GATES_RTL)),5.3,+release=early +first_packet) ); then \
	    echo "d-bench-powerup-selftest: a clk side that never arms passed the write after the ring reset"; exit 1; fi
	@grep -q '$(C_POWERUP_WRITE)' $(D_POWERUP_DIR)/never_armed_packet.log \
	    || { echo "d-bench-powerup-selftest: never_armed_packet failed elsewhere than the write of 0x11"; exit 1; }
	@echo "d-bench-powerup-selftest: D without the arming change makes the power-up write, a clk side that never arms refused"

# ------------------------------------------------------------------------------
# Power-up on D's final netlist
# ------------------------------------------------------------------------------

# C's criterion: the netlist passes from the deposited state, from an
# all-unknown start and from random two-state starts, with both release
# orders and ring_clk running or stopped, and a deposited run also shows the
# power-up request.
D_POWERUP_GATES_DIR := $(POWERUP_GATES_DIR)/d

d-powerup-gates: $(CELL_MODELS)
	@$(call powerup_gates_include,$(D_GATES_NETLIST),$(D_POWERUP_GATES_DIR))
	@set -e; runs=0; \
	for ring in $(POWERUP_GATES_RINGS); do for release in early after; do \
	    for start in deposit unknown $(addprefix random:,$(POWERUP_GATES_SEEDS)); do \
	        name=$$(echo $$start | tr : _)_$${release}_$$ring; \
	        case $$start in \
	            random:*) plusargs="+start=random --two-state=$$start --two-state-module almach_csw" ;; \
	            *) plusargs="+start=$$start" ;; \
	        esac; \
	        echo "d-powerup-gates: $(D_GATES_NETLIST), $$start start, rst_n $$release, ring_clk from $$ring ns"; \
	        ( $(call powerup_gates_run,$(D_POWERUP_GATES_DIR)/$$name.log,$(D_POWERUP_GATES_DIR),$(D_GATES_NETLIST),$$plusargs +release=$$release +ring_start_ns=$$ring) ); \
	        if [ $$start = deposit ] && ! grep -q '^POWERUP power-up request' $(D_POWERUP_GATES_DIR)/$$name.log; then \
	            echo "d-powerup-gates: no power-up request in $$name"; exit 1; fi; \
	        runs=$$((runs + 1)); \
	    done; done; done; \
	echo "d-powerup-gates: D's final netlist passes $$runs runs"

# D's register include with the ring state deposit taken out
# (POWERUP_GATES_CASE) must fail on the bench's state check.
d-powerup-gates-selftest: $(CELL_MODELS)
	@$(call powerup_gates_include,$(D_GATES_NETLIST),$(D_POWERUP_GATES_DIR)/selftest)
	@mkdir -p $(D_POWERUP_GATES_DIR)/selftest/lost
	@sed -f $(POWERUP_GATES_CASE) $(D_POWERUP_GATES_DIR)/selftest/powerup_gates_registers.svh \
	    > $(D_POWERUP_GATES_DIR)/selftest/lost/powerup_gates_registers.svh
	@! cmp -s $(D_POWERUP_GATES_DIR)/selftest/powerup_gates_registers.svh $(D_POWERUP_GATES_DIR)/selftest/lost/powerup_gates_registers.svh \
	    || { echo "d-powerup-gates-selftest: $(POWERUP_GATES_CASE) changed nothing"; exit 1; }
	@if ( $(call powerup_gates_run,$(D_POWERUP_GATES_DIR)/selftest/lost.log,$(D_POWERUP_GATES_DIR)/selftest/lost,$(D_GATES_NETLIST),+start=deposit +release=after +ring_start_ns=15.3) ); then \
	    echo "d-powerup-gates-selftest: a bench whose deposit did not take passed"; exit 1; fi
	@grep -q 'POWERUP the power-up state did not take' $(D_POWERUP_GATES_DIR)/selftest/lost.log \
	    || { echo "d-powerup-gates-selftest: the lost deposit was not named"; exit 1; }
	@echo "d-powerup-gates-selftest: a lost deposit refused on D's final netlist"

# ------------------------------------------------------------------------------
# Slice bench in four states on D's final netlist
# ------------------------------------------------------------------------------

D_GATES_SLICE_DIR := $(POWERUP_GATES_DIR)/d_slice

# D's twelve sign-off runs, from its design description
D_GATES_RUNS = $(shell $(VERIFY_PYTHON) -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("$(D_DESIGN)"))["bench"]["plusargs"] if arg.startswith("+test=")))' 2>/dev/null)

# Every run is made, and the target fails at the end if one failed.
d-gates-four-state: $(CELL_MODELS) $(D_DESIGN)
	@test -n "$(D_GATES_RUNS)" || { echo "d-gates-four-state: no runs in $(D_DESIGN)"; exit 1; }
	@$(call powerup_gates_include,$(D_GATES_NETLIST),$(D_GATES_SLICE_DIR)) --root almach_csw_tb.dut
	@failed=""; for run in $(D_GATES_RUNS); do \
	    echo "d-gates-four-state: $$run on $(D_GATES_NETLIST)"; \
	    ( $(call c_gates_run,$(D_GATES_SLICE_DIR)/$$run.log,$(D_GATES_SLICE_DIR),$(D_GATES_NETLIST),$$run) ) || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "d-gates-four-state: failed:$$failed"; exit 1; fi; \
	echo "d-gates-four-state: $(words $(D_GATES_RUNS)) runs pass in four states with the write decode known"

# C's final netlist must fail D's run of the ring reset, each mismatch an ID
# read that shows C's stepping, so the runs are seen to be D's own.
D_GATES_RING_RESET = $(patsubst b_ring_reset=%,%,$(filter b_ring_reset=%,$(D_RUNS)))
D_GATES_ID        := ring: address 00 data expected 43530183 seen 43530182

d-gates-four-state-selftest: $(CELL_MODELS)
	@test -n "$(D_GATES_RING_RESET)" || { echo "d-gates-four-state-selftest: D_RUNS replaces no b_ring_reset"; exit 1; }
	@$(call d_gates_need,$(POWERUP_GATES_C))
	@$(call powerup_gates_include,$(POWERUP_GATES_C),$(D_GATES_SLICE_DIR)/selftest) --root almach_csw_tb.dut
	@log=$(D_GATES_SLICE_DIR)/selftest/$(D_GATES_RING_RESET).log; \
	if ( $(call c_gates_run,$$log,$(D_GATES_SLICE_DIR)/selftest,$(POWERUP_GATES_C),$(D_GATES_RING_RESET)) ); then \
	    echo "d-gates-four-state-selftest: C's final netlist passed $(D_GATES_RING_RESET)"; exit 1; fi; \
	all=$$(grep -c '^MISMATCH' $$log || true); \
	id=$$(grep -c '^MISMATCH .* $(D_GATES_ID)$$' $$log || true); \
	test "$$id" -gt 0 && test "$$id" -eq "$$all" \
	    || { echo "d-gates-four-state-selftest: C's netlist failed elsewhere than ID ($$id of $$all)"; exit 1; }; \
	echo "d-gates-four-state-selftest: C's final netlist refused by its $$id ID reads alone"

# ------------------------------------------------------------------------------
# Scan flush, four-state check and equivalence of D's final netlist
# ------------------------------------------------------------------------------

D_GATES_SCAN  = SCAN_NETLIST=$(D_GATES_NETLIST) SCAN_CHAINS=$(D_GATES_PLACE)/almach_csw_chains.txt \
                SCAN_DIR=$(D_GATES_CHECK)/scan_flush
D_GATES_EQ    = EQ_NETLIST=$(D_GATES_NETLIST) EQ_RTL="$(D_GATES_RTL)" EQ_STAGES=$(D_DIR)/synth/stages \
                EQ_RUN=$(D_GATES_CHECK)/equivalence

d-scan-flush:
	@$(call d_gates_need,$(D_GATES_PLACE)/almach_csw_chains.txt)
	@$(MAKE) --no-print-directory scan-flush $(D_GATES_SCAN)

# One flop of chain 4 cut off its chain in a copy of D's netlist
d-scan-flush-selftest:
	@$(call d_gates_need,$(D_GATES_PLACE)/almach_csw_chains.txt)
	@$(MAKE) --no-print-directory scan-flush-selftest $(D_GATES_SCAN)

d-xcheck: $(D_DESIGN)
	@$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(D_GATES_NETLIST) EQ_RTL="$(D_GATES_RTL)" \
	    XCHECK_DIR=$(D_GATES_CHECK)/xcheck

# D's RTL with the reset of out_valid taken out (XCHECK_CASE) must fail.
D_XCHECK_BAD := $(D_GATES_CHECK)/xcheck/bad

d-xcheck-selftest: $(CELL_MODELS) $(D_DESIGN)
	@test -n "$(D_GATES_RTL)" || { echo "$@: no RTL files in $(D_DESIGN)"; exit 1; }
	@mkdir -p $(D_XCHECK_BAD)
	@sed -f $(XCHECK_CASE) $(D_SRC)/rtl/csw_egress.sv > $(D_XCHECK_BAD)/csw_egress.sv
	@! cmp -s $(D_SRC)/rtl/csw_egress.sv $(D_XCHECK_BAD)/csw_egress.sv \
	    || { echo "d-xcheck-selftest: $(XCHECK_CASE) changed nothing"; exit 1; }
	@if ( $(call simulate,$(D_XCHECK_BAD).log,$(call XCHECK_FILES,$(subst $(D_SRC)/rtl/csw_egress.sv,$(D_XCHECK_BAD)/csw_egress.sv,$(D_GATES_RTL))),xcheck_tb,XCHECK PASS) ); then \
	    echo "d-xcheck-selftest: D's RTL without the out_valid reset passed"; exit 1; fi
	@grep -q '^XCHECK FAIL: .* first out_valid' $(D_XCHECK_BAD).log || { echo "d-xcheck-selftest: out_valid not named"; exit 1; }
	@echo "d-xcheck-selftest: unknown out_valid found in D's RTL"

d-equivalence: $(D_DESIGN)
	@$(MAKE) --no-print-directory equivalence $(D_GATES_EQ)

# The proof again, then a copy of D's netlist with one cell swapped, which
# must end unequal (exit 1)
d-equivalence-selftest: $(D_DESIGN)
	@$(MAKE) --no-print-directory equivalence-selftest $(D_GATES_EQ)

# ------------------------------------------------------------------------------
# Early sign-off of D
# ------------------------------------------------------------------------------

# On D's synthesized netlist, for CI
d-early: $(D_DESIGN)
	@$(call d_gates_need,$(D_GATES_SYNTH))
	signoff run $(D_GATES_CONFIG) -j $(VERIFY_THREADS) --early $(D_GATES_SYNTH) --out $(VERIFY_DIR)/ci/d_early
