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

# The DEPTH flag is B's function, which the 1 GHz grade holds and A's
# 1.25 ns database does not. The script refuses a wrong value either way.
PATHS_DEPTH_FLAG ?= $(if $(filter 1250,$(PATHS_PERIOD)),0,1)

# $(call path_classes,RESULTS,SPEF,FILE[,EXTRA[,FLAG]]) runs laypnr on the
# script, with its log beside the file. EXTRA is a file of further classes,
# and FLAG replaces PATHS_DEPTH_FLAG.
define path_classes
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/path_classes.tcl RUN_LOG_NAME_STEM=6_final_path_classes \
	    RESULTS_DIR=$(abspath $(1)) LOG_DIR=$(abspath $(dir $(3))) \
	    PATH_CLASSES_SDC=$(CURDIR)/$(FUNC_SDC) PATH_CLASSES_SPEF=$(abspath $(2)) \
	    PATH_CLASSES_FILE=$(abspath $(3)) PATH_CLASSES_PERIOD=$(PATHS_PERIOD) \
	    PATH_CLASSES_THRESHOLD=$(PATHS_THRESHOLD) PATH_CLASSES_EXTRA=$(if $(4),$(abspath $(4))) \
	    PATH_CLASSES_DEPTH_FLAG=$(or $(5),$(PATHS_DEPTH_FLAG)) \
	    CSW_CLK_PERIOD=$(PATHS_PERIOD) > $(3:.rpt=.log) 2>&1
endef

.PHONY: path-classes path-classes-selftest

path-classes:
	@mkdir -p $(dir $(PATHS_REPORT))
	$(call path_classes,$(RESULTS),$(SPEF),$(PATHS_REPORT)) || { tail -20 $(PATHS_REPORT:.rpt=.log); exit 1; }
	@sed '/^== /,$$d' $(PATHS_REPORT)

# A class whose pattern matches no register, one whose registers have no
# path between them, classes that leave an endpoint out, a catch-all left
# without registers and the DEPTH flag setting of the other design must each
# stop the report.
PATHS_WRONG_FLAG       = $(if $(filter 1,$(PATHS_DEPTH_FLAG)),0,1)
PATHS_WRONG_FLAG_ERROR = $(if $(filter 1,$(PATHS_DEPTH_FLAG)),the design holds the DEPTH flag,class depth_flag pattern)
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
	@if $(call path_classes,$(RESULTS),$(SPEF),$(PATHS_CASE_DIR)/no_other.rpt,tests/cases/path_classes/no_other.tcl); then \
	    echo "path-classes-selftest: classes without the catch-all passed"; exit 1; fi
	@grep -q "endpoints have their worst setup path in no class" $(PATHS_CASE_DIR)/no_other.log \
	    || { echo "path-classes-selftest: the endpoints in no class were not named"; tail -5 $(PATHS_CASE_DIR)/no_other.log; exit 1; }
	@if $(call path_classes,$(RESULTS),$(SPEF),$(PATHS_CASE_DIR)/all_ended.rpt,tests/cases/path_classes/all_ended.tcl); then \
	    echo "path-classes-selftest: a catch-all without registers passed"; exit 1; fi
	@grep -q "class other has no register left to end at" $(PATHS_CASE_DIR)/all_ended.log \
	    || { echo "path-classes-selftest: the empty catch-all was not named"; tail -5 $(PATHS_CASE_DIR)/all_ended.log; exit 1; }
	@if $(call path_classes,$(RESULTS),$(SPEF),$(PATHS_CASE_DIR)/flag.rpt,,$(PATHS_WRONG_FLAG)); then \
	    echo "path-classes-selftest: PATHS_DEPTH_FLAG=$(PATHS_WRONG_FLAG) passed"; exit 1; fi
	@grep -q "$(PATHS_WRONG_FLAG_ERROR)" $(PATHS_CASE_DIR)/flag.log \
	    || { echo "path-classes-selftest: the wrong DEPTH flag setting was not named"; tail -5 $(PATHS_CASE_DIR)/flag.log; exit 1; }
	@echo "path-classes-selftest: a pattern without registers, a class without paths, endpoints in no class,"
	@echo "path-classes-selftest: an empty catch-all and PATHS_DEPTH_FLAG=$(PATHS_WRONG_FLAG) were refused"
