BUILD := $(abspath ../../build/model)
THREADS ?= 4
RUMUR ?= rumur
CC := cc
CFLAGS := -O2 -mcx16 -pthread

# a run past five minutes fails, and the model is then cut down
TIME_LIMIT := 300

# a ruleset over 0..255 reads as undefined with the default 8-bit values
RUMUR_FLAGS := --threads $(THREADS) --value-type int16_t

MODELS := capture_replay coefficient_store
NEGATIVE := full_second_pass late_handover load_before_write \
            load_before_writeback short_warmup late_training_abort

.PHONY: model $(MODELS) negative $(NEGATIVE) clean

model: $(MODELS) negative

$(BUILD):
	mkdir -p $@

$(MODELS): | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$@.c $@.m
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c
	@status=0; \
	timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$@.log; then \
	  sed -n '/error trace/,$$p' $(BUILD)/$@.log | head -200; \
	  echo "$@: FAIL (exit $$status, log $(BUILD)/$@.log)"; \
	  exit 1; \
	fi; \
	echo "$@: pass, $$(grep -A2 'State Space Explored' $(BUILD)/$@.log | tail -1 | sed 's/^[[:space:]]*//')"

# each edit breaks one rule of the design, and its run must stop on the
# named check
negative: $(NEGATIVE)

full_second_pass: MODEL := capture_replay
full_second_pass: EDIT := s/SHORT_RECORDS : 16;/SHORT_RECORDS : 0;/
full_second_pass: EXPECT := invariant "no block skipped" failed

late_handover: MODEL := capture_replay
late_handover: EDIT := s/HANDOVER_MAX : 17;/HANDOVER_MAX : 18;/
late_handover: EXPECT := invariant "no block skipped" failed

load_before_write: MODEL := coefficient_store
load_before_write: EDIT := s/RANK_WRITE : 1;/RANK_WRITE : 2;/;s/RANK_LOAD : 2;/RANK_LOAD : 1;/
load_before_write: EXPECT := load served ahead of an earlier set write

load_before_writeback: MODEL := coefficient_store
load_before_writeback: EDIT := s/RANK_WRITEBACK : 0;/RANK_WRITEBACK : 2;/;s/RANK_WRITE : 1;/RANK_WRITE : 0;/;s/RANK_LOAD : 2;/RANK_LOAD : 1;/
load_before_writeback: EXPECT := write-back data differs from the trained taps

short_warmup: MODEL := coefficient_store
short_warmup: EDIT := s/WARMUP : 6;/WARMUP : 5;/
short_warmup: EXPECT := load overwrites adapting taps

late_training_abort: MODEL := coefficient_store
late_training_abort: EDIT := s/in_use_write := write_set = old_set;/in_use_write := false;/
late_training_abort: EXPECT := write-back overwrites a newer set write

$(NEGATIVE): | $(BUILD)
	sed -e '$(EDIT)' $(MODEL).m > $(BUILD)/$@.m
	@if cmp -s $(MODEL).m $(BUILD)/$@.m; then echo "$@: edit did not apply"; exit 1; fi
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$@.c $(BUILD)/$@.m
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c
	@status=0; \
	timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qF '$(EXPECT)' $(BUILD)/$@.log; then \
	  echo '$@: FAIL, expected $(EXPECT)'" (exit $$status, log $(BUILD)/$@.log)"; \
	  exit 1; \
	fi; \
	echo '$@: fails as expected, $(EXPECT)'

clean:
	rm -rf $(BUILD)
