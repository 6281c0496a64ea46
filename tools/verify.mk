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

.PHONY: eqcheck eqcheck-selftest check-floorplan check-floorplan-selftest ci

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
eqcheck:
	@test -f $(EQ_NETLIST) || { echo "eqcheck: no netlist at $(EQ_NETLIST)"; exit 1; }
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
	echo "eqcheck: $(EQ_NETLIST) against the RTL"; \
	status=0; \
	cd $$run && eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	grep -h "Verdict" eqcheck.out || tail -5 eqcheck.out; \
	exit $$status

# The first AND2 of the logic (or else XNOR2 or NAND2) in the netlist copy
# becomes an OR2 (XOR2, NOR2), and the job must then end with exit 1.
EQ_SWAPS := AND2x2:OR2x2 XNOR2xp5:XOR2xp5 NAND2x1:NOR2x1

eqcheck-selftest: eqcheck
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
	[ -n "$$swapped" ] || { echo "eqcheck-selftest: no cell to swap"; exit 1; }; \
	echo "eqcheck-selftest: $$swapped"; \
	status=0; \
	cd $$run && eqcheck --config job.yaml > selftest.out 2>&1 || status=$$?; \
	grep -h "Verdict" selftest.out || tail -5 selftest.out; \
	if [ $$status -eq 1 ]; then echo "eqcheck-selftest: swapped cell found (exit 1)"; \
	else echo "eqcheck-selftest: expected exit 1, got $$status"; exit 1; fi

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
# Continuous integration
# ------------------------------------------------------------------------------

# Every step runs whatever the ones before it gave, and each counts once.
ci:
	@mkdir -p $(VERIFY_DIR)/ci; \
	passed=0; failed=0; \
	step() { \
	    name=$$1; shift; \
	    echo "==== $$name: $$*"; \
	    if "$$@"; then passed=$$((passed + 1)); echo "==== $$name passed"; \
	    else failed=$$((failed + 1)); echo "==== $$name FAILED"; fi; \
	}; \
	step bench signoff run $(VERIFY_CONFIG) --only lock,design,bench,mutants --out $(VERIFY_DIR)/ci/bench; \
	step flow $(MAKE) --no-print-directory ci-flow; \
	step eqcheck $(MAKE) --no-print-directory eqcheck; \
	step early signoff run $(VERIFY_CONFIG) --early $(VERIFY_DEF) --out $(VERIFY_DIR)/ci/early; \
	step floorplan $(MAKE) --no-print-directory check-floorplan; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
