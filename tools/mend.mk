# ==============================================================================
# mend.mk
# Column 1 take, realignment and ring answer runs
# ==============================================================================

MEND_DIR          := build/mend_tests
MEND_TAKE_BENCH   := scripts/mend_take_tb.sv
MEND_GRANT_BENCH  := scripts/mend_grant_tb.sv
MEND_ANSWER_BENCH := scripts/ring_answer_tb.sv

# Take runs as PHASE:AGAIN:FOCUS, a frame_sync at PHASE, a second one AGAIN
# cycles later (0 for none), and most cells to output FOCUS in class 1
MEND_TAKE_CASES   := 2:0:4 2:2:4 2:1:4 3:0:4 4:0:5 6:0:6
MEND_TAKE_SEEDS   := 1f2e3d4c 5a17c0de 0badf00d
MEND_GRANT_PHASES := 1 2 3 4 5 6 7
MEND_ANSWER_RESET := 4,5,6,8,16,64,600

# The cell SRAM wrapper's write-before-read check fires by design when a
# linked cell of the realigned frame is read without its word written, as
# in the realignment runs. Every other design check must stay quiet.
MEND_EXPECTED := read_after_write

MEND_LEVELS := b 1g c 1g-c d e

# Sources, design description, clk period and ID of each level
MEND_SOURCE_a     :=
MEND_SOURCE_b     := b-source
MEND_SOURCE_1g    := grade-1g-source
MEND_SOURCE_c     := c-source
MEND_SOURCE_1g-c  := c-source GRADE=1g
MEND_SOURCE_d     := d-source
MEND_SOURCE_e     := e-source
MEND_DESIGN_a     := design.json
MEND_DESIGN_b     := build/b/design.json
MEND_DESIGN_1g    := build/1g/design.json
MEND_DESIGN_c     := build/c/design.json
MEND_DESIGN_1g-c  := build/1g_c/design.json
MEND_DESIGN_d     := build/d/design.json
MEND_DESIGN_e     := build/e/design.json
MEND_PERIOD_a     := 1.25
MEND_PERIOD_b     := 1.25
MEND_PERIOD_1g    := 1.0
MEND_PERIOD_c     := 1.25
MEND_PERIOD_1g-c  := 1.0
MEND_PERIOD_d     := 1.25
MEND_PERIOD_e     := 1.25
MEND_ID_a         := 43530180
MEND_ID_b         := 43530180
MEND_ID_1g        := 43530180
MEND_ID_c         := 43530182
MEND_ID_1g-c      := 43530186
MEND_ID_d         := 43530183
MEND_ID_e         := 4353018b

MEND_GATE := macro_clock_func macro_clock_test access_is_ce

.PHONY: mend mend-selftest $(foreach level,a $(MEND_LEVELS),mend-$(level) mend-take-$(level) mend-grant-$(level) mend-answer-$(level))

