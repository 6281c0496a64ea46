# ==============================================================================
# handoff.mk
# Hand-off views of the routed block
# ==============================================================================

HANDOFF_SCRIPT  := flow/handoff.tcl
HANDOFF_SDC     := constraints/almach_csw_views.sdc
HANDOFF_PDK     := $(FLOW_HOME)/platforms/asap7
HANDOFF_LIB_DIR := $(HANDOFF_PDK)/lib/NLDM
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift

OPENROAD ?= openroad
STA      ?= sta

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The A stepping's final database by default. Another database is handed
# off into a folder of its own by setting these, for the B stepping as
#   make handoff HANDOFF_DIR=build/b/handoff \
#       HANDOFF_DB=build/orfs/results/asap7/almach_csw/b/6_final.odb \
#       HANDOFF_UPSTREAM=build/orfs/stamps/b_final.sha HANDOFF_FINAL=build/b_final \
#       HANDOFF_SPARES=build/b_final/almach_csw_spares.txt
# HANDOFF_FINAL holds the final netlist and GDS, the final run's timing
# reports of both modes (almach_csw_final_MODE.rpt and .sdc) and its
# final.done. The stamp in the hand-off folder hashes HANDOFF_UPSTREAM for
# the database.
HANDOFF_DIR      ?= build/handoff
HANDOFF_DB       ?= $(RESULTS)/6_final.odb
HANDOFF_UPSTREAM ?= $(STAMPS)/6_final.sha
HANDOFF_FINAL    ?= $(FINAL_DIR)
HANDOFF_VERILOG  ?= $(HANDOFF_FINAL)/almach_csw.v
HANDOFF_GDS      ?= $(HANDOFF_FINAL)/almach_csw.gds
HANDOFF_SPARES   ?= $(PLACE_DIR)/almach_csw_spares.txt
HANDOFF_CHAINS   ?= $(PLACE_DIR)/almach_csw_chains.txt

HANDOFF_READY    := $(HANDOFF_FINAL)/final.done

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

# ------------------------------------------------------------------------------
# Stamp
# ------------------------------------------------------------------------------

# As the layout steps' stamps, but kept in the hand-off folder, so that each
# database's hand-off has its own.
HANDOFF_STAMP  := $(HANDOFF_DIR)/inputs.sha
HANDOFF_INPUTS := $(HANDOFF_UPSTREAM) $(HANDOFF_SCRIPT) $(HANDOFF_SDC) $(FUNC_SDC) $(SHIFT_SDC)

$(HANDOFF_STAMP): $(HANDOFF_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(HANDOFF_INPUTS); echo '$(HANDOFF_CORNERS) $(HANDOFF_DB) $(HANDOFF_VERILOG)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $@ changed"; fi

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

HANDOFF_RUN = HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_THREADS=$(THREADS)

$(HANDOFF_DIR)/almach_csw.lef: $(HANDOFF_STAMP) $(HANDOFF_READY)
	@mkdir -p $(@D)
	$(HANDOFF_RUN) HANDOFF_STEP=abstract HANDOFF_LEF=$@ \
	    $(LAYPNR) -exit $(HANDOFF_SCRIPT) > $(HANDOFF_DIR)/abstract.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/abstract.log; exit 1; }

# The SPEF is written in the same session as the view.
$(HANDOFF_DIR)/almach_csw_%.lib: $(HANDOFF_STAMP) $(HANDOFF_READY)
	@mkdir -p $(@D)
	$(HANDOFF_RUN) HANDOFF_STEP=view HANDOFF_CORNER=$* HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" \
	    HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_RULES=$(HANDOFF_PDK)/rcx_patterns.rules \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/almach_csw_$*.spef HANDOFF_LIB=$@ \
	    $(LAYPNR) -exit $(HANDOFF_SCRIPT) > $(HANDOFF_DIR)/view_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/view_$*.log; exit 1; }

# The constraints of each mode, written again with the arrival helper's
# results on the database's own clock tree
HANDOFF_MODE_SDC_func  := $(FUNC_SDC)
HANDOFF_MODE_SDC_shift := $(SHIFT_SDC)

$(HANDOFF_DIR)/almach_csw_%.sdc: $(HANDOFF_STAMP) $(HANDOFF_READY)
	@mkdir -p $(@D)
	$(HANDOFF_RUN) HANDOFF_STEP=sdc HANDOFF_MODE=$* HANDOFF_MODE_SDC=$(HANDOFF_MODE_SDC_$*) \
	    HANDOFF_LIBS_SLOW="$(HANDOFF_LIBS_slow)" HANDOFF_LIBS_FAST="$(HANDOFF_LIBS_fast)" HANDOFF_SDC_OUT=$@ \
	    $(LAYPNR) -exit $(HANDOFF_SCRIPT) > $(HANDOFF_DIR)/sdc_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/sdc_$*.log; exit 1; }

