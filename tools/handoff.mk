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

# The A stepping's final database by default. make handoff-database hands
# off another database into a folder of its own when these are set, as make
# handoff does for the B stepping below. HANDOFF_FINAL holds the final
# netlist, DEF and GDS, the final run's timing reports of both modes
# (almach_csw_final_MODE.rpt and .sdc) and its final.done. The stamp in the
# hand-off folder hashes HANDOFF_UPSTREAM for the database. HANDOFF_ABSTRACT
# is where the abstract of the database is written, and HANDOFF_CHECK_LEF the
# abstract that the check reads with the database's netlist. HANDOFF_CHAINS
# is the stitching's list, which the chains traced on the database must match.
HANDOFF_DIR       ?= build/handoff
HANDOFF_DB        ?= $(RESULTS)/6_final.odb
HANDOFF_UPSTREAM  ?= $(STAMPS)/6_final.sha
HANDOFF_FINAL     ?= $(FINAL_DIR)
HANDOFF_VERILOG   ?= $(HANDOFF_FINAL)/almach_csw.v
HANDOFF_DEF       ?= $(HANDOFF_FINAL)/almach_csw.def
HANDOFF_GDS       ?= $(HANDOFF_FINAL)/almach_csw.gds
HANDOFF_SPARES    ?= $(PLACE_DIR)/almach_csw_spares.txt
HANDOFF_CHAINS    ?= $(PLACE_DIR)/almach_csw_chains.txt
HANDOFF_ABSTRACT  ?= $(HANDOFF_DIR)/almach_csw.lef
HANDOFF_CHECK_LEF ?= $(HANDOFF_ABSTRACT)

# The core period in ps that the constraints read from CSW_CLK_PERIOD, set
# for a speed grade other than 800 MHz. Every step that reads constraints
# gets exactly this value, or none, whatever the caller's environment holds.
# HANDOFF_DB_NAME names such a grade's database in its constraints.
HANDOFF_PERIOD  ?=
HANDOFF_DB_NAME ?=
HANDOFF_ENV      = $(if $(HANDOFF_PERIOD),CSW_CLK_PERIOD=$(HANDOFF_PERIOD),env -u CSW_CLK_PERIOD)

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
HANDOFF_WORDS   = $(HANDOFF_CORNERS) $(HANDOFF_DB) $(HANDOFF_VERILOG) $(HANDOFF_ABSTRACT) $(HANDOFF_COPIES)$(if \
                  $(HANDOFF_PERIOD), period $(HANDOFF_PERIOD) $(HANDOFF_DB_NAME))

$(HANDOFF_STAMP): $(HANDOFF_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(HANDOFF_INPUTS); echo '$(HANDOFF_WORDS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $@ changed"; fi

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

HANDOFF_RUN = $(HANDOFF_ENV) HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_THREADS=$(THREADS)

$(HANDOFF_ABSTRACT): $(HANDOFF_STAMP) $(HANDOFF_READY)
	@mkdir -p $(@D)
	$(HANDOFF_RUN) HANDOFF_STEP=abstract HANDOFF_LEF=$@ \
	    $(LAYPNR) -exit $(HANDOFF_SCRIPT) > $(@D)/abstract.log 2>&1 \
	    || { tail -20 $(@D)/abstract.log; exit 1; }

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
	$(HANDOFF_RUN) $(if $(HANDOFF_DB_NAME),HANDOFF_DB_NAME=$(HANDOFF_DB_NAME)) \
	    HANDOFF_STEP=sdc HANDOFF_MODE=$* HANDOFF_MODE_SDC=$(HANDOFF_MODE_SDC_$*) \
	    HANDOFF_LIBS_SLOW="$(HANDOFF_LIBS_slow)" HANDOFF_LIBS_FAST="$(HANDOFF_LIBS_fast)" HANDOFF_SDC_OUT=$@ \
	    $(LAYPNR) -exit $(HANDOFF_SCRIPT) > $(HANDOFF_DIR)/sdc_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/sdc_$*.log; exit 1; }

# The scan chains as traced on the database
$(HANDOFF_DIR)/almach_csw_chains.txt: $(HANDOFF_STAMP) $(HANDOFF_READY)
	@mkdir -p $(@D)
	$(HANDOFF_RUN) HANDOFF_STEP=chains HANDOFF_CHAINS_OUT=$@ \
	    $(LAYPNR) -exit $(HANDOFF_SCRIPT) > $(HANDOFF_DIR)/chains.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/chains.log; exit 1; }

# Copies of the final files and the spare map. The database goes with its
# DEF, so that a later metal change can start from it.
HANDOFF_COPIES := almach_csw.gds:$(HANDOFF_GDS) \
                  almach_csw.v:$(HANDOFF_VERILOG) \
                  almach_csw.def:$(HANDOFF_DEF) \
                  almach_csw.odb:$(HANDOFF_DB) \
                  almach_csw_spares.txt:$(HANDOFF_SPARES)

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

# $(call handoff_chains_check,TRACED,FOLDER) compares the chains traced on
# the database with the stitching's list and adds its lines to
# FOLDER/check.rpt.
define handoff_chains_check
	@mkdir -p $(2)
	@HANDOFF_STEP=check_chains HANDOFF_CHAINS=$(HANDOFF_CHAINS) HANDOFF_CHAINS_TRACED=$(1) \
	    HANDOFF_REPORT=$(2)/check.rpt tclsh $(HANDOFF_SCRIPT) > $(2)/check_chains.log 2>&1 \
	    || grep -q '^FAIL' $(2)/check_chains.log \
	    || echo "FAIL chains: the comparison stopped, see $(2)/check_chains.log" >> $(2)/check.rpt
endef

HANDOFF_VIEWS := $(HANDOFF_ABSTRACT) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/almach_csw_$(corner).lib)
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
	    $(HANDOFF_ENV) $(STA) -no_init -threads $(THREADS) -exit $(HANDOFF_SCRIPT) > $(4)/$(1)_$(2)_plain.log 2>&1
	-@HANDOFF_STEP=sdc_timing HANDOFF_LIBS="$(HANDOFF_LIBS_$(2))" HANDOFF_NETLIST=$(HANDOFF_DIR)/almach_csw.v \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/almach_csw_$(2).spef HANDOFF_SDC=$(4)/$(1)_$(2)_final.sdc \
	    HANDOFF_FIGURES=$(4)/$(1)_$(2)_final.txt \
	    $(HANDOFF_ENV) $(STA) -no_init -threads $(THREADS) -exit $(HANDOFF_SCRIPT) > $(4)/$(1)_$(2)_final.log 2>&1
	-@HANDOFF_STEP=sdc_timing HANDOFF_LIBS="$(HANDOFF_LIBS_$(2))" HANDOFF_NETLIST=$(HANDOFF_DIR)/almach_csw.v \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/almach_csw_$(2).spef HANDOFF_SDC=$(3) HANDOFF_FIGURES=$(4)/$(1)_$(2)_layout.txt \
	    $(HANDOFF_ENV) $(LAYPNR) -threads $(THREADS) -exit $(HANDOFF_SCRIPT) > $(4)/$(1)_$(2)_layout.log 2>&1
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

$(HANDOFF_DIR)/handoff.done: $(HANDOFF_VIEWS) $(HANDOFF_CHECK_LEF) $(HANDOFF_DIR)/almach_csw_chains.txt \
                             $(HANDOFF_DIR)/copies.done $(HANDOFF_SDC_CHECK)/sdc.rpt
	$(call handoff_check,$(HANDOFF_CHECK_LEF),$(filter %.lib,$(HANDOFF_VIEWS)),$(HANDOFF_DIR)/check)
	$(call handoff_chains_check,$(HANDOFF_DIR)/almach_csw_chains.txt,$(HANDOFF_DIR)/check)
	@cat $(HANDOFF_DIR)/check/check.rpt $(HANDOFF_SDC_CHECK)/sdc.rpt
	@! grep -q '^FAIL' $(HANDOFF_DIR)/check/check.rpt $(HANDOFF_SDC_CHECK)/sdc.rpt
	@ls -l $(HANDOFF_DIR) | awk '$$5 > 0 && /almach_csw/ { printf "%12d  %s\n", $$5, $$9 }'
	touch $@

handoff-sdc-check: $(HANDOFF_SDC_CHECK)/sdc.rpt
	@cat $<
	@! grep -q '^FAIL' $<

# A view cut off halfway must fail the checks, and so must an abstract that
# reads but lacks one pin (scan_out[11]) and a chain list with chain 4 one
# flop short.
HANDOFF_CASE := $(HANDOFF_DIR)/selftest

handoff-selftest: $(HANDOFF_DIR)/handoff.done
	@mkdir -p $(HANDOFF_CASE)/truncated $(HANDOFF_CASE)/missing_pin
	@rm -rf $(HANDOFF_CASE)/chains
	head -c $$(( $$(stat -c %s $(HANDOFF_CHECK_LEF)) / 2 )) $(HANDOFF_CHECK_LEF) \
	    > $(HANDOFF_CASE)/truncated/almach_csw.lef
	head -c $$(( $$(stat -c %s $(HANDOFF_DIR)/almach_csw_slow.lib) / 2 )) $(HANDOFF_DIR)/almach_csw_slow.lib \
	    > $(HANDOFF_CASE)/truncated/almach_csw_slow.lib
	sed '/^  PIN scan_out\[11\]$$/,/^  END scan_out\[11\]$$/d' $(HANDOFF_CHECK_LEF) \
	    > $(HANDOFF_CASE)/missing_pin/almach_csw.lef
	$(call handoff_check,$(HANDOFF_CASE)/truncated/almach_csw.lef,$(HANDOFF_CASE)/truncated/almach_csw_slow.lib,$(HANDOFF_CASE)/truncated)
	$(call handoff_check,$(HANDOFF_CASE)/missing_pin/almach_csw.lef,,$(HANDOFF_CASE)/missing_pin)
	@mkdir -p $(HANDOFF_CASE)/chains
	awk '$$1 == 4 { $$2 = $$2 - 1 } { print }' $(HANDOFF_DIR)/almach_csw_chains.txt > $(HANDOFF_CASE)/chains/almach_csw_chains.txt
	$(call handoff_chains_check,$(HANDOFF_CASE)/chains/almach_csw_chains.txt,$(HANDOFF_CASE)/chains)
	@cat $(HANDOFF_CASE)/truncated/check.rpt $(HANDOFF_CASE)/missing_pin/check.rpt $(HANDOFF_CASE)/chains/check.rpt
	@grep -q '^FAIL lef' $(HANDOFF_CASE)/truncated/check.rpt \
	    || { echo "handoff-selftest: the truncated LEF passed"; exit 1; }
	@grep -q '^FAIL lib' $(HANDOFF_CASE)/truncated/check.rpt \
	    || { echo "handoff-selftest: the truncated Liberty file passed"; exit 1; }
	@grep -q '^FAIL lef .* lacks 1 of' $(HANDOFF_CASE)/missing_pin/check.rpt \
	    || { echo "handoff-selftest: the LEF without scan_out[11] passed"; exit 1; }
	@grep -q '^FAIL chains: chain 4 has ' $(HANDOFF_CASE)/chains/check.rpt \
	    || { echo "handoff-selftest: the short chain 4 passed"; exit 1; }
	@echo "handoff-selftest: the truncated views, the missing pin and the short chain were refused"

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
# Both steppings
# ------------------------------------------------------------------------------

