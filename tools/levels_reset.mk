# ==============================================================================
# levels_reset.mk
# Reset edge runs and four-slice bench on C to E
# ==============================================================================

LEVELS_RESET_DIR := build/levels_reset
LEVELS_RESET     := c grade_1g_c d e

# Sources, design description, clk period and the vector file of each of A's
# three runs, by level. The grade's C runs files made for 1.0 ns, since ring
# deadlines and the arming trials count in clk cycles.
LEVEL_SOURCE_c          := c-source
LEVEL_SOURCE_grade_1g_c := c-source GRADE=1g
LEVEL_SOURCE_d          := d-source
LEVEL_SOURCE_e          := e-source
LEVEL_DESIGN_c          := build/c/design.json
LEVEL_DESIGN_grade_1g_c := build/1g_c/design.json
LEVEL_DESIGN_d          := build/d/design.json
LEVEL_DESIGN_e          := build/e/design.json
LEVEL_PERIOD_c          := 1.25
LEVEL_PERIOD_grade_1g_c := 1.0
LEVEL_PERIOD_d          := 1.25
LEVEL_PERIOD_e          := 1.25
LEVEL_RUNS_c            := reset_edge=c_reset_edge reset=reset ring_reset=c_ring_reset
LEVEL_RUNS_grade_1g_c   := reset_edge=g1c_reset_edge reset=g1c_reset ring_reset=g1c_ring_reset
LEVEL_RUNS_d            := reset_edge=d_reset_edge reset=reset ring_reset=d_ring_reset
LEVEL_RUNS_e            := reset_edge=e_reset_edge reset=reset ring_reset=e_ring_reset
LEVEL_TEXT_c            := C's
LEVEL_TEXT_grade_1g_c   := the grade's C
LEVEL_TEXT_d            := D's
LEVEL_TEXT_e            := E's

# Every level keeps A's two csw_reset_sync instances. The ring_rst_n
# synchronizer that C adds into clk is a csw_sync, which the check leaves.
LEVEL_SLICE_SYNCS := 2
LEVEL_STACK_SYNCS := 8

STACK_BENCH_PERIOD = $(shell sed -n 's/^ *localparam real PERIOD *= *\([0-9.]*\);.*/\1/p' tb/almach_csw_stack_tb.sv)

