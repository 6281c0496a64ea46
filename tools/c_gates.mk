# ==============================================================================
# c_gates.mk
# Ring node power-up and four-state runs on final netlists
# ==============================================================================

# With GRADE set, the same checks run on the grade's final netlist in the
# place of B's and on the grade's C, at the grade's clk period, in folders
# named after the grade.
POWERUP_GATES_DIR    := $(VERIFY_DIR)/powerup_gates
POWERUP_GATES_BENCH  := scripts/powerup_gates_tb.sv
POWERUP_GATES_B      ?= $(if $(GRADE),$(FINAL_DIR)/almach_csw.v,build/b_final/almach_csw.v)
POWERUP_GATES_C      ?= $(C_FINAL_DIR)/almach_csw.v
POWERUP_GATES_SEEDS  := 1 2 3 4
POWERUP_GATES_CASE   := tests/cases/powerup_gates/lost_deposit.sed
POWERUP_GATES_WRITE  := ^MISMATCH read of 0x10: flags 40 data 00000155, expected flags 40 data 00000020

# ring_clk from 5.3 or 15.3 ns runs while rst_n is low. From 200 ns it is
# stopped until after an early rst_n has risen.
POWERUP_GATES_RINGS  := 5.3 15.3 200

# Folders, names in messages and clk period of each level
POWERUP_GATES_BASE_DIR     := $(POWERUP_GATES_DIR)/$(C_BASE_NAME)
POWERUP_GATES_C_DIR        := $(POWERUP_GATES_DIR)/$(C_LEVEL)
POWERUP_GATES_SELFTEST     := $(POWERUP_GATES_DIR)/$(if $(GRADE),$(GRADE)_)selftest
POWERUP_GATES_BASE_TEXT_   := B's
POWERUP_GATES_BASE_TEXT_1g := the grade's
POWERUP_GATES_C_TEXT_      := C's
POWERUP_GATES_C_TEXT_1g    := the grade's C
POWERUP_GATES_PERIOD_      := 1.25
POWERUP_GATES_PERIOD_1g    := 1.0
POWERUP_GATES_AT_          := 1.250
POWERUP_GATES_AT_1g        := 1.000
POWERUP_GATES_BASE_TEXT    := $(POWERUP_GATES_BASE_TEXT_$(GRADE))
POWERUP_GATES_C_TEXT       := $(POWERUP_GATES_C_TEXT_$(GRADE))
POWERUP_GATES_PERIOD        = $(or $(POWERUP_GATES_PERIOD_$(GRADE)),$(error c_gates.mk: no clk period for grade $(GRADE)))
POWERUP_GATES_AT            = $(or $(POWERUP_GATES_AT_$(GRADE)),$(error c_gates.mk: no clk period for grade $(GRADE)))

# At 1.0 ns the grade's block starts at 16.5 ns, when the power-up request
# that a ring_clk started at 5.3 ns raises at 15.3 ns has just crossed, so
# the grade's netlist must make the write from every ring_clk start. At 1.25
# ns that request is answered not done before the block starts.
POWERUP_GATES_WRITES_1g := 5.3 200
POWERUP_GATES_WRITES    := $(POWERUP_GATES_WRITES_$(GRADE))

.PHONY: powerup-gates powerup-gates-selftest c-gates-four-state c-gates-four-state-selftest

# $(call powerup_gates_include,NETLIST,FOLDER) writes the bench's register
# include for one netlist.
define powerup_gates_include
test -f $(1) || { echo "powerup-gates: no netlist at $(1)"; exit 1; }; \
mkdir -p $(2); \
$(VERIFY_PYTHON) scripts/powerup_gates.py --netlist $(1) --cells $(CELL_MODELS) \
    --out $(2)/powerup_gates_registers.svh
endef

# $(call powerup_gates_run,LOG,FOLDER,NETLIST,PLUSARGS) passes only on exit 0
# with BENCH PASS as the last verdict.
define powerup_gates_run
status=0; \
$(SIM) $(SIM_FLAGS) $(CELL_MODELS) $(MACRO_MODELS) $(3) $(POWERUP_GATES_BENCH) -I $(2) \
    --top powerup_gates_tb +period_ns=$(POWERUP_GATES_PERIOD) $(4) > $(1) 2>&1 || status=$$?; \
grep -E '^(POWERUP (power-up request|access)|MISMATCH|BENCH|ERROR)' $(1) | head -4; \
if [ $$status -ne 0 ] || [ "$$(grep '^BENCH ' $(1) | tail -1)" != "BENCH PASS" ]; then \
    echo "powerup-gates: $(4) failed (exit $$status), log $(1)"; exit 1; fi
