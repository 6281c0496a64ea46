# ==============================================================================
# d_plan.mk
# Region cell areas for the D floorplan study
# ==============================================================================

REGION_DIR := build/d_plan
REGION_DB  ?= build/orfs/results/asap7/almach_csw/base/6_final.odb

.PHONY: region-area

# ------------------------------------------------------------------------------
# Cell area by region
# ------------------------------------------------------------------------------

# Reads a finished database and builds nothing. The run's log goes to the
# study's own folder, so A's log folder is left as it is.
region-area:
	@test -r $(REGION_DB) || { echo "region-area: $(REGION_DB) is missing"; exit 1; }
	@mkdir -p $(REGION_DIR)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/region_area.tcl RUN_LOG_NAME_STEM=region_area \
	    WORK_HOME=$(CURDIR)/$(REGION_DIR)/orfs REGION_AREA_DB=$(CURDIR)/$(REGION_DB) \
	    > $(REGION_DIR)/region_area.log 2>&1 || { tail -20 $(REGION_DIR)/region_area.log; exit 1; }
	@grep -A8 '^region_area: core' $(REGION_DIR)/region_area.log > $(REGION_DIR)/region_area.rpt \
	    || { tail -20 $(REGION_DIR)/region_area.log; exit 1; }
	@cat $(REGION_DIR)/region_area.rpt