# Copies of the final files, the spare map and the scan chains
HANDOFF_COPIES := almach_csw.gds:$(HANDOFF_GDS) \
                  almach_csw.v:$(HANDOFF_VERILOG) \
                  almach_csw_spares.txt:$(HANDOFF_SPARES) \
                  almach_csw_chains.txt:$(HANDOFF_CHAINS)

$(HANDOFF_DIR)/copies.done: $(HANDOFF_STAMP) $(HANDOFF_READY)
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
HANDOFF_SDCS  := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/almach_csw_$(mode).sdc)

# $(call handoff_sdc_check,MODE,CORNER,SDC,FOLDER,RUN_REPORT) times the
# hand-off netlist and parasitics of CORNER with SDC in sta and laypnr, and
# sta again on the constraints that the final run wrote beside RUN_REPORT.
# flow/handoff.tcl then compares the worst slacks and reads the sta log for
# unmatched objects, and adds its lines to FOLDER/sdc.rpt. The final run
# names the slow library in its driver lines, which a fast session lacks, so
# the reference copy leaves the library out.
define handoff_sdc_check
	@mkdir -p $(4)
	-@sed 's/ -library [^ ]*//' $(basename $(5)).sdc > $(4)/$(1)_$(2)_final.sdc
	-@HANDOFF_STEP=sdc_timing HANDOFF_LIBS="$(HANDOFF_LIBS_$(2))" HANDOFF_NETLIST=$(HANDOFF_DIR)/almach_csw.v \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/almach_csw_$(2).spef HANDOFF_SDC=$(3) HANDOFF_FIGURES=$(4)/$(1)_$(2)_plain.txt \
	    $(STA) -no_init -threads $(THREADS) -exit $(HANDOFF_SCRIPT) > $(4)/$(1)_$(2)_plain.log 2>&1
	-@HANDOFF_STEP=sdc_timing HANDOFF_LIBS="$(HANDOFF_LIBS_$(2))" HANDOFF_NETLIST=$(HANDOFF_DIR)/almach_csw.v \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/almach_csw_$(2).spef HANDOFF_SDC=$(4)/$(1)_$(2)_final.sdc \
	    HANDOFF_FIGURES=$(4)/$(1)_$(2)_final.txt \
	    $(STA) -no_init -threads $(THREADS) -exit $(HANDOFF_SCRIPT) > $(4)/$(1)_$(2)_final.log 2>&1
	-@HANDOFF_STEP=sdc_timing HANDOFF_LIBS="$(HANDOFF_LIBS_$(2))" HANDOFF_NETLIST=$(HANDOFF_DIR)/almach_csw.v \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/almach_csw_$(2).spef HANDOFF_SDC=$(3) HANDOFF_FIGURES=$(4)/$(1)_$(2)_layout.txt \
	    $(LAYPNR) -threads $(THREADS) -exit $(HANDOFF_SCRIPT) > $(4)/$(1)_$(2)_layout.log 2>&1
	@HANDOFF_STEP=sdc_compare HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(3) \
	    HANDOFF_PLAIN_LOG=$(4)/$(1)_$(2)_plain.log HANDOFF_PLAIN_FIGURES=$(4)/$(1)_$(2)_plain.txt \
	    HANDOFF_BLOCK_FIGURES=$(4)/$(1)_$(2)_final.txt HANDOFF_LAYOUT_FIGURES=$(4)/$(1)_$(2)_layout.txt \
	    HANDOFF_RUN_REPORT=$(5) HANDOFF_REPORT=$(4)/sdc.rpt tclsh $(HANDOFF_SCRIPT) > $(4)/$(1)_$(2)_compare.log 2>&1 \
	    || { status=$$?; grep -q '^FAIL' $(4)/$(1)_$(2)_compare.log \
	         || echo "FAIL sdc $(1) $(2): the comparison stopped with exit $$status, see $(4)/$(1)_$(2)_compare.log" >> $(4)/sdc.rpt; }
endef

# Setup is compared at the slow corner, hold at both.
HANDOFF_SDC_CHECK := $(HANDOFF_DIR)/check/sdc

$(HANDOFF_SDC_CHECK)/sdc.rpt: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/copies.done $(HANDOFF_SDCS)
	@mkdir -p $(@D)
	@rm -f $@
	$(call handoff_sdc_check,func,slow,$(HANDOFF_DIR)/almach_csw_func.sdc,$(@D),$(HANDOFF_FINAL)/almach_csw_final_func.rpt)
	$(call handoff_sdc_check,func,fast,$(HANDOFF_DIR)/almach_csw_func.sdc,$(@D),$(HANDOFF_FINAL)/almach_csw_final_func.rpt)
	$(call handoff_sdc_check,shift,slow,$(HANDOFF_DIR)/almach_csw_shift.sdc,$(@D),$(HANDOFF_FINAL)/almach_csw_final_shift.rpt)
	$(call handoff_sdc_check,shift,fast,$(HANDOFF_DIR)/almach_csw_shift.sdc,$(@D),$(HANDOFF_FINAL)/almach_csw_final_shift.rpt)
	@test -s $@ || echo "FAIL sdc: no comparison was written" >> $@