endef

# The grade's netlist from its other ring_clk starts, empty for C
ifneq ($(POWERUP_GATES_WRITES),)
define powerup_gates_writes
@set -e; for ring in $(POWERUP_GATES_WRITES); do \
    echo "powerup-gates: $(POWERUP_GATES_B), deposited state, rst_n early, ring_clk from $$ring ns"; \
    if ( $(call powerup_gates_run,$(POWERUP_GATES_BASE_DIR)/deposit_early_$$ring.log,$(POWERUP_GATES_BASE_DIR),$(POWERUP_GATES_B),+start=deposit +release=early +ring_start_ns=$$ring) ); then \
        echo "powerup-gates: $(POWERUP_GATES_BASE_TEXT) netlist passed from the deposited state"; exit 1; fi; \
    grep -q '$(POWERUP_GATES_WRITE)' $(POWERUP_GATES_BASE_DIR)/deposit_early_$$ring.log \
        || { echo "powerup-gates: $(POWERUP_GATES_BASE_TEXT) netlist failed elsewhere than the read of 0x10"; exit 1; }; \
done
endef
endif

# ------------------------------------------------------------------------------
# Power-up on B's and C's final netlists
# ------------------------------------------------------------------------------

# B's netlist from the deposited state, with rst_n released early, must make
# the power-up write and read 0x155 at 0x10. C's must pass from that state,
# from random two-state starts and from an all-unknown start, with both
# release orders and ring_clk running or stopped. A deposited run also needs
# the power-up request, or it tests nothing.
powerup-gates: $(CELL_MODELS)
	@$(call powerup_gates_include,$(POWERUP_GATES_B),$(POWERUP_GATES_BASE_DIR))
	@$(call powerup_gates_include,$(POWERUP_GATES_C),$(POWERUP_GATES_C_DIR))
	@echo "powerup-gates: $(POWERUP_GATES_B), deposited state, rst_n early, ring_clk from 15.3 ns"
	@if ( $(call powerup_gates_run,$(POWERUP_GATES_BASE_DIR)/deposit_early_15.3.log,$(POWERUP_GATES_BASE_DIR),$(POWERUP_GATES_B),+start=deposit +release=early +ring_start_ns=15.3) ); then \
	    echo "powerup-gates: $(POWERUP_GATES_BASE_TEXT) netlist passed from the deposited state"; exit 1; fi
	@grep -q '$(POWERUP_GATES_WRITE)' $(POWERUP_GATES_BASE_DIR)/deposit_early_15.3.log \
	    || { echo "powerup-gates: $(POWERUP_GATES_BASE_TEXT) netlist failed elsewhere than the read of 0x10"; exit 1; }
	$(powerup_gates_writes)
	@set -e; runs=0; \
	for ring in $(POWERUP_GATES_RINGS); do for release in early after; do \
	    for start in deposit unknown $(addprefix random:,$(POWERUP_GATES_SEEDS)); do \
	        name=$$(echo $$start | tr : _)_$${release}_$$ring; \
	        case $$start in \
	            random:*) plusargs="+start=random --two-state=$$start --two-state-module almach_csw" ;; \
	            *) plusargs="+start=$$start" ;; \
	        esac; \
	        echo "powerup-gates: $(POWERUP_GATES_C), $$start start, rst_n $$release, ring_clk from $$ring ns"; \
	        ( $(call powerup_gates_run,$(POWERUP_GATES_C_DIR)/$$name.log,$(POWERUP_GATES_C_DIR),$(POWERUP_GATES_C),$$plusargs +release=$$release +ring_start_ns=$$ring) ); \
	        if [ $$start = deposit ] && ! grep -q '^POWERUP power-up request' $(POWERUP_GATES_C_DIR)/$$name.log; then \
	            echo "powerup-gates: no power-up request in $$name"; exit 1; fi; \
	        runs=$$((runs + 1)); \
	    done; done; done; \
	echo "powerup-gates: $(POWERUP_GATES_BASE_TEXT) netlist makes the power-up write, $(POWERUP_GATES_C_TEXT) passes $$runs runs"

