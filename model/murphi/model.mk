MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_NAMES := mac_requests mac_writer

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# a run past five minutes fails, as does any error the verifier reports
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout 300 $< > $@.part
	grep -q "No error found" $@.part
	grep "states, " $@.part
	mv $@.part $@