# A's files stay in build/handoff and B's go to build/handoff/b, each with
# its own checks, by the rules above. B changes nothing below M1, so A's
# abstract serves both: B's own abstract is written into the pin check's
# folder alone and must match A's in every PIN section, the outline and the
# obstructions. B's netlist is checked against A's abstract.
HANDOFF_A_LEF  := build/handoff/almach_csw.lef
HANDOFF_B_DIR  := build/handoff/b
HANDOFF_B_PINS := $(HANDOFF_B_DIR)/check/pins
HANDOFF_B_VARS := HANDOFF_DIR=$(HANDOFF_B_DIR) \
                  HANDOFF_DB=$(ORFS_DIR)/results/asap7/almach_csw/b/6_final.odb \
                  HANDOFF_UPSTREAM=$(STAMPS)/b_final.sha HANDOFF_FINAL=build/b_final \
                  HANDOFF_SPARES=build/b_final/almach_csw_spares.txt \
                  HANDOFF_ABSTRACT=$(HANDOFF_B_PINS)/almach_csw.lef HANDOFF_CHECK_LEF=$(HANDOFF_A_LEF)

handoff-b: $(HANDOFF_A_LEF) build/b_final/final.done
	@$(MAKE) --no-print-directory handoff-database $(HANDOFF_B_VARS)

# $(call handoff_pins_check,ABSTRACT,FOLDER[,own[,REFERENCE]]) compares an
# abstract with REFERENCE, A's by default, and writes FOLDER/pins.rpt. With
# own, the obstructions may differ.
define handoff_pins_check
	@mkdir -p $(2)
	@rm -f $(2)/pins.rpt
	@HANDOFF_STEP=compare_abstracts HANDOFF_LEF=$(if $(4),$(4),$(HANDOFF_A_LEF)) HANDOFF_OTHER_LEF=$(1) \
	    $(if $(3),HANDOFF_OBSTRUCTIONS=$(3)) \
	    HANDOFF_REPORT=$(2)/pins.rpt tclsh $(HANDOFF_SCRIPT) > $(2)/pins.log 2>&1 \
	    || grep -q '^FAIL' $(2)/pins.log \
	    || echo "FAIL pins: the comparison stopped, see $(2)/pins.log" >> $(2)/pins.rpt
endef

handoff-pins: handoff-b
	$(call handoff_pins_check,$(HANDOFF_B_PINS)/almach_csw.lef,$(HANDOFF_B_PINS))
	@cat $(HANDOFF_B_PINS)/pins.rpt
	@! grep -q '^FAIL' $(HANDOFF_B_PINS)/pins.rpt

# A copy of B's abstract with ring_out[0] moved by one M5 track (48 nm)
# along the south edge must be refused, on that pin alone.
HANDOFF_PINS_CASE := $(HANDOFF_B_DIR)/selftest/pins

handoff-pins-selftest: handoff-pins
	@mkdir -p $(HANDOFF_PINS_CASE)
	tclsh tests/cases/handoff_b/move_pin.tcl $(HANDOFF_B_PINS)/almach_csw.lef \
	    $(HANDOFF_PINS_CASE)/almach_csw.lef 'ring_out[0]' 0.048
	$(call handoff_pins_check,$(HANDOFF_PINS_CASE)/almach_csw.lef,$(HANDOFF_PINS_CASE))
	@cat $(HANDOFF_PINS_CASE)/pins.rpt
	@grep -q '^FAIL pins: .* PIN ring_out\[0\]: ' $(HANDOFF_PINS_CASE)/pins.rpt \
	    || { echo "handoff-pins-selftest: the moved pin passed"; exit 1; }
	@test $$(grep -c '^FAIL' $(HANDOFF_PINS_CASE)/pins.rpt) -eq 1 \
	    || { echo "handoff-pins-selftest: more than the moved pin was reported"; exit 1; }
	@echo "handoff-pins-selftest: the moved pin was refused"

# ------------------------------------------------------------------------------
# 1 GHz grade
# ------------------------------------------------------------------------------

# The grade is a layout of its own in A's outline and with A's pins. Its files
# go to build/handoff/1g by the rules above, its own abstract included, and
# every step that reads constraints gets the grade's core period from its
# flow settings. Its cells and wires differ from A's, so the pin check holds
# its PIN sections and outline to A's and only notes its obstructions.
HANDOFF_1G_DIR    := build/handoff/1g
HANDOFF_1G_FINAL  := build/1g/final
HANDOFF_1G_PINS   := $(HANDOFF_1G_DIR)/check/pins
HANDOFF_1G_PERIOD := $(shell sed -n 's/^export  *CSW_CLK_PERIOD  *=  *\([0-9][0-9]*\) *$$/\1/p' flow/grade_1g.mk 2>/dev/null)
HANDOFF_1G_VARS   := HANDOFF_DIR=$(HANDOFF_1G_DIR) \
                     HANDOFF_DB=build/1g/orfs/results/asap7/almach_csw/base/6_final.odb \
                     HANDOFF_DB_NAME=1g/base/6_final.odb HANDOFF_PERIOD=$(HANDOFF_1G_PERIOD) \
                     HANDOFF_UPSTREAM=build/1g/orfs/stamps/6_final.sha HANDOFF_FINAL=$(HANDOFF_1G_FINAL) \
                     HANDOFF_SPARES=build/1g/place/almach_csw_spares.txt \
                     HANDOFF_CHAINS=build/1g/place/almach_csw_chains.txt

handoff-1g-period:
	@test -n "$(HANDOFF_1G_PERIOD)" \
	    || { echo "handoff-1g: flow/grade_1g.mk sets no CSW_CLK_PERIOD"; exit 1; }

handoff-1g: $(HANDOFF_1G_FINAL)/final.done handoff-1g-period
	@$(MAKE) --no-print-directory handoff-database $(HANDOFF_1G_VARS)

handoff-1g-sdc-check: $(HANDOFF_1G_FINAL)/final.done handoff-1g-period
	@$(MAKE) --no-print-directory handoff-sdc-check $(HANDOFF_1G_VARS)

# Port wires and port slacks of the grade's final database, at its period
handoff-1g-ports: $(HANDOFF_1G_FINAL)/final.done
	@$(MAKE) --no-print-directory port-report GRADE=1g THREADS=$(THREADS) \
	    PORT_REPORT=$(HANDOFF_1G_DIR)/check/ports/almach_csw_port_wires.rpt \
	    PORT_SPEF=$(HANDOFF_1G_FINAL)/almach_csw_final_func.spef

handoff-1g-pins: handoff-1g $(HANDOFF_A_LEF)
	$(call handoff_pins_check,$(HANDOFF_1G_DIR)/almach_csw.lef,$(HANDOFF_1G_PINS),own)
	@cat $(HANDOFF_1G_PINS)/pins.rpt
	@! grep -q '^FAIL' $(HANDOFF_1G_PINS)/pins.rpt

# The grade's rule must accept a copy of its abstract without the SLVT
# implant obstructions, as a layout without SLVT cells would have, with a
# note, where B's rule refuses it. With those obstructions gone and
# ring_out[0] moved by one M5 track, the grade's rule must refuse that pin
# alone, and it must refuse a copy whose outline is one site wider.
HANDOFF_1G_CASE  := $(HANDOFF_1G_DIR)/selftest/pins
HANDOFF_1G_CASES := tests/cases/handoff_1g

handoff-1g-pins-selftest: handoff-1g-pins
	@rm -rf $(HANDOFF_1G_CASE)
	@mkdir -p $(HANDOFF_1G_CASE)/obstructions $(HANDOFF_1G_CASE)/obstructions_b $(HANDOFF_1G_CASE)/moved \
	    $(HANDOFF_1G_CASE)/wider
	tclsh $(HANDOFF_1G_CASES)/drop_obstruction.tcl $(HANDOFF_1G_DIR)/almach_csw.lef \
	    $(HANDOFF_1G_CASE)/obstructions/almach_csw.lef SLVTN SLVTP
	tclsh tests/cases/handoff_b/move_pin.tcl $(HANDOFF_1G_CASE)/obstructions/almach_csw.lef \
	    $(HANDOFF_1G_CASE)/moved/almach_csw.lef 'ring_out[0]' 0.048
	tclsh $(HANDOFF_1G_CASES)/widen_outline.tcl $(HANDOFF_1G_DIR)/almach_csw.lef \
	    $(HANDOFF_1G_CASE)/wider/almach_csw.lef 0.054
	$(call handoff_pins_check,$(HANDOFF_1G_CASE)/obstructions/almach_csw.lef,$(HANDOFF_1G_CASE)/obstructions,own)
	$(call handoff_pins_check,$(HANDOFF_1G_CASE)/obstructions/almach_csw.lef,$(HANDOFF_1G_CASE)/obstructions_b)
	$(call handoff_pins_check,$(HANDOFF_1G_CASE)/moved/almach_csw.lef,$(HANDOFF_1G_CASE)/moved,own)
	$(call handoff_pins_check,$(HANDOFF_1G_CASE)/wider/almach_csw.lef,$(HANDOFF_1G_CASE)/wider,own)
	@cat $(addsuffix /pins.rpt,$(addprefix $(HANDOFF_1G_CASE)/,obstructions obstructions_b moved wider))
	@grep -q '^PASS pins: ' $(HANDOFF_1G_CASE)/obstructions/pins.rpt \
	    && grep -q '^NOTE pins: the obstructions are its own ' $(HANDOFF_1G_CASE)/obstructions/pins.rpt \
	    || { echo "handoff-1g-pins-selftest: the grade's rule refused other obstructions or gave no note"; exit 1; }
	@grep -q '^FAIL pins: .* the obstructions differ ' $(HANDOFF_1G_CASE)/obstructions_b/pins.rpt \
	    || { echo "handoff-1g-pins-selftest: B's rule passed other obstructions"; exit 1; }
	@grep -q '^FAIL pins: .* PIN ring_out\[0\]: ' $(HANDOFF_1G_CASE)/moved/pins.rpt \
	    || { echo "handoff-1g-pins-selftest: the moved pin passed"; exit 1; }
	@test $$(grep -c '^FAIL' $(HANDOFF_1G_CASE)/moved/pins.rpt) -eq 1 \
	    || { echo "handoff-1g-pins-selftest: more than the moved pin was reported"; exit 1; }
	@grep -q "^FAIL pins: .* outline 'SIZE " $(HANDOFF_1G_CASE)/wider/pins.rpt \
	    || { echo "handoff-1g-pins-selftest: the wider outline passed"; exit 1; }
	@echo "handoff-1g-pins-selftest: other obstructions noted by the grade's rule and refused by B's," \
	    "the moved pin and the wider outline refused"

