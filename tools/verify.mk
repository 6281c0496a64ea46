# ==============================================================================
# verify.mk
# Equivalence, floorplan check and CI targets
# ==============================================================================

FLOW_HOME      ?= /opt/orfs/flow
VERIFY_PYTHON  ?= python3
VERIFY_DIR     := build/verify
VERIFY_CONFIG  := signoff/almach_csw.toml
VERIFY_DEF     := build/place/almach_csw.def
VERIFY_FLOW    := flow/config.mk
VERIFY_THREADS ?= 4

.PHONY: equivalence equivalence-selftest check-floorplan check-floorplan-selftest ci
.PHONY: cell-models scan-flush scan-flush-selftest xcheck xcheck-selftest check-targets check-targets-selftest
.PHONY: selftests signoff stop-gates stop-gates-selftest b-trial b-trial-selftest

# ------------------------------------------------------------------------------
# Equivalence of the last netlist with the RTL
# ------------------------------------------------------------------------------

# The placed netlist is written after scan stitching; before it exists the
# synthesized one is proved.
EQ_NETLIST  = $(firstword $(wildcard build/place/almach_csw.v) build/synth/almach_csw.v)
EQ_STAGES  ?= build/synth/stages
EQ_RTL      = $(shell $(VERIFY_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
EQ_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS     = $(foreach vt,R L SL,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib.gz)) \
                $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
                $(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_DFFHQN*_$(vt)VT_SS_nldm_FAKE.lib)) \
              $(EQ_LIB_DIR)/fakeram7_64x256.lib $(EQ_LIB_DIR)/fakeregfile_64x64.lib
