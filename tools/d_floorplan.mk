# ==============================================================================
# d_floorplan.mk
# Floorplan and target checks of the D stepping
# ==============================================================================

D_CHECK_DIR    := $(VERIFY_DIR)/d_floorplan
D_PLACE_DEF    ?= build/d/place/almach_csw.def
D_FINAL_DEF    ?= build/d/final/almach_csw.def
D_FLOW_CONFIGS := flow/config.mk flow/grade_d.mk
D_LIMITS       := signoff/almach_csw_d.limits.toml

# The die goal is read from the level's limits, so that the check and
# sign-off hold the same figure.
D_DIE_GOAL := $(shell awk '/^figure *= *"die_area_um2"/ { goal = 1; next } \
                           goal && $$1 == "max" { print $$3; exit } /^\[/ { goal = 0 }' $(D_LIMITS) 2>/dev/null)

# Starting utilization of D, derived as A's 46% is, from the synthesized
# cells with every flop counted as its scan twin and the macros over the
# frozen core: (6,529.0 + 12,682.9) / (166.536 x 199.8) = 57.7%. The outline
# is frozen, so this is a figure to hold the placement to, not a setting.
D_UTILIZATION := 57.7

# SRAM row origins north to south, on the M4 track grid (specification,
# Section 19.2)
D_SRAM_ROWS := 154.080,103.104,52.128,1.104

D_FLOORPLAN_ARGS = $(addprefix --config ,$(D_FLOW_CONFIGS)) --utilization $(D_UTILIZATION) \
                   --die-area $(D_DIE_GOAL) --frozen-core --sram-rows $(D_SRAM_ROWS)
D_TARGETS_ARGS   = --utilization $(D_UTILIZATION) --die-area $(D_DIE_GOAL)

.PHONY: d-check-floorplan d-check-targets d-die-goal
.PHONY: d-check-floorplan-selftest d-check-targets-selftest d-floorplan-selftest

d-die-goal:
	@test -n "$(D_DIE_GOAL)" || { echo "d-die-goal: $(D_LIMITS) gives no die_area_um2 goal"; exit 1; }

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Both read D's layout as the flow left it and never build it, so a missing
# DEF fails.
d-check-floorplan: d-die-goal
	$(VERIFY_PYTHON) scripts/check_floorplan.py --def $(D_PLACE_DEF) $(D_FLOORPLAN_ARGS)

d-check-targets: d-die-goal
	$(VERIFY_PYTHON) scripts/check_targets.py --def $(D_FINAL_DEF) $(D_TARGETS_ARGS)

# ------------------------------------------------------------------------------
# Self-tests
# ------------------------------------------------------------------------------

D_FLOORPLAN_CASES := tests/cases/floorplan_check
D_TARGETS_CASES   := tests/cases/targets_check

# $(call d_expect,REPORT,STATE,CHECK,WHAT) stops when CHECK's line in REPORT
# does not read STATE.
d_expect = grep -q "^$(2) $(3) " $(1) || { echo "$(4): $(3) does not read $(2) in $(1)"; exit 1; }

