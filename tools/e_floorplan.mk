# ==============================================================================
# e_floorplan.mk
# Floorplan and target checks of the E stepping
# ==============================================================================

E_CHECK_DIR    := build/e_checks
E_PLACE_DEF    ?= build/e/place/almach_csw.def
E_FINAL_DEF    ?= build/e/final/almach_csw.def
E_FLOW_CONFIGS := flow/config.mk flow/grade_d.mk flow/grade_e.mk
E_LIMITS       := signoff/almach_csw_e.limits.toml

E_DIE_GOAL := $(shell awk '/^figure *= *"die_area_um2"/ { goal = 1; next } \
                           goal && $$1 == "max" { print $$3; exit } /^\[/ { goal = 0 }' $(E_LIMITS) 2>/dev/null)

# E must take D's place on a chip built for D, so each DEF is also held to
# D's die, rows, blockages, pins, macros and supply wiring exactly. These are
# the same in D's placed and final DEF. CI builds D only through placement,
# so it sets E_TARGETS_REFERENCE to D's placed DEF.
E_FLOORPLAN_REFERENCE ?= $(D_PLACE_DEF)
E_TARGETS_REFERENCE   ?= $(D_FINAL_DEF)

# D's targets: its starting utilization, frozen core and SRAM rows
E_FLOORPLAN_ARGS = $(addprefix --config ,$(E_FLOW_CONFIGS)) --utilization $(D_UTILIZATION) \
                   --die-area $(E_DIE_GOAL) --frozen-core --sram-rows $(D_SRAM_ROWS)
E_TARGETS_ARGS   = --utilization $(D_UTILIZATION) --die-area $(E_DIE_GOAL)

.PHONY: e-check-floorplan e-check-targets e-die-goal
.PHONY: e-check-floorplan-selftest e-check-targets-selftest e-floorplan-selftest

e-die-goal:
	@test -n "$(E_DIE_GOAL)" || { echo "e-die-goal: $(E_LIMITS) gives no die_area_um2 goal"; exit 1; }

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Both read E's and D's layouts as the flow left them and never build them,
# so a missing DEF fails.
e-check-floorplan: e-die-goal
	$(VERIFY_PYTHON) scripts/check_floorplan.py --def $(E_PLACE_DEF) $(E_FLOORPLAN_ARGS) \
	    --reference $(E_FLOORPLAN_REFERENCE)

e-check-targets: e-die-goal
	$(VERIFY_PYTHON) scripts/check_targets.py --def $(E_FINAL_DEF) $(E_TARGETS_ARGS) \
	    --reference $(E_TARGETS_REFERENCE)

# ------------------------------------------------------------------------------
# Self-tests
# ------------------------------------------------------------------------------

# $(call e_refused,SCRIPT,DEF,ARGS,CASES,CASE,FOLDER) runs SCRIPT on a copy
# of DEF edited by CASES/CASE.sed, and stops when the copy is unchanged or
# passes.
define e_refused
sed -f $(4)/$(5).sed $(2) > $(6)/$(5).def; \
if cmp -s $(6)/$(5).def $(2); then echo "$@: $(5).sed changed nothing"; exit 1; fi; \
if $(VERIFY_PYTHON) scripts/$(1).py --def $(6)/$(5).def $(3) > $(6)/$(5).txt; then \
    echo "$@: $(5) passed"; exit 1; fi; \
grep '^FAIL' $(6)/$(5).txt | sed "s/^/$(5): /"; \
rm $(6)/$(5).def
endef

E_FLOORPLAN_CASES := d_wide_die d_short_core d_flipped_sram d_sram_row \
                     e_pin_moved e_pin_renamed e_pointer_moved e_strap_moved