EQ_WALL_S  ?= 3600
EQ_RUN     := $(VERIFY_DIR)/eqcheck

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so the job runs in the resolved folder with its inputs in in/.
equivalence:
	@test -f $(EQ_NETLIST) || { echo "equivalence: no netlist at $(EQ_NETLIST)"; exit 1; }
	rm -rf $(EQ_RUN)
	mkdir -p $(EQ_RUN)/in/lib
	@set -e; \
	run=$$(cd $(EQ_RUN) && pwd -P); \
	libs=""; \
	for lib in $(EQ_LIBS); do \
	    name=$$(basename $$lib .gz); \
	    case $$lib in *.gz) gzip -dc $$lib > $$run/in/lib/$$name ;; *) cp $$lib $$run/in/lib/$$name ;; esac; \
	    libs="$$libs --lib $$run/in/lib/$$name"; \
	done; \
	gatesyn ref --top almach_csw $$libs --remove-port scan_out \
	    -o $$run/in/ref.v --findings $$run/in/ref.findings $(EQ_RTL) > $$run/ref.log 2>&1 \
	    || { tail -20 $$run/ref.log; exit 1; }; \
	$(VERIFY_PYTHON) tools/eqcheck/strip_ports.py $(EQ_NETLIST) almach_csw $$run/in/netlist.v scan_out; \
	hints=""; \
	if [ -d $(EQ_STAGES) ]; then cp -r $(EQ_STAGES) $$run/in/stages; hints="'in/stages'"; fi; \
	liberty=$$(cd $$run && ls in/lib/*.lib | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g'); \
	sed -e "s|@LIBERTY@|$$liberty|" -e "s|@HINTS@|$$hints|" \
	    -e "s|@WALL@|$(EQ_WALL_S)|" -e "s|@THREADS@|$(VERIFY_THREADS)|" \
	    tools/eqcheck/almach_csw.yaml > $$run/job.yaml; \
	echo "equivalence: $(EQ_NETLIST) against the RTL"; \
	status=0; \
	cd $$run && eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	grep -h "Verdict" eqcheck.out || tail -5 eqcheck.out; \
	exit $$status

# The first AND2 of the logic (or else XNOR2 or NAND2) in the netlist copy
# becomes an OR2 (XOR2, NOR2), and the job must then end with exit 1.
EQ_SWAPS := AND2x2:OR2x2 XNOR2xp5:XOR2xp5 NAND2x1:NOR2x1

equivalence-selftest: equivalence
	@set -e; \
	run=$$(cd $(EQ_RUN) && pwd -P); \
	swapped=""; \
	for pair in $(EQ_SWAPS); do \
	    from=$${pair%%:*}; to=$${pair##*:}; \
	    line=$$(awk -v cell="^$$from""_ASAP7_75t_" '$$1 ~ cell && $$2 !~ /^spare/ { print NR; exit }' $$run/in/netlist.v); \
	    if [ -n "$$line" ]; then \
	        sed -i "$${line}s/$${from}_/$${to}_/" $$run/in/netlist.v; \
	        swapped="$$from at line $$line to $$to"; break; \
	    fi; \
	done; \
	[ -n "$$swapped" ] || { echo "equivalence-selftest: no cell to swap"; exit 1; }; \
	echo "equivalence-selftest: $$swapped"; \
	status=0; \
	cd $$run && eqcheck --config job.yaml > selftest.out 2>&1 || status=$$?; \
	grep -h "Verdict" selftest.out || tail -5 selftest.out; \
	if [ $$status -eq 1 ]; then echo "equivalence-selftest: swapped cell found (exit 1)"; \
	else echo "equivalence-selftest: expected exit 1, got $$status"; exit 1; fi

# ------------------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------------------

check-floorplan:
	$(VERIFY_PYTHON) scripts/check_floorplan.py --def $(VERIFY_DEF) --config $(VERIFY_FLOW)

FLOORPLAN_CASES  := tests/cases/floorplan_check
FLOORPLAN_PLANTS := macro_orientation blockages pins_west scan_chains

# Each planted check must pass on the good case and fail on the bad one, and
# a missing input must fail.
check-floorplan-selftest:
	@set -e; \
	mkdir -p $(VERIFY_DIR)/floorplan_selftest; \
	out=$(VERIFY_DIR)/floorplan_selftest; \
	$(VERIFY_PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_CASES)/good.def --config $(FLOORPLAN_CASES)/config.mk > $$out/good.txt || true; \
	if $(VERIFY_PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_CASES)/bad.def --config $(FLOORPLAN_CASES)/config.mk > $$out/bad.txt; then \
	    echo "check-floorplan-selftest: bad case passed"; exit 1; fi; \
	cat $$out/bad.txt; \
	for check in $(FLOORPLAN_PLANTS); do \
	    grep -q "^PASS $$check " $$out/good.txt || { echo "check-floorplan-selftest: $$check does not pass on the good case"; exit 1; }; \
	    grep -q "^FAIL $$check " $$out/bad.txt || { echo "check-floorplan-selftest: $$check does not fail on the bad case"; exit 1; }; \
	done; \
	if $(VERIFY_PYTHON) scripts/check_floorplan.py --def $$out/missing.def --config $(FLOORPLAN_CASES)/config.mk > $$out/missing.txt; then \
	    echo "check-floorplan-selftest: a missing DEF passed"; exit 1; fi; \
	grep -q "^FAIL inputs " $$out/missing.txt; \
	echo "check-floorplan-selftest: $(words $(FLOORPLAN_PLANTS)) planted faults found, missing input refused"

# ------------------------------------------------------------------------------
# Simulation of the own checks
# ------------------------------------------------------------------------------

SIM          := poppy sim
SIM_FLAGS    := --timescale 1ns/1ps -nospecify --threads $(VERIFY_THREADS)
CELL_MODELS  := $(VERIFY_DIR)/cells/asap7_ss.v
MACRO_MODELS := rtl/macro/fakeram7_64x256.sv rtl/macro/fakeregfile_64x64.sv

# Kit cells are read from the slow Liberty with the clock gates written out,
# since the kit's own Verilog has the RVT cells alone.
cell-models: $(CELL_MODELS)

$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	$(VERIFY_PYTHON) scripts/cell_models.py --out $@

# $(call simulate,LOG,FILES,TOP,PASS WORD,EXTRA) runs one simulation and
# passes only on exit 0 with the pass word in the log.
define simulate
status=0; \
$(SIM) $(SIM_FLAGS) $(2) --top $(3) $(5) > $(1) 2>&1 || status=$$?; \
grep -E '^(scan chain|xcheck|FIGURE|SCAN FLUSH|XCHECK)' $(1) || tail -20 $(1); \
if [ $$status -ne 0 ] || ! grep -q '^$(4)' $(1); then \
    echo "simulation $(3) failed (exit $$status), log $(1)"; exit 1; fi
endef

# ------------------------------------------------------------------------------
# Scan flush through every chain
# ------------------------------------------------------------------------------

SCAN_NETLIST ?= $(firstword $(wildcard $(FINAL_DIR)/almach_csw.v) build/place/almach_csw.v)
SCAN_CHAINS  ?= build/place/almach_csw_chains.txt
SCAN_DIR     := $(VERIFY_DIR)/scan_flush
SCAN_FILES    = $(CELL_MODELS) $(MACRO_MODELS) $(1) scripts/scan_flush_tb.sv

scan-flush: $(CELL_MODELS)
	@test -f $(SCAN_NETLIST) || { echo "scan flush: no netlist at $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@echo "scan flush: $(SCAN_NETLIST)"
	@$(VERIFY_PYTHON) scripts/scan_flush.py prepare --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --cells $(CELL_MODELS) --plusargs $(SCAN_DIR)/plusargs.f
	@$(call simulate,$(SCAN_DIR)/flush.log,$(call SCAN_FILES,$(SCAN_NETLIST)),scan_flush_tb,SCAN FLUSH PASS,-f $(SCAN_DIR)/plusargs.f)

# A copy of the netlist with one flop of chain 4 cut off its chain must fail.
scan-flush-selftest: scan-flush
	@$(VERIFY_PYTHON) scripts/scan_flush.py break --netlist $(SCAN_NETLIST) --cells $(CELL_MODELS) \
	    --chain 4 --out $(SCAN_DIR)/broken.v
	@if ( $(call simulate,$(SCAN_DIR)/broken.log,$(call SCAN_FILES,$(SCAN_DIR)/broken.v),scan_flush_tb,SCAN FLUSH PASS,-f $(SCAN_DIR)/plusargs.f) ); then \
	    echo "scan-flush-selftest: the broken chain passed"; exit 1; fi
	@grep -q '^scan chain  4: FAIL' $(SCAN_DIR)/broken.log || { echo "scan-flush-selftest: chain 4 not named"; exit 1; }
	@echo "scan-flush-selftest: broken chain 4 found"

# ------------------------------------------------------------------------------
# Control outputs known after reset
# ------------------------------------------------------------------------------

XCHECK_NETLIST ?= build/synth/almach_csw.v
XCHECK_DIR     := $(VERIFY_DIR)/xcheck
XCHECK_CASE    := tests/cases/xcheck/csw_egress.sed
XCHECK_FILES    = $(CELL_MODELS) $(MACRO_MODELS) $(1) scripts/xcheck_tb.sv

xcheck: $(CELL_MODELS)
	@test -f $(XCHECK_NETLIST) || { echo "xcheck: no netlist at $(XCHECK_NETLIST)"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	@echo "xcheck: RTL"
	@$(call simulate,$(XCHECK_DIR)/rtl.log,$(call XCHECK_FILES,$(EQ_RTL)),xcheck_tb,XCHECK PASS)
	@echo "xcheck: $(XCHECK_NETLIST)"
	@$(call simulate,$(XCHECK_DIR)/netlist.log,$(call XCHECK_FILES,$(XCHECK_NETLIST)),xcheck_tb,XCHECK PASS)

# The RTL with the reset of out_valid taken out must fail.
xcheck-selftest: $(CELL_MODELS)
	@mkdir -p $(XCHECK_DIR)/bad
	@sed -f $(XCHECK_CASE) rtl/csw_egress.sv > $(XCHECK_DIR)/bad/csw_egress.sv
	@! cmp -s rtl/csw_egress.sv $(XCHECK_DIR)/bad/csw_egress.sv || { echo "xcheck-selftest: $(XCHECK_CASE) changed nothing"; exit 1; }
	@if ( $(call simulate,$(XCHECK_DIR)/bad.log,$(call XCHECK_FILES,$(subst rtl/csw_egress.sv,$(XCHECK_DIR)/bad/csw_egress.sv,$(EQ_RTL))),xcheck_tb,XCHECK PASS) ); then \
	    echo "xcheck-selftest: the RTL without the out_valid reset passed"; exit 1; fi
	@grep -q '^XCHECK FAIL: .* first out_valid' $(XCHECK_DIR)/bad.log || { echo "xcheck-selftest: out_valid not named"; exit 1; }
	@echo "xcheck-selftest: unknown out_valid found"

# ------------------------------------------------------------------------------
# Reset edges and the four-slice stack
# ------------------------------------------------------------------------------

.PHONY: bench-reset-edges bench-reset-edges-selftest bench-stack

BENCH_DIR   := $(VERIFY_DIR)/bench
BENCH_CHECK := tb/csw_reset_sync_check.sv
BENCH_CASE  := tests/cases/reset_check/csw_reset_sync.sv
BENCH_RUNS  := reset_edge reset ring_reset
BENCH_FILES  = $(CELL_MODELS) $(MACRO_MODELS) $(1) $(BENCH_CHECK)

# $(call bench_run,LOG,RTL,TOP,PLUSARGS,SYNCHRONIZERS) passes when the run
# passes in four states and the check reports from every synchronizer that it
# is bound to.
define bench_run
$(call simulate,$(1),$(call BENCH_FILES,$(2)) tb/$(3).sv,$(3),BENCH PASS,+period_ns=1.25 $(4)); \
test $$(grep -c '^RESET EDGES ' $(1)) -eq $(5) || { echo "$(1): reset check bound to other than $(5) synchronizers"; exit 1; }
endef

# The slice bench's reset runs with the synchronizer check bound into the
# design, which the sign-off bench may not do.
bench-reset-edges: $(CELL_MODELS)
	@mkdir -p $(BENCH_DIR)
	@set -e; for run in $(BENCH_RUNS); do \
	    echo "bench-reset-edges: $$run"; \
	    ( $(call bench_run,$(BENCH_DIR)/$$run.log,$(EQ_RTL),almach_csw_tb,+test=$$run,2) ); \
	done

# A synchronizer with an asynchronous clear must fail the check.
bench-reset-edges-selftest: $(CELL_MODELS)
	@mkdir -p $(BENCH_DIR)
	@if ( $(call bench_run,$(BENCH_DIR)/bad_sync.log,$(subst rtl/csw_reset_sync.sv,$(BENCH_CASE),$(EQ_RTL)),almach_csw_tb,+test=reset_edge,2) ); then \
	    echo "bench-reset-edges-selftest: the asynchronous clear passed"; exit 1; fi
	@grep -q '^ERROR: .*RESET EDGE FAIL .*u_reset_core' $(BENCH_DIR)/bad_sync.log \
	    || { echo "bench-reset-edges-selftest: u_reset_core not named"; exit 1; }
	@grep -q '^ERROR: .*RESET EDGE FAIL .*u_reset_ring' $(BENCH_DIR)/bad_sync.log \
	    || { echo "bench-reset-edges-selftest: u_reset_ring not named"; exit 1; }
	@echo "bench-reset-edges-selftest: asynchronous clear found in both domains"

selftests: bench-reset-edges-selftest

# Four slices with common control and a chained ring, one lane each.
bench-stack: $(CELL_MODELS)
	@mkdir -p $(BENCH_DIR)
	@$(call bench_run,$(BENCH_DIR)/stack.log,$(EQ_RTL),almach_csw_stack_tb,,8)

# ------------------------------------------------------------------------------
# Ring node power-up and the order of the resets
# ------------------------------------------------------------------------------

.PHONY: bench-powerup bench-powerup-selftest

# The ring node starts one ring_clk edge before a request for a write of
# 0x155 to THRESHOLD 0x10, with its reset synchronizer high. Released after
# ring_rst_n has been low for four ring_clk cycles, rst_n leaves no access,
# and 0x10 reads its reset value: on A's RTL at 1.25 ns, and on B's, which is
# the 1 GHz grade's, at 1.25 and 1.0 ns. ring_clk starts at 15.3 ns at 1.25
# ns and at 5.3 ns at 1.0 ns, as the slice bench starts it.
POWERUP_DIR   := $(VERIFY_DIR)/powerup
POWERUP_BENCH := scripts/powerup_tb.sv
POWERUP_FILES  = $(CELL_MODELS) $(MACRO_MODELS) $(1) $(POWERUP_BENCH)
POWERUP_B_RTL  = $(shell $(VERIFY_PYTHON) -c 'import json; print(" ".join(json.load(open("build/1g/design.json"))["files"]))' 2>/dev/null)
POWERUP_READ  := ^MISMATCH read of 0x10: flags 40 data 00000155, expected flags 40 data 00000020

# $(call powerup_run,NAME,RTL,PERIOD,RING START,RELEASE)
define powerup_run
$(call simulate,$(POWERUP_DIR)/$(1).log,$(call POWERUP_FILES,$(2)),powerup_tb,BENCH PASS,+period_ns=$(3) +ring_start_ns=$(4) +release=$(5))
endef

define powerup_rtl
@test -n "$(EQ_RTL)" || { echo "$@: no RTL files in design.json"; exit 1; }
@test -n "$(POWERUP_B_RTL)" || { echo "$@: no RTL files in build/1g/design.json (make grade-1g-source)"; exit 1; }
endef

bench-powerup: $(CELL_MODELS) $(GRADE_1G_DESIGN)
	$(powerup_rtl)
	@mkdir -p $(POWERUP_DIR)
	@echo "bench-powerup: A's RTL at 1.25 ns, rst_n after the ring interface's reset"
	@$(call powerup_run,a_1.25_after,$(EQ_RTL),1.25,15.3,after)
	@echo "bench-powerup: B's RTL at 1.25 ns, rst_n after the ring interface's reset"
	@$(call powerup_run,b_1.25_after,$(POWERUP_B_RTL),1.25,15.3,after)
	@echo "bench-powerup: B's RTL at 1.0 ns, rst_n after the ring interface's reset"
	@$(call powerup_run,b_1.0_after,$(POWERUP_B_RTL),1.0,5.3,after)

# rst_n released four cycles after power-up, before the ring interface has
# entered reset: the power-up write is made after rst_n, and the read of 0x10
# answers 0x155 (design review R25). A bench with no power-up state fails.
bench-powerup-selftest: $(CELL_MODELS) $(GRADE_1G_DESIGN)
	$(powerup_rtl)
	@mkdir -p $(POWERUP_DIR)
	@set -e; for case in "a_1.25_early $(EQ_RTL)|1.25|15.3" "b_1.0_early $(POWERUP_B_RTL)|1.0|5.3"; do \
	    name=$${case%% *}; rest=$${case#* }; files=$${rest%%|*}; rest=$${rest#*|}; \
	    if ( $(call powerup_run,$$name,$$files,$${rest%%|*},$${rest#*|},early) ); then \
	        echo "bench-powerup-selftest: $$name passed"; exit 1; fi; \
	    grep -q '$(POWERUP_READ)' $(POWERUP_DIR)/$$name.log \
	        || { echo "bench-powerup-selftest: $$name failed elsewhere than the read of 0x10"; exit 1; }; \
	done
	@sed 's/force dut.u_ring.ring_state .*/force dut.u_ring.ring_state = dut.u_ring.RING_RECEIVE;/' \
	    $(POWERUP_BENCH) > $(POWERUP_DIR)/no_state_tb.sv
	@if ( $(call simulate,$(POWERUP_DIR)/no_state.log,$(CELL_MODELS) $(MACRO_MODELS) $(EQ_RTL) $(POWERUP_DIR)/no_state_tb.sv,powerup_tb,BENCH PASS,+period_ns=1.25 +ring_start_ns=15.3 +release=after) ); then \
	    echo "bench-powerup-selftest: a bench whose power-up state did not take passed"; exit 1; fi
	@echo "bench-powerup-selftest: early release makes the power-up write on A and B, a lost power-up state refused"

selftests: bench-powerup-selftest

# ------------------------------------------------------------------------------
# Cell, spare and scan targets of the routed design
# ------------------------------------------------------------------------------

TARGETS_DEF  ?= $(FINAL_DIR)/almach_csw.def
TARGETS_CASE := tests/cases/targets_check/bad.sed
TARGETS_DIR  := $(VERIFY_DIR)/targets

check-targets:
	$(VERIFY_PYTHON) scripts/check_targets.py --def $(TARGETS_DEF)

# The placed design must pass, and a copy in SLVT with half of the spare
# clusters gone must fail on both.
check-targets-selftest:
	@mkdir -p $(TARGETS_DIR)
	@$(VERIFY_PYTHON) scripts/check_targets.py --def $(VERIFY_DEF) > $(TARGETS_DIR)/good.txt || true
	@sed -f $(TARGETS_CASE) $(VERIFY_DEF) > $(TARGETS_DIR)/bad.def
	@if $(VERIFY_PYTHON) scripts/check_targets.py --def $(TARGETS_DIR)/bad.def > $(TARGETS_DIR)/bad.txt; then \
	    echo "check-targets-selftest: bad case passed"; exit 1; fi
	@cat $(TARGETS_DIR)/bad.txt
	@for check in slvt_share spare_coverage spare_area; do \
	    grep -q "^PASS $$check " $(TARGETS_DIR)/good.txt || { echo "check-targets-selftest: $$check fails on $(VERIFY_DEF)"; exit 1; }; \
	    grep -q "^FAIL $$check " $(TARGETS_DIR)/bad.txt || { echo "check-targets-selftest: $$check passes the bad case"; exit 1; }; \
	done
	@if $(VERIFY_PYTHON) scripts/check_targets.py --def $(TARGETS_DIR)/missing.def > $(TARGETS_DIR)/missing.txt; then \
	    echo "check-targets-selftest: a missing DEF passed"; exit 1; fi
	@echo "check-targets-selftest: SLVT share and spares found short, missing input refused"

# ------------------------------------------------------------------------------
# Class 0 stop gates and the B trial
# ------------------------------------------------------------------------------

STOP_NETLIST ?= build/place/almach_csw.v
STOP_DIR     ?= $(VERIFY_DIR)/stop_gates
STOP_CASE    := tests/cases/stop_gates/bad_gate.py

stop-gates:
	$(VERIFY_PYTHON) scripts/stop_gates.py check --netlist $(STOP_NETLIST)

# Copies with arbiter 2's stop input moved to output 5's stop and with
# arbiter 6's gate resized must fail on those arbiters, and a missing netlist
# must fail.
stop-gates-selftest:
	@mkdir -p $(STOP_DIR)
	@$(VERIFY_PYTHON) scripts/stop_gates.py check --netlist $(STOP_NETLIST) > $(STOP_DIR)/good.txt \
	    || { cat $(STOP_DIR)/good.txt; echo "stop-gates-selftest: $(STOP_NETLIST) fails"; exit 1; }
	@set -e; for kind in moved:arbiter_2 resized:arbiter_6; do \
	    case=$${kind%%:*}; arbiter=$${kind##*:}; \
	    $(VERIFY_PYTHON) $(STOP_CASE) $$case $(STOP_NETLIST) $(STOP_DIR)/$$case.v; \
	    if $(VERIFY_PYTHON) scripts/stop_gates.py check --netlist $(STOP_DIR)/$$case.v > $(STOP_DIR)/$$case.txt; then \
	        echo "stop-gates-selftest: the $$case gate passed"; exit 1; fi; \
	    grep "^FAIL $$arbiter " $(STOP_DIR)/$$case.txt \
	        || { echo "stop-gates-selftest: $$arbiter not named for the $$case gate"; exit 1; }; \
	    test $$(grep -c '^FAIL' $(STOP_DIR)/$$case.txt) -eq 1 \
	        || { echo "stop-gates-selftest: more than $$arbiter failed for the $$case gate"; exit 1; }; \
	done
	@if $(VERIFY_PYTHON) scripts/stop_gates.py check --netlist $(STOP_DIR)/missing.v > $(STOP_DIR)/missing.txt; then \
	    echo "stop-gates-selftest: a missing netlist passed"; exit 1; fi
	@echo "stop-gates-selftest: moved and resized gates found, missing input refused"

# The B stepping's class 0 change on a copy of the final netlist (else the
# placed one): the A pin of every stop gate on a tie-low net, proved against
# the RTL patched by eco/ to let class 0 pass a stop. B_TRIAL_PATCH= proves
# the same copy against the unpatched RTL, which must fail.
B_TRIAL_NETLIST ?= $(firstword $(wildcard $(FINAL_DIR)/almach_csw.v) build/place/almach_csw.v)
B_TRIAL_PATCH   ?= eco/b_stop_class0.patch
B_TRIAL_DIR     ?= $(VERIFY_DIR)/b_trial

b-trial:
	@test -f $(B_TRIAL_NETLIST) || { echo "b-trial: no netlist at $(B_TRIAL_NETLIST)"; exit 1; }
	rm -rf $(B_TRIAL_DIR)
	mkdir -p $(B_TRIAL_DIR)/in/lib $(B_TRIAL_DIR)/source
	cp --parents $(EQ_RTL) $(B_TRIAL_DIR)/source
	$(if $(B_TRIAL_PATCH),patch --batch --forward -d $(B_TRIAL_DIR)/source -p1 < $(B_TRIAL_PATCH))
	@set -e; \
	run=$$(cd $(B_TRIAL_DIR) && pwd -P); \
	libs=""; \
	for lib in $(EQ_LIBS); do \
	    name=$$(basename $$lib .gz); \
	    case $$lib in *.gz) gzip -dc $$lib > $$run/in/lib/$$name ;; *) cp $$lib $$run/in/lib/$$name ;; esac; \
	    libs="$$libs --lib $$run/in/lib/$$name"; \
	done; \
	gatesyn ref --top almach_csw $$libs --remove-port scan_out \
	    -o $$run/in/ref.v --findings $$run/in/ref.findings $(addprefix $$run/source/,$(EQ_RTL)) > $$run/ref.log 2>&1 \
	    || { tail -20 $$run/ref.log; exit 1; }; \
	$(VERIFY_PYTHON) scripts/stop_gates.py tie --netlist $(B_TRIAL_NETLIST) --out $$run/tied.v; \
	$(VERIFY_PYTHON) tools/eqcheck/strip_ports.py $$run/tied.v almach_csw $$run/in/netlist.v scan_out; \
	liberty=$$(cd $$run && ls in/lib/*.lib | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g'); \
	sed -e "s|@LIBERTY@|$$liberty|" -e "s|@HINTS@||" \
	    -e "s|@WALL@|$(EQ_WALL_S)|" -e "s|@THREADS@|$(VERIFY_THREADS)|" \
	    tools/eqcheck/almach_csw.yaml > $$run/job.yaml; \
	echo "b-trial: $(B_TRIAL_NETLIST) with the stop gates tied low, against the RTL$(if $(B_TRIAL_PATCH), with $(B_TRIAL_PATCH))"; \
	status=0; \
	cd $$run && eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	echo $$status > status; \
	grep -h "Verdict" eqcheck.out || tail -5 eqcheck.out; \
	exit $$status

# Against the unpatched RTL the tied copy must be found unequal (exit 1).
b-trial-selftest:
	@status=0; $(MAKE) --no-print-directory b-trial B_TRIAL_PATCH= B_TRIAL_DIR=$(B_TRIAL_DIR)_unpatched || status=$$?; \
	if [ "$$(cat $(B_TRIAL_DIR)_unpatched/status 2>/dev/null)" != 1 ]; then \
	    echo "b-trial-selftest: expected exit 1 against the unpatched RTL, got $$(cat $(B_TRIAL_DIR)_unpatched/status 2>/dev/null || echo none)"; exit 1; fi
	@echo "b-trial-selftest: the tied copy differs from the unpatched RTL (exit 1)"

# The sticky flag of the B stepping on a copy of the final netlist: spare
# gates and flops rewired by scripts/sticky_trial.py, proved against the RTL
# patched by eco/. B_STICKY_TIE=1 ties the class 0 stop gates low first and
# proves against both patches, as B has both changes. B_STICKY_EDIT names a
# sed script run over the patched RTL, B_STICKY_WRONG a kind of
# $(B_STICKY_CASE) run over the trial's copy, and B_STICKY_HOLD inputs added
# to the job's constants, each after a comma. The differing port, if any, is
# written to point.
.PHONY: b-sticky-trial b-sticky-trial-both b-sticky-trial-selftest b-sticky-trial-unpatched
.PHONY: b-sticky-read b-sticky-read-selftest

B_STICKY_NETLIST ?= $(FINAL_DIR)/almach_csw.v
B_STICKY_DEF     ?= $(FINAL_DIR)/almach_csw.def
B_STICKY_PATCHES ?= eco/b_sticky_flag.patch
B_STICKY_TIE     ?=
B_STICKY_EDIT    ?=
B_STICKY_WRONG   ?=
B_STICKY_HOLD    ?=
B_STICKY_WALL    ?= $(EQ_WALL_S)
B_STICKY_THREADS ?= $(VERIFY_THREADS)
B_STICKY_DIR     ?= $(VERIFY_DIR)/b_sticky_trial
B_STICKY_CASE    := tests/cases/sticky_trial/bad_netlist.py
B_STICKY_RTL     := tests/cases/sticky_trial/depth_47.sed
B_STICKY_POINT   := ring_out[2]

b-sticky-trial:
	@test -f $(B_STICKY_NETLIST) || { echo "b-sticky-trial: no netlist at $(B_STICKY_NETLIST)"; exit 1; }
	@test -f $(B_STICKY_DEF) || { echo "b-sticky-trial: no DEF at $(B_STICKY_DEF)"; exit 1; }
	rm -rf $(B_STICKY_DIR)
	mkdir -p $(B_STICKY_DIR)/in/lib $(B_STICKY_DIR)/source
	cp --parents $(EQ_RTL) $(B_STICKY_DIR)/source
	$(foreach patch,$(B_STICKY_PATCHES),patch --batch --forward -d $(B_STICKY_DIR)/source -p1 < $(patch) &&) true
	$(if $(B_STICKY_EDIT),cat $(B_STICKY_DIR)/source/rtl/*.sv > $(B_STICKY_DIR)/source/before.txt; \
	    sed -i -f $(B_STICKY_EDIT) $(B_STICKY_DIR)/source/rtl/*.sv; \
	    ! cat $(B_STICKY_DIR)/source/rtl/*.sv | cmp -s - $(B_STICKY_DIR)/source/before.txt \
	    || { echo "b-sticky-trial: $(B_STICKY_EDIT) changed nothing"; exit 1; })
	@set -e; \
	run=$$(cd $(B_STICKY_DIR) && pwd -P); \
	libs=""; \
	for lib in $(EQ_LIBS); do \
	    name=$$(basename $$lib .gz); \
	    case $$lib in *.gz) gzip -dc $$lib > $$run/in/lib/$$name ;; *) cp $$lib $$run/in/lib/$$name ;; esac; \
	    libs="$$libs --lib $$run/in/lib/$$name"; \
	done; \
	gatesyn ref --top almach_csw $$libs --remove-port scan_out \
	    -o $$run/in/ref.v --findings $$run/in/ref.findings $(addprefix $$run/source/,$(EQ_RTL)) > $$run/ref.log 2>&1 \
	    || { tail -20 $$run/ref.log; exit 1; }; \
	netlist=$(B_STICKY_NETLIST); \
	if [ -n "$(B_STICKY_TIE)" ]; then \
	    $(VERIFY_PYTHON) scripts/stop_gates.py tie --netlist $$netlist --out $$run/tied.v; \
	    netlist=$$run/tied.v; \
	fi; \
	$(VERIFY_PYTHON) scripts/sticky_trial.py --netlist $$netlist --def $(B_STICKY_DEF) --out $$run/sticky.v \
	    > $$run/sticky.txt || { cat $$run/sticky.txt; exit 1; }; \
	grep -E '^(FAIL|PASS cells)' $$run/sticky.txt || true; \
	trial=$$run/sticky.v; \
	if [ -n "$(B_STICKY_WRONG)" ]; then \
	    $(VERIFY_PYTHON) $(B_STICKY_CASE) $(B_STICKY_WRONG) $$trial $$run/wrong.v; \
	    ! cmp -s $$trial $$run/wrong.v || { echo "b-sticky-trial: $(B_STICKY_WRONG) changed nothing"; exit 1; }; \
	    trial=$$run/wrong.v; \
	fi; \
	$(VERIFY_PYTHON) tools/eqcheck/strip_ports.py $$trial almach_csw $$run/in/netlist.v scan_out; \
	liberty=$$(cd $$run && ls in/lib/*.lib | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g'); \
	sed -e "s|@LIBERTY@|$$liberty|" -e "s|@HINTS@||" \
	    -e "s|@WALL@|$(B_STICKY_WALL)|" -e "s|@THREADS@|$(B_STICKY_THREADS)|" \
	    -e "s|^constants: {\(.*\)}|constants: {\1$(B_STICKY_HOLD)}|" \
	    tools/eqcheck/almach_csw.yaml > $$run/job.yaml; \
	grep -qF -- "$(B_STICKY_HOLD)}" $$run/job.yaml || { echo "b-sticky-trial: the job holds no $(B_STICKY_HOLD)"; exit 1; }; \
	echo "b-sticky-trial: $(B_STICKY_NETLIST) with the sticky flag on spares$(if $(B_STICKY_TIE), and the stop gates tied low)$(if $(B_STICKY_WRONG), made wrong by $(B_STICKY_WRONG)), against the RTL$(if $(B_STICKY_PATCHES), with $(B_STICKY_PATCHES))$(if $(B_STICKY_EDIT), edited by $(B_STICKY_EDIT))"; \
	status=0; \
	cd $$run && eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	echo $$status > status; \
	sed -n 's/.*Found difference for PO: \([^ ]*\).*/\1/p' eqcheck.out | head -1 > point; \
	grep -h "Verdict" eqcheck.out || tail -5 eqcheck.out; \
	exit $$status

b-sticky-trial-both:
	@$(MAKE) --no-print-directory b-sticky-trial B_STICKY_TIE=1 \
	    B_STICKY_PATCHES="eco/b_stop_class0.patch eco/b_sticky_flag.patch" B_STICKY_DIR=$(B_STICKY_DIR)_both

# The script must refuse a copy whose spare NAND2 is taken and one whose
# released reset has lost its register name. The trial's copy with the read
# gate on the wrong polarity of the address decode must be found unequal to
# the patched RTL (exit 1) at bit 18 of the ring's data byte. An undecided
# proof is no refusal.
b-sticky-trial-selftest:
	@mkdir -p $(B_STICKY_DIR)_selftest
	@set -e; for kind in used:spare_116_nand2 renamed:u_reset_core.rst_n_out; do \
	    case=$${kind%%:*}; name=$${kind##*:}; \
	    $(VERIFY_PYTHON) $(B_STICKY_CASE) $$case $(B_STICKY_NETLIST) $(B_STICKY_DIR)_selftest/$$case.v; \
	    if $(VERIFY_PYTHON) scripts/sticky_trial.py --netlist $(B_STICKY_DIR)_selftest/$$case.v --def $(B_STICKY_DEF) \
	        --out $(B_STICKY_DIR)_selftest/$$case.out.v > $(B_STICKY_DIR)_selftest/$$case.txt; then \
	        echo "b-sticky-trial-selftest: the $$case copy passed"; exit 1; fi; \
	    grep "^FAIL .*$$name" $(B_STICKY_DIR)_selftest/$$case.txt \
	        || { echo "b-sticky-trial-selftest: $$name not named for the $$case copy"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory b-sticky-trial B_STICKY_WRONG=read_polarity \
	    B_STICKY_DIR=$(B_STICKY_DIR)_read_polarity || true
	@status=$$(cat $(B_STICKY_DIR)_read_polarity/status 2>/dev/null || echo none); \
	point=$$(cat $(B_STICKY_DIR)_read_polarity/point 2>/dev/null); \
	if [ "$$status" != 1 ] || [ "$$point" != "$(B_STICKY_POINT)" ]; then \
	    echo "b-sticky-trial-selftest: expected exit 1 at $(B_STICKY_POINT) for read_polarity, got exit $$status at '$$point'"; exit 1; fi
	@echo "b-sticky-trial-selftest: taken spare and lost register refused, read_polarity unequal at $(B_STICKY_POINT) (exit 1)"

# The trial's copy against the unpatched RTL must differ (exit 1) at bit 18 of
# the ring's data byte, and an undecided proof (exit 2) fails. From reset the
# difference needs 49 links to one output, so rst_n is held high and the flag
# keeps a set power-up value. ring_rst_n is left free, because the RTL's ring
# stays unknown until it is reset and no port then shows the difference. The
# ring is held to reads of 0x00 and 0x01.
B_STICKY_RING := , rst_n: 1, ring_in_valid: 1, 'ring_in[7]': 0, 'ring_in[6]': 0, 'ring_in[5]': 0, \
                 'ring_in[4]': 0, 'ring_in[3]': 0, 'ring_in[2]': 0, 'ring_in[1]': 0

b-sticky-trial-unpatched:
	@$(MAKE) --no-print-directory b-sticky-trial B_STICKY_PATCHES= B_STICKY_HOLD="$(B_STICKY_RING)" \
	    B_STICKY_DIR=$(B_STICKY_DIR)_unpatched || true
	@status=$$(cat $(B_STICKY_DIR)_unpatched/status 2>/dev/null || echo none); \
	point=$$(cat $(B_STICKY_DIR)_unpatched/point 2>/dev/null); \
	if [ "$$status" != 1 ] || [ "$$point" != "$(B_STICKY_POINT)" ]; then \
	    echo "b-sticky-trial-unpatched: expected exit 1 at $(B_STICKY_POINT), got exit $$status at '$$point'"; exit 1; fi
	@echo "b-sticky-trial-unpatched: the copy differs from the unpatched RTL at $(B_STICKY_POINT) (exit 1)"

# The same difference at the ports by simulation, from reset: ERROR is read
# over the ring at 0, 48 and 49 cells of one output (stop held), and bit 18
# must read 0 0 0 on A's RTL and 0 0 1 on the trial's copy.
B_READ_DIR   ?= $(VERIFY_DIR)/b_sticky_read
B_READ_TB    := tests/cases/sticky_trial/depth_read_tb.sv
B_READ_FILES  = $(CELL_MODELS) $(MACRO_MODELS) $(1) $(B_READ_TB)
B_READ_WORD  := DEPTH READ bit 18 at 0 48 49 cells:

b-sticky-read: $(CELL_MODELS)
	@test -f $(B_STICKY_NETLIST) || { echo "b-sticky-read: no netlist at $(B_STICKY_NETLIST)"; exit 1; }
	@mkdir -p $(B_READ_DIR)
	@$(VERIFY_PYTHON) scripts/sticky_trial.py --netlist $(B_STICKY_NETLIST) --def $(B_STICKY_DEF) \
	    --out $(B_READ_DIR)/sticky.v > $(B_READ_DIR)/sticky.txt || { cat $(B_READ_DIR)/sticky.txt; exit 1; }
	@echo "b-sticky-read: A's RTL"
	@$(call simulate,$(B_READ_DIR)/a.log,$(call B_READ_FILES,$(EQ_RTL)),depth_read_tb,$(B_READ_WORD) 0 0 0)
	@echo "b-sticky-read: $(B_STICKY_NETLIST) with the sticky flag on spares"
	@$(call simulate,$(B_READ_DIR)/trial.log,$(call B_READ_FILES,$(B_READ_DIR)/sticky.v),depth_read_tb,$(B_READ_WORD) 0 0 1)
	@echo "b-sticky-read: bit 18 reads 0 0 0 on A's RTL and 0 0 1 on the trial's copy"

# The trial's copy with the flag left unread must fail, as it reads like A,
# and so must the patched RTL that sets the flag on a link onto 47 cells.
b-sticky-read-selftest: b-sticky-read
	@$(VERIFY_PYTHON) $(B_STICKY_CASE) unread $(B_READ_DIR)/sticky.v $(B_READ_DIR)/unread.v
	@if ( $(call simulate,$(B_READ_DIR)/unread.log,$(call B_READ_FILES,$(B_READ_DIR)/unread.v),depth_read_tb,$(B_READ_WORD) 0 0 1) ); then \
	    echo "b-sticky-read-selftest: the unread copy passed"; exit 1; fi
	@grep -q '^$(B_READ_WORD) 0 0 0' $(B_READ_DIR)/unread.log || { echo "b-sticky-read-selftest: the unread copy did not read 0 0 0"; exit 1; }
	@rm -rf $(B_READ_DIR)/depth_47
	@mkdir -p $(B_READ_DIR)/depth_47
	@cp --parents $(EQ_RTL) $(B_READ_DIR)/depth_47
	@patch --batch --forward -s -d $(B_READ_DIR)/depth_47 -p1 < eco/b_sticky_flag.patch
	@cat $(B_READ_DIR)/depth_47/rtl/*.sv > $(B_READ_DIR)/depth_47/before.txt
	@sed -i -f $(B_STICKY_RTL) $(B_READ_DIR)/depth_47/rtl/*.sv
	@! cat $(B_READ_DIR)/depth_47/rtl/*.sv | cmp -s - $(B_READ_DIR)/depth_47/before.txt \
	    || { echo "b-sticky-read-selftest: $(B_STICKY_RTL) changed nothing"; exit 1; }
	@if ( $(call simulate,$(B_READ_DIR)/depth_47.log,$(call B_READ_FILES,$(addprefix $(B_READ_DIR)/depth_47/,$(EQ_RTL))),depth_read_tb,$(B_READ_WORD) 0 0 1) ); then \
	    echo "b-sticky-read-selftest: the flag set at 47 passed"; exit 1; fi
	@grep -q '^$(B_READ_WORD) 0 1 1' $(B_READ_DIR)/depth_47.log || { echo "b-sticky-read-selftest: the flag set at 47 did not read 0 1 1"; exit 1; }
	@echo "b-sticky-read-selftest: the unread copy (0 0 0) and the flag set at 47 (0 1 1) refused"

# Each own check must fail on its bad input
selftests: check-floorplan-selftest check-targets-selftest scan-flush-selftest xcheck-selftest stop-gates-selftest \
           place-checks-selftest

# ------------------------------------------------------------------------------
# Sign-off from the sources to GDS
# ------------------------------------------------------------------------------

SIGNOFF_DIR     := $(VERIFY_DIR)/signoff
SIGNOFF_CONFIGS := $(filter-out %.limits.toml,$(wildcard signoff/*.toml))
SIGNOFF_FLAGS   ?=
# Levels are judged two at a time, each on seven threads, once every level is
# built, while the own checks run on the final files; the builds keep
# VERIFY_THREADS, since a layout repeats exactly only at a fixed thread count.
SIGNOFF_PARALLEL ?= 2
SIGNOFF_THREADS  ?= 7
B_CONFIG        := signoff/almach_csw_b.toml
PENDING         := tb/pending

# Every level is built, each configuration is run whole and every own check
# follows on the final files. A failing own check is open when tb/pending
# lists its key, and a listed key that passes fails, so that the list stays
# true. The build goes on to the ECO where the flow has one, then makes the
# B stepping by its metal changes on A's routed database, and then the 1 GHz
# grade by the flow from B's sources.
signoff: SHELL := /bin/bash
signoff:
	@mkdir -p $(SIGNOFF_DIR); \
	failed=""; open=""; ran=""; \
	listed() { grep -q "^$$1[[:space:]]" $(PENDING) 2>/dev/null; }; \
	own() { \
	    key=$$1; shift; start=$$(date +%s); ran="$$ran $$key"; \
	    echo "==== $$key: $$*"; \
	    if "$$@"; then \
	        if listed $$key; then failed="$$failed $$key"; echo "==== $$key passed, but $(PENDING) lists it"; \
	        else echo "==== $$key passed"; fi; \
	    elif listed $$key; then open="$$open $$key"; echo "==== $$key open, listed in $(PENDING)"; \
	    else failed="$$failed $$key"; echo "==== $$key FAILED"; fi; \
	    echo "==== $$key took $$(( $$(date +%s) - start )) s"; \
	}; \
	command() { \
	    config=$$1; name=$$(basename $$config .toml); start=$$(date +%s); flags="$(SIGNOFF_FLAGS)"; \
	    if grep -q "^$$name:" $(PENDING) 2>/dev/null; then \
	        flags=$$(echo " $$flags " | sed 's/ --release / /'); \
	        echo "==== $(PENDING) lists open items of $$name, so it runs without the release bars"; fi; \
	    echo "==== signoff $$config"; \
	    signoff run $$config -j $(SIGNOFF_THREADS) $$flags --out $(SIGNOFF_DIR)/$$name > $(SIGNOFF_DIR)/$$name.log 2>&1; \
	    verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_DIR)/$$name.log | tail -1 | awk '{print $$2}'); \
	    echo "$${verdict:-none}" > $(SIGNOFF_DIR)/$$name.verdict; \
	    echo "==== signoff $$config: $${verdict:-no verdict}, $$(( $$(date +%s) - start )) s"; \
	}; \
	verdict() { \
	    config=$$1; name=$$(basename $$config .toml); \
	    cat $(SIGNOFF_DIR)/$$name.log; \
	    case "$$(cat $(SIGNOFF_DIR)/$$name.verdict 2>/dev/null)" in \
	        PASS) ;; \
	        OPEN) open="$$open $$name" ;; \
	        *) failed="$$failed $$name" ;; \
	    esac; \
	}; \
	own build $(MAKE) --no-print-directory place final THREADS=$(VERIFY_THREADS); \
	if $(MAKE) --no-print-directory -n eco > /dev/null 2>&1; then \
	    own eco $(MAKE) --no-print-directory eco THREADS=$(VERIFY_THREADS); fi; \
	own b_build $(MAKE) --no-print-directory b-synth b-final THREADS=$(VERIFY_THREADS); \
	own grade_1g_build $(MAKE) --no-print-directory grade-1g-place grade-1g-final THREADS=$(VERIFY_THREADS); \
	own c_build $(MAKE) --no-print-directory c-synth c-final THREADS=$(VERIFY_THREADS); \
	own grade_1g_c_build $(MAKE) --no-print-directory c-synth c-final GRADE=1g THREADS=$(VERIFY_THREADS); \
	own d_build $(MAKE) --no-print-directory d-synth d-place d-final THREADS=$(VERIFY_THREADS); \
	own e_build $(MAKE) --no-print-directory e-synth e-place e-final THREADS=$(VERIFY_THREADS); \
	rm -f $(SIGNOFF_DIR)/*.verdict; \
	( running=0; \
	  for config in $(SIGNOFF_CONFIGS); do \
	      command $$config & running=$$((running + 1)); \
	      if [ $$running -ge $(SIGNOFF_PARALLEL) ]; then wait -n; running=$$((running - 1)); fi; \
	  done; \
	  wait ) & judging=$$!; \
	own floorplan $(MAKE) --no-print-directory check-floorplan; \
	own targets $(MAKE) --no-print-directory check-targets TARGETS_DEF=$(FINAL_DIR)/almach_csw.def; \
	own scan_flush $(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(FINAL_DIR)/almach_csw.v; \
	own xcheck $(MAKE) --no-print-directory xcheck; \
	own equivalence $(MAKE) --no-print-directory equivalence EQ_NETLIST=$(FINAL_DIR)/almach_csw.v; \
	own stop_gates $(MAKE) --no-print-directory stop-gates STOP_NETLIST=$(FINAL_DIR)/almach_csw.v; \
	own b_trial $(MAKE) --no-print-directory b-trial B_TRIAL_NETLIST=$(FINAL_DIR)/almach_csw.v; \
	own b_sticky_trial $(MAKE) --no-print-directory b-sticky-trial B_STICKY_NETLIST=$(FINAL_DIR)/almach_csw.v; \
	own b_sticky_read $(MAKE) --no-print-directory b-sticky-read; \
	own b_sticky_unpatched $(MAKE) --no-print-directory b-sticky-trial-unpatched B_STICKY_NETLIST=$(FINAL_DIR)/almach_csw.v; \
	own clock_report $(MAKE) --no-print-directory clock-report; \
	own b_scan_flush $(MAKE) --no-print-directory b-scan-flush; \
	own b_xcheck $(MAKE) --no-print-directory b-xcheck; \
	own b_equivalence $(MAKE) --no-print-directory b-equivalence; \
	own b_equivalence_stop $(MAKE) --no-print-directory b-equivalence-stop; \
	own b_equivalence_sticky $(MAKE) --no-print-directory b-equivalence-sticky; \
	own b_equivalence_column $(MAKE) --no-print-directory b-equivalence-column; \
	own b_equivalence_grant $(MAKE) --no-print-directory b-equivalence-grant; \
	own b_equivalence_a $(MAKE) --no-print-directory b-equivalence-a; \
	own b_spares $(MAKE) --no-print-directory b-spares; \
	own grade_1g_floorplan $(MAKE) --no-print-directory grade-1g-check-floorplan; \
	own grade_1g_targets $(MAKE) --no-print-directory grade-1g-check-targets; \
	own grade_1g_scan_flush $(MAKE) --no-print-directory grade-1g-scan-flush; \
	own grade_1g_xcheck $(MAKE) --no-print-directory grade-1g-xcheck; \
	own grade_1g_equivalence $(MAKE) --no-print-directory grade-1g-equivalence; \
	own powerup $(MAKE) --no-print-directory bench-powerup; \
	own c_scan_flush $(MAKE) --no-print-directory c-scan-flush; \
	own c_xcheck $(MAKE) --no-print-directory c-xcheck; \
	own c_equivalence $(MAKE) --no-print-directory c-equivalence; \
	own c_equivalence_arm $(MAKE) --no-print-directory c-equivalence-arm; \
	own c_differs_b $(MAKE) --no-print-directory c-differs-b; \
	own c_spares $(MAKE) --no-print-directory c-spares; \
	own c_ring_id $(MAKE) --no-print-directory c-ring-id; \
	own c_powerup_gates $(MAKE) --no-print-directory powerup-gates; \
	own c_gates_four_state $(MAKE) --no-print-directory c-gates-four-state; \
	own c_selftests $(MAKE) --no-print-directory c-spares-selftest c-differs-b-selftest \
	    powerup-gates-selftest c-gates-four-state-selftest; \
	own grade_1g_c_scan_flush $(MAKE) --no-print-directory c-scan-flush GRADE=1g; \
	own grade_1g_c_xcheck $(MAKE) --no-print-directory c-xcheck GRADE=1g; \
	own grade_1g_c_equivalence $(MAKE) --no-print-directory c-equivalence GRADE=1g; \
	own grade_1g_c_equivalence_arm $(MAKE) --no-print-directory c-equivalence-arm GRADE=1g; \
	own grade_1g_c_spares $(MAKE) --no-print-directory c-spares GRADE=1g; \
	own grade_1g_c_ring_id $(MAKE) --no-print-directory c-ring-id GRADE=1g; \
	own grade_1g_c_proofs $(MAKE) --no-print-directory c-mutant-proofs-c GRADE=1g MUTANT_THREADS=$(VERIFY_THREADS); \
	own powerup_limit $(MAKE) --no-print-directory bench-powerup-limit; \
	own mtbf $(MAKE) --no-print-directory mtbf; \
	own grade_1g_c_selftests $(MAKE) --no-print-directory c-spares-selftest GRADE=1g; \
	own release_selftests $(MAKE) --no-print-directory bench-powerup-limit-selftest mtbf-selftest; \
	own d_floorplan $(MAKE) --no-print-directory d-check-floorplan; \
	own d_targets $(MAKE) --no-print-directory d-check-targets; \
	own d_scan_flush $(MAKE) --no-print-directory d-scan-flush; \
	own d_xcheck $(MAKE) --no-print-directory d-xcheck; \
	own d_equivalence $(MAKE) --no-print-directory d-equivalence; \
	own d_powerup $(MAKE) --no-print-directory d-bench-powerup; \
	own d_powerup_gates $(MAKE) --no-print-directory d-powerup-gates; \
	own d_gates_four_state $(MAKE) --no-print-directory d-gates-four-state; \
	own d_ring_id $(MAKE) --no-print-directory d-ring-id; \
	own d_proofs $(MAKE) --no-print-directory d-mutant-proofs MUTANT_THREADS=$(VERIFY_THREADS); \
	own d_selftests $(MAKE) --no-print-directory d-floorplan-selftest d-place-checks-selftest place-checks-selftest \
	    d-bench-powerup-selftest \
	    d-powerup-gates-selftest d-gates-four-state-selftest d-scan-flush-selftest d-xcheck-selftest \
	    d-equivalence-selftest; \
	own d_verify_selftests $(MAKE) --no-print-directory d-verify-selftest MUTANT_THREADS=$(VERIFY_THREADS); \
	own e_floorplan $(MAKE) --no-print-directory e-check-floorplan; \
	own e_targets $(MAKE) --no-print-directory e-check-targets; \
	own e_gate_checks $(MAKE) --no-print-directory e-gate-checks; \
	own e_ring_id $(MAKE) --no-print-directory e-ring-id; \
	own e_vectors $(MAKE) --no-print-directory e-vectors; \
	own e_equivalence_d $(MAKE) --no-print-directory e-equivalence-d; \
	own e_powerup $(MAKE) --no-print-directory e-bench-powerup; \
	own e_powerup_gates $(MAKE) --no-print-directory e-powerup-gates; \
	own e_gates_four_state $(MAKE) --no-print-directory e-gates-four-state; \
	own e_scan_flush $(MAKE) --no-print-directory e-scan-flush; \
	own e_xcheck $(MAKE) --no-print-directory e-xcheck; \
	own e_equivalence $(MAKE) --no-print-directory e-equivalence; \
	own e_proofs $(MAKE) --no-print-directory e-mutant-proofs MUTANT_THREADS=$(VERIFY_THREADS); \
	own e_selftests $(MAKE) --no-print-directory e-floorplan-selftest e-place-checks-selftest \
	    e-bench-powerup-selftest e-powerup-gates-selftest e-gates-four-state-selftest e-scan-flush-selftest \
	    e-xcheck-selftest e-equivalence-selftest; \
	own e_verify_selftests $(MAKE) --no-print-directory e-verify-selftest MUTANT_THREADS=$(VERIFY_THREADS); \
	own c_reset_edges $(MAKE) --no-print-directory c-bench-reset-edges; \
	own grade_1g_c_reset_edges $(MAKE) --no-print-directory grade-1g-c-bench-reset-edges; \
	own d_reset_edges $(MAKE) --no-print-directory d-bench-reset-edges; \
	own e_reset_edges $(MAKE) --no-print-directory e-bench-reset-edges; \
	own levels_reset_selftest $(MAKE) --no-print-directory levels-reset-edges-selftest; \
	own c_stack $(MAKE) --no-print-directory c-bench-stack; \
	own grade_1g_c_stack $(MAKE) --no-print-directory grade-1g-c-bench-stack; \
	own d_stack $(MAKE) --no-print-directory d-bench-stack; \
	own e_stack $(MAKE) --no-print-directory e-bench-stack; \
	own e_reset_cases $(MAKE) --no-print-directory e-reset-cases e-reset-cases-selftest; \
	own e_reset_gates $(MAKE) --no-print-directory e-reset-gates e-reset-gates-selftest; \
	own realign_a $(MAKE) --no-print-directory realign-a; \
	own realign_b $(MAKE) --no-print-directory realign-b; \
	own realign_1g $(MAKE) --no-print-directory realign-1g; \
	own realign_c $(MAKE) --no-print-directory realign-c; \
	own realign_1g_c $(MAKE) --no-print-directory realign-1g-c; \
	own realign_d $(MAKE) --no-print-directory realign-d; \
	own realign_e $(MAKE) --no-print-directory realign-e; \
	own realign_selftest $(MAKE) --no-print-directory realign-selftest; \
	own mend_a $(MAKE) --no-print-directory mend-a; \
	own mend_b $(MAKE) --no-print-directory mend-b; \
	own mend_1g $(MAKE) --no-print-directory mend-1g; \
	own mend_c $(MAKE) --no-print-directory mend-c; \
	own mend_1g_c $(MAKE) --no-print-directory mend-1g-c; \
	own mend_d $(MAKE) --no-print-directory mend-d; \
	own mend_e $(MAKE) --no-print-directory mend-e; \
	own mend_selftest $(MAKE) --no-print-directory mend-selftest; \
	own counters_a $(MAKE) --no-print-directory counters-a; \
	own counters_b $(MAKE) --no-print-directory counters-b; \
	own counters_1g $(MAKE) --no-print-directory counters-1g; \
	own counters_c $(MAKE) --no-print-directory counters-c; \
	own counters_1g_c $(MAKE) --no-print-directory counters-1g-c; \
	own counters_d $(MAKE) --no-print-directory counters-d; \
	own counters_e $(MAKE) --no-print-directory counters-e; \
	own counters_selftest $(MAKE) --no-print-directory counters-selftest; \
	wait $$judging; \
	for config in $(SIGNOFF_CONFIGS); do verdict $$config; done; \
	for key in $$(grep -oE '^[A-Za-z_]+[[:space:]]' $(PENDING) 2>/dev/null); do \
	    case " $$ran " in *" $$key "*) ;; \
	        *) failed="$$failed $$key"; echo "==== $(PENDING) lists $$key, which no check has" ;; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGNOFF FAIL:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "SIGNOFF OPEN:$$open"; exit 0; fi; \
	echo "SIGNOFF PASS"

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The steps of scripts/ci_steps.txt run side by side, each on the threads
# that the table pins, within CI_CORES, and each writes its log to
# build/ci/logs. A failing step fails CI, and the summary lists every step in
# the table's order with its start and its time.
CI_CORES ?= 15
CI_DIR   := build/ci

ci:
	@mkdir -p $(CI_DIR)
	$(VERIFY_PYTHON) scripts/ci_run.py --steps scripts/ci_steps.txt --cores $(CI_CORES) --out $(CI_DIR) \
	    $(if $(CI_ONLY),--only $(CI_ONLY))
