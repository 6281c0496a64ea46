# ==============================================================================
# mtbf.mk
# Synchronizer MTBF of the final layouts
# ==============================================================================

# The reports read each level's final netlist and func parasitics as built
# and never build them, so make mtbf reruns every level on each call.
MTBF_DIR     := build/verify/mtbf
MTBF_LIST    := scripts/synchronizers.txt
MTBF_SLACK   := scripts/sync_slack.tcl
MTBF_PYTHON  ?= python3
MTBF_THREADS := 4
MTBF_LEVELS  := almach_csw almach_csw_c almach_csw_1g almach_csw_1g_c almach_csw_d
STA          ?= sta

# Final folder and clk period in ps of each level
MTBF_FINAL_almach_csw       := build/final
MTBF_FINAL_almach_csw_c     := build/c_final
MTBF_FINAL_almach_csw_1g    := build/1g/final
MTBF_FINAL_almach_csw_1g_c  := build/1g_c_final
MTBF_FINAL_almach_csw_d     := build/d/final
MTBF_PERIOD_almach_csw      := 1250
MTBF_PERIOD_almach_csw_c    := 1250
MTBF_PERIOD_almach_csw_1g   := 1000
MTBF_PERIOD_almach_csw_1g_c := 1000
MTBF_PERIOD_almach_csw_d    := 1250

# The slow corner's libraries as the layout flow reads them: every threshold
# flavour, and the SRAMs' typical views.
MTBF_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MTBF_LIBS    := $(foreach vt,R L SL,\
                    $(MTBF_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                    $(MTBF_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                    $(MTBF_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                    $(MTBF_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                    $(MTBF_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
                $(MTBF_LIB_DIR)/fakeram7_64x256.lib \
                $(MTBF_LIB_DIR)/fakeregfile_64x64.lib

MTBF_REPORTS := $(foreach level,$(MTBF_LEVELS),$(MTBF_DIR)/$(level).rpt)

.PHONY: mtbf mtbf-selftest $(MTBF_REPORTS)

# ------------------------------------------------------------------------------
# Stage slack and MTBF
# ------------------------------------------------------------------------------

# $(call mtbf_slack,LEVEL,NETLIST,SPEF,PERIOD,LIST,OUT) writes OUT.slack in
# one sta session, with its log in OUT.log. Any warning fails the run,
# because parasitics or constraints that miss part of the netlist would
# change the slack unseen.
mtbf_slack = MTBF_LEVEL=$(1) MTBF_NETLIST=$(2) MTBF_SPEF=$(3) MTBF_PERIOD=$(4) CSW_CLK_PERIOD=$(4) \
             MTBF_LIST=$(5) MTBF_SLACK=$(6).slack MTBF_SDC=$(FUNC_SDC) MTBF_LIBS="$(MTBF_LIBS)" \
             $(STA) -no_init -no_splash -threads $(MTBF_THREADS) -exit $(MTBF_SLACK) > $(6).log 2>&1 \
             && { ! grep -q '^Warning' $(6).log || { echo "mtbf: sta warned while reading the layout" >> $(6).log; false; }; }

$(MTBF_REPORTS): $(MTBF_DIR)/%.rpt:
	@mkdir -p $(@D)
	@rm -f $(@:.rpt=.slack) $@
	@for file in $(MTBF_FINAL_$*)/almach_csw.v $(MTBF_FINAL_$*)/almach_csw_final_func.spef; do \
	    test -f $$file || { echo "mtbf: no $$file for $*"; exit 1; }; done
	@echo "mtbf: $* from $(MTBF_FINAL_$*) at a clk period of $(MTBF_PERIOD_$*) ps"
	@$(call mtbf_slack,$*,$(MTBF_FINAL_$*)/almach_csw.v,$(MTBF_FINAL_$*)/almach_csw_final_func.spef,$(MTBF_PERIOD_$*),$(MTBF_LIST),$(@:.rpt=)) || { grep -E '^(Error|Warning)|mtbf:' $(@:.rpt=.log) | tail -5; echo "mtbf: $* failed, see $(@:.rpt=.log)"; exit 1; }
	@$(MTBF_PYTHON) scripts/sync_mtbf.py $(@:.rpt=.slack) $@

mtbf: $(MTBF_REPORTS)

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# Each bad input must stop the run with its own message: a list row that
# does not parse, the grade's netlist with one synchronizer's first stage
# renamed, the same netlist with an ingress lane renamed, which its
# parasitics no longer fit, a list with one synchronizer's stages swapped,
# which leaves no setup path between them, and a slack file with a garbled
# row.
MTBF_CASES     := tests/cases/mtbf
MTBF_CASE_DIR  := $(MTBF_DIR)/case
MTBF_CASE_BASE := $(MTBF_FINAL_almach_csw_1g)

# $(call mtbf_refused,NAME,MESSAGE,COMMAND) passes when COMMAND fails and
# NAME.log in the case folder holds MESSAGE. $(call mtbf_case,NAME,LIST,NETLIST)
# measures the grade's final layout with a bad list or netlist.
mtbf_refused = if $(3); then echo "mtbf-selftest: $(1) passed"; exit 1; fi; \
               grep -q "$(2)" $(MTBF_CASE_DIR)/$(1).log \
                   || { echo "mtbf-selftest: $(1) failed without naming its fault"; tail -5 $(MTBF_CASE_DIR)/$(1).log; exit 1; }; \
               echo "mtbf-selftest: $(1) refused"
mtbf_case    = $(call mtbf_slack,almach_csw_1g,$(3),$(MTBF_CASE_BASE)/almach_csw_final_func.spef,$(MTBF_PERIOD_almach_csw_1g),$(2),$(MTBF_CASE_DIR)/$(1))

mtbf-selftest:
	@rm -rf $(MTBF_CASE_DIR)
	@mkdir -p $(MTBF_CASE_DIR)
	@$(call mtbf_refused,bad_row,bad_row.txt line 7 not understood,$(call mtbf_case,bad_row,$(MTBF_CASES)/bad_row.txt,$(MTBF_CASE_BASE)/almach_csw.v))
	sed -f $(MTBF_CASES)/renamed_stage.sed $(MTBF_CASE_BASE)/almach_csw.v > $(MTBF_CASE_DIR)/renamed.v
	@$(call mtbf_refused,renamed,u_ring.u_request_sync first stage 'u_ring.u_request_sync.meta\*' matches 0 cells,$(call mtbf_case,renamed,$(MTBF_LIST),$(MTBF_CASE_DIR)/renamed.v))
	sed -f $(MTBF_CASES)/renamed_lane.sed $(MTBF_CASE_BASE)/almach_csw.v > $(MTBF_CASE_DIR)/lane.v
	@$(call mtbf_refused,lane,mtbf: sta warned while reading the layout,$(call mtbf_case,lane,$(MTBF_LIST),$(MTBF_CASE_DIR)/lane.v))
	@$(call mtbf_refused,swapped,u_reset_core has 0 setup paths from u_reset_core.rst_n_out,$(call mtbf_case,swapped,$(MTBF_CASES)/swapped.txt,$(MTBF_CASE_BASE)/almach_csw.v))
	@$(call mtbf_refused,garbled,garbled.slack line 7 not understood,$(MTBF_PYTHON) scripts/sync_mtbf.py $(MTBF_CASES)/garbled.slack $(MTBF_CASE_DIR)/garbled.rpt > $(MTBF_CASE_DIR)/garbled.log 2>&1)
	@echo "mtbf-selftest: a bad list row, a renamed stage, parasitics that miss a lane, swapped stages"
	@echo "mtbf-selftest: and a garbled slack row were refused"
