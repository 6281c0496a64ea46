# ==============================================================================
# e.mk
# Low-power E stepping: sources and layout flow
# ==============================================================================

E_DIR    := build/e
E_SRC    := $(E_DIR)/src
E_DESIGN := $(E_DIR)/design.json

# D's patch stack, then the SRAM clock gates, their bench checks and E's ID
E_PATCHES := $(B_PATCHES) $(wildcard eco/c_ring_arm.patch eco/c_id.patch eco/d_id.patch \
                                     eco/e_sram_gate.patch eco/e_gate_checks.patch eco/e_id.patch)

# Bench runs whose vectors E replaces by its own, as OLD=NEW: those that read
# ID
E_RUNS   ?= b_ring=e_ring b_ring_reset=e_ring_reset

E_STEPS  := synth floorplan place ci-flow cts grt route eco final clock-report place-checks-selftest

.PHONY: e-source $(addprefix e-,$(E_STEPS))

$(eval $(call stamp,e_source,$(B_COPIED) $(E_PATCHES) scripts/b_design.py,$(E_PATCHES) $(E_RUNS)))

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# A fresh copy of the sources with B's, C's, D's and E's patches applied. A patch
# that does not apply whole stops the build.
$(E_DESIGN): $(STAMPS)/e_source.sha
	rm -rf $(E_SRC)
	mkdir -p $(E_SRC)
	cp --parents $(B_COPIED) $(E_SRC)
	@set -e; for patch in $(E_PATCHES); do \
	    echo "e-source: $$patch"; \
	    patch --batch --forward --no-backup-if-mismatch -p1 -d $(E_SRC) < $$patch; \
	done
	@! find $(E_SRC) -name '*.rej' | grep . || { echo "e-source: rejected hunks"; exit 1; }
	$(B_PYTHON) scripts/b_design.py --source $(E_SRC) --out $@ $(addprefix --run ,$(E_RUNS))

e-source: $(E_DESIGN)

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------

# Each step is A's, run with E's folder and the settings of flow/grade_e.mk.
$(addprefix e-,$(E_STEPS)): $(E_DESIGN)
	@$(MAKE) --no-print-directory $(patsubst e-%,%,$@) GRADE=e THREADS=$(THREADS)
