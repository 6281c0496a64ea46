# ============================================================================
# Makefile  --  list protocol model checks
# ============================================================================

BUILD   ?= $(abspath ../../build/murphi)
THREADS ?= 4
LIMIT   ?= 300
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16

# ----------------------------------------------------------------------------
# Checks: name, model, constant overrides, expected verdict
# ----------------------------------------------------------------------------

# Queue manager pipeline at two placements of its inputs and outputs.
pipeline_low.model            := queue_pipeline
pipeline_low.set              :=
pipeline_low.expect           := pass

pipeline_high.model           := queue_pipeline
pipeline_high.set             := LANE_A=5 LANE_B=7 PORT_A=3 PORT_B=4
pipeline_high.expect          := pass

# Seeded faults, each of which must be found.
pipeline_no_visibility.model  := queue_pipeline
pipeline_no_visibility.set    := VISIBILITY=false
pipeline_no_visibility.expect := stale read

pipeline_no_forwarding.model  := queue_pipeline
pipeline_no_forwarding.set    := FORWARDING=false
pipeline_no_forwarding.expect := list chain matches link order

pipeline_split_count.model    := queue_pipeline
pipeline_split_count.set      := MERGED_COUNT=false
pipeline_split_count.expect   := output count equals

# Cells, grants, memory-full and stop at two placements.
messages_low.model            := list_messages
messages_low.set              :=
messages_low.expect           := pass

messages_high.model           := list_messages
messages_high.set             := LANE_A=6 LANE_B=5 PORT_A=1 PORT_B=6
messages_high.expect          := pass

messages_no_visibility.model  := list_messages
messages_no_visibility.set    := VISIBILITY=false
messages_no_visibility.expect := TAKE of a location that is not WRITTEN

messages_full_at_one.model    := list_messages
messages_full_at_one.set      := FULL_LIMIT=1
messages_full_at_one.expect   := allocation failed

messages_late_stop.model      := list_messages
messages_late_stop.set        := STOP_PHASE=1
messages_late_stop.expect     := stop was high for its round

CHECKS := messages_low messages_high \
          messages_no_visibility messages_full_at_one messages_late_stop \
          pipeline_low pipeline_high \
          pipeline_no_visibility pipeline_no_forwarding pipeline_split_count

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

.PHONY: all clean FORCE
.SECONDARY:
.SECONDEXPANSION:

all: $(addprefix $(BUILD)/,$(addsuffix .verdict,$(CHECKS)))
	@echo
	@printf '%-26s %-6s %12s %12s %8s\n' check result states rules seconds
	@cat $^
	@! grep -qw FAIL $^

$(BUILD):
	mkdir -p $@

# Overrides rewrite the constant's line in a copy of the model.
$(BUILD)/%.m: $$($$*.model).m Makefile | $(BUILD)
	cp $< $@
	@for pair in $($*.set); do \
	  name=$${pair%%=*}; value=$${pair#*=}; \
	  grep -q "^  $$name *: " $@ || { echo "no constant $$name in $<"; exit 1; }; \
	  sed -i "s/^\(  $$name *: \)[A-Za-z0-9_]*;/\1$$value;/" $@; \
	done

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A check that cannot run, crashes or times out is a failure. An expected
# fault must be reported with its own message, not just any error.
$(BUILD)/%.verdict: $(BUILD)/%.bin FORCE
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^\t*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1/p' $(BUILD)/$*.log); \
	rules=$$(sed -n 's/^\t*\([0-9]*\) states, \([0-9]*\) rules fired.*/\2/p' $(BUILD)/$*.log); \
	expect='$($*.expect)'; \
	if [ "$$expect" = pass ]; then \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $(BUILD)/$*.log; then verdict=pass; else verdict=FAIL; fi; \
	else \
	  if [ $$rc -eq 1 ] && grep -q "$$expect" $(BUILD)/$*.log; then verdict=found; else verdict=FAIL; fi; \
	fi; \
	printf '%-26s %-6s %12s %12s %8s\n' $* $$verdict "$${states:-none}" "$${rules:-none}" $$seconds > $@; \
	cat $@

clean:
	rm -rf $(BUILD)
