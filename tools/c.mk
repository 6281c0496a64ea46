# ==============================================================================
# c.mk
# C stepping: patched sources, metal ECO and checks
# ==============================================================================

# With GRADE set, the same recipes make the C stepping of that speed grade:
# the grade's sources with C's patches, and C's changes on the grade's
# released routed database, in build/GRADE_c and build/GRADE_c_final.
C_LEVEL     := $(if $(GRADE),$(GRADE)_c,c)
C_DIR       := build/$(C_LEVEL)
C_SRC       := $(C_DIR)/src
C_DESIGN    := $(C_DIR)/design.json
C_SYNTH_DIR := $(C_DIR)/synth
C_FINAL_DIR := build/$(C_LEVEL)_final

# B's patches, then C's, each in this order, and a grade's own ID patch
C_PATCHES := $(B_PATCHES) $(wildcard eco/c_ring_arm.patch eco/c_id.patch $(if $(GRADE),eco/$(GRADE)_c_id.patch))

# Bench runs whose vectors C replaces by its own, as OLD=NEW, and the grade's
# settings of the design description
C_RUNS_     := b_ring=c_ring b_ring_reset=c_ring_reset
C_RUNS_1g   := b_latency=g1_latency_parity b_ring=g1c_ring b_ring_reset=g1c_ring_reset
C_DESIGN_1g := --clock clk=1.0
C_RUNS      := $(C_RUNS_$(GRADE))

C_RTL = $(shell $(B_PYTHON) -c 'import json; print(" ".join(json.load(open("$(C_DESIGN)"))["files"]))')

.PHONY: c-source

$(eval $(call stamp,c_source,$(B_COPIED) $(C_PATCHES) scripts/b_design.py,$(C_PATCHES) $(C_RUNS)$(if $(GRADE), $(C_DESIGN_$(GRADE)))))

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
	$(B_PYTHON) scripts/b_design.py --source $(C_SRC) --out $@ $(C_DESIGN_$(GRADE)) $(addprefix --run ,$(C_RUNS))

c-source: $(C_DESIGN)

# ------------------------------------------------------------------------------
# Metal ECO on B's routed database
# ------------------------------------------------------------------------------

C_ECO_DIR   := $(C_DIR)/eco
C_CHECK_DIR := $(C_DIR)/check
C_RESULTS   := $(ORFS_DIR)/results/asap7/almach_csw/c

# The database that the changes start from, its stamp and its spare map: B's
# final one, or a grade's own final one. STEPPING in bits 3-0 of ID gains
# bit 1 in C, and bits 1 and 2 in the grade's C (specification, Section 17).
C_BASE         := $(if $(GRADE),$(RESULTS),$(B_RESULTS))
C_BASE_STAMP   := $(if $(GRADE),$(STAMPS)/6_final.sha,$(STAMPS)/b_final.sha)
C_BASE_NAME    := $(if $(GRADE),$(GRADE),b)
C_ID_BITS      := $(if $(GRADE),1 2,1)
C_STEPPING     := $(if $(GRADE),$(GRADE) C,C)

# C is a variant of the stock flow beside A's and B's results.
ORFS_C = $(ORFS) FLOW_VARIANT=c

.PHONY: c-synth c-eco c-final c-equivalence c-equivalence-arm c-equivalence-b c-spares c-spares-selftest
.PHONY: c-scan-flush c-xcheck c-differs-b c-differs-b-selftest

$(eval $(call stamp,c_synth,$(STAMPS)/c_source.sha tools/synth.tcl $(FUNC_SDC)))
$(eval $(call stamp,c_eco_arm,$(C_BASE_STAMP) flow/eco_b_common.tcl flow/eco_c_common.tcl flow/eco_c_arm.tcl))
$(eval $(call stamp,c_eco_id,$(STAMPS)/c_eco_arm.sha flow/eco_c_id.tcl,$(C_ID_BITS)))
$(eval $(call stamp,c_final,$(STAMPS)/c_eco_id.sha flow/final_pre.tcl))