# The RTL files of a level's design description, read by the shell, since
# the description can be made by the same recipe
MEND_RTL = $$($(VERIFY_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# The ring node and the synchronizers that it uses
MEND_RING_RTL  = $$(printf '%s\n' $(call MEND_RTL,$(1)) | grep -E '/csw_(sync|reset_sync|ring)\.sv$$')
MEND_RING_FILE = $$(printf '%s\n' $(call MEND_RTL,$(1)) | grep '/csw_ring\.sv$$')

# The ring node's port list: C and later add ring_rst_pin_n, B and later
# link_deep
MEND_RING_DEFINES = $$(grep -q ring_rst_pin_n $(call MEND_RING_FILE,$(1)) && echo -DRING_ARM_PIN; \
    grep -q link_deep $(call MEND_RING_FILE,$(1)) && echo -DDEPTH_FLAG)

# ------------------------------------------------------------------------------
# One run
# ------------------------------------------------------------------------------

# $(call mend_run,LOG,FILES,TOP,PASS WORD,PLUSARGS,ALLOWED CHECK) passes on the
# bench's pass word with no design check failed but ALLOWED CHECK. Failed
# checks are counted here by name, and a failure line without its scope
# fails.
define mend_run
$(call simulate,$(1),$(2),$(3),$(4),--error-exit 0 $(5)); \
unscoped=$$(grep -c '^ERROR:' $(1) || true); \
scoped=$$(grep -c '^ *Time: .*Scope: ' $(1) || true); \
test $$unscoped -eq $$scoped || { echo "$(1): $$unscoped failures, $$scoped with a scope"; exit 1; }; \
other=$$(grep -o 'Scope: .*' $(1) | sed 's/.*\.//' | grep -v -x '$(6)' | sort | uniq -c | tr -s ' ' || true); \
test -z "$$other" || { echo "$(1): design checks failed:$$other"; exit 1; }
endef

MEND_SLICE_FILES = $(CELL_MODELS) $(MACRO_MODELS) $(call MEND_RTL,$(1)) $(2)

# $(call mend_take_run,LOG,DESIGN,CASE,SEED,PERIOD)
define mend_take_run
case=$(3); phase=$${case%%:*}; rest=$${case#*:}; again=$${rest%%:*}; focus=$${rest#*:}; \
$(call mend_run,$(1),$(call MEND_SLICE_FILES,$(2),$(MEND_TAKE_BENCH)),mend_take_tb,TAKE PASS,+phase=$$phase +again=$$again +focus=$$focus +seed=$(4) +period_ns=$(5),$(MEND_EXPECTED)); \
grep -q "^TAKE frame_sync at cycle [0-9]* in phase $$phase\$$" $(1) || { echo "$(1): no realignment in phase $$phase"; exit 1; }
endef

# $(call mend_grant_run,LOG,DESIGN,PHASE,PERIOD)
define mend_grant_run
$(call mend_run,$(1),$(call MEND_SLICE_FILES,$(2),$(MEND_GRANT_BENCH)),mend_grant_tb,GRANT PASS,+phase=$(3) +period_ns=$(4),$(MEND_EXPECTED)); \
test $$(grep -c "^GRANT case [0-9]*: input [1357] phase $(3), " $(1)) -eq 4 || { echo "$(1): not four inputs at phase $(3)"; exit 1; }
endef

# $(call mend_answer_run,LOG,DESIGN,PERIOD,ID,RING FILE) runs the level's ring
# node, or RING FILE in its place where given.
define mend_answer_run
node_files=$$(echo $(call MEND_RING_RTL,$(2))); \
if [ -n "$(5)" ]; then node_files=$$(echo " $$node_files " | sed "s| [^ ]*/csw_ring.sv | $(5) |"); fi; \
$(call mend_run,$(1),$(call MEND_RING_DEFINES,$(2)) $$node_files $(MEND_ANSWER_BENCH),ring_answer_tb,ANSWER PASS,+period_ns=$(3) +id=$(4) +lengths=$(MEND_ANSWER_RESET),)
endef

# ------------------------------------------------------------------------------
# Runs of one level
# ------------------------------------------------------------------------------

# $(call mend_times,LEVEL,TEST,RUN,RESULT,START) adds a line to the level's
# times.txt
define mend_times
printf 'mend-%s-%s: %s %s in %.1f s at %s threads\n' '$(2)' '$(1)' "$(3)" "$(4)" \
    $$(echo "$$(date +%s.%N) - $(5)" | bc) $(VERIFY_THREADS) | tee -a $(MEND_DIR)/$(1)/times.txt
endef

# $(call mend_source,LEVEL)
define mend_source
@$(if $(MEND_SOURCE_$(1)),$(MAKE) --no-print-directory $(MEND_SOURCE_$(1)) > /dev/null,true)
@mkdir -p $(MEND_DIR)/$(1)
@test -n "$(call MEND_RTL,$(MEND_DESIGN_$(1)))" || { echo "$@: no RTL files in $(MEND_DESIGN_$(1))"; exit 1; }
endef

# E's runs keep the SRAM gate checks on, since a gate that misses an access
# after a realignment corrupts a cell before any port shows it.
define mend_gate_checks
@sram=$$(printf '%s\n' $(call MEND_RTL,$(MEND_DESIGN_e)) | grep '/csw_sram_cell\.sv$$'); \
for check in $(MEND_GATE); do \
    grep -q "^ *$$check : assert" $$sram || { echo "$@: $$sram has no $$check"; exit 1; }; \
done
endef

# $(call mend_take_level,LEVEL)
define mend_take_level
$(call mend_source,$(1))
$(if $(filter e,$(1)),$(mend_gate_checks))
@failed=""; for case in $(MEND_TAKE_CASES); do \
    for seed in $(MEND_TAKE_SEEDS); do \
        name=take_$$(echo $$case | tr : _)_$$seed; log=$(MEND_DIR)/$(1)/$$name.log; begin=$$(date +%s.%N); \
        if ( $(call mend_take_run,$$log,$(MEND_DESIGN_$(1)),$$case,$$seed,$(MEND_PERIOD_$(1))) ) > $$log.check 2>&1; then result=PASS; \
        else result=FAIL; failed="$$failed $$case/$$seed"; fi; \
        $(call mend_times,$(1),take,$$case seed $$seed,$$result,$$begin); \
        { grep -h '^TAKE phase \|^TAKE output . holds\|MISMATCH' $$log; grep -h '^simulation\|failures\|checks failed\|^no realignment' $$log.check; } | head -6 | sed 's/^/    /'; \
    done; \
done; \
if [ -n "$$failed" ]; then echo "mend-take-$(1): failed in phase:again:focus/seed$$failed"; exit 1; fi; \
echo "mend-take-$(1): $(words $(MEND_TAKE_CASES)) cases pass with $(words $(MEND_TAKE_SEEDS)) seeds each"
endef

# $(call mend_grant_level,LEVEL)
define mend_grant_level
$(call mend_source,$(1))
$(if $(filter e,$(1)),$(mend_gate_checks))
@failed=""; for phase in $(MEND_GRANT_PHASES); do \
    log=$(MEND_DIR)/$(1)/grant_$$phase.log; begin=$$(date +%s.%N); \
    if ( $(call mend_grant_run,$$log,$(MEND_DESIGN_$(1)),$$phase,$(MEND_PERIOD_$(1))) ) > $$log.check 2>&1; then result=PASS; \
    else result=FAIL; failed="$$failed $$phase"; fi; \
    $(call mend_times,$(1),grant,phase $$phase,$$result,$$begin); \
    { grep -h '^GRANT case [0-9]*: input [0-9] phase \|MISMATCH' $$log; grep -h '^simulation\|failures\|checks failed\|not four' $$log.check; } | head -8 | sed 's/^/    /'; \
done; \
if [ -n "$$failed" ]; then echo "mend-grant-$(1): failed in phase$$failed"; exit 1; fi; \
echo "mend-grant-$(1): phases $(MEND_GRANT_PHASES) pass on inputs 1, 3, 5 and 7"
endef

# $(call mend_answer_level,LEVEL)
define mend_answer_level
$(call mend_source,$(1))
@log=$(MEND_DIR)/$(1)/answer.log; begin=$$(date +%s.%N); \
if ( $(call mend_answer_run,$$log,$(MEND_DESIGN_$(1)),$(MEND_PERIOD_$(1)),$(MEND_ID_$(1)),) ) > $$log.check 2>&1; then result=PASS; \
else result=FAIL; fi; \
$(call mend_times,$(1),answer,resets $(MEND_ANSWER_RESET),$$result,$$begin); \
{ grep -h '^ANSWER [0-9]* trials\|^ANSWER entries\|MISMATCH' $$log; grep -h '^simulation\|failures\|checks failed' $$log.check; } | head -6 | sed 's/^/    /'; \
test $$result = PASS
endef

define mend_targets
mend-take-$(1): $(CELL_MODELS)
	$$(call mend_take_level,$(1))

mend-grant-$(1): $(CELL_MODELS)
	$$(call mend_grant_level,$(1))

mend-answer-$(1):
	$$(call mend_answer_level,$(1))

mend-$(1): $(CELL_MODELS)
	@rm -f $(MEND_DIR)/$(1)/times.txt
	@status=0; \
	for test in take grant answer; do \
	    $$(MAKE) --no-print-directory mend-$$$$test-$(1) || status=1; \
	done; \
	exit $$$$status
endef

$(foreach level,a $(MEND_LEVELS),$(eval $(call mend_targets,$(level))))

# Every mended level, each run made before the result
mend:
	@failed=""; for level in $(MEND_LEVELS); do \
	    $(MAKE) --no-print-directory mend-$$level || failed="$$failed $$level"; \
	done; \
	test -z "$$failed" || { echo "mend: failed on$$failed"; exit 1; }; \
	echo "mend: the three tests pass on $(words $(MEND_LEVELS)) levels"

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# A's RTL has the three faults and must fail each test with its own fault: a
# cell of output 4 from frame N+1 or later never sent whole after output 4
# took one head twice (phase 2 runs), a cell of each odd input dropped at
# phases 3 to 6, and a ring answer changed while the ring side takes it. The
# take runs at other phases and the grant runs at phases 1, 2 and 7 pass on
# A. Two halves of B's mends must fail as A does: B's decisions without the
# take spacing (late_take_spacing must fire too), and B's ring node with the
# not-done flag out of the reset but the arming left out of the access. A's
# ring node that makes an access without arming must fail the read-back of
# its writes.
MEND_SELF := $(MEND_DIR)/selftest

MEND_TAKE_FAULT   := ^TAKE MISMATCH .* for output 4 from cycle [0-9]* (\([89]\|[1-9][0-9][0-9]*\) after the realignment) never sent whole$$
MEND_GRANT_FAULT  := ^GRANT MISMATCH .*: DROPS 1$$
MEND_ANSWER_FAULT := ^ANSWER MISMATCH .*: answer loaded as not done 1 data [0-9a-f]*, taken from not done 0
MEND_LATE_FAULT   := ^ANSWER MISMATCH .*: THRESHOLD 0 read back as 40 00000155$$

mend-selftest: $(CELL_MODELS)
	@$(if $(MEND_SOURCE_b),$(MAKE) --no-print-directory $(MEND_SOURCE_b) > /dev/null,true)
	@rm -rf $(MEND_SELF)
	@mkdir -p $(MEND_SELF)/late
	@set -e; for case in $(MEND_TAKE_CASES); do \
	    seed=$(firstword $(MEND_TAKE_SEEDS)); log=$(MEND_SELF)/take_$$(echo $$case | tr : _).log; \
	    if ( $(call mend_take_run,$$log,$(MEND_DESIGN_a),$$case,$$seed,1.25) ) > $$log.check 2>&1; then result=passed; else result=failed; fi; \
	    case $$case:$$result in \
	        2:0:*:failed|2:2:*:failed) \
	            grep -q '$(MEND_TAKE_FAULT)' $$log \
	                || { echo "$@: take $$case failed on A without a later cell of output 4 lost, log $$log"; exit 1; }; \
	            grep -q 'Scope: .*u_queue\.released_was_held$$' $$log \
	                || { echo "$@: take $$case failed on A without released_was_held, log $$log"; exit 1; }; \
	            echo "$@: take $$case refused on A: $$(grep -c '$(MEND_TAKE_FAULT)' $$log) later cells of output 4 lost, released_was_held" ;; \
	        2:0:*:passed|2:2:*:passed) echo "$@: take $$case passed on A, log $$log"; exit 1 ;; \
	        *:passed) echo "$@: take $$case passes on A, as its decisions are three or more cycles apart" ;; \
	        *) echo "$@: take $$case failed on A, log $$log"; exit 1 ;; \
	    esac; \
	done
	@sed 's/if (o >= 4 && take_late\[o\]) begin/if (1'"'"'b0) begin/' build/b/src/rtl/almach_csw.sv > $(MEND_SELF)/almach_csw.sv
	@! cmp -s build/b/src/rtl/almach_csw.sv $(MEND_SELF)/almach_csw.sv || { echo "$@: the take spacing was not taken out of B's top"; exit 1; }
	@printf '{"files": [%s]}\n' "$$($(VERIFY_PYTHON) -c 'import json; print(", ".join(json.dumps(f) for f in json.load(open("$(MEND_DESIGN_b)"))["files"]))' \
	    | sed 's|"build/b/src/rtl/almach_csw.sv"|"$(MEND_SELF)/almach_csw.sv"|')" > $(MEND_SELF)/no_spacing.json
	@grep -q '$(MEND_SELF)/almach_csw.sv' $(MEND_SELF)/no_spacing.json || { echo "$@: no top in $(MEND_DESIGN_b)"; exit 1; }
	@log=$(MEND_SELF)/take_no_spacing.log; \
	if ( $(call mend_take_run,$$log,$(MEND_SELF)/no_spacing.json,2:0:4,$(firstword $(MEND_TAKE_SEEDS)),1.25) ) > $$log.check 2>&1; then \
	    echo "$@: take 2:0:4 passed on B without the take spacing, log $$log"; exit 1; fi; \
	grep -q '$(MEND_TAKE_FAULT)' $$log || { echo "$@: B without the take spacing lost no later cell of output 4, log $$log"; exit 1; }; \
	grep -q 'Scope: .*u_queue\.g_check_late\[4\]\.late_take_spacing$$' $$log \
	    || { echo "$@: late_take_spacing of output 4 did not fire on B without the take spacing, log $$log"; exit 1; }; \
	echo "$@: take 2:0:4 refused on B without the take spacing, late_take_spacing fired"
	@set -e; for phase in $(MEND_GRANT_PHASES); do \
	    log=$(MEND_SELF)/grant_$$phase.log; \
	    if ( $(call mend_grant_run,$$log,$(MEND_DESIGN_a),$$phase,1.25) ) > $$log.check 2>&1; then result=passed; else result=failed; fi; \
	    case $$phase:$$result in \
	        [3456]:failed) \
	            test $$(grep -c '$(MEND_GRANT_FAULT)' $$log) -eq 4 \
	                || { echo "$@: grant at phase $$phase failed on A without one drop on each odd input, log $$log"; exit 1; }; \
	            echo "$@: grant at phase $$phase refused on A: DROPS 1 on inputs 1, 3, 5 and 7" ;; \
	        [127]:passed) echo "$@: grant at phase $$phase passes on A, as no drop is due" ;; \
	        *) echo "$@: grant at phase $$phase $$result on A, log $$log"; exit 1 ;; \
	    esac; \
	done
	@sed 's/^    if (accessing) begin$$/    if (!rst_n) begin\n      acknowledge <= 1'"'"'b0;\n    end else if (accessing) begin/' \
	    build/b/src/rtl/csw_ring.sv > $(MEND_SELF)/csw_ring.sv
	@test $$(grep -c '^    if (accessing) begin$$' build/b/src/rtl/csw_ring.sv) -eq 1 \
	    || { echo "$@: B's ring node has no single acknowledge load to put back into the reset"; exit 1; }
	@! cmp -s build/b/src/rtl/csw_ring.sv $(MEND_SELF)/csw_ring.sv || { echo "$@: the acknowledge was not put back into B's clk reset"; exit 1; }
	@set -e; for case in a:$(MEND_DESIGN_a): b_flag_only:$(MEND_DESIGN_b):$(MEND_SELF)/csw_ring.sv; do \
	    name=$${case%%:*}; rest=$${case#*:}; design=$${rest%%:*}; copy=$${rest#*:}; log=$(MEND_SELF)/answer_$$name.log; \
	    if ( $(call mend_answer_run,$$log,$$design,1.25,43530180,$$copy) ) > $$log.check 2>&1; then \
	        echo "$@: the ring answer of $$name passed, log $$log"; exit 1; fi; \
	    grep -q '$(MEND_ANSWER_FAULT)' $$log || { echo "$@: the ring answer of $$name failed without a changed answer, log $$log"; exit 1; }; \
	    echo "$@: ring answer of $$name refused: $$(grep -h '^ANSWER FAIL' $$log)"; \
	done
	@sed 's/assign access_made = accessing && armed && run;/assign access_made = accessing \&\& run;/' rtl/csw_ring.sv \
	    > $(MEND_SELF)/late/csw_ring.sv
	@! cmp -s rtl/csw_ring.sv $(MEND_SELF)/late/csw_ring.sv || { echo "$@: the arming was not taken out of A's access"; exit 1; }
	@log=$(MEND_SELF)/answer_a_late.log; \
	if ( $(call mend_answer_run,$$log,$(MEND_DESIGN_a),1.25,43530180,$(MEND_SELF)/late/csw_ring.sv) ) > $$log.check 2>&1; then \
	    echo "$@: the ring answer of A's node with an access after the reset passed, log $$log"; exit 1; fi; \
	grep -q '$(MEND_LATE_FAULT)' $$log || { echo "$@: A's node with an access after the reset read back no write, log $$log"; exit 1; }; \
	echo "$@: ring answer of A's node with an access after the reset refused: $$(grep -h '^ANSWER FAIL' $$log)"