# ------------------------------------------------------------------------------
# C stepping
# ------------------------------------------------------------------------------

# C is a metal change of B's database, so its files go to build/handoff/c by
# the rules above, as B's do. Its own abstract is written into the pin
# check's folder alone and must match A's in every PIN section, the outline
# and the obstructions, and C's netlist is checked against A's abstract. The
# stamp hashes C's database itself.
HANDOFF_C_DIR   := build/handoff/c
HANDOFF_C_FINAL := build/c_final
HANDOFF_C_DB    := $(ORFS_DIR)/results/asap7/almach_csw/c/6_final.odb
HANDOFF_C_PINS  := $(HANDOFF_C_DIR)/check/pins
HANDOFF_C_VARS  := HANDOFF_DIR=$(HANDOFF_C_DIR) HANDOFF_DB=$(HANDOFF_C_DB) \
                   HANDOFF_UPSTREAM=$(HANDOFF_C_DB) HANDOFF_FINAL=$(HANDOFF_C_FINAL) \
                   HANDOFF_SPARES=$(HANDOFF_C_FINAL)/almach_csw_spares.txt \
                   HANDOFF_ABSTRACT=$(HANDOFF_C_PINS)/almach_csw.lef HANDOFF_CHECK_LEF=$(HANDOFF_A_LEF)

handoff-c: $(HANDOFF_A_LEF) $(HANDOFF_C_FINAL)/final.done
	@$(MAKE) --no-print-directory handoff-database $(HANDOFF_C_VARS)

handoff-c-sdc-check: $(HANDOFF_C_FINAL)/final.done
	@$(MAKE) --no-print-directory handoff-sdc-check $(HANDOFF_C_VARS)

handoff-c-pins: handoff-c
	$(call handoff_pins_check,$(HANDOFF_C_PINS)/almach_csw.lef,$(HANDOFF_C_PINS))
	@cat $(HANDOFF_C_PINS)/pins.rpt
	@! grep -q '^FAIL' $(HANDOFF_C_PINS)/pins.rpt

# Spare maps of B and C, in that order. Every cluster and spare cell must
# stand in C's map as in B's, with its master and place, every spare that B
# uses must be marked as B's map marks it, and C must use spares that B
# leaves free, by changes of its own. For a stepping on another base, awk's
# -v base and stepping name the two maps, base_uses=none holds the base to
# no use at all, and changes lists the stepping's own changes, each of which
# must use a spare.
define HANDOFF_SPARES_AWK
function fail(line) {
    print "FAIL spares: " line
    failed = 1
}

BEGIN {
    if (base == "") base = "B"
    if (stepping == "") stepping = "C"
    if (base_uses == "") base_uses = "required"
    own_changes = split(changes, own_change, " ")
    for (n = 1; n <= own_changes; n++) {
        allowed[own_change[n]] = 1
    }
}

FNR == 1 { map++ }
/^#/ || NF == 0 { next }

{
    cell = ($$0 ~ /^[ \t]/)
    if (cell && (NF == 4 || (NF > 6 && $$5 == "used" && $$6 == "by"))) {
        entry = $$1 " " $$2 " " $$3 " " $$4
        cells[map]++
    } else if (!cell && NF == 5) {
        entry = $$1 " " $$2 " " $$3 " " $$4 " " $$5
        clusters[map]++
    } else {
        fail(FILENAME " has a line that does not read: " $$0)
        next
    }
    entries[map]++
    listed[map, entries[map]] = entry
    name[map, entries[map]] = $$1
    if (cell && NF > 4) {
        use[map, $$1] = substr($$0, index($$0, " used by ") + 9)
    }
}

END {
    if (map != 2 || !cells[1] || !cells[2]) {
        fail("two maps with spare cells are needed, " base "'s and " stepping "'s")
        exit 1
    }

    # Places
    for (i = 1; i <= entries[1] || i <= entries[2]; i++) {
        if (listed[1, i] != listed[2, i]) {
            fail(stepping "'s map lists '" listed[2, i] "' where " base "'s lists '" listed[1, i] "'")
            break
        }
    }

    # Uses of the base
    for (i = 1; i <= entries[1]; i++) {
        cell = name[1, i]
        if (!((1, cell) in use)) {
            continue
        }
        change = substr(use[1, cell], 1, index(use[1, cell], ":") - 1)
        if (!(change in b_count)) {
            b_order[++b_number] = change
        }
        b_count[change]++
        b_used++
        if (!((2, cell) in use)) {
            fail(cell " is free in " stepping "'s map, where " base "'s marks it '" use[1, cell] "'")
        } else if (use[2, cell] != use[1, cell]) {
            fail(cell " is marked '" use[2, cell] "' in " stepping "'s map and '" use[1, cell] "' in " base "'s")
        }
    }
    if (!b_used && base_uses == "required") {
        fail(base "'s map marks no spare as used")
    }
    if (b_used && base_uses == "none") {
        fail(base "'s map marks " b_used " spare" (b_used > 1 ? "s" : "") " as used, where it must leave every spare free")
    }

    # The stepping's own uses
    for (i = 1; i <= entries[2]; i++) {
        cell = name[2, i]
        if (!((2, cell) in use) || ((1, cell) in use)) {
            continue
        }
        change = substr(use[2, cell], 1, index(use[2, cell], ":") - 1)
        if (change in b_count) {
            fail(cell " is marked '" use[2, cell] "' in " stepping "'s map, a change of " base ", where " base "'s leaves it free")
            continue
        }
        if (own_changes && !(change in allowed)) {
            fail(cell " is marked '" use[2, cell] "' in " stepping "'s map, by none of its changes (" changes ")")
            continue
        }
        if (!(change in c_count)) {
            c_order[++c_number] = change
        }
        c_count[change]++
        c_used++
        note[c_used] = "NOTE spares: " listed[2, i] ", " use[2, cell]
    }
    if (!c_used) {
        fail(stepping "'s map uses no spare that " base "'s leaves free")
    }
    for (n = 1; n <= own_changes; n++) {
        if (!(own_change[n] in c_count)) {
            fail(stepping "'s map holds no use by its change " own_change[n])
        }
    }
    if (failed) {
        exit 1
    }

    b_list = ""
    for (n = 1; n <= b_number; n++) {
        b_list = b_list (n > 1 ? ", " : "") b_count[b_order[n]] " by " b_order[n]
    }
    c_list = ""
    for (n = 1; n <= c_number; n++) {
        c_list = c_list (n > 1 ? ", " : "") c_count[c_order[n]] " by " c_order[n]
    }
    printf "PASS spares: %s's map lists the %d clusters and %d spare cells of %s's, each with its master and place\n", stepping, clusters[1], cells[1], base
    if (b_used) {
        printf "PASS spares: %d used by %s (%s), marked as in %s's map\n", b_used, base, b_list, base
    } else {
        printf "PASS spares: %s's map marks no spare as used\n", base
    }
    printf "PASS spares: %d used by %s (%s), free in %s's map\n", c_used, stepping, c_list, base
    printf "NOTE spares: %d of %d spare cells left free\n", cells[2] - b_used - c_used, cells[2]
    for (n = 1; n <= c_used; n++) {
        print note[n]
    }
}
endef
export HANDOFF_SPARES_AWK

# $(call handoff_spares_check,B_MAP,C_MAP,FOLDER[,AWK_OPTIONS]) compares the
# two spare maps and writes FOLDER/spares.rpt.
define handoff_spares_check
	@mkdir -p $(3)
	@awk$(if $(4), $(4)) "$$HANDOFF_SPARES_AWK" $(1) $(2) > $(3)/spares.rpt 2> $(3)/spares.log \
	    || grep -q '^FAIL' $(3)/spares.rpt \
	    || echo "FAIL spares: the comparison stopped, see $(3)/spares.log" >> $(3)/spares.rpt
endef

HANDOFF_B_SPARES := build/b_final/almach_csw_spares.txt
HANDOFF_C_SPARES := $(HANDOFF_C_DIR)/check/spares

handoff-c-spares: handoff-c build/b_final/final.done
	$(call handoff_spares_check,$(HANDOFF_B_SPARES),$(HANDOFF_C_DIR)/almach_csw_spares.txt,$(HANDOFF_C_SPARES))
	@cat $(HANDOFF_C_SPARES)/spares.rpt
	@! grep -q '^FAIL' $(HANDOFF_C_SPARES)/spares.rpt

# The pin check must refuse a copy of C's abstract with a pin ring_rst_pin_n
# beside ring_rst_n, as if the ring node's new port had reached the top, and
# a copy with ring_rst_n moved by one M5 track, each on that pin alone.
HANDOFF_C_CASE  := $(HANDOFF_C_DIR)/selftest
HANDOFF_C_CASES := tests/cases/handoff_c

handoff-c-pins-selftest: handoff-c-pins
	@rm -rf $(HANDOFF_C_CASE)/pins
	@mkdir -p $(HANDOFF_C_CASE)/pins/extra $(HANDOFF_C_CASE)/pins/moved
	tclsh $(HANDOFF_C_CASES)/add_pin.tcl $(HANDOFF_C_PINS)/almach_csw.lef \
	    $(HANDOFF_C_CASE)/pins/extra/almach_csw.lef ring_rst_n ring_rst_pin_n 0.192
	tclsh tests/cases/handoff_b/move_pin.tcl $(HANDOFF_C_PINS)/almach_csw.lef \
	    $(HANDOFF_C_CASE)/pins/moved/almach_csw.lef ring_rst_n 0.048
	$(call handoff_pins_check,$(HANDOFF_C_CASE)/pins/extra/almach_csw.lef,$(HANDOFF_C_CASE)/pins/extra)
	$(call handoff_pins_check,$(HANDOFF_C_CASE)/pins/moved/almach_csw.lef,$(HANDOFF_C_CASE)/pins/moved)
	@cat $(HANDOFF_C_CASE)/pins/extra/pins.rpt $(HANDOFF_C_CASE)/pins/moved/pins.rpt
	@grep -q '^FAIL pins: .* PIN ring_rst_pin_n is extra$$' $(HANDOFF_C_CASE)/pins/extra/pins.rpt \
	    || { echo "handoff-c-pins-selftest: the extra pin passed"; exit 1; }
	@grep -q '^FAIL pins: .* PIN ring_rst_n: ' $(HANDOFF_C_CASE)/pins/moved/pins.rpt \
	    || { echo "handoff-c-pins-selftest: the moved pin passed"; exit 1; }
	@test $$(cat $(HANDOFF_C_CASE)/pins/extra/pins.rpt $(HANDOFF_C_CASE)/pins/moved/pins.rpt | grep -c '^FAIL') -eq 2 \
	    || { echo "handoff-c-pins-selftest: more than the two pins was reported"; exit 1; }
	@echo "handoff-c-pins-selftest: the extra pin and the moved pin were refused"

