# ==============================================================================
# handoff.mk
# Hand-off views of the routed block
# ==============================================================================

HANDOFF_DIR     := build/handoff
HANDOFF_DB      := $(RESULTS)/6_final.odb
HANDOFF_SCRIPT  := flow/handoff.tcl
HANDOFF_SDC     := constraints/almach_csw_views.sdc
HANDOFF_PDK     := $(FLOW_HOME)/platforms/asap7
HANDOFF_LIB_DIR := $(HANDOFF_PDK)/lib/NLDM
HANDOFF_CORNERS := slow typical fast

OPENROAD ?= openroad
STA      ?= sta

# ------------------------------------------------------------------------------
# Libraries by corner
# ------------------------------------------------------------------------------

# Every threshold flavour of the kit's cells that the layout uses, and the
# SRAMs' typical views, which stand in at every corner.
handoff_libs = $(foreach vt,R L SL,\
                   $(HANDOFF_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                   $(HANDOFF_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                   $(HANDOFF_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                   $(HANDOFF_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
                   $(HANDOFF_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) \
               $(HANDOFF_LIB_DIR)/fakeram7_64x256.lib \
               $(HANDOFF_LIB_DIR)/fakeregfile_64x64.lib

HANDOFF_LIBS_slow    := $(call handoff_libs,SS)
HANDOFF_LIBS_typical := $(call handoff_libs,TT)
HANDOFF_LIBS_fast    := $(call handoff_libs,FF)

$(eval $(call stamp,handoff,$(STAMPS)/6_final.sha $(HANDOFF_SCRIPT) $(HANDOFF_SDC) $(FUNC_SDC),$(HANDOFF_CORNERS)))

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

HANDOFF_RUN = HANDOFF_DB=$(CURDIR)/$(HANDOFF_DB) HANDOFF_THREADS=$(THREADS)

$(HANDOFF_DIR)/almach_csw.lef: $(STAMPS)/handoff.sha $(FINAL_DIR)/final.done
	@mkdir -p $(@D)
	$(HANDOFF_RUN) HANDOFF_STEP=abstract HANDOFF_LEF=$@ \
	    $(LAYPNR) -exit $(HANDOFF_SCRIPT) > $(HANDOFF_DIR)/abstract.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/abstract.log; exit 1; }

# The SPEF is written in the same session as the view.
$(HANDOFF_DIR)/almach_csw_%.lib: $(STAMPS)/handoff.sha $(FINAL_DIR)/final.done
	@mkdir -p $(@D)
	$(HANDOFF_RUN) HANDOFF_STEP=view HANDOFF_CORNER=$* HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" \
	    HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_RULES=$(HANDOFF_PDK)/rcx_patterns.rules \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/almach_csw_$*.spef HANDOFF_LIB=$@ \
	    $(LAYPNR) -exit $(HANDOFF_SCRIPT) > $(HANDOFF_DIR)/view_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/view_$*.log; exit 1; }

# Copies of the final files, the constraints of both modes as read on the
# final tree, the spare map and the scan chains
HANDOFF_COPIES := almach_csw.gds:$(FINAL_DIR)/almach_csw.gds \
                  almach_csw.v:$(FINAL_DIR)/almach_csw.v \
                  almach_csw_func.sdc:$(FINAL_DIR)/almach_csw_final_func.sdc \
                  almach_csw_shift.sdc:$(FINAL_DIR)/almach_csw_final_shift.sdc \
                  almach_csw_spares.txt:$(PLACE_DIR)/almach_csw_spares.txt \
                  almach_csw_chains.txt:$(PLACE_DIR)/almach_csw_chains.txt

$(HANDOFF_DIR)/copies.done: $(STAMPS)/handoff.sha $(FINAL_DIR)/final.done
	@mkdir -p $(@D)
	@for pair in $(HANDOFF_COPIES); do cp $${pair#*:} $(HANDOFF_DIR)/$${pair%%:*} || exit 1; done
	touch $@

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The abstract must read into OpenROAD over the kit's technology LEF, and
# each timing view into OpenSTA, each with every port of the netlist's top.
# $(call handoff_check,LEF,LIBS,FOLDER) checks the files in FOLDER and
# writes FOLDER/check.rpt.
HANDOFF_TECH_LEF := $(HANDOFF_PDK)/lef/asap7_tech_1x_201209.lef

define handoff_check
	@mkdir -p $(3)
	@rm -f $(3)/check.rpt
	@HANDOFF_STEP=check_lef HANDOFF_LEF=$(1) HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) \
	    HANDOFF_NETLIST=$(HANDOFF_DIR)/almach_csw.v HANDOFF_REPORT=$(3)/check.rpt \
	    $(OPENROAD) -no_splash -exit $(HANDOFF_SCRIPT) > $(3)/check_lef.log 2>&1 \
	    || echo "FAIL lef $(notdir $(1)) stopped with exit $$?, see $(3)/check_lef.log" >> $(3)/check.rpt
	@for lib in $(2); do \
	    log=$(3)/check_$$(basename $$lib .lib).log; \
	    HANDOFF_STEP=check_lib HANDOFF_LIB=$$lib HANDOFF_NETLIST=$(HANDOFF_DIR)/almach_csw.v \
	        HANDOFF_REPORT=$(3)/check.rpt HANDOFF_WORK=$(3) $(STA) -no_init -exit $(HANDOFF_SCRIPT) > $$log 2>&1 \
	        || echo "FAIL lib $$(basename $$lib) stopped with exit $$?, see $$log" >> $(3)/check.rpt; \
	done
endef

HANDOFF_VIEWS := $(HANDOFF_DIR)/almach_csw.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/almach_csw_$(corner).lib)

$(HANDOFF_DIR)/handoff.done: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/copies.done
	$(call handoff_check,$(HANDOFF_DIR)/almach_csw.lef,$(filter %.lib,$(HANDOFF_VIEWS)),$(HANDOFF_DIR)/check)
	@cat $(HANDOFF_DIR)/check/check.rpt
	@! grep -q '^FAIL' $(HANDOFF_DIR)/check/check.rpt
	@ls -l $(HANDOFF_DIR) | awk '$$5 > 0 && /almach_csw/ { printf "%12d  %s\n", $$5, $$9 }'
	touch $@

# A view cut off halfway must fail the checks, and so must an abstract that
# reads but lacks one pin (scan_out[11]).
HANDOFF_CASE := $(HANDOFF_DIR)/selftest

handoff-selftest: $(HANDOFF_DIR)/handoff.done
	@mkdir -p $(HANDOFF_CASE)/truncated $(HANDOFF_CASE)/missing_pin
	head -c $$(( $$(stat -c %s $(HANDOFF_DIR)/almach_csw.lef) / 2 )) $(HANDOFF_DIR)/almach_csw.lef \
	    > $(HANDOFF_CASE)/truncated/almach_csw.lef
	head -c $$(( $$(stat -c %s $(HANDOFF_DIR)/almach_csw_slow.lib) / 2 )) $(HANDOFF_DIR)/almach_csw_slow.lib \
	    > $(HANDOFF_CASE)/truncated/almach_csw_slow.lib
	sed '/^  PIN scan_out\[11\]$$/,/^  END scan_out\[11\]$$/d' $(HANDOFF_DIR)/almach_csw.lef \
	    > $(HANDOFF_CASE)/missing_pin/almach_csw.lef
	$(call handoff_check,$(HANDOFF_CASE)/truncated/almach_csw.lef,$(HANDOFF_CASE)/truncated/almach_csw_slow.lib,$(HANDOFF_CASE)/truncated)
	$(call handoff_check,$(HANDOFF_CASE)/missing_pin/almach_csw.lef,,$(HANDOFF_CASE)/missing_pin)
	@cat $(HANDOFF_CASE)/truncated/check.rpt $(HANDOFF_CASE)/missing_pin/check.rpt
	@grep -q '^FAIL lef' $(HANDOFF_CASE)/truncated/check.rpt \
	    || { echo "handoff-selftest: the truncated LEF passed"; exit 1; }
	@grep -q '^FAIL lib' $(HANDOFF_CASE)/truncated/check.rpt \
	    || { echo "handoff-selftest: the truncated Liberty file passed"; exit 1; }
	@grep -q '^FAIL lef .* lacks 1 of' $(HANDOFF_CASE)/missing_pin/check.rpt \
	    || { echo "handoff-selftest: the LEF without scan_out[11] passed"; exit 1; }
	@echo "handoff-selftest: the truncated views and the missing pin were refused"

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: handoff handoff-selftest

handoff: $(HANDOFF_DIR)/handoff.done
