# ==============================================================================
# b.mk
# B stepping: patched sources, metal ECO and checks
# ==============================================================================

B_PYTHON    ?= python3
B_DIR       := build/b
B_SRC       := $(B_DIR)/src
B_DESIGN    := $(B_DIR)/design.json
B_SYNTH_DIR := $(B_DIR)/synth
B_ECO_DIR   := $(B_DIR)/eco
B_CHECK_DIR := $(B_DIR)/check
B_FINAL_DIR := build/b_final
B_RESULTS   := $(ORFS_DIR)/results/asap7/almach_csw/b

# The patches apply in this order, each where it exists.
B_PATCHES := $(wildcard eco/b_stop_class0.patch eco/b_sticky_flag.patch eco/b_column_take.patch \
                          eco/b_realign_grant.patch eco/b_ring_answer.patch eco/b_bench.patch)
B_COPIED  := $(shell find rtl tb tests/cases model -type f -not -path '*/__pycache__/*' | sort) design.json

B_RTL = $(shell $(B_PYTHON) -c 'import json; print(" ".join(json.load(open("$(B_DESIGN)"))["files"]))')

# B is a variant of the stock flow beside A's own results.
ORFS_B = $(ORFS) FLOW_VARIANT=b

.PHONY: b-source b-synth b-eco b-final b-equivalence b-equivalence-a b-spares b-spares-selftest
.PHONY: b-equivalence-stop b-equivalence-sticky b-equivalence-column b-equivalence-grant
.PHONY: b-scan-flush b-xcheck b-bench-reset-edges b-bench-stack

$(eval $(call stamp,b_source,$(B_COPIED) $(B_PATCHES) scripts/b_design.py,$(B_PATCHES)))
$(eval $(call stamp,b_synth,$(STAMPS)/b_source.sha tools/synth.tcl $(FUNC_SDC)))
$(eval $(call stamp,b_eco_stop,$(STAMPS)/6_final.sha flow/eco_b_common.tcl flow/eco_b_stop.tcl))
$(eval $(call stamp,b_eco_sticky,$(STAMPS)/b_eco_stop.sha flow/eco_b_sticky.tcl))
$(eval $(call stamp,b_eco_column,$(STAMPS)/b_eco_sticky.sha flow/eco_c_common.tcl flow/eco_b_logic.tcl flow/eco_b_column.tcl))
$(eval $(call stamp,b_eco_grant,$(STAMPS)/b_eco_column.sha flow/eco_b_grant.tcl))
$(eval $(call stamp,b_eco_answer,$(STAMPS)/b_eco_grant.sha flow/eco_b_answer.tcl))
$(eval $(call stamp,b_final,$(STAMPS)/b_eco_answer.sha flow/final_pre.tcl))

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# A fresh copy of the sources that the RTL, the bench and sign-off read, with
# the B patches applied. A patch that does not apply whole stops the build.
$(B_DESIGN): $(STAMPS)/b_source.sha
	rm -rf $(B_SRC)
	mkdir -p $(B_SRC)
	cp --parents $(B_COPIED) $(B_SRC)
	@set -e; for patch in $(B_PATCHES); do \
	    echo "b-source: $$patch"; \
	    patch --batch --forward --no-backup-if-mismatch -p1 -d $(B_SRC) < $$patch; \
	done
	@! find $(B_SRC) -name '*.rej' | grep . || { echo "b-source: rejected hunks"; exit 1; }
	$(B_PYTHON) scripts/b_design.py --source $(B_SRC) --out $@

b-source: $(B_DESIGN)

# The RTL with the patches up to each change but the last, against which
# the database after that change is proved. The last change's netlist is
# B's final one, proved against B's RTL.
B_STEPS               := stop sticky column grant
B_STEP_PATCHES_stop   := eco/b_stop_class0.patch
B_STEP_PATCHES_sticky := $(B_STEP_PATCHES_stop) eco/b_sticky_flag.patch
B_STEP_PATCHES_column := $(B_STEP_PATCHES_sticky) eco/b_column_take.patch
B_STEP_PATCHES_grant  := $(B_STEP_PATCHES_column) eco/b_realign_grant.patch

