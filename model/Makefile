BUILD := ../build/model
RUMUR := rumur
CC := gcc
CFLAGS := -std=c11 -O2 -mcx16
THREADS := 4
LIMIT := 300
RUMUR_FLAGS := --threads $(THREADS) --pack-state off --deadlock-detection stuttering

MODELS := messages messages_depth1 slice
FAULTS := messages_merge messages_empty slice_merge slice_weight slice_turn

.PHONY: model model-faults model-weight-writes clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.pass)

model-faults: $(FAULTS:%=$(BUILD)/%.fail)

# WEIGHTS rewritten between any two cycles, with one store lane to stay
# within the time limit. Not part of model, which would then take seven minutes.
model-weight-writes: $(BUILD)/slice_weight_writes.pass

clean:
	rm -rf $(BUILD)

$(BUILD):
	mkdir -p $@

# VARIANTS
# Each variant changes constant lines, and a grep fails the build if a line
# was not found.

$(BUILD)/messages.m: smem_messages.m | $(BUILD)
	cp $< $@

$(BUILD)/messages_depth1.m: smem_messages.m | $(BUILD)
	sed 's/^  REPLAY_DEPTH : 2;/  REPLAY_DEPTH : 1;/' $< > $@
	grep -q '^  REPLAY_DEPTH : 1;' $@

$(BUILD)/messages_merge.m: smem_messages.m | $(BUILD)
	sed 's/^  BUG_MERGE : false;/  BUG_MERGE : true;/' $< > $@
	grep -q '^  BUG_MERGE : true;' $@

$(BUILD)/messages_empty.m: smem_messages.m | $(BUILD)
	sed 's/^  BUG_EMPTY : false;/  BUG_EMPTY : true;/' $< > $@
	grep -q '^  BUG_EMPTY : true;' $@

$(BUILD)/slice.m: smem_slice.m | $(BUILD)
	cp $< $@

$(BUILD)/slice_merge.m: smem_slice.m | $(BUILD)
	sed 's/^  BUG_MERGE : false;/  BUG_MERGE : true;/' $< > $@
	grep -q '^  BUG_MERGE : true;' $@

$(BUILD)/slice_weight.m: smem_slice.m | $(BUILD)
	sed 's/^  BUG_WEIGHT : false;/  BUG_WEIGHT : true;/' $< > $@
	grep -q '^  BUG_WEIGHT : true;' $@

$(BUILD)/slice_weight_writes.m: smem_slice.m | $(BUILD)
	sed 's/^  WEIGHT_WRITES : false;/  WEIGHT_WRITES : true;/; s/^  LANES : 2;/  LANES : 1;/' $< > $@
	grep -q '^  WEIGHT_WRITES : true;' $@
	grep -q '^  LANES : 1;' $@

$(BUILD)/slice_turn.m: smem_slice.m | $(BUILD)
	sed 's/^  WEIGHT_WRITES : false;/  WEIGHT_WRITES : true;/; s/^  BUG_TURN : false;/  BUG_TURN : true;/' $< > $@
	grep -q '^  WEIGHT_WRITES : true;' $@
	grep -q '^  BUG_TURN : true;' $@

# VERIFIERS

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run passes only if the verifier exits with 0 within the limit and says
# that it found no error.
$(BUILD)/%.pass: $(BUILD)/%.verifier
	@rm -f $@
	@status=0; timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	summary=$$(sed -n 's/^[[:space:]]*\([0-9]* states, [0-9]* rules fired in .*\)/\1/p' $(BUILD)/$*.log); \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "model $*: FAIL (exit $$status)"; sed -n '/error trace for the error/{n;n;p;}' $(BUILD)/$*.log; exit 1; \
	fi; \
	echo "model $*: pass, $$summary" | tee $@

# A broken variant must fail with its own error message.
$(BUILD)/messages_merge.fail $(BUILD)/slice_merge.fail: EXPECT := two requesters granted one word in one cycle
$(BUILD)/messages_empty.fail: EXPECT := deadlock
$(BUILD)/slice_weight.fail $(BUILD)/slice_turn.fail: EXPECT := a requester waited longer than the weights allow

$(BUILD)/%.fail: $(BUILD)/%.verifier
	@rm -f $@
	@status=0; timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	error=$$(sed -n '/error trace for the error/{n;n;p;}' $(BUILD)/$*.log); \
	summary=$$(sed -n 's/^[[:space:]]*\([0-9]* states, [0-9]* rules fired in .*\)/\1/p' $(BUILD)/$*.log); \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! echo "$$error" | grep -q '$(EXPECT)$$'; then \
	  echo "fault $*: NOT DETECTED (exit $$status)$$error"; exit 1; \
	fi; \
	echo "fault $*: detected, $(EXPECT), $$summary" | tee $@