$(HANDOFF_DIR)/handoff.done: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/copies.done $(HANDOFF_SDC_CHECK)/sdc.rpt
	$(call handoff_check,$(HANDOFF_DIR)/almach_csw.lef,$(filter %.lib,$(HANDOFF_VIEWS)),$(HANDOFF_DIR)/check)
	@cat $(HANDOFF_DIR)/check/check.rpt $(HANDOFF_SDC_CHECK)/sdc.rpt
	@! grep -q '^FAIL' $(HANDOFF_DIR)/check/check.rpt $(HANDOFF_SDC_CHECK)/sdc.rpt
	@ls -l $(HANDOFF_DIR) | awk '$$5 > 0 && /almach_csw/ { printf "%12d  %s\n", $$5, $$9 }'
	touch $@

handoff-sdc-check: $(HANDOFF_SDC_CHECK)/sdc.rpt
	@cat $<
	@! grep -q '^FAIL' $<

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

# The constraints check must refuse the func constraints with frame_sync
# renamed to frame_sync_n (a copy kept in tests/cases/handoff_sdc), with a
# late cell derate of 1.07 instead of 1.05, and a final run's report that
# lacks its setup row at the slow corner.
HANDOFF_SDC_CASES := tests/cases/handoff_sdc
HANDOFF_SDC_CASE  := $(HANDOFF_CASE)/sdc

handoff-sdc-selftest: $(HANDOFF_SDC_CHECK)/sdc.rpt
	@rm -rf $(HANDOFF_SDC_CASE)
	@mkdir -p $(HANDOFF_SDC_CASE)/derate $(HANDOFF_SDC_CASE)/report
	sed 's/^set_timing_derate -late 1.05 -cell_delay$$/set_timing_derate -late 1.07 -cell_delay/' \
	    $(HANDOFF_DIR)/almach_csw_func.sdc > $(HANDOFF_SDC_CASE)/derate/almach_csw_func.sdc
	sed '/^setup  *slow /d' $(HANDOFF_FINAL)/almach_csw_final_func.rpt > $(HANDOFF_SDC_CASE)/report/almach_csw_final_func.rpt
	cp $(HANDOFF_FINAL)/almach_csw_final_func.sdc $(HANDOFF_SDC_CASE)/report/almach_csw_final_func.sdc
	$(call handoff_sdc_check,func,slow,$(HANDOFF_SDC_CASES)/almach_csw_func_renamed_port.sdc,$(HANDOFF_SDC_CASE)/renamed_port,$(HANDOFF_FINAL)/almach_csw_final_func.rpt)
	$(call handoff_sdc_check,func,slow,$(HANDOFF_SDC_CASE)/derate/almach_csw_func.sdc,$(HANDOFF_SDC_CASE)/derate,$(HANDOFF_FINAL)/almach_csw_final_func.rpt)
	$(call handoff_sdc_check,func,slow,$(HANDOFF_DIR)/almach_csw_func.sdc,$(HANDOFF_SDC_CASE)/report,$(HANDOFF_SDC_CASE)/report/almach_csw_final_func.rpt)
	@cat $(HANDOFF_SDC_CASE)/renamed_port/sdc.rpt $(HANDOFF_SDC_CASE)/derate/sdc.rpt $(HANDOFF_SDC_CASE)/report/sdc.rpt
	@grep -q "^FAIL sdc func slow: OpenSTA gave .*'frame_sync_n' not found" $(HANDOFF_SDC_CASE)/renamed_port/sdc.rpt \
	    || { echo "handoff-sdc-selftest: the renamed port passed"; exit 1; }
	@grep -q '^FAIL sdc func slow setup: OpenSTA ' $(HANDOFF_SDC_CASE)/derate/sdc.rpt \
	    || { echo "handoff-sdc-selftest: the changed derate passed"; exit 1; }
	@grep -q '^FAIL sdc func slow setup: the final run.s report .* has no row setup slow' $(HANDOFF_SDC_CASE)/report/sdc.rpt \
	    || { echo "handoff-sdc-selftest: the report without its setup row passed"; exit 1; }
	@echo "handoff-sdc-selftest: the renamed port, the changed derate and the missing report row were refused"

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: handoff handoff-selftest handoff-sdc-check handoff-sdc-selftest

handoff: $(HANDOFF_DIR)/handoff.done