# The spare check must refuse B's own map as C's, since it holds no use of
# C, a copy of C's map in which the DEPTH flag's flop of B is free, and a
# copy in which one spare cell stands one site (54 nm) east.
handoff-c-spares-selftest: handoff-c-spares
	@rm -rf $(HANDOFF_C_CASE)/spares
	@mkdir -p $(HANDOFF_C_CASE)/spares
	tclsh $(HANDOFF_C_CASES)/edit_spares.tcl $(HANDOFF_C_DIR)/almach_csw_spares.txt \
	    $(HANDOFF_C_CASE)/spares/free.txt free spare_116_flop0
	tclsh $(HANDOFF_C_CASES)/edit_spares.tcl $(HANDOFF_C_DIR)/almach_csw_spares.txt \
	    $(HANDOFF_C_CASE)/spares/moved.txt move spare_000_inv 0.054
	$(call handoff_spares_check,$(HANDOFF_B_SPARES),$(HANDOFF_B_SPARES),$(HANDOFF_C_CASE)/spares/b)
	$(call handoff_spares_check,$(HANDOFF_B_SPARES),$(HANDOFF_C_CASE)/spares/free.txt,$(HANDOFF_C_CASE)/spares/free)
	$(call handoff_spares_check,$(HANDOFF_B_SPARES),$(HANDOFF_C_CASE)/spares/moved.txt,$(HANDOFF_C_CASE)/spares/moved)
	@cat $(addsuffix /spares.rpt,$(addprefix $(HANDOFF_C_CASE)/spares/,b free moved))
	@grep -q "^FAIL spares: C's map uses no spare that B's leaves free$$" $(HANDOFF_C_CASE)/spares/b/spares.rpt \
	    || { echo "handoff-c-spares-selftest: B's map passed as C's"; exit 1; }
	@grep -q "^FAIL spares: spare_116_flop0 is free in C's map, " $(HANDOFF_C_CASE)/spares/free/spares.rpt \
	    || { echo "handoff-c-spares-selftest: the freed flop of B passed"; exit 1; }
	@grep -q "^FAIL spares: C's map lists 'spare_000_inv INVx1_ASAP7_75t_R " $(HANDOFF_C_CASE)/spares/moved/spares.rpt \
	    || { echo "handoff-c-spares-selftest: the moved cell passed"; exit 1; }
	@echo "handoff-c-spares-selftest: B's map, the freed flop of B and the moved cell were refused"

# ------------------------------------------------------------------------------
# C stepping of the 1 GHz grade
# ------------------------------------------------------------------------------

# The grade's C is a metal change of the grade's database, so it stands to the
# grade as C stands to B. Its files go to build/handoff/1g_c at the grade's
# period, its own abstract is written into the pin check's folder alone and
# must match the grade's in every PIN section, the outline and the
# obstructions, and its netlist is checked against the grade's abstract. Its
# chains are checked against the grade's stitching.
HANDOFF_1G_C_DIR   := build/handoff/1g_c
HANDOFF_1G_C_FINAL := build/1g_c_final
HANDOFF_1G_C_DB    := build/1g/orfs/results/asap7/almach_csw/c/6_final.odb
HANDOFF_1G_C_PINS  := $(HANDOFF_1G_C_DIR)/check/pins
HANDOFF_1G_LEF     := $(HANDOFF_1G_DIR)/almach_csw.lef
HANDOFF_1G_C_VARS  := HANDOFF_DIR=$(HANDOFF_1G_C_DIR) HANDOFF_DB=$(HANDOFF_1G_C_DB) \
                      HANDOFF_DB_NAME=1g/c/6_final.odb HANDOFF_PERIOD=$(HANDOFF_1G_PERIOD) \
                      HANDOFF_UPSTREAM=$(HANDOFF_1G_C_DB) HANDOFF_FINAL=$(HANDOFF_1G_C_FINAL) \
                      HANDOFF_SPARES=$(HANDOFF_1G_C_FINAL)/almach_csw_spares.txt \
                      HANDOFF_CHAINS=build/1g/place/almach_csw_chains.txt \
                      HANDOFF_ABSTRACT=$(HANDOFF_1G_C_PINS)/almach_csw.lef HANDOFF_CHECK_LEF=$(HANDOFF_1G_LEF)

handoff-1g-c: handoff-1g $(HANDOFF_1G_C_FINAL)/final.done handoff-1g-period
	@$(MAKE) --no-print-directory handoff-database $(HANDOFF_1G_C_VARS)

handoff-1g-c-sdc-check: $(HANDOFF_1G_C_FINAL)/final.done handoff-1g-period
	@$(MAKE) --no-print-directory handoff-sdc-check $(HANDOFF_1G_C_VARS)

handoff-1g-c-pins: handoff-1g-c
	$(call handoff_pins_check,$(HANDOFF_1G_C_PINS)/almach_csw.lef,$(HANDOFF_1G_C_PINS),,$(HANDOFF_1G_LEF))
	@cat $(HANDOFF_1G_C_PINS)/pins.rpt
	@! grep -q '^FAIL' $(HANDOFF_1G_C_PINS)/pins.rpt

# The grade's map marks no spare used, so every use in the grade's C map is
# its own, by its arming and ID changes.
HANDOFF_1G_SPARES       := build/1g/place/almach_csw_spares.txt
HANDOFF_1G_C_SPARES     := $(HANDOFF_1G_C_DIR)/check/spares
HANDOFF_1G_C_SPARE_RULE := -v base='the grade' -v stepping='1g C' -v base_uses=none -v changes='arm id'

handoff-1g-c-spares: handoff-1g-c
	$(call handoff_spares_check,$(HANDOFF_1G_SPARES),$(HANDOFF_1G_C_DIR)/almach_csw_spares.txt,$(HANDOFF_1G_C_SPARES),$(HANDOFF_1G_C_SPARE_RULE))
	@cat $(HANDOFF_1G_C_SPARES)/spares.rpt
	@! grep -q '^FAIL' $(HANDOFF_1G_C_SPARES)/spares.rpt

# Two netlists, the base's and the stepping's, in that order. Every chain is
# traced in each from its scan_in port to its scan_out port through the scan
# inputs and any buffers and inverters, and the stepping's chains must hold
# the base's flops in the same order. The chain check of the hand-off holds
# only the length and the ends of each chain to the stitching.
define HANDOFF_CHAIN_ORDER_AWK
function fail(line) {
    print "FAIL chains: " line
    failed = 1
}

FNR == 1 {
    map++
    file[map] = FILENAME
    instance = ""
}

$$1 == "input" && $$3 == "scan_in;" && $$2 ~ /^\[[0-9]+:0\]$$/ {
    chains[map] = substr($$2, 2, index($$2, ":") - 2) + 1
}

/^ [A-Za-z][A-Za-z0-9_]* [^ ]+ +\(/ && $$1 !~ /^(input|output|inout|wire|module)$$/ {
    instance = $$2
    master = $$1
}

instance != "" {
    text = $$0
    while (match(text, /\.[A-Za-z0-9_]+\([^()]*\)/)) {
        pin = substr(text, RSTART + 1, RLENGTH - 2)
        text = substr(text, RSTART + RLENGTH)
        net = substr(pin, index(pin, "(") + 1)
        pin = substr(pin, 1, index(pin, "(") - 1)
        sub(/ +$$/, "", net)
        if (pin == "SI") {
            scan_sinks[map, net] = scan_sinks[map, net] " " instance
        } else if (pin == "QN") {
            next_net[map, instance] = net
        } else if (master ~ /^(BUF|HB|INV|CKINV)/ && pin == "A") {
            buffer_sinks[map, net] = buffer_sinks[map, net] " " instance
        } else if (master ~ /^(BUF|HB|INV|CKINV)/ && pin == "Y") {
            next_net[map, instance] = net
        }
    }
    if ($$0 ~ /\);[ \t]*$$/) {
        instance = ""
    }
}

# Scan inputs, and the chain's own scan output, reached from a net
function stops(map, net, port,    queue, head, tail, found, count, sinks, n, passed) {
    head = 1
    tail = 1
    queue[1] = net
    found = ""
    while (head <= tail) {
        net = queue[head++]
        if (net == port) {
            found = found " " port
        }
        count = split(scan_sinks[map, net], sinks, " ")
        for (n = 1; n <= count; n++) {
            found = found " " sinks[n]
        }
        count = split(buffer_sinks[map, net], sinks, " ")
        for (n = 1; n <= count; n++) {
            if (!(sinks[n] in passed) && ((map, sinks[n]) in next_net)) {
                passed[sinks[n]] = 1
                queue[++tail] = next_net[map, sinks[n]]
            }
        }
    }
    return substr(found, 2)
}

function trace(map, chain,    net, port, stop, count, seen, parts) {
    net = "scan_in[" chain "]"
    port = "scan_out[" chain "]"
    count = 0
    while (1) {
        stop = stops(map, net, port)
        if (stop == "" || index(stop, " ")) {
            fail(file[map] ": chain " chain " has " split(stop, parts, " ") " next stops after " count " flops")
            return 0
        }
        if (stop == port) {
            break
        }
        if (stop in seen) {
            fail(file[map] ": chain " chain " loops at " stop)
            return 0
        }
        seen[stop] = 1
        flop[map, chain, ++count] = stop
        if (!((map, stop) in next_net)) {
            fail(file[map] ": chain " chain " stops at " stop ", which drives no scan net")
            return 0
        }
        net = next_net[map, stop]
    }
    flops[map, chain] = count
    return 1
}

END {
    if (map != 2) {
        fail("two netlists are needed, the base's and the stepping's")
        exit 1
    }
    for (m = 1; m <= 2; m++) {
        if (!chains[m]) {
            fail(file[m] " declares no scan_in port")
            exit 1
        }
    }
    if (chains[1] != chains[2]) {
        fail(file[2] " has " chains[2] " chains, " file[1] " " chains[1])
        exit 1
    }

    total = 0
    for (chain = 0; chain < chains[1]; chain++) {
        if (!trace(1, chain) || !trace(2, chain)) {
            continue
        }
        for (place = 1; place <= flops[1, chain] || place <= flops[2, chain]; place++) {
            if (flop[1, chain, place] != flop[2, chain, place]) {
                fail(sprintf("chain %d holds %s at place %d in %s, where %s holds %s", chain, \
                             place > flops[2, chain] ? "no flop" : flop[2, chain, place], place, file[2], \
                             file[1], place > flops[1, chain] ? "no flop" : flop[1, chain, place]))
                break
            }
        }
        total += flops[1, chain]
    }
    if (failed) {
        exit 1
    }
    printf "PASS chains: %s holds the %d chains of %d flops of %s, flop for flop in the same order\n", \
           file[2], chains[1], total, file[1]
}
endef
export HANDOFF_CHAIN_ORDER_AWK

