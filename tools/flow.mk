# ==============================================================================
# flow.mk
# Synthesis and layout steps through placement
# ==============================================================================

FLOW_HOME ?= /opt/orfs/flow
CLASSES   ?=
THREADS   ?= 8

# A speed grade other than the 800 MHz one builds in build/GRADE, from its
# own design description and with the settings of flow/grade_GRADE.mk.
GRADE     ?=
GRADE_DIR ?= build/$(GRADE)
BUILD_DIR := $(if $(GRADE),$(GRADE_DIR),build)
DESIGN    := $(if $(GRADE),build/$(GRADE)/design.json,design.json)
FLOW_ROOT := $(CURDIR)
GRADE_MK  := $(if $(GRADE),flow/grade_$(GRADE).mk)
ifneq ($(GRADE),)
include $(GRADE_MK)
endif

SYNTH_DIR := $(BUILD_DIR)/synth
ORFS_DIR  := $(BUILD_DIR)/orfs
PLACE_DIR := $(BUILD_DIR)/place
CTS_DIR   := $(BUILD_DIR)/cts
ROUTE_DIR := $(BUILD_DIR)/route
FINAL_DIR := $(BUILD_DIR)/final
RESULTS   := $(ORFS_DIR)/results/asap7/almach_csw/base
LOGS      := $(ORFS_DIR)/logs/asap7/almach_csw/base
STAMPS    := $(ORFS_DIR)/stamps

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
FUNC_SDC  := constraints/almach_csw_func.sdc
SHIFT_SDC := constraints/almach_csw_shift.sdc
REPORTS   := $(ORFS_DIR)/reports/asap7/almach_csw/base

GATESYN   := gatesyn

# Warnings of the timer for an object that a constraint names and the design
# lacks
UNMATCHED := STA-03(4[0-9]|5[0-9]|6[0-9])
LAYPNR    := $(shell command -v laypnr)

# The stock flow runs every step under the place-and-route tool. Each step
# is called by its do- target, so that the stamps below decide what reruns.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
       WORK_HOME=$(CURDIR)/$(ORFS_DIR) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) GRADE=$(GRADE)

.PHONY: FORCE

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# $(call stamp,NAME,FILES,WORDS) makes $(STAMPS)/NAME.sha, rewritten only when
# the hash of the files and words changes. Each step depends on its stamp,
# and each stamp hashes the stamp of the step before, so a step reruns when
# the content of anything upstream changes, whatever the file dates.
define stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new.$$$$PPID
	@if cmp -s $$@.new.$$$$PPID $$@; then rm $$@.new.$$$$PPID; else mv $$@.new.$$$$PPID $$@; echo "stamp $(1) changed"; fi
endef

$(eval $(call stamp,synth,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(GRADE_MK),CLASSES=$(CLASSES)))
$(eval $(call stamp,1_synth,$(STAMPS)/synth.sha flow/config.mk $(GRADE_MK)))
$(eval $(call stamp,2_1_floorplan,$(STAMPS)/1_synth.sha flow/geometry.tcl flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl))
$(eval $(call stamp,2_2_floorplan_macro,$(STAMPS)/2_1_floorplan.sha flow/macro_place.tcl))
$(eval $(call stamp,2_3_floorplan_tapcell,$(STAMPS)/2_2_floorplan_macro.sha))
$(eval $(call stamp,2_4_floorplan_pdn,$(STAMPS)/2_3_floorplan_tapcell.sha flow/pdn.tcl))
$(eval $(call stamp,3_1_place_gp_skip_io,$(STAMPS)/2_4_floorplan_pdn.sha flow/spares.tcl flow/scan_stitch.tcl $(PRE_GLOBAL_PLACE_SKIP_IO_TCL)))
$(eval $(call stamp,3_2_place_iop,$(STAMPS)/3_1_place_gp_skip_io.sha))
$(eval $(call stamp,3_3_place_gp,$(STAMPS)/3_2_place_iop.sha))
$(eval $(call stamp,3_4_place_resized,$(STAMPS)/3_3_place_gp.sha flow/port_buffers.tcl))
$(eval $(call stamp,3_5_place_dp,$(STAMPS)/3_4_place_resized.sha))
$(eval $(call stamp,4_1_cts,$(STAMPS)/3_5_place_dp.sha flow/clock_tree_pre.tcl flow/clock_tree_post.tcl $(FUNC_SDC)))
$(eval $(call stamp,5_1_grt,$(STAMPS)/4_1_cts.sha flow/global_route_pre.tcl))
$(eval $(call stamp,5_2_route,$(STAMPS)/5_1_grt.sha))
$(eval $(call stamp,5_4_eco,$(STAMPS)/5_2_route.sha flow/eco.tcl flow/finish.mk))
$(eval $(call stamp,6_final,$(STAMPS)/5_4_eco.sha flow/final_pre.tcl))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(SYNTH_DIR)/almach_csw.v: $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) '$(CLASSES)' $(SYNTH_DIR)/files.f $(FUNC_SDC) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack|total negative slack)' $(SYNTH_DIR)/results.rpt