# B's netlist from the deposited state and from an all-unknown start must
# fail, the first on the read of 0x10 and the second on unknown accesses. A
# bench whose deposit lost the ring state must fail on its state check.
powerup-gates-selftest: $(CELL_MODELS)
	@$(call powerup_gates_include,$(POWERUP_GATES_B),$(POWERUP_GATES_SELFTEST))
	@set -e; for case in "deposit|$(POWERUP_GATES_WRITE)" "unknown|^MISMATCH [0-9]* accesses made before"; do \
	    start=$${case%%|*}; expected=$${case#*|}; \
	    if ( $(call powerup_gates_run,$(POWERUP_GATES_SELFTEST)/$$start.log,$(POWERUP_GATES_SELFTEST),$(POWERUP_GATES_B),+start=$$start +release=early +ring_start_ns=15.3) ); then \
	        echo "powerup-gates-selftest: $(POWERUP_GATES_BASE_TEXT) netlist passed from the $$start start"; exit 1; fi; \
	    grep -q "$$expected" $(POWERUP_GATES_SELFTEST)/$$start.log \
	        || { echo "powerup-gates-selftest: the $$start start failed elsewhere than '$$expected'"; exit 1; }; \
	done
	@mkdir -p $(POWERUP_GATES_SELFTEST)/lost
	@sed -f $(POWERUP_GATES_CASE) $(POWERUP_GATES_SELFTEST)/powerup_gates_registers.svh \
	    > $(POWERUP_GATES_SELFTEST)/lost/powerup_gates_registers.svh
	@! cmp -s $(POWERUP_GATES_SELFTEST)/powerup_gates_registers.svh $(POWERUP_GATES_SELFTEST)/lost/powerup_gates_registers.svh \
	    || { echo "powerup-gates-selftest: $(POWERUP_GATES_CASE) changed nothing"; exit 1; }
	@if ( $(call powerup_gates_run,$(POWERUP_GATES_SELFTEST)/lost.log,$(POWERUP_GATES_SELFTEST)/lost,$(POWERUP_GATES_B),+start=deposit +release=after +ring_start_ns=15.3) ); then \
	    echo "powerup-gates-selftest: a bench whose deposit did not take passed"; exit 1; fi
	@grep -q 'POWERUP the power-up state did not take' $(POWERUP_GATES_SELFTEST)/lost.log \
	    || { echo "powerup-gates-selftest: the lost deposit was not named"; exit 1; }
	@echo "powerup-gates-selftest: $(POWERUP_GATES_BASE_TEXT) power-up write and unknown accesses found, a lost deposit refused"

# ------------------------------------------------------------------------------
# Slice bench in four states on C's final netlist
# ------------------------------------------------------------------------------

C_GATES_DIR     := $(POWERUP_GATES_DIR)/$(if $(GRADE),$(GRADE)_)slice
C_GATES_NETLIST ?= $(POWERUP_GATES_C)
C_GATES_BENCH   := tb/almach_csw_tb.sv
C_GATES_PROBE   := scripts/ring_unknown_probe.sv
C_GATES_CLEAN   := PROBE write decode unknown in 0 clk cycles after reset

# The run of B's or the grade's netlist that must show the unknown
C_GATES_UNKNOWN_   := b_ring_reset
C_GATES_UNKNOWN_1g := g1_ring_reset
C_GATES_UNKNOWN    := $(C_GATES_UNKNOWN_$(GRADE))

# C's sign-off runs, from its design description
C_GATES_RUNS ?= $(shell $(VERIFY_PYTHON) -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("$(C_DESIGN)"))["bench"]["plusargs"] if arg.startswith("+test=")))' 2>/dev/null)

# $(call c_gates_run,LOG,FOLDER,NETLIST,RUN) runs the locked slice bench in
# four states with the probe beside it. It passes only on exit 0 when the run
# read its own vectors at the level's clk period, its last verdict is BENCH
# PASS and the probe saw the write decode known in every cycle after reset.
define c_gates_run
status=0; \
$(SIM) $(SIM_FLAGS) $(CELL_MODELS) $(MACRO_MODELS) $(3) $(C_GATES_BENCH) $(C_GATES_PROBE) -I $(2) \
    --top almach_csw_tb --top ring_unknown_probe +test=$(4) +period_ns=$(POWERUP_GATES_PERIOD) > $(1) 2>&1 || status=$$?; \
grep -E '^(RUN|BENCH|PROBE)' $(1) | head -8; \
if [ $$status -ne 0 ] \
    || ! grep -Eq "^RUN $(4) from tests/cases/$(4).hex, [0-9]+ cycles at $(POWERUP_GATES_AT) ns$$" $(1) \
    || [ "$$(grep '^BENCH ' $(1) | tail -1)" != "BENCH PASS" ] \
    || ! grep -q '^$(C_GATES_CLEAN)' $(1); then \
    echo "c-gates-four-state: $(4) failed (exit $$status), log $(1)"; exit 1; fi
