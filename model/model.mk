MODEL_OUT := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

# checked runs, every rule on
MODEL_PASS := tag bank_free bank_short_queue $(foreach n,1 2 3 4 5 6 7 8 9,bank_sequence_$(n))

# one run per rule switched off, each must find its counterexample
MODEL_FAIL := tag_off_read tag_off_reuse tag_off_bist \
	bank_off_merge bank_off_forming bank_off_order bank_off_unlink \
	bank_off_hold bank_off_hold_new bank_off_hold_cascade bank_off_forward \
	bank_off_merge_waiting

.PHONY: model
model: $(MODEL_PASS:%=$(MODEL_OUT)/%.pass) $(MODEL_FAIL:%=$(MODEL_OUT)/%.found)
	@cat $(MODEL_PASS:%=$(MODEL_OUT)/%.pass) $(MODEL_FAIL:%=$(MODEL_OUT)/%.found)

# model variants
$(MODEL_OUT)/tag.m: MODEL_SOURCE = model/icm_tag.m
$(MODEL_OUT)/tag_%.m: MODEL_SOURCE = model/icm_tag.m
$(MODEL_OUT)/bank_%.m: MODEL_SOURCE = model/icm_bank.m
$(MODEL_OUT)/bank_short_queue.m: MODEL_EDIT = -e 's/^  QUEUE: .*;/  QUEUE: 2;/'
$(foreach n,1 2 3 4 5 6 7 8 9,$(eval $(MODEL_OUT)/bank_sequence_$(n).m: MODEL_EDIT = -e 's/^  SCENARIO: 0;/  SCENARIO: $(n);/'))
$(MODEL_OUT)/tag_off_read.m: MODEL_EDIT = -e 's/^  READ_ANY_STATE: true;/  READ_ANY_STATE: false;/'
$(MODEL_OUT)/tag_off_reuse.m: MODEL_EDIT = -e 's/^  REUSE_BOUND: true;/  REUSE_BOUND: false;/'
$(MODEL_OUT)/tag_off_bist.m: MODEL_EDIT = -e 's/^  BIST_BOUND: true;/  BIST_BOUND: false;/'
$(MODEL_OUT)/bank_off_merge.m: MODEL_EDIT = -e 's/^  SCENARIO: 0;/  SCENARIO: 1;/' \
	-e 's/^  MERGE_AHEAD_WRITES: true;/  MERGE_AHEAD_WRITES: false;/'
$(MODEL_OUT)/bank_off_forming.m: MODEL_EDIT = -e 's/^  SCENARIO: 0;/  SCENARIO: 7;/' \
	-e 's/^  SLOTS_AT_FORMING: true;/  SLOTS_AT_FORMING: false;/'
$(MODEL_OUT)/bank_off_order.m: MODEL_EDIT = -e 's/^  SCENARIO: 0;/  SCENARIO: 3;/' \
	-e 's/^  IN_ORDER_WRITES: true;/  IN_ORDER_WRITES: false;/'
$(MODEL_OUT)/bank_off_unlink.m: MODEL_EDIT = -e 's/^  SCENARIO: 0;/  SCENARIO: 4;/' \
	-e 's/^  UNLINK_ONLY_ACTIVE: true;/  UNLINK_ONLY_ACTIVE: false;/'
$(MODEL_OUT)/bank_off_hold.m: MODEL_EDIT = -e 's/^  SCENARIO: 0;/  SCENARIO: 6;/' \
	-e 's/^  HOLD_ON_SLOT_CHANGE: true;/  HOLD_ON_SLOT_CHANGE: false;/'
$(MODEL_OUT)/bank_off_hold_new.m: MODEL_EDIT = -e 's/^  SCENARIO: 0;/  SCENARIO: 2;/' \
	-e 's/^  HOLD_ON_SLOT_CHANGE: true;/  HOLD_ON_SLOT_CHANGE: false;/'
$(MODEL_OUT)/bank_off_hold_cascade.m: MODEL_EDIT = -e 's/^  SCENARIO: 0;/  SCENARIO: 5;/' \
	-e 's/^  HOLD_ON_SLOT_CHANGE: true;/  HOLD_ON_SLOT_CHANGE: false;/'
$(MODEL_OUT)/bank_off_forward.m: MODEL_EDIT = -e 's/^  SCENARIO: 0;/  SCENARIO: 6;/' \
	-e 's/^  FORWARD_READ: true;/  FORWARD_READ: false;/'
$(MODEL_OUT)/bank_off_merge_waiting.m: MODEL_EDIT = -e 's/^  SCENARIO: 0;/  SCENARIO: 9;/' \
	-e 's/^  MERGE_WAITING_ONLY: true;/  MERGE_WAITING_ONLY: false;/'

.PRECIOUS: $(MODEL_OUT)/%.m $(MODEL_OUT)/%.c $(MODEL_OUT)/%.run

# every edit must match, or the variant would silently check the base model
$(MODEL_OUT)/%.m: model/icm_tag.m model/icm_bank.m model/model.mk
	mkdir -p $(@D)
	sed -e '' $(MODEL_EDIT) $(MODEL_SOURCE) > $@
	test -z "$(MODEL_EDIT)" || ! cmp -s $@ $(MODEL_SOURCE)

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	rumur --threads $(MODEL_THREADS) --counterexample-trace full --output $@ $<

$(MODEL_OUT)/%.run: $(MODEL_OUT)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.run
	timeout $(MODEL_TIME_LIMIT) ./$< > $(MODEL_OUT)/$*.log 2>&1 || { tail -n 60 $(MODEL_OUT)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_OUT)/$*.log
	printf '%-24s pass  %s\n' $* "$$(grep -A2 'State Space Explored' $(MODEL_OUT)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//')" > $@

$(MODEL_OUT)/%.found: $(MODEL_OUT)/%.run
	timeout $(MODEL_TIME_LIMIT) ./$< > $(MODEL_OUT)/$*.log 2>&1; test $$? -eq 1
	grep -q 'error trace for' $(MODEL_OUT)/$*.log
	printf '%-24s found %s\n' $* "$$(grep -A2 'error trace for' $(MODEL_OUT)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//; s/^Assertion failed: [^ ]* //')" > $@