$(foreach step,$(B_STEPS),$(eval $(call stamp,b_$(step)_source,$(RTL_FILES) $(B_STEP_PATCHES_$(step)))))

$(B_DIR)/%_src/files.f: $(STAMPS)/b_%_source.sha
	rm -rf $(B_DIR)/$*_src
	mkdir -p $(B_DIR)/$*_src
	cp --parents $(RTL_FILES) $(B_DIR)/$*_src
	@set -e; for patch in $(B_STEP_PATCHES_$*); do \
	    patch --batch --forward --no-backup-if-mismatch -p1 -d $(B_DIR)/$*_src < $$patch; \
	done
	printf '%s\n' $(addprefix $(B_DIR)/$*_src/,$(RTL_FILES)) > $@

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The same recipe as A, into a folder of its own. Sign-off's equivalence
# compares the final netlist against this one.
$(B_SYNTH_DIR)/almach_csw.v: $(STAMPS)/b_synth.sha $(B_DESIGN)
	@mkdir -p $(B_SYNTH_DIR)
	rm -rf $(B_SYNTH_DIR)/stages
	printf '%s\n' $(B_RTL) > $(B_SYNTH_DIR)/files.f
	$(GATESYN) tools/synth.tcl $(B_SYNTH_DIR) '' $(B_SYNTH_DIR)/files.f $(FUNC_SDC) \
	    > $(B_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(B_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack|total negative slack)' $(B_SYNTH_DIR)/results.rpt

b-synth: $(B_SYNTH_DIR)/almach_csw.v

# ------------------------------------------------------------------------------
# Metal ECO on A's routed database
# ------------------------------------------------------------------------------

# $(call b_eco,NAME,INPUT,OUTPUT) runs the change flow/eco_b_NAME.tcl on a
# database and saves the result with its constraints. The script leaves its
# netlist, timing summary and the spares it used in $(B_ECO_DIR) under NAME.
define b_eco
	@mkdir -p $(B_ECO_DIR)
	$(ORFS_B) run RUN_SCRIPT=$(CURDIR)/flow/eco_b_$(1).tcl RUN_LOG_NAME_STEM=6_0_$(1) ECO_NAME=$(1) \
	    ECO_INPUT=$(CURDIR)/$(2) ECO_SDC=$(CURDIR)/$(RESULTS)/6_final.sdc ECO_OUTPUT=$(CURDIR)/$(3) \
	    ECO_DIR=$(CURDIR)/$(B_ECO_DIR) > $(B_ECO_DIR)/$(1).log 2>&1 \
	    || { tail -20 $(B_ECO_DIR)/$(1).log; exit 1; }
	@grep '^eco:' $(B_ECO_DIR)/$(1).log
endef

$(B_RESULTS)/6_0_stop.odb: $(STAMPS)/b_eco_stop.sha $(RESULTS)/6_final.gds
	$(call b_eco,stop,$(RESULTS)/6_final.odb,$@)

$(B_RESULTS)/6_0_sticky.odb: $(STAMPS)/b_eco_sticky.sha $(B_RESULTS)/6_0_stop.odb
	$(call b_eco,sticky,$(B_RESULTS)/6_0_stop.odb,$@)

$(B_RESULTS)/6_0_column.odb: $(STAMPS)/b_eco_column.sha $(B_RESULTS)/6_0_sticky.odb
	$(call b_eco,column,$(B_RESULTS)/6_0_sticky.odb,$@)

$(B_RESULTS)/6_0_grant.odb: $(STAMPS)/b_eco_grant.sha $(B_RESULTS)/6_0_column.odb
	$(call b_eco,grant,$(B_RESULTS)/6_0_column.odb,$@)

$(B_RESULTS)/6_1_fill.odb: $(STAMPS)/b_eco_answer.sha $(B_RESULTS)/6_0_grant.odb
	$(call b_eco,answer,$(B_RESULTS)/6_0_grant.odb,$@)

b-eco: $(B_RESULTS)/6_1_fill.odb

# The stock final steps of the variant take the ECO's database as filled.
$(B_RESULTS)/6_final.gds: $(STAMPS)/b_final.sha $(B_RESULTS)/6_1_fill.odb
	cp $(B_RESULTS)/6_1_fill.sdc $(B_RESULTS)/6_final.sdc
	$(ORFS_B) do-6_report
	$(ORFS_B) do-gds

# ------------------------------------------------------------------------------
# Hand-off files and reports of B
# ------------------------------------------------------------------------------

# $(call b_stage_report,MODE,SDC,FILE) times B's final database in one mode
# at both corners, as A's stage reports do.
define b_stage_report
	$(ORFS_B) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=6_final_report_$(1) \
	    REPORT_STAGE=6_final REPORT_MODE=$(1) REPORT_SDC=$(CURDIR)/$(2) REPORT_PARASITICS=extracted \
	    REPORT_FILE=$(CURDIR)/$(3) > $(3:.rpt=.log) 2>&1 || { tail -20 $(3:.rpt=.log); exit 1; }
	@grep -E '^6_final $(1):' $(3:.rpt=.log)
endef

# Netlists of A and after each change, and the spares that each change
# records
B_SPARE_STEPS = a=$(RESULTS)/6_final.v $(foreach step,$(B_STEPS),$(step)=$(B_ECO_DIR)/$(step).v) \
                answer=$(B_RESULTS)/6_final.v
B_SPARE_USES  = $(foreach step,$(B_STEPS) answer,--uses $(step)=$(B_ECO_DIR)/$(step)_spares.txt)

$(B_FINAL_DIR)/final.done: $(B_RESULTS)/6_final.gds flow/stage_report.tcl scripts/clock_report.tcl scripts/b_spares.py
	@mkdir -p $(B_FINAL_DIR)
	cp $(B_RESULTS)/6_final.def $(B_FINAL_DIR)/almach_csw.def
	cp $(B_RESULTS)/6_final.gds $(B_FINAL_DIR)/almach_csw.gds
	cp $(B_RESULTS)/6_final.v $(B_FINAL_DIR)/almach_csw.v
	$(call b_stage_report,func,$(FUNC_SDC),$(B_FINAL_DIR)/almach_csw_final_func.rpt)
	$(call b_stage_report,shift,$(SHIFT_SDC),$(B_FINAL_DIR)/almach_csw_final_shift.rpt)
	cp $(B_FINAL_DIR)/almach_csw_final_func.sdc $(B_FINAL_DIR)/almach_csw.sdc
	$(ORFS_B) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=6_final_clock_report \
	    CLOCK_REPORT_STAGE=6_final CLOCK_REPORT_SDC=$(CURDIR)/$(FUNC_SDC) \
	    CLOCK_REPORT_FILE=$(CURDIR)/$(B_FINAL_DIR)/almach_csw_final_clock.rpt \
	    CLOCK_REPORT_SPEF_SLOW=$(CURDIR)/$(B_FINAL_DIR)/almach_csw_final_func.spef \
	    CLOCK_REPORT_SPEF_FAST=$(CURDIR)/$(B_FINAL_DIR)/almach_csw_final_func.spef \
	    > $(B_FINAL_DIR)/almach_csw_final_clock.log 2>&1 || { tail -20 $(B_FINAL_DIR)/almach_csw_final_clock.log; exit 1; }
	$(B_PYTHON) scripts/b_spares.py map --spares $(RESULTS)/spares.txt $(B_SPARE_STEPS) $(B_SPARE_USES) \
	    --out $(B_FINAL_DIR)/almach_csw_spares.txt
	touch $@

b-final: $(B_FINAL_DIR)/final.done

# ------------------------------------------------------------------------------
# Checks of B
# ------------------------------------------------------------------------------

# B's final netlist against the RTL with the B patches must be equal, the
# netlist after each earlier change equal to the RTL with the patches up to
# that change, and B's final netlist unequal to A's RTL. The run folders are
# B's own.
b-equivalence: $(B_DESIGN)
	@$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(B_FINAL_DIR)/almach_csw.v EQ_RTL="$(B_RTL)" \
	    EQ_STAGES=$(B_DIR)/no_stages EQ_RUN=$(B_CHECK_DIR)/eqcheck

$(addprefix b-equivalence-,$(B_STEPS)): b-equivalence-%: $(B_DIR)/%_src/files.f
	@$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(B_ECO_DIR)/$*.v \
	    EQ_RTL="$(addprefix $(B_DIR)/$*_src/,$(RTL_FILES))" EQ_STAGES=$(B_DIR)/no_stages EQ_RUN=$(B_CHECK_DIR)/eqcheck_$*

# Only exit 1 with a differing point named passes. An undecided run (exit
# 2) or a crash is no proof that B differs.
b-equivalence-a:
	@$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(B_FINAL_DIR)/almach_csw.v \
	    EQ_STAGES=$(B_DIR)/no_stages EQ_RUN=$(B_CHECK_DIR)/eqcheck_a || true
	@$(B_PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    points = [item["golden"] for item in report["comparison"]["differences"] if item.get("golden")]; \
	    print("b-equivalence-a: exit %s against the A RTL, differing point %s" % (report["exit_code"], points[0] if points else "none")); \
	    sys.exit(0 if report["exit_code"] == 1 and points else 1)' $(B_CHECK_DIR)/eqcheck_a/report.json

# Spare gates of each change, at most 30
b-spares:
	$(B_PYTHON) scripts/b_spares.py count $(B_SPARE_STEPS)

B_SPARE_CASE := tests/cases/b_spares/extra_gates.py

# A copy of the final netlist with 31 more spare inverters wired into the
# last change must fail on that change alone, and a missing netlist must
# fail.
b-spares-selftest:
	@mkdir -p $(B_CHECK_DIR)/spares
	@$(B_PYTHON) $(B_SPARE_CASE) --netlist $(B_RESULTS)/6_final.v --count 31 --out $(B_CHECK_DIR)/spares/extra.v
	@if $(B_PYTHON) scripts/b_spares.py count $(filter-out answer=%,$(B_SPARE_STEPS)) \
	    answer=$(B_CHECK_DIR)/spares/extra.v > $(B_CHECK_DIR)/spares/extra.txt; then \
	    cat $(B_CHECK_DIR)/spares/extra.txt; echo "b-spares-selftest: 31 extra gates passed"; exit 1; fi
	@cat $(B_CHECK_DIR)/spares/extra.txt
	@grep -q '^FAIL answer ' $(B_CHECK_DIR)/spares/extra.txt || { echo "b-spares-selftest: answer not named"; exit 1; }
	@! grep -Eq '^FAIL (stop|sticky|column|grant) ' $(B_CHECK_DIR)/spares/extra.txt \
	    || { echo "b-spares-selftest: an earlier change failed too"; exit 1; }
	@if $(B_PYTHON) scripts/b_spares.py count $(subst stop=$(B_ECO_DIR)/stop.v,stop=$(B_CHECK_DIR)/spares/missing.v,$(B_SPARE_STEPS)) \
	    > $(B_CHECK_DIR)/spares/missing.txt; then \
	    echo "b-spares-selftest: a missing netlist passed"; exit 1; fi
	@echo "b-spares-selftest: 31 extra gates found, missing input refused"

# Scan flush and four-state check of B's final netlist, in folders of their own
b-scan-flush:
	@$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(B_FINAL_DIR)/almach_csw.v SCAN_DIR=$(B_CHECK_DIR)/scan_flush

b-xcheck: $(B_DESIGN)
	@$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(B_FINAL_DIR)/almach_csw.v EQ_RTL="$(B_RTL)" \
	    XCHECK_DIR=$(B_CHECK_DIR)/xcheck

# A's reset edge runs and four-slice bench, on B's RTL with A's vectors
b-bench-reset-edges: $(B_DESIGN)
	@$(MAKE) --no-print-directory bench-reset-edges EQ_RTL="$(B_RTL)" BENCH_DIR=$(B_CHECK_DIR)/bench

b-bench-stack: $(B_DESIGN)
	@$(MAKE) --no-print-directory bench-stack EQ_RTL="$(B_RTL)" BENCH_DIR=$(B_CHECK_DIR)/bench