# E's placed DEF must pass. D's bad inputs must fail E on the die, the
# shape, the orientation and the rows. ring_out[0] one M5 track east, the
# frame_sync pin renamed, the pointer SRAM one site east and one of its VDD
# straps one M5 track east must each fail the comparison with D that they
# touch, and no other. A missing reference must fail every comparison, and a
# missing DEF the inputs.
e-check-floorplan-selftest: e-die-goal
	@rm -rf $(E_CHECK_DIR)/floorplan
	@mkdir -p $(E_CHECK_DIR)/floorplan
	@set -e; out=$(E_CHECK_DIR)/floorplan; \
	args="$(E_FLOORPLAN_ARGS) --reference $(E_FLOORPLAN_REFERENCE)"; \
	$(VERIFY_PYTHON) scripts/check_floorplan.py --def $(E_PLACE_DEF) $$args > $$out/good.txt \
	    || { cat $$out/good.txt; echo "$@: E's placed DEF fails"; exit 1; }; \
	for case in $(E_FLOORPLAN_CASES); do \
	    $(call e_refused,check_floorplan,$(E_PLACE_DEF),$$args,$(D_FLOORPLAN_CASES),$$case,$$out); \
	done; \
	$(call d_expect,$$out/d_wide_die.txt,FAIL,die_area,$@); \
	$(call d_expect,$$out/d_wide_die.txt,FAIL,same_outline,$@); \
	$(call d_expect,$$out/d_short_core.txt,FAIL,aspect,$@); \
	$(call d_expect,$$out/d_flipped_sram.txt,FAIL,macro_orientation,$@); \
	$(call d_expect,$$out/d_flipped_sram.txt,FAIL,same_macros,$@); \
	$(call d_expect,$$out/d_sram_row.txt,FAIL,sram_rows,$@); \
	for pair in e_pin_moved:same_pin_places e_pin_renamed:same_pin_names \
	            e_pointer_moved:same_macros e_strap_moved:same_straps; do \
	    case=$${pair%%:*}; check=$${pair#*:}; \
	    $(call d_expect,$$out/$$case.txt,FAIL,$$check,$@); \
	    for other in same_outline same_pin_names same_pin_places same_macros same_straps; do \
	        test $$other = $$check || $(call d_expect,$$out/$$case.txt,PASS,$$other,$@); \
	    done; \
	done; \
	if $(VERIFY_PYTHON) scripts/check_floorplan.py --def $(E_PLACE_DEF) $(E_FLOORPLAN_ARGS) \
	    --reference $$out/missing.def > $$out/no_reference.txt; then \
	    echo "$@: a missing reference passed"; exit 1; fi; \
	for check in same_outline same_pin_names same_pin_places same_macros same_straps; do \
	    $(call d_expect,$$out/no_reference.txt,FAIL,$$check,$@); \
	done; \
	if $(VERIFY_PYTHON) scripts/check_floorplan.py --def $$out/missing.def $$args > $$out/missing.txt; then \
	    echo "$@: a missing DEF passed"; exit 1; fi; \
	$(call d_expect,$$out/missing.txt,FAIL,inputs,$@); \
	echo "$@: D's four bad inputs, the moved pin, the renamed pin, the moved pointer SRAM, the moved strap," \
	    "a missing reference and a missing DEF were refused"

E_TARGETS_CASES := d_a_die bad d_spare_reach

# E's final DEF must pass. D's bad inputs must fail E on the die, the cells,
# the spares and the reach over column 0's middle, and the moved pin and
# pointer SRAM of the floorplan cases on the comparison with D. A missing DEF
# must fail.
e-check-targets-selftest: e-die-goal
	@rm -rf $(E_CHECK_DIR)/targets
	@mkdir -p $(E_CHECK_DIR)/targets
	@set -e; out=$(E_CHECK_DIR)/targets; \
	args="$(E_TARGETS_ARGS) --reference $(E_TARGETS_REFERENCE)"; \
	$(VERIFY_PYTHON) scripts/check_targets.py --def $(E_FINAL_DEF) $$args > $$out/good.txt \
	    || { cat $$out/good.txt; echo "$@: E's final DEF fails"; exit 1; }; \
	for case in $(E_TARGETS_CASES); do \
	    $(call e_refused,check_targets,$(E_FINAL_DEF),$$args,$(D_TARGETS_CASES),$$case,$$out); \
	done; \
	for case in e_pin_moved e_pointer_moved; do \
	    $(call e_refused,check_targets,$(E_FINAL_DEF),$$args,$(D_FLOORPLAN_CASES),$$case,$$out); \
	done; \
	$(call d_expect,$$out/d_a_die.txt,FAIL,die_area,$@); \
	$(call d_expect,$$out/d_a_die.txt,FAIL,same_outline,$@); \
	$(call d_expect,$$out/d_spare_reach.txt,FAIL,spare_coverage,$@); \
	$(call d_expect,$$out/e_pin_moved.txt,FAIL,same_pin_places,$@); \
	$(call d_expect,$$out/e_pointer_moved.txt,FAIL,same_macros,$@); \
	for check in slvt_share spare_coverage spare_area; do \
	    $(call d_expect,$$out/bad.txt,FAIL,$$check,$@); \
	done; \
	if $(VERIFY_PYTHON) scripts/check_targets.py --def $$out/missing.def $$args > $$out/missing.txt; then \
	    echo "$@: a missing DEF passed"; exit 1; fi; \
	$(call d_expect,$$out/missing.txt,FAIL,inputs,$@); \
	echo "$@: A's die, the SLVT copy without half of the spares, the hole over column 0, the moved pin," \
	    "the moved pointer SRAM and a missing DEF were refused"

e-floorplan-selftest: e-check-floorplan-selftest e-check-targets-selftest