LEVEL_RTL = $$($(VERIFY_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# $(call levels_bench_run,LOG,RTL,TOP,PLUSARGS,SYNCHRONIZERS) is bench_run at
# the period given in PLUSARGS, which bench_run fixes at 1.25 ns.
define levels_bench_run
$(call simulate,$(1),$(call BENCH_FILES,$(2)) tb/$(3).sv,$(3),BENCH PASS,$(4)); \
test $$(grep -c '^RESET EDGES ' $(1)) -eq $(5) || { echo "$(1): reset check bound to other than $(5) synchronizers"; exit 1; }
endef

# $(call levels_slice_run,LEVEL,LOG,RTL,FILE,PERIOD) runs one vector file and
# checks that the bench read that file at that period.
define levels_slice_run
$(call levels_bench_run,$(2),$(3),almach_csw_tb,+period_ns=$(5) +test=$(4),$(LEVEL_SLICE_SYNCS)); \
grep -q "^RUN $(4) from tests/cases/$(4).hex, [0-9]* cycles at $$(printf %.3f $(5)) ns$$" $(2) \
    || { echo "$(2): $(4) was not run from its own file at $(5) ns"; exit 1; }
endef

.PHONY: levels-bench-reset-edges levels-bench-stack levels-reset-edges-selftest
.PHONY: c-bench-reset-edges grade-1g-c-bench-reset-edges d-bench-reset-edges e-bench-reset-edges
.PHONY: c-bench-stack grade-1g-c-bench-stack d-bench-stack e-bench-stack

# ------------------------------------------------------------------------------
# Reset edge runs
# ------------------------------------------------------------------------------

# $(call level_reset_edges,LEVEL)
define level_reset_edges
@$(MAKE) --no-print-directory $(LEVEL_SOURCE_$(1)) > /dev/null
@mkdir -p $(LEVELS_RESET_DIR)/$(1)
@set -e; rtl="$(call LEVEL_RTL,$(LEVEL_DESIGN_$(1)))"; \
test -n "$$rtl" || { echo "$@: no RTL files in $(LEVEL_DESIGN_$(1))"; exit 1; }; \
for pair in $(LEVEL_RUNS_$(1)); do \
    run=$${pair%%=*}; file=$${pair#*=}; start=$$(date +%s.%N); \
    echo "$@: $$run from $$file on $(LEVEL_TEXT_$(1)) RTL at $(LEVEL_PERIOD_$(1)) ns"; \
    ( $(call levels_slice_run,$(1),$(LEVELS_RESET_DIR)/$(1)/$$run.log,$$rtl,$$file,$(LEVEL_PERIOD_$(1))) ); \
    grep -E '^RUN .*(cycles at|mismatches)' $(LEVELS_RESET_DIR)/$(1)/$$run.log; \
    echo "$@: $$run passed in $$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf %.1f) s"; \
done
endef

c-bench-reset-edges: $(CELL_MODELS)
	$(call level_reset_edges,c)

grade-1g-c-bench-reset-edges: $(CELL_MODELS)
	$(call level_reset_edges,grade_1g_c)

d-bench-reset-edges: $(CELL_MODELS)
	$(call level_reset_edges,d)

e-bench-reset-edges: $(CELL_MODELS)
	$(call level_reset_edges,e)

LEVELS_RESET_TARGETS := c-bench-reset-edges grade-1g-c-bench-reset-edges d-bench-reset-edges e-bench-reset-edges
LEVELS_STACK_TARGETS := c-bench-stack grade-1g-c-bench-stack d-bench-stack e-bench-stack

# Every level runs, and a failure of one is reported at the end.
define levels_all
@failed=""; for target in $(1); do \
    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
done; \
test -z "$$failed" || { echo "$@: failed:$$failed"; exit 1; }; \
echo "$@: $(words $(1)) levels passed"
endef

levels-bench-reset-edges: $(CELL_MODELS)
	$(call levels_all,$(LEVELS_RESET_TARGETS))

# ------------------------------------------------------------------------------
# Four-slice bench
# ------------------------------------------------------------------------------

# The stack bench fixes clk in a localparam. The grade's C runs a copy made
# at its own period, in which that line alone differs from the bench.
STACK_BENCH := tb/almach_csw_stack_tb.sv

# $(call level_stack,LEVEL)
define level_stack
@$(MAKE) --no-print-directory $(LEVEL_SOURCE_$(1)) > /dev/null
@mkdir -p $(LEVELS_RESET_DIR)/$(1)
@sed 's/^\( *localparam real PERIOD *= *\)$(STACK_BENCH_PERIOD);/\1$(LEVEL_PERIOD_$(1));/' $(STACK_BENCH) \
    > $(LEVELS_RESET_DIR)/$(1)/almach_csw_stack_tb.sv
@test "$(LEVEL_PERIOD_$(1))" = "$(STACK_BENCH_PERIOD)" \
    || test $$(diff $(STACK_BENCH) $(LEVELS_RESET_DIR)/$(1)/almach_csw_stack_tb.sv | grep -c '^[<>]') -eq 2 \
    || { echo "$@: the copy of $(STACK_BENCH) at $(LEVEL_PERIOD_$(1)) ns differs in other than its PERIOD line"; exit 1; }
@set -e; rtl="$(call LEVEL_RTL,$(LEVEL_DESIGN_$(1)))"; start=$$(date +%s.%N); \
test -n "$$rtl" || { echo "$@: no RTL files in $(LEVEL_DESIGN_$(1))"; exit 1; }; \
echo "$@: four slices of $(LEVEL_TEXT_$(1)) RTL, clk at $(LEVEL_PERIOD_$(1)) ns"; \
( $(call simulate,$(LEVELS_RESET_DIR)/$(1)/stack.log,$(call BENCH_FILES,$$rtl) $(LEVELS_RESET_DIR)/$(1)/almach_csw_stack_tb.sv,almach_csw_stack_tb,BENCH PASS,); \
  test $$(grep -c '^RESET EDGES ' $(LEVELS_RESET_DIR)/$(1)/stack.log) -eq $(LEVEL_STACK_SYNCS) \
      || { echo "$(LEVELS_RESET_DIR)/$(1)/stack.log: reset check bound to other than $(LEVEL_STACK_SYNCS) synchronizers"; exit 1; } ); \
grep -E '^STACK [0-9]+ cells' $(LEVELS_RESET_DIR)/$(1)/stack.log; \
echo "$@: passed in $$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf %.1f) s"
endef

c-bench-stack: $(CELL_MODELS)
	$(call level_stack,c)

grade-1g-c-bench-stack: $(CELL_MODELS)
	$(call level_stack,grade_1g_c)

d-bench-stack: $(CELL_MODELS)
	$(call level_stack,d)

e-bench-stack: $(CELL_MODELS)
	$(call level_stack,e)

levels-bench-stack: $(CELL_MODELS)
	$(call levels_all,$(LEVELS_STACK_TARGETS))

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

LEVELS_SELFTEST_DIR := $(LEVELS_RESET_DIR)/selftest
LEVELS_NO_ARM       := tests/cases/reset_levels/no_arm.sed
LEVELS_ARM_READ     := ring: address 16 data expected 00000020 seen 00000155
LEVELS_ARM_READS    := 4
LEVELS_ID_READS     := 3

# $(call levels_refused,LOG,RTL,FILE,PERIOD,MISMATCH,COUNT) passes when the
# run fails with exactly COUNT mismatches, each of them MISMATCH.
define levels_refused
if ( $(call levels_slice_run,,$(1),$(2),$(3),$(4)) ) > $(1).out 2>&1; then \
    echo "$@: $(3) passed, log $(1)"; exit 1; fi; \
grep -q "^RUN $(3) from tests/cases/$(3).hex, [0-9]* cycles at $$(printf %.3f $(4)) ns$$" $(1) \
    || { echo "$@: $(3) did not run from its file at $(4) ns, log $(1)"; exit 1; }; \
all=$$(grep -c '^MISMATCH' $(1) || true); \
named=$$(grep -c "^MISMATCH .* $(5)\$$" $(1) || true); \
test "$$all" -eq $(6) && test "$$named" -eq $(6) \
    || { echo "$@: $(3) failed with $$all mismatches, $$named of them '$(5)', where $(6) were due, log $(1)"; exit 1; }; \
echo "$@: $(3) at $(4) ns refused by its $(6) mismatches '$(5)'"
endef

# Each level's RTL with the arming rule taken out (the effect of
# eco/c_ring_arm.patch reversed) must fail its reset_edge file on the reads
# of the arming trials alone. A level's file run on a level with another ID
# must fail on its ID reads alone, and C's file run at the grade's period on
# its arming reads alone. A synchronizer with an asynchronous clear must fail
# the grade's reset run in both domains.
levels-reset-edges-selftest: $(CELL_MODELS)
	@$(foreach level,$(LEVELS_RESET),$(MAKE) --no-print-directory $(LEVEL_SOURCE_$(level)) > /dev/null &&) true
	@rm -rf $(LEVELS_SELFTEST_DIR)
	@mkdir -p $(LEVELS_SELFTEST_DIR)
	@set -e; for level in $(LEVELS_RESET); do \
	    case $$level in \
	        c) design=$(LEVEL_DESIGN_c); file=c_reset_edge; period=$(LEVEL_PERIOD_c) ;; \
	        grade_1g_c) design=$(LEVEL_DESIGN_grade_1g_c); file=g1c_reset_edge; period=$(LEVEL_PERIOD_grade_1g_c) ;; \
	        d) design=$(LEVEL_DESIGN_d); file=d_reset_edge; period=$(LEVEL_PERIOD_d) ;; \
	        e) design=$(LEVEL_DESIGN_e); file=e_reset_edge; period=$(LEVEL_PERIOD_e) ;; \
	    esac; \
	    source=$$(dirname $$design)/src; copy=$(LEVELS_SELFTEST_DIR)/no_arm_$$level; \
	    mkdir -p $$copy; cp -r $$source/rtl $$copy; \
	    sed -i -f $(LEVELS_NO_ARM) $$copy/rtl/csw_ring.sv; \
	    ! cmp -s $$source/rtl/csw_ring.sv $$copy/rtl/csw_ring.sv \
	        || { echo "$@: $(LEVELS_NO_ARM) changed nothing in $$source"; exit 1; }; \
	    rtl=$$($(VERIFY_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $$design \
	        | sed "s|$$source/|$$copy/|g"); \
	    $(call levels_refused,$$copy.log,$$rtl,$$file,$$period,$(LEVELS_ARM_READ),$(LEVELS_ARM_READS)); \
	done
	@set -e; for case in c_reset_edge:d:43530182:43530183 d_reset_edge:c:43530183:43530182 \
	                     e_reset_edge:d:4353018b:43530183 g1c_reset_edge:c:43530186:43530182; do \
	    file=$${case%%:*}; rest=$${case#*:}; level=$${rest%%:*}; rest=$${rest#*:}; \
	    expected=$${rest%%:*}; seen=$${rest#*:}; \
	    period=1.25; case $$file in g1c_*) period=1.0 ;; esac; \
	    rtl=$$($(VERIFY_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' build/$$level/design.json); \
	    $(call levels_refused,$(LEVELS_SELFTEST_DIR)/id_$${file}_on_$$level.log,$$rtl,$$file,$$period,ring: address 00 data expected $$expected seen $$seen,$(LEVELS_ID_READS)); \
	done
	@set -e; rtl="$(call LEVEL_RTL,$(LEVEL_DESIGN_c))"; \
	$(call levels_refused,$(LEVELS_SELFTEST_DIR)/period_c_reset_edge.log,$$rtl,c_reset_edge,1.0,$(LEVELS_ARM_READ),$(LEVELS_ARM_READS))
	@set -e; rtl="$(call LEVEL_RTL,$(LEVEL_DESIGN_grade_1g_c))"; \
	rtl=$$(echo " $$rtl " | sed "s| [^ ]*/rtl/csw_reset_sync.sv | $(BENCH_CASE) |"); \
	echo "$$rtl" | grep -q "$(BENCH_CASE)" || { echo "$@: no csw_reset_sync.sv in the grade's C"; exit 1; }; \
	if ( $(call levels_slice_run,,$(LEVELS_SELFTEST_DIR)/async_g1c_reset.log,$$rtl,g1c_reset,1.0) ) > /dev/null 2>&1; then \
	    echo "$@: g1c_reset passed with an asynchronous clear"; exit 1; fi; \
	for instance in u_reset_core u_reset_ring; do \
	    grep -q "^ERROR: .*RESET EDGE FAIL .*$$instance" $(LEVELS_SELFTEST_DIR)/async_g1c_reset.log \
	        || { echo "$@: $$instance not named in g1c_reset"; exit 1; }; \
	done; \
	echo "$@: g1c_reset at 1.0 ns refused an asynchronous clear in both domains"