# The same recipe as A and B, into a folder of its own. Sign-off's
# equivalence compares C's final netlist against this one.
$(C_SYNTH_DIR)/almach_csw.v: $(STAMPS)/c_synth.sha $(C_DESIGN)
	@mkdir -p $(C_SYNTH_DIR)
	rm -rf $(C_SYNTH_DIR)/stages
	printf '%s\n' $(C_RTL) > $(C_SYNTH_DIR)/files.f
	$(GATESYN) tools/synth.tcl $(C_SYNTH_DIR) '' $(C_SYNTH_DIR)/files.f $(FUNC_SDC) \
	    > $(C_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(C_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack|total negative slack)' $(C_SYNTH_DIR)/results.rpt

c-synth: $(C_SYNTH_DIR)/almach_csw.v

# $(call c_eco,NAME,INPUT,OUTPUT) runs the change flow/eco_c_NAME.tcl on a
# database, with the base database's constraints, and saves the result. The script leaves its
# netlist, timing record and the spares it used in $(C_ECO_DIR) under NAME.
define c_eco
	@mkdir -p $(C_ECO_DIR)
	$(ORFS_C) run RUN_SCRIPT=$(CURDIR)/flow/eco_c_$(1).tcl RUN_LOG_NAME_STEM=6_0_$(1) ECO_NAME=$(1) \
	    ECO_INPUT=$(CURDIR)/$(2) ECO_SDC=$(CURDIR)/$(C_BASE)/6_final.sdc ECO_OUTPUT=$(CURDIR)/$(3) \
	    ECO_DIR=$(CURDIR)/$(C_ECO_DIR) ECO_ID_BITS="$(C_ID_BITS)" > $(C_ECO_DIR)/$(1).log 2>&1 \
	    || { tail -20 $(C_ECO_DIR)/$(1).log; exit 1; }
	@grep '^eco:' $(C_ECO_DIR)/$(1).log
endef

$(C_RESULTS)/6_0_arm.odb: $(STAMPS)/c_eco_arm.sha $(C_BASE)/6_final.gds
	$(call c_eco,arm,$(C_BASE)/6_final.odb,$@)

$(C_RESULTS)/6_1_fill.odb: $(STAMPS)/c_eco_id.sha $(C_RESULTS)/6_0_arm.odb
	$(call c_eco,id,$(C_RESULTS)/6_0_arm.odb,$@)

c-eco: $(C_RESULTS)/6_1_fill.odb

# The stock final steps of the variant take the ECO's database as filled.
$(C_RESULTS)/6_final.gds: $(STAMPS)/c_final.sha $(C_RESULTS)/6_1_fill.odb
	cp $(C_RESULTS)/6_1_fill.sdc $(C_RESULTS)/6_final.sdc
	$(ORFS_C) do-6_report
	$(ORFS_C) do-gds

# ------------------------------------------------------------------------------
# Hand-off files and reports of C
# ------------------------------------------------------------------------------

# $(call c_stage_report,MODE,SDC,FILE) times C's final database in one mode
# at both corners.
define c_stage_report
	$(ORFS_C) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=6_final_report_$(1) \
	    REPORT_STAGE=6_final REPORT_MODE=$(1) REPORT_SDC=$(CURDIR)/$(2) REPORT_PARASITICS=extracted \
	    REPORT_FILE=$(CURDIR)/$(3) > $(3:.rpt=.log) 2>&1 || { tail -20 $(3:.rpt=.log); exit 1; }
	@grep -E '^6_final $(1):' $(3:.rpt=.log)
endef

# Netlists of A, then after each change of B and C, as NAME=NETLIST, or of a
# grade and after each change of its C
C_SPARE_STEPS = $(if $(GRADE),$(GRADE)=$(RESULTS)/6_final.v,$(B_SPARE_STEPS)) arm=$(C_ECO_DIR)/arm.v \
                id=$(C_RESULTS)/6_final.v
C_SPARE_USES  = $(if $(GRADE),,$(B_SPARE_USES)) --uses arm=$(C_ECO_DIR)/arm_spares.txt --uses id=$(C_ECO_DIR)/id_spares.txt

$(C_FINAL_DIR)/final.done: $(C_RESULTS)/6_final.gds flow/stage_report.tcl scripts/clock_report.tcl scripts/b_spares.py
	@mkdir -p $(C_FINAL_DIR)
	cp $(C_RESULTS)/6_final.def $(C_FINAL_DIR)/almach_csw.def
	cp $(C_RESULTS)/6_final.gds $(C_FINAL_DIR)/almach_csw.gds
	cp $(C_RESULTS)/6_final.v $(C_FINAL_DIR)/almach_csw.v
	$(call c_stage_report,func,$(FUNC_SDC),$(C_FINAL_DIR)/almach_csw_final_func.rpt)
	$(call c_stage_report,shift,$(SHIFT_SDC),$(C_FINAL_DIR)/almach_csw_final_shift.rpt)
	cp $(C_FINAL_DIR)/almach_csw_final_func.sdc $(C_FINAL_DIR)/almach_csw.sdc
	$(ORFS_C) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=6_final_clock_report \
	    CLOCK_REPORT_STAGE=6_final CLOCK_REPORT_SDC=$(CURDIR)/$(FUNC_SDC) \
	    CLOCK_REPORT_FILE=$(CURDIR)/$(C_FINAL_DIR)/almach_csw_final_clock.rpt \
	    CLOCK_REPORT_SPEF_SLOW=$(CURDIR)/$(C_FINAL_DIR)/almach_csw_final_func.spef \
	    CLOCK_REPORT_SPEF_FAST=$(CURDIR)/$(C_FINAL_DIR)/almach_csw_final_func.spef \
	    > $(C_FINAL_DIR)/almach_csw_final_clock.log 2>&1 || { tail -20 $(C_FINAL_DIR)/almach_csw_final_clock.log; exit 1; }
	$(B_PYTHON) scripts/b_spares.py map --stepping "$(C_STEPPING)" --spares $(RESULTS)/spares.txt $(C_SPARE_STEPS) \
	    $(C_SPARE_USES) --out $(C_FINAL_DIR)/almach_csw_spares.txt
	touch $@

c-final: $(C_FINAL_DIR)/final.done

# ------------------------------------------------------------------------------
# Checks of C
# ------------------------------------------------------------------------------

# The RTL with B's RTL patches and the arming patch alone, against which
# the database after the first change is proved
C_ARM_SRC     := $(C_DIR)/arm_src
C_ARM_PATCHES := eco/b_stop_class0.patch eco/b_sticky_flag.patch eco/b_column_take.patch eco/b_realign_grant.patch \
                 eco/b_ring_answer.patch eco/c_ring_arm.patch

# A's own sources, which a grade's RTL_FILES are not
C_ARM_RTL := $(if $(GRADE),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(RTL_FILES))

$(eval $(call stamp,c_arm_source,$(C_ARM_RTL) $(C_ARM_PATCHES)))

$(C_ARM_SRC)/files.f: $(STAMPS)/c_arm_source.sha
	rm -rf $(C_ARM_SRC)
	mkdir -p $(C_ARM_SRC)
	cp --parents $(C_ARM_RTL) $(C_ARM_SRC)
	@set -e; for patch in $(C_ARM_PATCHES); do \
	    patch --batch --forward --no-backup-if-mismatch -p1 -d $(C_ARM_SRC) < $$patch; \
	done
	printf '%s\n' $(addprefix $(C_ARM_SRC)/,$(C_ARM_RTL)) > $@

# C's final netlist against C's RTL must be equal, the netlist after the
# arming change equal to the RTL up to that patch, and C's final netlist
# unequal to B's RTL. The run folders are C's own.
c-equivalence: $(C_DESIGN)
	@$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(C_FINAL_DIR)/almach_csw.v EQ_RTL="$(C_RTL)" \
	    EQ_STAGES=$(C_DIR)/no_stages EQ_RUN=$(C_CHECK_DIR)/eqcheck

c-equivalence-arm: $(C_ARM_SRC)/files.f
	@$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(C_ECO_DIR)/arm.v \
	    EQ_RTL="$(addprefix $(C_ARM_SRC)/,$(C_ARM_RTL))" EQ_STAGES=$(C_DIR)/no_stages EQ_RUN=$(C_CHECK_DIR)/eqcheck_arm

# Only exit 1 with a differing point named passes. An undecided run (exit
# 2) or a crash is no proof that C differs. B's sources are read as they
# stand in build/b, which this target never rebuilds.
c-equivalence-b:
	@test -f $(B_DESIGN) || { echo "c-equivalence-b: no B sources at $(B_DESIGN)"; exit 1; }
	@$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(C_FINAL_DIR)/almach_csw.v EQ_RTL="$(B_RTL)" \
	    EQ_STAGES=$(C_DIR)/no_stages EQ_RUN=$(C_CHECK_DIR)/eqcheck_b || true
	@$(B_PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    points = [item["golden"] for item in report["comparison"]["differences"] if item.get("golden")]; \
	    print("c-equivalence-b: exit %s against the B RTL, differing point %s" % (report["exit_code"], points[0] if points else "none")); \
	    sys.exit(0 if report["exit_code"] == 1 and points else 1)' $(C_CHECK_DIR)/eqcheck_b/report.json

# The equivalence checker leaves C against B's RTL undecided, because the
# first difference needs a whole ring access after both resets. B's b_ring
# vectors, which B passes, are therefore run on C's final netlist from a
# random two-state start: the run must end BENCH FAIL with every mismatch an
# ID read that shows C's stepping field, and nothing else.
C_DIFFERS_ID := ring: address 00 data expected 43530180 seen 43530182

# $(call c_differs,NETLIST,LOG) runs b_ring once on a final netlist.
define c_differs
$(SIM) $(SIM_FLAGS) $(CELL_MODELS) $(MACRO_MODELS) $(1) tb/almach_csw_tb.sv --top almach_csw_tb +test=b_ring \
    --two-state=random:1 --two-state-module almach_csw > $(2) 2>&1 || true; \
grep -E '^(RUN|MISMATCH|BENCH)' $(2) | head -6; \
grep -Eq '^RUN b_ring from tests/cases/b_ring.hex, [0-9]+ cycles at 1.250 ns$$' $(2) \
    && [ "$$(grep '^BENCH ' $(2) | tail -1 | cut -d' ' -f1-2)" = "BENCH FAIL" ] \
    && grep -q '^MISMATCH .* $(C_DIFFERS_ID)$$' $(2) \
    && ! grep '^MISMATCH' $(2) | grep -vq ' $(C_DIFFERS_ID)$$'
endef

c-differs-b: $(CELL_MODELS)
	@test -f $(C_FINAL_DIR)/almach_csw.v || { echo "c-differs-b: no netlist at $(C_FINAL_DIR)/almach_csw.v"; exit 1; }
	@mkdir -p $(C_CHECK_DIR)/differs_b
	@$(call c_differs,$(C_FINAL_DIR)/almach_csw.v,$(C_CHECK_DIR)/differs_b/c_final.log) \
	    || { echo "c-differs-b: C's final netlist does not differ from B at the ID reads alone"; exit 1; }
	@echo "c-differs-b: C's final netlist fails B's b_ring only at the ID reads"

# B's own final netlist must not pass as C.
c-differs-b-selftest: $(CELL_MODELS)
	@mkdir -p $(C_CHECK_DIR)/differs_b
	@if $(call c_differs,$(B_FINAL_DIR)/almach_csw.v,$(C_CHECK_DIR)/differs_b/b_final.log); then \
	    echo "c-differs-b-selftest: B's final netlist passed as C"; exit 1; fi
	@echo "c-differs-b-selftest: B's final netlist refused"

# Spare gates of each C change, at most 30, counted from the base netlist
C_SPARE_COUNT = $(C_BASE_NAME)=$(C_BASE)/6_final.v arm=$(C_ECO_DIR)/arm.v

c-spares:
	$(B_PYTHON) scripts/b_spares.py count $(C_SPARE_COUNT) id=$(C_RESULTS)/6_final.v

C_SPARE_CASE_DIR := tests/cases/c_spares

# A copy of C's final netlist with 31 more spare inverters wired into the
# ID change must fail on that change alone, B's final netlist in the place of
# the arming change's (no spare used) must fail, and a missing netlist must
# fail. The spare map must refuse a record of the arming change that leaves
# out its gate.
c-spares-selftest:
	@mkdir -p $(C_CHECK_DIR)/spares
	@$(B_PYTHON) $(B_SPARE_CASE) --netlist $(C_RESULTS)/6_final.v --count 31 --out $(C_CHECK_DIR)/spares/extra.v
	@if $(B_PYTHON) scripts/b_spares.py count $(C_SPARE_COUNT) id=$(C_CHECK_DIR)/spares/extra.v \
	    > $(C_CHECK_DIR)/spares/extra.txt; then \
	    cat $(C_CHECK_DIR)/spares/extra.txt; echo "c-spares-selftest: 31 extra gates passed"; exit 1; fi
	@cat $(C_CHECK_DIR)/spares/extra.txt
	@grep -q '^FAIL id ' $(C_CHECK_DIR)/spares/extra.txt || { echo "c-spares-selftest: id not named"; exit 1; }
	@! grep -q '^FAIL arm ' $(C_CHECK_DIR)/spares/extra.txt || { echo "c-spares-selftest: arm failed too"; exit 1; }
	@if $(B_PYTHON) scripts/b_spares.py count $(C_BASE_NAME)=$(C_BASE)/6_final.v arm=$(C_BASE)/6_final.v \
	    id=$(C_RESULTS)/6_final.v > $(C_CHECK_DIR)/spares/unused.txt; then \
	    echo "c-spares-selftest: a change without spares passed"; exit 1; fi
	@grep -q '^FAIL arm  *0 spare gates' $(C_CHECK_DIR)/spares/unused.txt || { echo "c-spares-selftest: arm not named"; exit 1; }
	@if $(B_PYTHON) scripts/b_spares.py count $(C_BASE_NAME)=$(C_BASE)/6_final.v arm=$(C_CHECK_DIR)/spares/missing.v \
	    id=$(C_RESULTS)/6_final.v > $(C_CHECK_DIR)/spares/missing.txt; then \
	    echo "c-spares-selftest: a missing netlist passed"; exit 1; fi
	@sed -f $(C_SPARE_CASE_DIR)/unrecorded_gate.sed $(C_ECO_DIR)/arm_spares.txt > $(C_CHECK_DIR)/spares/arm_spares.txt
	@! cmp -s $(C_ECO_DIR)/arm_spares.txt $(C_CHECK_DIR)/spares/arm_spares.txt \
	    || { echo "c-spares-selftest: unrecorded_gate.sed changed nothing"; exit 1; }
	@if $(B_PYTHON) scripts/b_spares.py map --stepping C --spares $(RESULTS)/spares.txt $(C_SPARE_STEPS) \
	    $(subst $(C_ECO_DIR)/arm_spares.txt,$(C_CHECK_DIR)/spares/arm_spares.txt,$(C_SPARE_USES)) \
	    --out $(C_CHECK_DIR)/spares/map.txt > $(C_CHECK_DIR)/spares/map.log; then \
	    echo "c-spares-selftest: a record without the arming gate passed"; exit 1; fi
	@cat $(C_CHECK_DIR)/spares/map.log
	@grep -Eq '^map: arm: the netlists show spare_[0-9]+_(nand2|ao22) beyond the record' $(C_CHECK_DIR)/spares/map.log \
	    || { echo "c-spares-selftest: the unrecorded gate was not named"; exit 1; }
	@echo "c-spares-selftest: 31 extra gates, a change without spares, a missing netlist and an unrecorded gate refused"

# Scan flush and four-state check of C's final netlist, in folders of their own
c-scan-flush:
	@$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(C_FINAL_DIR)/almach_csw.v SCAN_DIR=$(C_CHECK_DIR)/scan_flush \
	    $(if $(GRADE),SCAN_CHAINS=$(PLACE_DIR)/almach_csw_chains.txt)

c-xcheck: $(C_DESIGN)
	@$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(C_FINAL_DIR)/almach_csw.v EQ_RTL="$(C_RTL)" \
	    XCHECK_DIR=$(C_CHECK_DIR)/xcheck