endef

# Every run is made, and the target fails at the end if one failed.
c-gates-four-state: $(CELL_MODELS)
	@test -n "$(C_GATES_RUNS)" || { echo "c-gates-four-state: no runs in $(C_DESIGN) (make c-source$(if $(GRADE), GRADE=$(GRADE)))"; exit 1; }
	@$(call powerup_gates_include,$(C_GATES_NETLIST),$(C_GATES_DIR)) --root almach_csw_tb.dut
	@failed=""; for run in $(C_GATES_RUNS); do \
	    echo "c-gates-four-state: $$run on $(C_GATES_NETLIST)"; \
	    ( $(call c_gates_run,$(C_GATES_DIR)/$$run.log,$(C_GATES_DIR),$(C_GATES_NETLIST),$$run) ) || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "c-gates-four-state: failed:$$failed"; exit 1; fi; \
	echo "c-gates-four-state: $(words $(C_GATES_RUNS)) runs pass in four states with the write decode known"

# B's final netlist must fail b_ring_reset on the probe, and the grade's
# g1_ring_reset, since their write decode goes unknown after reset
# (testbench README, Section 6.6).
c-gates-four-state-selftest: $(CELL_MODELS)
	@$(call powerup_gates_include,$(POWERUP_GATES_B),$(C_GATES_DIR)/selftest) --root almach_csw_tb.dut
	@if ( $(call c_gates_run,$(C_GATES_DIR)/selftest/$(C_GATES_UNKNOWN).log,$(C_GATES_DIR)/selftest,$(POWERUP_GATES_B),$(C_GATES_UNKNOWN)) ); then \
	    echo "c-gates-four-state-selftest: $(POWERUP_GATES_BASE_TEXT) netlist passed"; exit 1; fi
	@grep -Eq '^PROBE write decode unknown in [1-9][0-9]* clk cycles' $(C_GATES_DIR)/selftest/$(C_GATES_UNKNOWN).log \
	    || { echo "c-gates-four-state-selftest: $(POWERUP_GATES_BASE_TEXT) netlist failed elsewhere than the write decode"; exit 1; }
	@echo "c-gates-four-state-selftest: $(POWERUP_GATES_BASE_TEXT) unknown write decode found"

# ------------------------------------------------------------------------------
# The grade's C beside C
# ------------------------------------------------------------------------------

# make powerup-gates, c-gates-four-state and their self-tests run the same
# checks on each grade's C first, in a make of its own.
POWERUP_GATES_GRADES := 1g

POWERUP_GATES_GRADE_TARGETS := $(foreach grade,$(POWERUP_GATES_GRADES),powerup-gates-$(grade) \
    powerup-gates-selftest-$(grade) c-gates-four-state-$(grade) c-gates-four-state-selftest-$(grade))

.PHONY: $(POWERUP_GATES_GRADE_TARGETS)

$(addprefix powerup-gates-,$(POWERUP_GATES_GRADES)): powerup-gates-%: $(CELL_MODELS)
	@$(MAKE) --no-print-directory powerup-gates GRADE=$*

$(addprefix powerup-gates-selftest-,$(POWERUP_GATES_GRADES)): powerup-gates-selftest-%: $(CELL_MODELS)
	@$(MAKE) --no-print-directory powerup-gates-selftest GRADE=$*

$(addprefix c-gates-four-state-,$(POWERUP_GATES_GRADES)): c-gates-four-state-%: $(CELL_MODELS)
	@$(MAKE) --no-print-directory c-gates-four-state GRADE=$*

$(addprefix c-gates-four-state-selftest-,$(POWERUP_GATES_GRADES)): c-gates-four-state-selftest-%: $(CELL_MODELS)
	@$(MAKE) --no-print-directory c-gates-four-state-selftest GRADE=$*

ifeq ($(GRADE),)
powerup-gates: $(addprefix powerup-gates-,$(POWERUP_GATES_GRADES))
powerup-gates-selftest: $(addprefix powerup-gates-selftest-,$(POWERUP_GATES_GRADES))
c-gates-four-state: $(addprefix c-gates-four-state-,$(POWERUP_GATES_GRADES))
c-gates-four-state-selftest: $(addprefix c-gates-four-state-selftest-,$(POWERUP_GATES_GRADES))
endif
