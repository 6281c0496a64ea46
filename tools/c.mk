# ==============================================================================
# c.mk
# C stepping: patched sources, metal ECO and checks
# ==============================================================================

C_DIR       := build/c
C_SRC       := $(C_DIR)/src
C_DESIGN    := $(C_DIR)/design.json
C_SYNTH_DIR := $(C_DIR)/synth
C_FINAL_DIR := build/c_final

# B's patches, then C's, each in this order
C_PATCHES := $(B_PATCHES) $(wildcard eco/c_ring_arm.patch eco/c_id.patch)

# Bench runs whose vectors C replaces by its own, as OLD=NEW
C_RUNS := b_ring=c_ring b_ring_reset=c_ring_reset

C_RTL = $(shell $(B_PYTHON) -c 'import json; print(" ".join(json.load(open("$(C_DESIGN)"))["files"]))')

.PHONY: c-source

$(eval $(call stamp,c_source,$(B_COPIED) $(C_PATCHES) scripts/b_design.py,$(C_PATCHES) $(C_RUNS)))

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# A fresh copy of the sources with B's and C's patches applied. A patch that
# does not apply whole stops the build.
$(C_DESIGN): $(STAMPS)/c_source.sha
	rm -rf $(C_SRC)
	mkdir -p $(C_SRC)
	cp --parents $(B_COPIED) $(C_SRC)
	@set -e; for patch in $(C_PATCHES); do \
	    echo "c-source: $$patch"; \
	    patch --batch --forward --no-backup-if-mismatch -p1 -d $(C_SRC) < $$patch; \
	done
	@! find $(C_SRC) -name '*.rej' | grep . || { echo "c-source: rejected hunks"; exit 1; }
	$(B_PYTHON) scripts/b_design.py --source $(C_SRC) --out $@ $(addprefix --run ,$(C_RUNS))

c-source: $(C_DESIGN)
