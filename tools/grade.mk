# ==============================================================================
# grade.mk
# 1 GHz speed grade: sources, flow and checks
# ==============================================================================

GRADE_1G_DIR    := build/1g
GRADE_1G_DESIGN := $(GRADE_1G_DIR)/design.json
GRADE_1G_CONFIG := signoff/almach_csw_1g.toml
GRADE_1G_STEPS  := synth floorplan place cts grt route eco final

.PHONY: grade-1g-source $(addprefix grade-1g-,$(GRADE_1G_STEPS))

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The grade takes the B stepping's patched sources as they are, with the core
# clock of the grade in its design description. The ring vectors count in clk
# cycles, so its bench runs those made for 1.0 ns in the place of B's.
GRADE_1G_RUNS := b_latency=g1_latency_parity b_ring=g1_ring b_ring_reset=g1_ring_reset

$(GRADE_1G_DESIGN): $(B_DESIGN) scripts/b_design.py
	@mkdir -p $(@D)
	$(B_PYTHON) scripts/b_design.py --source $(B_SRC) --clock clk=1.0 \
	    $(addprefix --run ,$(GRADE_1G_RUNS)) --out $@

grade-1g-source: $(GRADE_1G_DESIGN)

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------

# Each step is A's, run again with the grade's folder and settings.
$(addprefix grade-1g-,$(GRADE_1G_STEPS)): $(GRADE_1G_DESIGN)
	@$(MAKE) --no-print-directory $(patsubst grade-1g-%,%,$@) GRADE=1g THREADS=$(THREADS)

# ------------------------------------------------------------------------------
# Own checks of the grade
# ------------------------------------------------------------------------------

GRADE_1G_FINAL := $(GRADE_1G_DIR)/final
GRADE_1G_PLACE := $(GRADE_1G_DIR)/place
GRADE_1G_CHECK := $(GRADE_1G_DIR)/check
GRADE_1G_RTL    = $(shell $(B_PYTHON) -c 'import json; print(" ".join(json.load(open("$(GRADE_1G_DESIGN)"))["files"]))')

.PHONY: grade-1g-check-floorplan grade-1g-check-targets grade-1g-scan-flush grade-1g-xcheck grade-1g-equivalence
.PHONY: grade-1g-bench grade-1g-early

grade-1g-check-floorplan:
	$(VERIFY_PYTHON) scripts/check_floorplan.py --def $(GRADE_1G_PLACE)/almach_csw.def --config $(VERIFY_FLOW)

grade-1g-check-targets:
	$(VERIFY_PYTHON) scripts/check_targets.py --def $(GRADE_1G_FINAL)/almach_csw.def

grade-1g-scan-flush:
	@$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(GRADE_1G_FINAL)/almach_csw.v \
	    SCAN_CHAINS=$(GRADE_1G_PLACE)/almach_csw_chains.txt SCAN_DIR=$(GRADE_1G_CHECK)/scan_flush

grade-1g-xcheck: $(GRADE_1G_DESIGN)
	@$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(GRADE_1G_FINAL)/almach_csw.v EQ_RTL="$(GRADE_1G_RTL)" \
	    XCHECK_DIR=$(GRADE_1G_CHECK)/xcheck

grade-1g-equivalence: $(GRADE_1G_DESIGN)
	@$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(GRADE_1G_FINAL)/almach_csw.v EQ_RTL="$(GRADE_1G_RTL)" \
	    EQ_STAGES=$(GRADE_1G_DIR)/synth/stages EQ_RUN=$(GRADE_1G_CHECK)/equivalence

# Early sign-off of the grade on its synthesized netlist, and its bench,
# coverage and mutants, for
# CI
grade-1g-early: grade-1g-synth
	signoff run $(GRADE_1G_CONFIG) -j $(VERIFY_THREADS) --early $(GRADE_1G_DIR)/synth/almach_csw.v \
	    --out $(VERIFY_DIR)/ci/grade_1g_early

grade-1g-bench: $(GRADE_1G_DESIGN)
	signoff run $(GRADE_1G_CONFIG) -j $(VERIFY_THREADS) --only lock,design,bench,coverage,mutants \
	    --out $(VERIFY_DIR)/ci/grade_1g_bench

# ------------------------------------------------------------------------------
# The grade's C stepping
# ------------------------------------------------------------------------------

# C's targets with GRADE=1g, under names of the grade's pattern
GRADE_1G_C_STEPS := source synth eco final equivalence equivalence-arm spares scan-flush xcheck ring-id

.PHONY: $(addprefix grade-1g-c-,$(GRADE_1G_C_STEPS))

$(addprefix grade-1g-c-,$(GRADE_1G_C_STEPS)): grade-1g-c-%:
	@$(MAKE) --no-print-directory c-$* GRADE=1g THREADS=$(THREADS)