# $(call handoff_chain_order_check,BASE_NETLIST,NETLIST,FOLDER) compares the
# chains of the two netlists and writes FOLDER/chains.rpt.
define handoff_chain_order_check
	@mkdir -p $(3)
	@awk "$$HANDOFF_CHAIN_ORDER_AWK" $(1) $(2) > $(3)/chains.rpt 2> $(3)/chains.log \
	    || grep -q '^FAIL' $(3)/chains.rpt \
	    || echo "FAIL chains: the comparison stopped, see $(3)/chains.log" >> $(3)/chains.rpt
endef

HANDOFF_1G_NETLIST   := $(HANDOFF_1G_FINAL)/almach_csw.v
HANDOFF_1G_C_CHAINS  := $(HANDOFF_1G_C_DIR)/check/chains

handoff-1g-c-chains: handoff-1g-c
	$(call handoff_chain_order_check,$(HANDOFF_1G_NETLIST),$(HANDOFF_1G_C_DIR)/almach_csw.v,$(HANDOFF_1G_C_CHAINS))
	@cat $(HANDOFF_1G_C_CHAINS)/chains.rpt
	@! grep -q '^FAIL' $(HANDOFF_1G_C_CHAINS)/chains.rpt

# The pin check must refuse a copy of the grade's C abstract with ring_rst_n
# moved by one M5 track, on that pin alone, and a copy without the SLVT
# implant obstructions, which the grade's own rule would only note. Held to a
# copy of the grade's abstract with ring_out[0] moved, the grade's C abstract
# must be refused on that pin alone, which shows that the reference given is
# the one read, since A's abstract and the grade's are the same.
HANDOFF_1G_C_CASE  := $(HANDOFF_1G_C_DIR)/selftest
HANDOFF_1G_C_CASES := tests/cases/handoff_1g_c

handoff-1g-c-pins-selftest: handoff-1g-c-pins
	@rm -rf $(HANDOFF_1G_C_CASE)/pins
	@mkdir -p $(HANDOFF_1G_C_CASE)/pins/moved $(HANDOFF_1G_C_CASE)/pins/obstructions $(HANDOFF_1G_C_CASE)/pins/reference
	tclsh tests/cases/handoff_b/move_pin.tcl $(HANDOFF_1G_C_PINS)/almach_csw.lef \
	    $(HANDOFF_1G_C_CASE)/pins/moved/almach_csw.lef ring_rst_n 0.048
	tclsh $(HANDOFF_1G_CASES)/drop_obstruction.tcl $(HANDOFF_1G_C_PINS)/almach_csw.lef \
	    $(HANDOFF_1G_C_CASE)/pins/obstructions/almach_csw.lef SLVTN SLVTP
	tclsh tests/cases/handoff_b/move_pin.tcl $(HANDOFF_1G_LEF) \
	    $(HANDOFF_1G_C_CASE)/pins/reference/grade.lef 'ring_out[0]' 0.048
	$(call handoff_pins_check,$(HANDOFF_1G_C_CASE)/pins/moved/almach_csw.lef,$(HANDOFF_1G_C_CASE)/pins/moved,,$(HANDOFF_1G_LEF))
	$(call handoff_pins_check,$(HANDOFF_1G_C_CASE)/pins/obstructions/almach_csw.lef,$(HANDOFF_1G_C_CASE)/pins/obstructions,,$(HANDOFF_1G_LEF))
	$(call handoff_pins_check,$(HANDOFF_1G_C_PINS)/almach_csw.lef,$(HANDOFF_1G_C_CASE)/pins/reference,,$(HANDOFF_1G_C_CASE)/pins/reference/grade.lef)
	@cat $(addsuffix /pins.rpt,$(addprefix $(HANDOFF_1G_C_CASE)/pins/,moved obstructions reference))
	@grep -q '^FAIL pins: .* PIN ring_rst_n: ' $(HANDOFF_1G_C_CASE)/pins/moved/pins.rpt \
	    && test $$(grep -c '^FAIL' $(HANDOFF_1G_C_CASE)/pins/moved/pins.rpt) -eq 1 \
	    || { echo "handoff-1g-c-pins-selftest: the moved pin passed, or more than it was reported"; exit 1; }
	@grep -q '^FAIL pins: .* the obstructions differ ' $(HANDOFF_1G_C_CASE)/pins/obstructions/pins.rpt \
	    || { echo "handoff-1g-c-pins-selftest: other obstructions passed"; exit 1; }
	@grep -q '^FAIL pins: .*/grade.lef, PIN ring_out\[0\]: ' $(HANDOFF_1G_C_CASE)/pins/reference/pins.rpt \
	    && test $$(grep -c '^FAIL' $(HANDOFF_1G_C_CASE)/pins/reference/pins.rpt) -eq 1 \
	    || { echo "handoff-1g-c-pins-selftest: the moved reference pin passed, or more than it was reported"; exit 1; }
	@echo "handoff-1g-c-pins-selftest: the moved pin, other obstructions and a moved pin of the reference were refused"

# The spare check must refuse the grade's own map as the grade's C, a copy of
# the grade's map that marks the arming gate as used, so that the grade's C
# would take a spare that the grade does not leave free, a copy of the grade's
# C map with a spare inverter marked by a change that is not its own, a copy
# with the two gates of the ID change free, and a copy with one spare inverter
# one site (54 nm) east.
handoff-1g-c-spares-selftest: handoff-1g-c-spares
	@rm -rf $(HANDOFF_1G_C_CASE)/spares
	@mkdir -p $(HANDOFF_1G_C_CASE)/spares
	tclsh $(HANDOFF_C_CASES)/edit_spares.tcl $(HANDOFF_1G_SPARES) $(HANDOFF_1G_C_CASE)/spares/grade_used.txt \
	    mark spare_036_ao22 arm 'arming only while the request is low and ring_rst_n high'
	tclsh $(HANDOFF_C_CASES)/edit_spares.tcl $(HANDOFF_1G_C_DIR)/almach_csw_spares.txt \
	    $(HANDOFF_1G_C_CASE)/spares/other_change.txt mark spare_000_inv stop 'stop input tied low'
	tclsh $(HANDOFF_C_CASES)/edit_spares.tcl $(HANDOFF_1G_C_DIR)/almach_csw_spares.txt \
	    $(HANDOFF_1G_C_CASE)/spares/id_half.txt free spare_116_aoi22
	tclsh $(HANDOFF_C_CASES)/edit_spares.tcl $(HANDOFF_1G_C_CASE)/spares/id_half.txt \
	    $(HANDOFF_1G_C_CASE)/spares/id_free.txt free spare_117_aoi22
	tclsh $(HANDOFF_C_CASES)/edit_spares.tcl $(HANDOFF_1G_C_DIR)/almach_csw_spares.txt \
	    $(HANDOFF_1G_C_CASE)/spares/moved.txt move spare_000_inv 0.054
	$(call handoff_spares_check,$(HANDOFF_1G_SPARES),$(HANDOFF_1G_SPARES),$(HANDOFF_1G_C_CASE)/spares/grade,$(HANDOFF_1G_C_SPARE_RULE))
	$(call handoff_spares_check,$(HANDOFF_1G_C_CASE)/spares/grade_used.txt,$(HANDOFF_1G_C_DIR)/almach_csw_spares.txt,$(HANDOFF_1G_C_CASE)/spares/used,$(HANDOFF_1G_C_SPARE_RULE))
	$(call handoff_spares_check,$(HANDOFF_1G_SPARES),$(HANDOFF_1G_C_CASE)/spares/other_change.txt,$(HANDOFF_1G_C_CASE)/spares/other,$(HANDOFF_1G_C_SPARE_RULE))
	$(call handoff_spares_check,$(HANDOFF_1G_SPARES),$(HANDOFF_1G_C_CASE)/spares/id_free.txt,$(HANDOFF_1G_C_CASE)/spares/id,$(HANDOFF_1G_C_SPARE_RULE))
	$(call handoff_spares_check,$(HANDOFF_1G_SPARES),$(HANDOFF_1G_C_CASE)/spares/moved.txt,$(HANDOFF_1G_C_CASE)/spares/moved,$(HANDOFF_1G_C_SPARE_RULE))
	@cat $(addsuffix /spares.rpt,$(addprefix $(HANDOFF_1G_C_CASE)/spares/,grade used other id moved))
	@grep -q "^FAIL spares: 1g C's map uses no spare that the grade's leaves free$$" $(HANDOFF_1G_C_CASE)/spares/grade/spares.rpt \
	    || { echo "handoff-1g-c-spares-selftest: the grade's map passed as the grade's C"; exit 1; }
	@grep -q "^FAIL spares: the grade's map marks 1 spare as used, " $(HANDOFF_1G_C_CASE)/spares/used/spares.rpt \
	    || { echo "handoff-1g-c-spares-selftest: a spare used in the grade passed"; exit 1; }
	@grep -q "^FAIL spares: spare_000_inv is marked 'stop: .*, by none of its changes (arm id)$$" $(HANDOFF_1G_C_CASE)/spares/other/spares.rpt \
	    || { echo "handoff-1g-c-spares-selftest: a use by another change passed"; exit 1; }
	@grep -q "^FAIL spares: 1g C's map holds no use by its change id$$" $(HANDOFF_1G_C_CASE)/spares/id/spares.rpt \
	    || { echo "handoff-1g-c-spares-selftest: the map without the ID change passed"; exit 1; }
	@grep -q "^FAIL spares: 1g C's map lists 'spare_000_inv INVx1_ASAP7_75t_R " $(HANDOFF_1G_C_CASE)/spares/moved/spares.rpt \
	    || { echo "handoff-1g-c-spares-selftest: the moved cell passed"; exit 1; }
	@echo "handoff-1g-c-spares-selftest: the grade's map, a spare used in the grade, a use by another change," \
	    "the ID change's gates freed and the moved cell were refused"

