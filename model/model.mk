MODEL_BUILD = build/model/check
MODEL_TIMEOUT = 300
MODELS = icm_tag icm_bank

.PHONY: model
model: $(foreach m,$(MODELS),$(MODEL_BUILD)/$(m).log)

# a model that runs past five minutes, or finds an error, fails the target
$(MODEL_BUILD)/%.log: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads 4 --counterexample-trace full -o $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $@.part 2>&1
	grep -q "No error found" $@.part
	mv $@.part $@