# ------------------------------------------------------------------------------
# Layout steps
# ------------------------------------------------------------------------------

$(RESULTS)/1_synth.odb: $(STAMPS)/1_synth.sha $(SYNTH_DIR)/almach_csw.v
	@mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/almach_csw.v $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(RESULTS)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan.sha $(RESULTS)/1_synth.odb
	$(ORFS) do-2_1_floorplan do-2_floorplan.sdc

$(RESULTS)/2_2_floorplan_macro.odb: $(STAMPS)/2_2_floorplan_macro.sha $(RESULTS)/2_1_floorplan.odb
	$(ORFS) do-2_2_floorplan_macro

$(RESULTS)/2_3_floorplan_tapcell.odb: $(STAMPS)/2_3_floorplan_tapcell.sha $(RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell

$(RESULTS)/2_floorplan.odb: $(STAMPS)/2_4_floorplan_pdn.sha $(RESULTS)/2_3_floorplan_tapcell.odb
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan

$(RESULTS)/3_1_place_gp_skip_io.odb: $(STAMPS)/3_1_place_gp_skip_io.sha $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io
	@mkdir -p $(PLACE_DIR)
	cp $(RESULTS)/spares.txt $(PLACE_DIR)/almach_csw_spares.txt
	cp $(RESULTS)/scan_chains.txt $(PLACE_DIR)/almach_csw_chains.txt

$(RESULTS)/3_2_place_iop.odb: $(STAMPS)/3_2_place_iop.sha $(RESULTS)/3_1_place_gp_skip_io.odb
	$(ORFS) do-3_2_place_iop

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/3_3_place_gp.sha $(RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp

$(RESULTS)/3_4_place_resized.odb: $(STAMPS)/3_4_place_resized.sha $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized

$(RESULTS)/3_place.odb: $(STAMPS)/3_5_place_dp.sha $(RESULTS)/3_4_place_resized.odb
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(STAMPS)/4_1_cts.sha $(RESULTS)/3_place.odb
	$(ORFS) do-4_1_cts do-4_cts

$(RESULTS)/5_1_grt.odb: $(STAMPS)/5_1_grt.sha $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

$(RESULTS)/5_3_fillcell.odb: $(STAMPS)/5_2_route.sha $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell

# The ECO script takes the routed and filled database and writes the one that
# the final steps read, repaired where the extracted routes miss.
$(RESULTS)/5_route.odb: $(STAMPS)/5_4_eco.sha $(RESULTS)/5_3_fillcell.odb
	@mkdir -p $(ROUTE_DIR)/eco
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    CLOCK_TREE_SDC=$(CURDIR)/$(FUNC_SDC) ECO_DIR=$(CURDIR)/$(ROUTE_DIR)/eco \
	    > $(ROUTE_DIR)/eco/eco.log 2>&1 || { tail -20 $(ROUTE_DIR)/eco/eco.log; exit 1; }
	@cat $(ROUTE_DIR)/eco/eco.rpt

$(RESULTS)/6_final.gds: $(STAMPS)/6_final.sha $(RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds

# ------------------------------------------------------------------------------
# Reports, checks and views
# ------------------------------------------------------------------------------

$(PLACE_DIR)/place.done: $(RESULTS)/3_place.odb flow/place_report.tcl
	@mkdir -p $(PLACE_DIR)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_6_place_report \
	    PLACE_OUT_DIR=$(CURDIR)/$(PLACE_DIR) > /dev/null
	@sed -n '1,/== Worst paths/p' $(PLACE_DIR)/almach_csw_place.rpt
	touch $@

# Checks of the globally placed design, which CI runs. A constraint that
# matches nothing is only a warning of the timer, so the log is read too.
$(PLACE_DIR)/ci_checks.rpt: $(RESULTS)/3_3_place_gp.odb flow/place_checks.tcl FORCE
	@mkdir -p $(PLACE_DIR)
	@status=0; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_checks.tcl RUN_LOG_NAME_STEM=3_3_place_checks \
	    PLACE_CHECK_FILE=$(CURDIR)/$@.new > /dev/null || status=1; \
	if grep -E '$(UNMATCHED)' $(LOGS)/3_3_place_checks.log > /dev/null; then \
	    grep -E '$(UNMATCHED)' $(LOGS)/3_3_place_checks.log | head -5; \
	    echo "FAIL sdc_matches            a constraint matches nothing" >> $@.new; \
	else \
	    echo "PASS sdc_matches            every constraint matches an object" >> $@.new; \
	fi; \
	test -s $@.new || echo "FAIL checks                 the check script stopped" >> $@.new; \
	mv $@.new $@; cat $@; \
	test $$status -eq 0 && ! grep -q '^FAIL' $@

# The checks must refuse the placed database with one cell SRAM moved off
# its grid. It reads the database as built and never builds it.
PLACE_CASE_DIR := $(PLACE_DIR)/place_case

place-checks-selftest:
	@test -f $(RESULTS)/3_3_place_gp.odb || { echo "$@: no $(RESULTS)/3_3_place_gp.odb"; exit 1; }
	@mkdir -p $(PLACE_CASE_DIR)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/place_checks/sram_off_grid.tcl RUN_LOG_NAME_STEM=3_3_place_case \
	    PLACE_CASE_DIR=$(CURDIR)/$(PLACE_CASE_DIR) > $(PLACE_CASE_DIR)/case.log 2>&1 \
	    || { tail -5 $(PLACE_CASE_DIR)/case.log; exit 1; }
	@if $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_checks.tcl RUN_LOG_NAME_STEM=3_3_place_case_checks \
	    RESULTS_DIR=$(CURDIR)/$(PLACE_CASE_DIR) PLACE_CHECK_FILE=$(CURDIR)/$(PLACE_CASE_DIR)/checks.rpt \
	    > $(PLACE_CASE_DIR)/checks.log 2>&1; then \
	    echo "place-checks-selftest: an SRAM off its grid passed"; exit 1; fi
	@grep '^FAIL macros' $(PLACE_CASE_DIR)/checks.rpt | grep -qF 'u_column_0.g_row\[1\].u_sram.u_ram is off the' \
	    || { echo "place-checks-selftest: the moved SRAM was not named"; tail -5 $(PLACE_CASE_DIR)/checks.log; exit 1; }
	@grep '^FAIL macros' $(PLACE_CASE_DIR)/checks.rpt | cut -c1-120
	@echo "place-checks-selftest: the SRAM off its grid was refused"

# $(call stage_report,STAGE,MODE,SDC,PARASITICS,FILE) times a stage's
# database in one mode at both corners and counts its cells.
define stage_report
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=$(1)_report_$(2) \
	    REPORT_STAGE=$(1) REPORT_MODE=$(2) REPORT_SDC=$(CURDIR)/$(3) REPORT_PARASITICS=$(4) \
	    REPORT_FILE=$(CURDIR)/$(5) > $(5:.rpt=.log) 2>&1 || { tail -20 $(5:.rpt=.log); exit 1; }
	@grep -E '^$(1) $(2):' $(5:.rpt=.log)
endef

# $(call clock_report,STAGE,FILE[,SPEF]) measures insertion and skew.
define clock_report
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=$(1)_clock_report \
	    CLOCK_REPORT_STAGE=$(1) CLOCK_REPORT_SDC=$(CURDIR)/$(FUNC_SDC) CLOCK_REPORT_FILE=$(CURDIR)/$(2) \
	    CLOCK_REPORT_SPEF_SLOW=$(3) CLOCK_REPORT_SPEF_FAST=$(3) \
	    > $(2:.rpt=.log) 2>&1 || { tail -20 $(2:.rpt=.log); exit 1; }
endef

$(CTS_DIR)/cts.done: $(RESULTS)/4_cts.odb flow/stage_report.tcl scripts/clock_report.tcl
	@mkdir -p $(CTS_DIR)
	$(call stage_report,4_cts,func,$(FUNC_SDC),placement,$(CTS_DIR)/almach_csw_cts_func.rpt)
	$(call stage_report,4_cts,shift,$(SHIFT_SDC),placement,$(CTS_DIR)/almach_csw_cts_shift.rpt)
	$(call clock_report,4_cts,$(CTS_DIR)/almach_csw_cts_clock.rpt)
	touch $@

$(ROUTE_DIR)/grt.done: $(RESULTS)/5_1_grt.odb flow/stage_report.tcl
	@mkdir -p $(ROUTE_DIR)
	@grep -E 'GRT-90(38|10)' $(LOGS)/5_1_grt.log | tail -2
	$(call stage_report,5_1_grt,func,$(FUNC_SDC),global_routing,$(ROUTE_DIR)/almach_csw_grt_func.rpt)
	touch $@

$(ROUTE_DIR)/route.done: $(RESULTS)/5_3_fillcell.odb flow/stage_report.tcl
	@mkdir -p $(ROUTE_DIR)
	@echo "router violations: $$(grep -c 'violation type' $(REPORTS)/5_route_drc.rpt)"
	$(call stage_report,5_3_fillcell,func,$(FUNC_SDC),extracted,$(ROUTE_DIR)/almach_csw_route_func.rpt)
	$(call stage_report,5_3_fillcell,shift,$(SHIFT_SDC),extracted,$(ROUTE_DIR)/almach_csw_route_shift.rpt)
	touch $@

# Hand-off files of the routed block: DEF, GDS, netlist and the func SDC as
# read on the final tree
$(FINAL_DIR)/final.done: $(RESULTS)/6_final.gds flow/stage_report.tcl scripts/clock_report.tcl
	@mkdir -p $(FINAL_DIR)
	cp $(RESULTS)/6_final.def $(FINAL_DIR)/almach_csw.def
	cp $(RESULTS)/6_final.gds $(FINAL_DIR)/almach_csw.gds
	cp $(RESULTS)/6_final.v $(FINAL_DIR)/almach_csw.v
	$(call stage_report,6_final,func,$(FUNC_SDC),extracted,$(FINAL_DIR)/almach_csw_final_func.rpt)
	$(call stage_report,6_final,shift,$(SHIFT_SDC),extracted,$(FINAL_DIR)/almach_csw_final_shift.rpt)
	cp $(FINAL_DIR)/almach_csw_final_func.sdc $(FINAL_DIR)/almach_csw.sdc
	$(call clock_report,6_final,$(FINAL_DIR)/almach_csw_final_clock.rpt,$(CURDIR)/$(FINAL_DIR)/almach_csw_final_func.spef)
	touch $@

# Clock insertion and skew of the final database, an own check of the
# sign-off run
clock-report: $(FINAL_DIR)/final.done
	$(call clock_report,6_final,$(FINAL_DIR)/almach_csw_final_clock.rpt,$(CURDIR)/$(FINAL_DIR)/almach_csw_final_func.spef)
	@cat $(FINAL_DIR)/almach_csw_final_clock.rpt

# The report must refuse a database with one SRAM clock pin left open.
CLOCK_CASE_DIR := $(FINAL_DIR)/clock_case

clock-report-selftest: $(FINAL_DIR)/final.done
	@mkdir -p $(CLOCK_CASE_DIR)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/clock_report/open_sram_clock.tcl \
	    RUN_LOG_NAME_STEM=6_clock_case CLOCK_CASE_DIR=$(CURDIR)/$(CLOCK_CASE_DIR) > $(CLOCK_CASE_DIR)/case.log 2>&1
	cp $(RESULTS)/6_final.sdc $(CLOCK_CASE_DIR)/6_final.sdc
	@if $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=6_clock_case_report \
	    RESULTS_DIR=$(CURDIR)/$(CLOCK_CASE_DIR) CLOCK_REPORT_STAGE=6_final CLOCK_REPORT_SDC=$(CURDIR)/$(FUNC_SDC) \
	    CLOCK_REPORT_FILE=$(CURDIR)/$(CLOCK_CASE_DIR)/clock.rpt > $(CLOCK_CASE_DIR)/report.log 2>&1; then \
	    echo "clock-report-selftest: an open SRAM clock pin passed"; exit 1; fi
	@grep -q 'found 9 SRAM clock pins, expected 10' $(CLOCK_CASE_DIR)/report.log \
	    || { echo "clock-report-selftest: the open pin was not named"; tail -5 $(CLOCK_CASE_DIR)/report.log; exit 1; }
	@echo "clock-report-selftest: the open SRAM clock pin was refused"

# Port-to-register wires of the final database and their slack against the
# port budgets. It reads the database and parasitics as built and never
# builds them, so a missing file fails the report.
PORT_REPORT ?= $(FINAL_DIR)/almach_csw_port_wires.rpt
PORT_SPEF   ?= $(FINAL_DIR)/almach_csw_final_func.spef

# $(call port_report,RESULTS,SPEF,FILE) runs the report, with its log beside
# the file.
define port_report
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/port_report.tcl RUN_LOG_NAME_STEM=6_final_port_report \
	    RESULTS_DIR=$(abspath $(1)) LOG_DIR=$(abspath $(dir $(3))) PORT_REPORT_SDC=$(CURDIR)/$(FUNC_SDC) \
	    PORT_REPORT_SPEF=$(abspath $(2)) PORT_REPORT_FILE=$(abspath $(3)) > $(3:.rpt=.log) 2>&1
endef

port-report:
	@mkdir -p $(dir $(PORT_REPORT))
	$(call port_report,$(RESULTS),$(PORT_SPEF),$(PORT_REPORT)) || { tail -20 $(PORT_REPORT:.rpt=.log); exit 1; }
	@sed -n '1,/^Reset ports/p' $(PORT_REPORT)

# The report must refuse a database whose stop ports are renamed, a missing
# parasitics file, parasitics without one port net and a missing database.
PORT_CASE_DIR ?= $(FINAL_DIR)/port_case

port-report-selftest:
	@mkdir -p $(PORT_CASE_DIR)/renamed $(PORT_CASE_DIR)/empty
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/port_report/renamed_stop.tcl RUN_LOG_NAME_STEM=6_port_case \
	    LOG_DIR=$(abspath $(PORT_CASE_DIR)) PORT_CASE_DIR=$(abspath $(PORT_CASE_DIR)/renamed) \
	    > $(PORT_CASE_DIR)/case.log 2>&1 || { tail -5 $(PORT_CASE_DIR)/case.log; exit 1; }
	@if $(call port_report,$(PORT_CASE_DIR)/renamed,$(PORT_SPEF),$(PORT_CASE_DIR)/renamed.rpt); then \
	    echo "port-report-selftest: renamed stop ports passed"; exit 1; fi
	@grep -q "group stop pattern 'stop\*' matches no port" $(PORT_CASE_DIR)/renamed.log \
	    || { echo "port-report-selftest: the empty group was not named"; tail -5 $(PORT_CASE_DIR)/renamed.log; exit 1; }
	@if $(call port_report,$(RESULTS),$(PORT_CASE_DIR)/missing.spef,$(PORT_CASE_DIR)/no_spef.rpt); then \
	    echo "port-report-selftest: a missing parasitics file passed"; exit 1; fi
	@grep -q 'no file .*missing.spef' $(PORT_CASE_DIR)/no_spef.log \
	    || { echo "port-report-selftest: the missing parasitics were not named"; tail -5 $(PORT_CASE_DIR)/no_spef.log; exit 1; }
	awk -v net='in_data[37]' -f tests/cases/port_report/drop_net.awk $(PORT_SPEF) > $(PORT_CASE_DIR)/dropped.spef
	@if $(call port_report,$(RESULTS),$(PORT_CASE_DIR)/dropped.spef,$(PORT_CASE_DIR)/dropped.rpt); then \
	    echo "port-report-selftest: a port net without parasitics passed"; exit 1; fi
	@grep -q 'in_data\[37\] drives a net without parasitics' $(PORT_CASE_DIR)/dropped.log \
	    || { echo "port-report-selftest: the net without parasitics was not named"; tail -5 $(PORT_CASE_DIR)/dropped.log; exit 1; }
	@if $(call port_report,$(PORT_CASE_DIR)/empty,$(PORT_SPEF),$(PORT_CASE_DIR)/no_database.rpt); then \
	    echo "port-report-selftest: a missing database passed"; exit 1; fi
	@grep -q 'no file .*empty/6_final.odb' $(PORT_CASE_DIR)/no_database.log \
	    || { echo "port-report-selftest: the missing database was not named"; tail -5 $(PORT_CASE_DIR)/no_database.log; exit 1; }
	@echo "port-report-selftest: renamed ports, missing or partial parasitics and a missing database were refused"

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: synth floorplan place ci-flow synth-sizes cts grt route eco final clock-report clock-report-selftest \
        port-report port-report-selftest place-checks-selftest

synth: $(SYNTH_DIR)/almach_csw.v

floorplan: $(RESULTS)/2_floorplan.odb

place: $(PLACE_DIR)/place.done

cts: $(CTS_DIR)/cts.done

grt: $(ROUTE_DIR)/grt.done

route: $(ROUTE_DIR)/route.done

eco: $(RESULTS)/5_route.odb

final: $(FINAL_DIR)/final.done

# The legal placement is cheap once global placement is done, and its DEF
# serves the early sign-off and floorplan checks.
ci-flow: $(PLACE_DIR)/ci_checks.rpt $(PLACE_DIR)/place.done

# Trial synthesis at each CLASSES value, for the size table. Without a value
# the RTL's own CLASSES is built.
synth-sizes:
	for classes in 2 4 8; do \
	    $(MAKE) --no-print-directory synth CLASSES=$$classes SYNTH_DIR=build/synth/classes_$$classes \
	        STAMPS=build/synth/classes_$$classes/stamps || exit 1; \
	done