# The chain comparison must refuse a copy of the grade's C netlist in which
# the two flops of the arming change's synchronizer, neighbours on one chain,
# trade names, which the hand-off's own chain check passes, and a copy cut
# off halfway.
handoff-1g-c-chains-selftest: handoff-1g-c-chains
	@rm -rf $(HANDOFF_1G_C_CASE)/chains
	@mkdir -p $(HANDOFF_1G_C_CASE)/chains
	tclsh $(HANDOFF_1G_C_CASES)/swap_flops.tcl $(HANDOFF_1G_C_DIR)/almach_csw.v \
	    $(HANDOFF_1G_C_CASE)/chains/swapped.v spare_076_flop0 spare_076_flop1
	head -c $$(( $$(stat -c %s $(HANDOFF_1G_C_DIR)/almach_csw.v) / 2 )) $(HANDOFF_1G_C_DIR)/almach_csw.v \
	    > $(HANDOFF_1G_C_CASE)/chains/truncated.v
	$(call handoff_chain_order_check,$(HANDOFF_1G_NETLIST),$(HANDOFF_1G_C_CASE)/chains/swapped.v,$(HANDOFF_1G_C_CASE)/chains/swapped)
	$(call handoff_chain_order_check,$(HANDOFF_1G_NETLIST),$(HANDOFF_1G_C_CASE)/chains/truncated.v,$(HANDOFF_1G_C_CASE)/chains/truncated)
	@cat $(HANDOFF_1G_C_CASE)/chains/swapped/chains.rpt $(HANDOFF_1G_C_CASE)/chains/truncated/chains.rpt
	@grep -q '^FAIL chains: chain [0-9]* holds spare_076_flop[01] at place ' $(HANDOFF_1G_C_CASE)/chains/swapped/chains.rpt \
	    && test $$(grep -c '^FAIL' $(HANDOFF_1G_C_CASE)/chains/swapped/chains.rpt) -eq 1 \
	    || { echo "handoff-1g-c-chains-selftest: the swapped flops passed, or more than their chain was reported"; exit 1; }
	@grep -q '^FAIL chains: ' $(HANDOFF_1G_C_CASE)/chains/truncated/chains.rpt \
	    && ! grep -q '^PASS' $(HANDOFF_1G_C_CASE)/chains/truncated/chains.rpt \
	    || { echo "handoff-1g-c-chains-selftest: the truncated netlist passed"; exit 1; }
	@echo "handoff-1g-c-chains-selftest: the swapped flops and the truncated netlist were refused"

# ------------------------------------------------------------------------------
# D stepping
# ------------------------------------------------------------------------------

# D is a layout of its own in a smaller outline, with A's pins on A's edges
# but at its own places. Its files go to build/handoff/d by the rules above,
# its own abstract included, at A's period. Its database sits in a base
# folder of its own, so its constraints name it in HANDOFF_DB_NAME.
HANDOFF_D_DIR    := build/handoff/d
HANDOFF_D_FINAL  := build/d/final
HANDOFF_D_PLACE  := build/d/place
HANDOFF_D_VARS   := HANDOFF_DIR=$(HANDOFF_D_DIR) \
                    HANDOFF_DB=build/d/orfs/results/asap7/almach_csw/base/6_final.odb \
                    HANDOFF_DB_NAME=d/base/6_final.odb \
                    HANDOFF_UPSTREAM=build/d/orfs/stamps/6_final.sha HANDOFF_FINAL=$(HANDOFF_D_FINAL) \
                    HANDOFF_SPARES=$(HANDOFF_D_PLACE)/almach_csw_spares.txt \
                    HANDOFF_CHAINS=$(HANDOFF_D_PLACE)/almach_csw_chains.txt

handoff-d: $(HANDOFF_D_FINAL)/final.done
	@$(MAKE) --no-print-directory handoff-database $(HANDOFF_D_VARS)

handoff-d-sdc-check: $(HANDOFF_D_FINAL)/final.done
	@$(MAKE) --no-print-directory handoff-sdc-check $(HANDOFF_D_VARS)

# The views' own checks must refuse D's truncated views, the abstract
# without scan_out[11] and chain 4 one flop short, as they do A's.
handoff-d-selftest: handoff-d
	@$(MAKE) --no-print-directory handoff-selftest $(HANDOFF_D_VARS)

# A's abstract, D's abstract and D's final DEF, in that order. D's outline
# must be the die of its settings and DEF, and every pin must stand where the
# DEF places it, on the layer and edge that A's abstract gives it. Pins on
# the west and east edges keep A's order along the edge, and those on the
# north and south edges keep it within each port, since the scan pins are
# spread over the width and the control pins are not. -v die gives the
# settings' die.
define HANDOFF_D_PINS_AWK
function fail(line) {
    print "FAIL pins: " line
    failed = 1
}

function near(a, b) {
    return a - b < 0.0005 && b - a < 0.0005
}

# Edge of a pin rectangle and its place along that edge
function edge(l, b, r, t, width, height) {
    if (l < 0.0005) return "west"
    if (r > width - 0.0005) return "east"
    if (b < 0.0005) return "south"
    if (t > height - 0.0005) return "north"
    return "inside"
}