# D's placed DEF must pass. Copies with the top 40 rows cut (a 1.135:1 core
# that still meets the die goal), with the die one 1.08 um wider than D's
# (34,375 um2), with the north-west SRAM unmirrored and with SRAM row 1 off
# the track grid must fail on the shape, the die, the orientation and the
# rows. D's placement held to A's settings and A's 46%
# must fail on the core and the utilization, and a missing DEF must fail.
d-check-floorplan-selftest: d-die-goal
	@rm -rf $(D_CHECK_DIR)/floorplan
	@mkdir -p $(D_CHECK_DIR)/floorplan
	@set -e; out=$(D_CHECK_DIR)/floorplan; \
	$(VERIFY_PYTHON) scripts/check_floorplan.py --def $(D_PLACE_DEF) $(D_FLOORPLAN_ARGS) > $$out/good.txt \
	    || { cat $$out/good.txt; echo "d-check-floorplan-selftest: D's placed DEF fails"; exit 1; }; \
	for case in d_short_core d_wide_die d_flipped_sram d_sram_row; do \
	    sed -f $(D_FLOORPLAN_CASES)/$$case.sed $(D_PLACE_DEF) > $$out/$$case.def; \
	    if cmp -s $$out/$$case.def $(D_PLACE_DEF); then echo "d-check-floorplan-selftest: $$case.sed changed nothing"; exit 1; fi; \
	    if $(VERIFY_PYTHON) scripts/check_floorplan.py --def $$out/$$case.def $(D_FLOORPLAN_ARGS) > $$out/$$case.txt; then \
	        echo "d-check-floorplan-selftest: $$case passed"; exit 1; fi; \
	    grep '^FAIL' $$out/$$case.txt | sed "s/^/$$case: /"; \
	    rm $$out/$$case.def; \
	done; \
	$(call d_expect,$$out/d_short_core.txt,FAIL,aspect,d-check-floorplan-selftest); \
	$(call d_expect,$$out/d_short_core.txt,FAIL,core_set,d-check-floorplan-selftest); \
	$(call d_expect,$$out/d_short_core.txt,PASS,die_area,d-check-floorplan-selftest); \
	$(call d_expect,$$out/d_wide_die.txt,FAIL,die_area,d-check-floorplan-selftest); \
	$(call d_expect,$$out/d_flipped_sram.txt,FAIL,macro_orientation,d-check-floorplan-selftest); \
	$(call d_expect,$$out/d_sram_row.txt,FAIL,sram_rows,d-check-floorplan-selftest); \
	if $(VERIFY_PYTHON) scripts/check_floorplan.py --def $(D_PLACE_DEF) --config flow/config.mk \
	    --die-area $(D_DIE_GOAL) --frozen-core > $$out/a_targets.txt; then \
	    echo "d-check-floorplan-selftest: D's placement passed A's settings and utilization"; exit 1; fi; \
	grep '^FAIL' $$out/a_targets.txt | sed 's/^/a_targets: /'; \
	$(call d_expect,$$out/a_targets.txt,FAIL,utilization,d-check-floorplan-selftest); \
	$(call d_expect,$$out/a_targets.txt,FAIL,core_set,d-check-floorplan-selftest); \
	if $(VERIFY_PYTHON) scripts/check_floorplan.py --def $$out/missing.def $(D_FLOORPLAN_ARGS) > $$out/missing.txt; then \
	    echo "d-check-floorplan-selftest: a missing DEF passed"; exit 1; fi; \
	$(call d_expect,$$out/missing.txt,FAIL,inputs,d-check-floorplan-selftest); \
	echo "d-check-floorplan-selftest: the short core, the wide die, the unmirrored SRAM, the row off the grid, A's targets" \
	    "and a missing DEF were refused"

# D's final DEF must pass. A copy with A's die must fail on the die goal, a
# copy in SLVT with half of the spare clusters gone on the cells and spares,
# a copy with two clusters moved apart on the reach over column 0's middle,
# and a missing DEF must fail.
d-check-targets-selftest: d-die-goal
	@rm -rf $(D_CHECK_DIR)/targets
	@mkdir -p $(D_CHECK_DIR)/targets
	@set -e; out=$(D_CHECK_DIR)/targets; \
	$(VERIFY_PYTHON) scripts/check_targets.py --def $(D_FINAL_DEF) $(D_TARGETS_ARGS) > $$out/good.txt \
	    || { cat $$out/good.txt; echo "d-check-targets-selftest: D's final DEF fails"; exit 1; }; \
	for case in d_a_die bad d_spare_reach; do \
	    sed -f $(D_TARGETS_CASES)/$$case.sed $(D_FINAL_DEF) > $$out/$$case.def; \
	    if cmp -s $$out/$$case.def $(D_FINAL_DEF); then echo "d-check-targets-selftest: $$case.sed changed nothing"; exit 1; fi; \
	    if $(VERIFY_PYTHON) scripts/check_targets.py --def $$out/$$case.def $(D_TARGETS_ARGS) > $$out/$$case.txt; then \
	        echo "d-check-targets-selftest: $$case passed"; exit 1; fi; \
	    grep '^FAIL' $$out/$$case.txt | sed "s/^/$$case: /"; \
	    rm $$out/$$case.def; \
	done; \
	$(call d_expect,$$out/d_a_die.txt,FAIL,die_area,d-check-targets-selftest); \
	$(call d_expect,$$out/d_spare_reach.txt,FAIL,spare_coverage,d-check-targets-selftest); \
	for check in slvt_share spare_coverage spare_area; do \
	    $(call d_expect,$$out/bad.txt,FAIL,$$check,d-check-targets-selftest); \
	done; \
	if $(VERIFY_PYTHON) scripts/check_targets.py --def $$out/missing.def $(D_TARGETS_ARGS) > $$out/missing.txt; then \
	    echo "d-check-targets-selftest: a missing DEF passed"; exit 1; fi; \
	$(call d_expect,$$out/missing.txt,FAIL,inputs,d-check-targets-selftest); \
	echo "d-check-targets-selftest: A's die, the SLVT copy without half of the spares, the hole over column 0 and a missing DEF were refused"

d-floorplan-selftest: d-check-floorplan-selftest d-check-targets-selftest
