# ==============================================================================
# paths.mk
# Path classes of a final database
# ==============================================================================

# The report reads a final database and its extracted parasitics as built and
# never builds them. RESULTS and SPEF point it at another build, and the
# period that the constraints read from CSW_CLK_PERIOD must come with it:
#   make path-classes RESULTS=build/1g/orfs/results/asap7/almach_csw/base \
#       SPEF=build/1g/final/almach_csw_final_func.spef CSW_CLK_PERIOD=1000
SPEF            ?= $(FINAL_DIR)/almach_csw_final_func.spef
PATHS_DIR       ?= build/paths
PATHS_PERIOD    := $(or $(CSW_CLK_PERIOD),1250)
PATHS_THRESHOLD ?= 250
PATHS_REPORT    ?= $(PATHS_DIR)/almach_csw_path_classes_$(PATHS_PERIOD).rpt
PATHS_CASE_DIR  ?= $(PATHS_DIR)/case

# $(call path_classes,RESULTS,SPEF,FILE[,EXTRA]) runs laypnr on the script,
# with its log beside the file. EXTRA is a file of further classes.
define path_classes
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/path_classes.tcl RUN_LOG_NAME_STEM=6_final_path_classes \
	    RESULTS_DIR=$(abspath $(1)) LOG_DIR=$(abspath $(dir $(3))) \
	    PATH_CLASSES_SDC=$(CURDIR)/$(FUNC_SDC) PATH_CLASSES_SPEF=$(abspath $(2)) \
	    PATH_CLASSES_FILE=$(abspath $(3)) PATH_CLASSES_PERIOD=$(PATHS_PERIOD) \
	    PATH_CLASSES_THRESHOLD=$(PATHS_THRESHOLD) PATH_CLASSES_EXTRA=$(if $(4),$(abspath $(4))) \
	    CSW_CLK_PERIOD=$(PATHS_PERIOD) > $(3:.rpt=.log) 2>&1
endef

.PHONY: path-classes path-classes-selftest

path-classes:
	@mkdir -p $(dir $(PATHS_REPORT))
	$(call path_classes,$(RESULTS),$(SPEF),$(PATHS_REPORT)) || { tail -20 $(PATHS_REPORT:.rpt=.log); exit 1; }
	@sed '/^== /,$$d' $(PATHS_REPORT)

# A class whose pattern matches no register, and one whose registers have no
# path between them, must each stop the report.
path-classes-selftest:
	@mkdir -p $(PATHS_CASE_DIR)
	@if $(call path_classes,$(RESULTS),$(SPEF),$(PATHS_CASE_DIR)/no_match.rpt,tests/cases/path_classes/no_match.tcl); then \
	    echo "path-classes-selftest: a pattern that matches nothing passed"; exit 1; fi
	@grep -q "class arbiter_8 pattern 'u_arbiter_8.\*' matches no registers" $(PATHS_CASE_DIR)/no_match.log \
	    || { echo "path-classes-selftest: the empty pattern was not named"; tail -5 $(PATHS_CASE_DIR)/no_match.log; exit 1; }
	@if $(call path_classes,$(RESULTS),$(SPEF),$(PATHS_CASE_DIR)/no_path.rpt,tests/cases/path_classes/no_path.tcl); then \
	    echo "path-classes-selftest: a class without a path passed"; exit 1; fi
	@grep -q "class ring_to_column has no setup path" $(PATHS_CASE_DIR)/no_path.log \
	    || { echo "path-classes-selftest: the class without a path was not named"; tail -5 $(PATHS_CASE_DIR)/no_path.log; exit 1; }
	@echo "path-classes-selftest: a pattern without registers and a class without paths were refused"
