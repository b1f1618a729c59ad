MODEL_SOURCE := model
MODEL_OUT := build/model
RUMUR := rumur
MODEL_CC := cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 600

# runs that must pass
MODEL_PASS := pipeline messages messages_four_tags messages_two_log_entries

pipeline.source := agw_slice_pipeline
messages.source := agw_messages
messages_four_tags.source := agw_messages
messages_four_tags.settings := TAGS=4 LEARN_TRAFFIC=false

# two-entry install log, without learn records to keep the run short
messages_two_log_entries.source := agw_messages
messages_two_log_entries.settings := LOG_SLOTS=2 LEARN_TRAFFIC=false

# runs with a deliberate fault that must fail with the named error
MODEL_FAULT := pipeline_no_late_correction pipeline_late_correction_on_result \
  messages_no_cancel messages_no_write_match messages_lookup_passes_config \
  messages_hold_without_room messages_no_log_answer messages_no_stale_lookup

pipeline_no_late_correction.source := agw_slice_pipeline
pipeline_no_late_correction.settings := BUG_NO_LATE_CORRECTION=true
pipeline_no_late_correction.error := lookup result differs from the sequential reference

pipeline_late_correction_on_result.source := agw_slice_pipeline
pipeline_late_correction_on_result.settings := BUG_LATE_CORRECTION_ON_RESULT=true
pipeline_late_correction_on_result.error := lookup result differs from the sequential reference

messages_no_cancel.source := agw_messages
messages_no_cancel.settings := BUG_NO_CANCEL=true
messages_no_cancel.error := valid cleared under a newer miss

messages_no_write_match.source := agw_messages
messages_no_write_match.settings := BUG_NO_WRITE_MATCH=true
messages_no_write_match.error := slot read missed the descriptor of the newest miss

messages_lookup_passes_config.source := agw_messages
messages_lookup_passes_config.settings := BUG_LOOKUP_PASSES_CONFIG=true
messages_lookup_passes_config.error := operation granted ahead of an earlier one on the trap stream

# three tags never fill the hub queue, so this fault needs the four-tag run
messages_hold_without_room.source := agw_messages
messages_hold_without_room.settings := TAGS=4 LEARN_TRAFFIC=false BUG_HOLD_WITHOUT_ROOM=true
messages_hold_without_room.error := operation reached a full hub queue

messages_no_log_answer.source := agw_messages
messages_no_log_answer.settings := BUG_NO_LOG_ANSWER=true
messages_no_log_answer.error := a miss whose key was installed while it waited leaves without its deferred reply

messages_no_stale_lookup.source := agw_messages
messages_no_stale_lookup.settings := LOG_SLOTS=2 LEARN_TRAFFIC=false BUG_NO_STALE_LOOKUP=true
messages_no_stale_lookup.error := a miss whose key stayed installed while it waited leaves without its deferred reply

.PHONY: model
model: $(MODEL_PASS:%=$(MODEL_OUT)/%.pass) $(MODEL_FAULT:%=$(MODEL_OUT)/%.fault)

.PRECIOUS: $(MODEL_OUT)/%.m $(MODEL_OUT)/%.c $(MODEL_OUT)/%.verifier

# model copy with its constants set
$(MODEL_OUT)/%.m: $(MODEL_SOURCE)/agw_slice_pipeline.m $(MODEL_SOURCE)/agw_messages.m
	mkdir -p $(MODEL_OUT)
	cp $(MODEL_SOURCE)/$($*.source).m $@.tmp
	for setting in $($*.settings); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i "s/^  $$name : .*;/  $$name : $$value;/" $@.tmp; \
	  grep -q "^  $$name : $$value;" $@.tmp || { echo "$@: no constant $$name"; exit 1; }; \
	done
	mv $@.tmp $@

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	$(RUMUR) --deadlock-detection off --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.verifier
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_OUT)/$*.log 2>&1 || { tail -n 60 $(MODEL_OUT)/$*.log; echo "$*: model failed"; exit 1; }
	grep -q "No error found" $(MODEL_OUT)/$*.log
	grep -E "states, .* rules fired" $(MODEL_OUT)/$*.log > $@
	echo "$*: passed, `cat $@`"

# the run must fail, and on the expected error rather than a crash, a time-out or a cover
$(MODEL_OUT)/%.fault: $(MODEL_OUT)/%.verifier
	if timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_OUT)/$*.log 2>&1; then echo "$*: fault not detected"; exit 1; fi
	grep -qF "$($*.error)" $(MODEL_OUT)/$*.log || { tail -n 60 $(MODEL_OUT)/$*.log; echo "$*: failed without the expected error"; exit 1; }
	grep -q "1 error(s) found" $(MODEL_OUT)/$*.log
	grep -E "^(Startstate|Rule) .* fired" $(MODEL_OUT)/$*.log > $@
	echo "$*: fault detected after `wc -l < $@` steps"
