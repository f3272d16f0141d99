MODEL_DIR := build/model
MODEL_THREADS := 4
RUMUR ?= rumur
MODEL_CC ?= cc

model_set = -e 's/^  $(1): .*;/  $(1): $(2);/'

MODEL_CHECKS := messages pipeline pipeline_ring
MODEL_COUNTEREXAMPLES := accept_order shared_tags stray_ack \
  no_forward picker_row early_allocation repeated_pick new_entry_match

MODEL_RUNS := $(MODEL_CHECKS) $(MODEL_COUNTEREXAMPLES)

.PHONY: model model-counterexamples
.SECONDARY: $(foreach run,$(MODEL_RUNS),$(MODEL_DIR)/$(run).m $(MODEL_DIR)/$(run).c $(MODEL_DIR)/$(run))

model: $(MODEL_CHECKS:%=$(MODEL_DIR)/%.log)

model-counterexamples: $(MODEL_COUNTEREXAMPLES:%=$(MODEL_DIR)/%.trace)

# sources and settings of each run
MESSAGE_RUNS := messages accept_order shared_tags stray_ack
PIPELINE_RUNS := pipeline pipeline_ring no_forward picker_row early_allocation \
  repeated_pick new_entry_match

$(MESSAGE_RUNS:%=$(MODEL_DIR)/%.m): SOURCE := model/messages.m
$(PIPELINE_RUNS:%=$(MODEL_DIR)/%.m): SOURCE := model/pipeline.m
$(MESSAGE_RUNS:%=$(MODEL_DIR)/%.c): DEADLOCK := stuck
$(PIPELINE_RUNS:%=$(MODEL_DIR)/%.c): DEADLOCK := stuttering
$(MODEL_COUNTEREXAMPLES:%=$(MODEL_DIR)/%.c): MODEL_THREADS := 1

$(MODEL_DIR)/pipeline_ring.m: EDITS := $(call model_set,STREAMS,1) $(call model_set,FLUSH_ENTRIES,5)

$(MODEL_DIR)/accept_order.m: EDITS := $(call model_set,ACCEPT_ORDER,true)
$(MODEL_DIR)/accept_order.trace: EXPECT := completion before an earlier write is durable
$(MODEL_DIR)/shared_tags.m: EDITS := $(call model_set,SHARED_TAGS,true) $(call model_set,TAGS,1)
$(MODEL_DIR)/shared_tags.trace: EXPECT := deadlock
$(MODEL_DIR)/stray_ack.m: EDITS := $(call model_set,STRAY_ON_GRANTED,true)
$(MODEL_DIR)/stray_ack.trace: EXPECT := tag granted to a second write

$(MODEL_DIR)/no_forward.m: EDITS := $(call model_set,NO_FORWARD,true)
$(MODEL_DIR)/no_forward.trace: EXPECT := update uses an undefined stream-table read
$(MODEL_DIR)/picker_row.m: EDITS := $(call model_set,PICK_WRITTEN_ROW,true)
$(MODEL_DIR)/picker_row.trace: EXPECT := read of undefined value in arbiter.stream
$(MODEL_DIR)/early_allocation.m: EDITS := $(call model_set,ALLOCATE_UNGRANTED,true)
$(MODEL_DIR)/early_allocation.trace: EXPECT := tag owned by two writes
$(MODEL_DIR)/repeated_pick.m: EDITS := $(call model_set,REPICK_ACKED,true)
$(MODEL_DIR)/repeated_pick.trace: EXPECT := read of undefined value in tag_table
$(MODEL_DIR)/new_entry_match.m: EDITS := $(call model_set,STREAMS,1) $(call model_set,FLUSH_ENTRIES,5) \
  $(call model_set,MATCH_NEW_ENTRY,true)
$(MODEL_DIR)/new_entry_match.trace: EXPECT := completion before its writes are acked

# one check at a time, since each takes four threads
$(MODEL_DIR)/pipeline.log: | $(MODEL_DIR)/messages.log
$(MODEL_DIR)/pipeline_ring.log: | $(MODEL_DIR)/pipeline.log

# build
$(MODEL_DIR)/%.m: model/messages.m model/pipeline.m model/model.mk
	@mkdir -p $(MODEL_DIR)
	sed -e '' $(EDITS) $(SOURCE) > $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(DEADLOCK) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# a check passes only on a clean run
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	@if ./$< > $(MODEL_DIR)/$*.out 2>&1 && grep -q "No error found" $(MODEL_DIR)/$*.out; then \
	  mv $(MODEL_DIR)/$*.out $@; grep -A 2 "State Space Explored" $@; \
	else \
	  grep -B 2 -A 4 "error trace for" $(MODEL_DIR)/$*.out; tail -n 8 $(MODEL_DIR)/$*.out; \
	  echo "$*: model check failed, see $(MODEL_DIR)/$*.out"; exit 1; \
	fi

# a rejected alternative must still fail with its own error
$(MODEL_DIR)/%.trace: $(MODEL_DIR)/%
	@if ./$< > $(MODEL_DIR)/$*.out 2>&1; then \
	  echo "$*: no counterexample found"; exit 1; \
	elif grep -q "$(EXPECT)" $(MODEL_DIR)/$*.out; then \
	  mv $(MODEL_DIR)/$*.out $@; echo "$*: $(EXPECT)"; \
	else \
	  echo "$*: unexpected result, see $(MODEL_DIR)/$*.out"; exit 1; \
	fi
