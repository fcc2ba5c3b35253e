# MODEL CHECKS
MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_LIMIT := 300

.PHONY: model

model: $(MODEL_DIR)/migration.ok $(MODEL_DIR)/row_pipeline.ok

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The checker exits non-zero on an error; grep keeps a clean exit honest.
$(MODEL_DIR)/%.ok: $(MODEL_DIR)/%
	rm -f $@
	timeout $(MODEL_LIMIT) $< > $(MODEL_DIR)/$*.log 2>&1
	grep -q "No error found" $(MODEL_DIR)/$*.log
	grep -E "states, .* rules fired" $(MODEL_DIR)/$*.log | tail -1 > $@