function base(pin) {
    sub(/\[.*/, "", pin)
    return pin
}

function along(side, l, b, r, t) {
    return (side == "west" || side == "east") ? (b + t) / 2 : (l + r) / 2
}

FNR == 1 {
    file++
    name[file] = FILENAME
    pin = ""
    section = ""
}

# Abstracts: A's, then D's
file <= 2 && $$1 == "SIZE" {
    width[file] = $$2
    height[file] = $$4
}

file <= 2 && $$1 == "PIN" {
    pin = $$2
    use = "SIGNAL"
}

file <= 2 && pin != "" && $$1 == "USE" {
    use = $$2
    sub(/;$$/, "", use)
}

file <= 2 && pin != "" && $$1 == "LAYER" && !((file, pin) in layer) {
    layer[file, pin] = $$2
}

file <= 2 && pin != "" && $$1 == "RECT" && use != "POWER" && use != "GROUND" && !((file, pin) in rect) {
    rect[file, pin] = $$2 " " $$3 " " $$4 " " $$5
    if (file == 1) reference[++references] = pin
    else pins[file]++
}

file <= 2 && $$1 == "END" && $$2 == pin {
    pin = ""
}

# D's DEF
file == 3 && $$1 == "DIEAREA" {
    die_width = $$7 / units
    die_height = $$8 / units
}

file == 3 && $$1 == "UNITS" {
    units = $$4
}

file == 3 && /^PINS / { section = "PINS" }
file == 3 && /^END PINS/ { section = "" }

file == 3 && section == "PINS" && $$1 == "-" {
    pin = ($$0 ~ /\+ USE (SIGNAL|CLOCK)/) ? $$2 : ""
}

file == 3 && section == "PINS" && pin != "" && $$1 == "+" && $$2 == "LAYER" {
    shape[pin] = $$5 " " $$6 " " $$9 " " $$10
}

file == 3 && section == "PINS" && pin != "" && $$1 == "+" && ($$2 == "FIXED" || $$2 == "PLACED") {
    if ($$7 != "N") {
        fail(name[3] ": pin " pin " has orientation " $$7)
    }
    split(shape[pin], corner, " ")
    placed[pin] = sprintf("%g %g %g %g", (corner[1] + $$4) / units, (corner[2] + $$5) / units,
                          (corner[3] + $$4) / units, (corner[4] + $$5) / units)
    def_pins++
}

END {
    if (file != 3 || !references || !pins[2] || !def_pins) {
        fail("A's abstract, D's abstract and D's DEF, each with signal pins, are needed")
        exit 1
    }

    # Outline
    split(die, goal, " ")
    if (!near(width[2], goal[1]) || !near(height[2], goal[2]) || !near(width[2], die_width) || !near(height[2], die_height)) {
        fail(name[2] " has SIZE " width[2] " BY " height[2] ", the settings' die is " goal[1] " x " goal[2] \
             " and the DEF's " die_width " x " die_height)
    }

    # Pins against the DEF and A's edges
    for (n = 1; n <= references; n++) {
        pin = reference[n]
        if (!((2, pin) in rect)) {
            fail(name[2] " lacks pin " pin)
            continue
        }
        if (!(pin in placed)) {
            fail(name[3] " lacks pin " pin)
            continue
        }
        split(rect[2, pin], own, " ")
        split(placed[pin], laid, " ")
        if (!near(own[1], laid[1]) || !near(own[2], laid[2]) || !near(own[3], laid[3]) || !near(own[4], laid[4])) {
            fail(pin " is at " rect[2, pin] " in " name[2] " and " placed[pin] " in " name[3])
        }
        if (layer[2, pin] != layer[1, pin]) {
            fail(pin " is on " layer[2, pin] " in " name[2] " and on " layer[1, pin] " in " name[1])
        }
        split(rect[1, pin], theirs, " ")
        side_a = edge(theirs[1], theirs[2], theirs[3], theirs[4], width[1], height[1])
        side_d = edge(own[1], own[2], own[3], own[4], width[2], height[2])
        if (side_d == "inside") {
            fail(pin " touches no edge of the outline of " name[2])
            continue
        }
        if (side_a != side_d) {
            fail(pin " is on the " side_d " edge, and on the " side_a " edge in " name[1])
            continue
        }
        side[pin] = side_d
        spot_a[pin] = along(side_a, theirs[1], theirs[2], theirs[3], theirs[4])
        spot_d[pin] = along(side_d, own[1], own[2], own[3], own[4])
        count[side_d]++
    }
    if (pins[2] != references) {
        fail(name[2] " has " pins[2] " signal pins, " name[1] " " references)
    }
    if (def_pins != references) {
        fail(name[3] " has " def_pins " signal pins, " name[1] " " references)
    }

    # Order along each edge
    misses = 0
    for (n = 1; n <= references; n++) {
        p = reference[n]
        if (!(p in side)) continue
        for (m = n + 1; m <= references; m++) {
            q = reference[m]
            if (!(q in side) || side[q] != side[p]) continue
            if (side[p] != "west" && side[p] != "east" && base(p) != base(q)) continue
            if ((spot_a[p] < spot_a[q]) != (spot_d[p] < spot_d[q]) || (spot_a[p] == spot_a[q]) != (spot_d[p] == spot_d[q])) {
                if (!misses++) first = p " and " q " on the " side[p] " edge"
            }
        }
    }
    if (misses) {
        fail(misses " pairs of pins in another order than in " name[1] ", first " first)
    }
    if (failed) {
        exit 1
    }
    printf "PASS pins: %s has the outline %s x %s um of D's settings and DEF\n", name[2], width[2], height[2]
    printf "PASS pins: its %d signal pins stand where %s places them\n", references, name[3]
    printf "PASS pins: each on its layer and edge in %s, west and east in its order, north and south in its order by port (west %d, east %d, north %d, south %d)\n", \
           name[1], count["west"], count["east"], count["north"], count["south"]
}
endef
export HANDOFF_D_PINS_AWK

# The die is the frozen core with margins of 24 sites and 4 rows each side,
# as the floorplan hook makes it.
HANDOFF_D_DIE := $(shell awk '$$1 == "export" && $$2 == "FROZEN_CORE" { printf "%.3f %.3f", $$4 + 2.592, $$5 + 2.16 }' \
                     flow/grade_d.mk 2>/dev/null)
HANDOFF_D_PINS := $(HANDOFF_D_DIR)/check/pins

# $(call handoff_d_pins_check,ABSTRACT,FOLDER[,REFERENCE]) holds ABSTRACT to
# D's DEF and to REFERENCE, A's abstract by default, and writes
# FOLDER/pins.rpt. A's abstract is read and never built here.
define handoff_d_pins_check
	@mkdir -p $(2)
	@awk -v die="$(HANDOFF_D_DIE)" "$$HANDOFF_D_PINS_AWK" $(if $(3),$(3),$(HANDOFF_A_LEF)) $(1) \
	    $(HANDOFF_D_FINAL)/almach_csw.def > $(2)/pins.rpt 2> $(2)/pins.log \
	    || grep -q '^FAIL' $(2)/pins.rpt \
	    || echo "FAIL pins: the comparison stopped, see $(2)/pins.log" >> $(2)/pins.rpt
endef

handoff-d-pins: handoff-d
	@test -n "$(HANDOFF_D_DIE)" || { echo "handoff-d-pins: flow/grade_d.mk sets no FROZEN_CORE"; exit 1; }
	$(call handoff_d_pins_check,$(HANDOFF_D_DIR)/almach_csw.lef,$(HANDOFF_D_PINS))
	@cat $(HANDOFF_D_PINS)/pins.rpt
	@! grep -q '^FAIL' $(HANDOFF_D_PINS)/pins.rpt

# D's spare map and final DEF, in that order. Every cluster and cell line
# must read, every cell must stand in the DEF with its master and place, and
# no spare may be used, since D is a layout of its own and no metal change
# of it has been made.
define HANDOFF_D_SPARES_AWK
function fail(line) {
    print "FAIL spares: " line
    failed = 1
}

FNR == 1 {
    file++
    name[file] = FILENAME
}

# The map
file == 1 && (/^#/ || NF == 0) { next }

file == 1 {
    if ($$0 ~ /^[ \t]/ && NF == 4) {
        cells++
        cell[cells] = $$1
        want[$$1] = $$2 " " $$3 " " $$4
    } else if ($$0 ~ /^[ \t]/ && NF > 6 && $$5 == "used" && $$6 == "by") {
        cells++
        used++
        fail($$1 " is marked '" substr($$0, index($$0, " used by ") + 9) "', where D leaves every spare free")
    } else if ($$0 !~ /^[ \t]/ && NF == 5) {
        clusters++
    } else {
        fail(name[1] " has a line that does not read: " $$0)
    }
    next
}

# The final DEF
file == 2 && $$1 == "UNITS" { units = $$4 }

file == 2 && $$1 == "-" && ($$2 in want) && ($$4 == "+") {
    found[$$2] = sprintf("%s %.3f %.3f", $$3, $$7 / units, $$8 / units)
}

END {
    if (file != 2 || !clusters || !cells) {
        fail("D's spare map with clusters and cells, and D's DEF, are needed")
        exit 1
    }
    for (n = 1; n <= cells; n++) {
        c = cell[n]
        if (!(c in want)) continue
        if (!(c in found)) {
            fail(c " of " name[1] " is not in " name[2])
        } else if (found[c] != want[c]) {
            fail(c " is '" want[c] "' in " name[1] " and '" found[c] "' in " name[2])
        }
    }
    if (failed) {
        exit 1
    }
    printf "PASS spares: %s lists %d clusters and %d spare cells, each with the master and place of %s\n", \
           name[1], clusters, cells, name[2]
    printf "PASS spares: every spare cell is free\n"
}
endef
export HANDOFF_D_SPARES_AWK

HANDOFF_D_SPARES := $(HANDOFF_D_DIR)/check/spares

# $(call handoff_d_spares_check,MAP,FOLDER) writes FOLDER/spares.rpt.
define handoff_d_spares_check
	@mkdir -p $(2)
	@awk "$$HANDOFF_D_SPARES_AWK" $(1) $(HANDOFF_D_FINAL)/almach_csw.def > $(2)/spares.rpt 2> $(2)/spares.log \
	    || grep -q '^FAIL' $(2)/spares.rpt \
	    || echo "FAIL spares: the comparison stopped, see $(2)/spares.log" >> $(2)/spares.rpt
endef

handoff-d-spares: handoff-d
	$(call handoff_d_spares_check,$(HANDOFF_D_DIR)/almach_csw_spares.txt,$(HANDOFF_D_SPARES))
	@cat $(HANDOFF_D_SPARES)/spares.rpt
	@! grep -q '^FAIL' $(HANDOFF_D_SPARES)/spares.rpt

# The pin check must refuse a copy of D's abstract with ring_out[0] moved by
# one M5 track, on that pin alone, a copy one site wider, A's abstract in
# the place of D's, and D's abstract against a copy of A's in which
# ring_in[0] stands between ring_in[1] and ring_in[2], on the order alone.
HANDOFF_D_CASE := $(HANDOFF_D_DIR)/selftest

handoff-d-pins-selftest: handoff-d-pins
	@rm -rf $(HANDOFF_D_CASE)/pins
	@mkdir -p $(HANDOFF_D_CASE)/pins/moved $(HANDOFF_D_CASE)/pins/wider $(HANDOFF_D_CASE)/pins/a $(HANDOFF_D_CASE)/pins/order
	tclsh tests/cases/handoff_b/move_pin.tcl $(HANDOFF_D_DIR)/almach_csw.lef \
	    $(HANDOFF_D_CASE)/pins/moved/almach_csw.lef 'ring_out[0]' 0.048
	tclsh $(HANDOFF_1G_CASES)/widen_outline.tcl $(HANDOFF_D_DIR)/almach_csw.lef \
	    $(HANDOFF_D_CASE)/pins/wider/almach_csw.lef 0.054
	tclsh tests/cases/handoff_b/move_pin.tcl $(HANDOFF_A_LEF) \
	    $(HANDOFF_D_CASE)/pins/order/a.lef 'ring_in[0]' -0.576
	$(call handoff_d_pins_check,$(HANDOFF_D_CASE)/pins/moved/almach_csw.lef,$(HANDOFF_D_CASE)/pins/moved)
	$(call handoff_d_pins_check,$(HANDOFF_D_CASE)/pins/wider/almach_csw.lef,$(HANDOFF_D_CASE)/pins/wider)
	$(call handoff_d_pins_check,$(HANDOFF_A_LEF),$(HANDOFF_D_CASE)/pins/a)
	$(call handoff_d_pins_check,$(HANDOFF_D_DIR)/almach_csw.lef,$(HANDOFF_D_CASE)/pins/order,$(HANDOFF_D_CASE)/pins/order/a.lef)
	@for case in moved wider a order; do grep -m3 '^FAIL' $(HANDOFF_D_CASE)/pins/$$case/pins.rpt | sed "s/^/$$case: /"; done
	@grep -q '^FAIL pins: ring_out\[0\] is at ' $(HANDOFF_D_CASE)/pins/moved/pins.rpt \
	    && test $$(grep -c '^FAIL' $(HANDOFF_D_CASE)/pins/moved/pins.rpt) -eq 1 \
	    || { echo "handoff-d-pins-selftest: the moved pin passed, or more than it was reported"; exit 1; }
	@grep -q '^FAIL pins: .* has SIZE 169.182 BY 201.96,' $(HANDOFF_D_CASE)/pins/wider/pins.rpt \
	    || { echo "handoff-d-pins-selftest: the wider outline passed"; exit 1; }
	@grep -q '^FAIL pins: .* has SIZE 189.108 BY 225.99,' $(HANDOFF_D_CASE)/pins/a/pins.rpt \
	    || { echo "handoff-d-pins-selftest: A's abstract passed as D's"; exit 1; }
	@grep -q '^FAIL pins: 1 pairs of pins in another order than in .*, first ring_in\[0\] and ring_in\[1\] on the north edge$$' \
	    $(HANDOFF_D_CASE)/pins/order/pins.rpt \
	    && test $$(grep -c '^FAIL' $(HANDOFF_D_CASE)/pins/order/pins.rpt) -eq 1 \
	    || { echo "handoff-d-pins-selftest: the pin out of order passed, or more than it was reported"; exit 1; }
	@echo "handoff-d-pins-selftest: the moved pin, the wider outline, A's abstract and the pin out of order were refused"

# The spare check must refuse a copy of D's map with a spare inverter marked
# as used by a change, and a copy with it one site (54 nm) east.
handoff-d-spares-selftest: handoff-d-spares
	@rm -rf $(HANDOFF_D_CASE)/spares
	@mkdir -p $(HANDOFF_D_CASE)/spares
	tclsh $(HANDOFF_C_CASES)/edit_spares.tcl $(HANDOFF_D_DIR)/almach_csw_spares.txt \
	    $(HANDOFF_D_CASE)/spares/used.txt mark spare_000_inv arm 'arming held while ring_rst_n is low'
	tclsh $(HANDOFF_C_CASES)/edit_spares.tcl $(HANDOFF_D_DIR)/almach_csw_spares.txt \
	    $(HANDOFF_D_CASE)/spares/moved.txt move spare_000_inv 0.054
	$(call handoff_d_spares_check,$(HANDOFF_D_CASE)/spares/used.txt,$(HANDOFF_D_CASE)/spares/used)
	$(call handoff_d_spares_check,$(HANDOFF_D_CASE)/spares/moved.txt,$(HANDOFF_D_CASE)/spares/moved)
	@cat $(HANDOFF_D_CASE)/spares/used/spares.rpt $(HANDOFF_D_CASE)/spares/moved/spares.rpt
	@grep -q "^FAIL spares: spare_000_inv is marked 'arm: " $(HANDOFF_D_CASE)/spares/used/spares.rpt \
	    || { echo "handoff-d-spares-selftest: the used spare passed"; exit 1; }
	@grep -q "^FAIL spares: spare_000_inv is 'INVx1_ASAP7_75t_R " $(HANDOFF_D_CASE)/spares/moved/spares.rpt \
	    || { echo "handoff-d-spares-selftest: the moved cell passed"; exit 1; }
	@echo "handoff-d-spares-selftest: the used spare and the moved cell were refused"

# ------------------------------------------------------------------------------
# E stepping
# ------------------------------------------------------------------------------

# E is a layout of its own with D's outline and D's pins at D's places. Its
# files go to build/handoff/e by the rules above, its own abstract included,
# at A's period. HANDOFF_E_BUILD names the build folder that is handed off,
# so that the rules can be tried on D's views before E's exist.
HANDOFF_E_BUILD ?= build/e
HANDOFF_E_DIR   ?= build/handoff/e
HANDOFF_E_FINAL  = $(HANDOFF_E_BUILD)/final
HANDOFF_E_PLACE  = $(HANDOFF_E_BUILD)/place
HANDOFF_E_VARS   = HANDOFF_DIR=$(HANDOFF_E_DIR) \
                   HANDOFF_DB=$(HANDOFF_E_BUILD)/orfs/results/asap7/almach_csw/base/6_final.odb \
                   HANDOFF_DB_NAME=$(notdir $(HANDOFF_E_BUILD))/base/6_final.odb \
                   HANDOFF_UPSTREAM=$(HANDOFF_E_BUILD)/orfs/stamps/6_final.sha HANDOFF_FINAL=$(HANDOFF_E_FINAL) \
                   HANDOFF_SPARES=$(HANDOFF_E_PLACE)/almach_csw_spares.txt \
                   HANDOFF_CHAINS=$(HANDOFF_E_PLACE)/almach_csw_chains.txt

handoff-e: $(HANDOFF_E_FINAL)/final.done
	@$(MAKE) --no-print-directory handoff-database $(HANDOFF_E_VARS)

handoff-e-sdc-check: $(HANDOFF_E_FINAL)/final.done
	@$(MAKE) --no-print-directory handoff-sdc-check $(HANDOFF_E_VARS)

# The views' own checks must refuse E's truncated views, the abstract
# without scan_out[11] and chain 4 one flop short, as they do A's.
handoff-e-selftest: handoff-e
	@$(MAKE) --no-print-directory handoff-selftest $(HANDOFF_E_VARS)

# E's abstract must hold D's PIN sections and outline exactly, and its
# obstructions are its own. It must also match E's final DEF and A's layers,
# edges and order by D's rule. D's and A's abstracts are read here.
HANDOFF_E_PINS  = $(HANDOFF_E_DIR)/check/pins
HANDOFF_D_LEF  := $(HANDOFF_D_DIR)/almach_csw.lef

# $(call handoff_e_pins_check,ABSTRACT,FOLDER) writes FOLDER/pins.rpt
# against D's abstract and FOLDER/def.rpt against E's DEF.
define handoff_e_pins_check
	$(call handoff_pins_check,$(1),$(2),own,$(HANDOFF_D_LEF))
	@awk -v die="$(HANDOFF_D_DIE)" "$$HANDOFF_D_PINS_AWK" $(HANDOFF_A_LEF) $(1) \
	    $(HANDOFF_E_FINAL)/almach_csw.def > $(2)/def.rpt 2> $(2)/def.log \
	    || grep -q '^FAIL' $(2)/def.rpt \
	    || echo "FAIL pins: the comparison with the DEF stopped, see $(2)/def.log" >> $(2)/def.rpt
endef

handoff-e-pins: handoff-e handoff-d
	@test -n "$(HANDOFF_D_DIE)" || { echo "handoff-e-pins: flow/grade_d.mk sets no FROZEN_CORE"; exit 1; }
	$(call handoff_e_pins_check,$(HANDOFF_E_DIR)/almach_csw.lef,$(HANDOFF_E_PINS))
	@cat $(HANDOFF_E_PINS)/pins.rpt $(HANDOFF_E_PINS)/def.rpt
	@! grep -q '^FAIL' $(HANDOFF_E_PINS)/pins.rpt $(HANDOFF_E_PINS)/def.rpt

# E's spare map against E's final DEF by D's rule, every spare free
HANDOFF_E_SPARES = $(HANDOFF_E_DIR)/check/spares

# $(call handoff_e_spares_check,MAP,FOLDER) writes FOLDER/spares.rpt.
define handoff_e_spares_check
	@mkdir -p $(2)
	@awk "$$HANDOFF_D_SPARES_AWK" $(1) $(HANDOFF_E_FINAL)/almach_csw.def > $(2)/spares.rpt 2> $(2)/spares.log \
	    || grep -q '^FAIL' $(2)/spares.rpt \
	    || echo "FAIL spares: the comparison stopped, see $(2)/spares.log" >> $(2)/spares.rpt
endef

handoff-e-spares: handoff-e
	$(call handoff_e_spares_check,$(HANDOFF_E_DIR)/almach_csw_spares.txt,$(HANDOFF_E_SPARES))
	@cat $(HANDOFF_E_SPARES)/spares.rpt
	@! grep -q '^FAIL' $(HANDOFF_E_SPARES)/spares.rpt

# The pin check must refuse a copy of E's abstract with ring_out[0] moved by
# one M5 track, on that pin alone and against both D's abstract and E's DEF,
# a copy one site wider, and A's abstract in the place of E's.
HANDOFF_E_CASE = $(HANDOFF_E_DIR)/selftest

handoff-e-pins-selftest: handoff-e-pins
	@rm -rf $(HANDOFF_E_CASE)/pins
	@mkdir -p $(HANDOFF_E_CASE)/pins/moved $(HANDOFF_E_CASE)/pins/wider $(HANDOFF_E_CASE)/pins/a
	tclsh tests/cases/handoff_b/move_pin.tcl $(HANDOFF_E_DIR)/almach_csw.lef \
	    $(HANDOFF_E_CASE)/pins/moved/almach_csw.lef 'ring_out[0]' 0.048
	tclsh $(HANDOFF_1G_CASES)/widen_outline.tcl $(HANDOFF_E_DIR)/almach_csw.lef \
	    $(HANDOFF_E_CASE)/pins/wider/almach_csw.lef 0.054
	$(call handoff_e_pins_check,$(HANDOFF_E_CASE)/pins/moved/almach_csw.lef,$(HANDOFF_E_CASE)/pins/moved)
	$(call handoff_e_pins_check,$(HANDOFF_E_CASE)/pins/wider/almach_csw.lef,$(HANDOFF_E_CASE)/pins/wider)
	$(call handoff_e_pins_check,$(HANDOFF_A_LEF),$(HANDOFF_E_CASE)/pins/a)
	@for case in moved wider a; do \
	    grep -h -m2 '^FAIL' $(HANDOFF_E_CASE)/pins/$$case/pins.rpt $(HANDOFF_E_CASE)/pins/$$case/def.rpt | cut -c1-200 \
	    | sed "s/^/$$case: /"; done
	@grep -q '^FAIL pins: .* PIN ring_out\[0\]: ' $(HANDOFF_E_CASE)/pins/moved/pins.rpt \
	    && test $$(grep -c '^FAIL' $(HANDOFF_E_CASE)/pins/moved/pins.rpt) -eq 1 \
	    || { echo "handoff-e-pins-selftest: the moved pin passed D's abstract, or more than it was reported"; exit 1; }
	@grep -q '^FAIL pins: ring_out\[0\] is at ' $(HANDOFF_E_CASE)/pins/moved/def.rpt \
	    && test $$(grep -c '^FAIL' $(HANDOFF_E_CASE)/pins/moved/def.rpt) -eq 1 \
	    || { echo "handoff-e-pins-selftest: the moved pin passed E's DEF, or more than it was reported"; exit 1; }
	@grep -q "^FAIL pins: .* outline 'SIZE 169.182 BY 201.96 ;'" $(HANDOFF_E_CASE)/pins/wider/pins.rpt \
	    || { echo "handoff-e-pins-selftest: the wider outline passed D's abstract"; exit 1; }
	@grep -q '^FAIL pins: .* has SIZE 169.182 BY 201.96,' $(HANDOFF_E_CASE)/pins/wider/def.rpt \
	    || { echo "handoff-e-pins-selftest: the wider outline passed E's DEF"; exit 1; }
	@grep -q "^FAIL pins: .* outline 'SIZE 189.108 BY 225.99 ;'" $(HANDOFF_E_CASE)/pins/a/pins.rpt \
	    || { echo "handoff-e-pins-selftest: A's abstract passed as E's"; exit 1; }
	@echo "handoff-e-pins-selftest: the moved pin, the wider outline and A's abstract were refused"

# The spare check must refuse a copy of E's map with a spare inverter marked
# as used by a change, and a copy with it one site (54 nm) east.
handoff-e-spares-selftest: handoff-e-spares
	@rm -rf $(HANDOFF_E_CASE)/spares
	@mkdir -p $(HANDOFF_E_CASE)/spares
	tclsh $(HANDOFF_C_CASES)/edit_spares.tcl $(HANDOFF_E_DIR)/almach_csw_spares.txt \
	    $(HANDOFF_E_CASE)/spares/used.txt mark spare_000_inv arm 'arming held while ring_rst_n is low'
	tclsh $(HANDOFF_C_CASES)/edit_spares.tcl $(HANDOFF_E_DIR)/almach_csw_spares.txt \
	    $(HANDOFF_E_CASE)/spares/moved.txt move spare_000_inv 0.054
	$(call handoff_e_spares_check,$(HANDOFF_E_CASE)/spares/used.txt,$(HANDOFF_E_CASE)/spares/used)
	$(call handoff_e_spares_check,$(HANDOFF_E_CASE)/spares/moved.txt,$(HANDOFF_E_CASE)/spares/moved)
	@cat $(HANDOFF_E_CASE)/spares/used/spares.rpt $(HANDOFF_E_CASE)/spares/moved/spares.rpt
	@grep -q "^FAIL spares: spare_000_inv is marked 'arm: " $(HANDOFF_E_CASE)/spares/used/spares.rpt \
	    || { echo "handoff-e-spares-selftest: the used spare passed"; exit 1; }
	@grep -q "^FAIL spares: spare_000_inv is 'INVx1_ASAP7_75t_R " $(HANDOFF_E_CASE)/spares/moved/spares.rpt \
	    || { echo "handoff-e-spares-selftest: the moved cell passed"; exit 1; }
	@echo "handoff-e-spares-selftest: the used spare and the moved cell were refused"

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: handoff handoff-database handoff-b handoff-pins handoff-selftest handoff-pins-selftest
.PHONY: handoff-sdc-check handoff-sdc-selftest
.PHONY: handoff-1g handoff-1g-period handoff-1g-sdc-check handoff-1g-ports handoff-1g-pins handoff-1g-pins-selftest
.PHONY: handoff-c handoff-c-sdc-check handoff-c-pins handoff-c-spares handoff-c-pins-selftest handoff-c-spares-selftest
.PHONY: handoff-1g-c handoff-1g-c-sdc-check handoff-1g-c-pins handoff-1g-c-spares handoff-1g-c-chains
.PHONY: handoff-1g-c-pins-selftest handoff-1g-c-spares-selftest handoff-1g-c-chains-selftest
.PHONY: handoff-d handoff-d-sdc-check handoff-d-selftest handoff-d-pins handoff-d-spares
.PHONY: handoff-d-pins-selftest handoff-d-spares-selftest
.PHONY: handoff-e handoff-e-sdc-check handoff-e-selftest handoff-e-pins handoff-e-spares
.PHONY: handoff-e-pins-selftest handoff-e-spares-selftest

# One database into HANDOFF_DIR
handoff-database: $(HANDOFF_DIR)/handoff.done

handoff: $(HANDOFF_DIR)/handoff.done handoff-b handoff-pins handoff-1g handoff-1g-pins handoff-c handoff-c-pins \
         handoff-c-spares handoff-1g-c handoff-1g-c-pins handoff-1g-c-spares handoff-1g-c-chains \
         handoff-d handoff-d-pins handoff-d-spares handoff-e handoff-e-pins handoff-e-spares
	@for folder in $(HANDOFF_DIR) $(HANDOFF_B_DIR) $(HANDOFF_1G_DIR) $(HANDOFF_C_DIR) $(HANDOFF_1G_C_DIR) $(HANDOFF_D_DIR) \
	              $(HANDOFF_E_DIR); do \
	    echo "$$folder"; \
	    ls -l $$folder | awk '$$5 > 0 && /almach_csw/ { printf "%12d  %s\n", $$5, $$9 }'; \
	done
