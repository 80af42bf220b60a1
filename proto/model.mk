MODEL_DIR := build/model
MODELS := balance_messages balance_pipeline
RUMUR ?= rumur
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

.PHONY: model
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier
model: $(MODELS:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR)/%.c: proto/%.m
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; exit 1; }
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# the verifier exits 0 on a clean run, but the summary line is checked too
# so that a time-out or a crash is never taken for a pass
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	@rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $@.part 2>&1 || { tail -n 40 $@.part; echo "model: $* failed or ran past $(MODEL_TIMEOUT) s" >&2; exit 1; }
	@grep -q "No error found" $@.part || { tail -n 40 $@.part; echo "model: $* reported an error" >&2; exit 1; }
	@grep -A2 "State Space Explored" $@.part | tail -n 1
	@mv $@.part $@
