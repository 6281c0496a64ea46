# ==============================================================================
# d.mk
# Compact D stepping: sources and layout flow
# ==============================================================================

D_DIR    := build/d
D_SRC    := $(D_DIR)/src
D_DESIGN := $(D_DIR)/design.json

# C's patch stack, then D's own ID
D_PATCHES := $(B_PATCHES) $(wildcard eco/c_ring_arm.patch eco/c_id.patch eco/d_id.patch)

# Bench runs whose vectors D replaces by its own, as OLD=NEW: those that read
# ID
D_RUNS   ?= b_ring=d_ring b_ring_reset=d_ring_reset

D_STEPS  := synth floorplan place ci-flow cts grt route eco final clock-report place-checks-selftest

.PHONY: d-source $(addprefix d-,$(D_STEPS))

$(eval $(call stamp,d_source,$(B_COPIED) $(D_PATCHES) scripts/b_design.py,$(D_PATCHES) $(D_RUNS)))

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# A fresh copy of the sources with B's, C's and D's patches applied. A patch
# that does not apply whole stops the build.
$(D_DESIGN): $(STAMPS)/d_source.sha
	rm -rf $(D_SRC)
	mkdir -p $(D_SRC)
	cp --parents $(B_COPIED) $(D_SRC)
	@set -e; for patch in $(D_PATCHES); do \
	    echo "d-source: $$patch"; \
	    patch --batch --forward --no-backup-if-mismatch -p1 -d $(D_SRC) < $$patch; \
	done
	@! find $(D_SRC) -name '*.rej' | grep . || { echo "d-source: rejected hunks"; exit 1; }
	$(B_PYTHON) scripts/b_design.py --source $(D_SRC) --out $@ $(addprefix --run ,$(D_RUNS))

d-source: $(D_DESIGN)

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------

# Each step is A's, run with D's folder and the settings of flow/grade_d.mk.
$(addprefix d-,$(D_STEPS)): $(D_DESIGN)
	@$(MAKE) --no-print-directory $(patsubst d-%,%,$@) GRADE=d THREADS=$(THREADS)
