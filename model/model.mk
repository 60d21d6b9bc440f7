# LINK PROTOCOL MODEL
# model/link.m must pass. Each negative run flips one rule of the link and must fail with the
# message given for it, which shows that the checks can fail.
BUILD ?= build
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
LINK_MODEL_DIR := $(BUILD)/link_model

LINK_NEGATIVE := sync_reset_low no_down_wait no_first_carrier

link_edit_sync_reset_low := s/^  UP_SYNC_RESET: true;/  UP_SYNC_RESET: false;/
link_expect_sync_reset_low := symbol that eq did not complete since the link started

link_edit_no_down_wait := s/^  EQ_WAITS_FOR_CORE_DOWN: true;/  EQ_WAITS_FOR_CORE_DOWN: false;/
link_expect_no_down_wait := symbol taken twice or out of order

link_edit_no_first_carrier := s/^  FIRST_CARRIER_RULE: true;/  FIRST_CARRIER_RULE: false;/
link_expect_no_first_carrier := symbol not written from its first carrier

model: $(LINK_MODEL_DIR)/link.pass $(LINK_NEGATIVE:%=$(LINK_MODEL_DIR)/%.fail)

$(LINK_MODEL_DIR)/link.m: model/link.m
	mkdir -p $(@D)
	cp $< $@

$(LINK_MODEL_DIR)/%.m: model/link.m
	mkdir -p $(@D)
	sed -e '$(link_edit_$*)' $< > $@
	! cmp -s $< $@

# Negative runs search with one thread, so that the first error found is always the same.
link_threads = $(if $(filter link,$*),$(MODEL_THREADS),1)

$(LINK_MODEL_DIR)/%.c: $(LINK_MODEL_DIR)/%.m
	$(RUMUR) --threads $(link_threads) --output $@ $<

$(LINK_MODEL_DIR)/%.verifier: $(LINK_MODEL_DIR)/%.c
	$(MODEL_CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

$(LINK_MODEL_DIR)/link.pass: $(LINK_MODEL_DIR)/link.verifier
	timeout $(MODEL_TIME_LIMIT) $< > $(LINK_MODEL_DIR)/link.log 2>&1 || { tail -n 60 $(LINK_MODEL_DIR)/link.log; exit 1; }
	grep -q 'No error found' $(LINK_MODEL_DIR)/link.log
	grep -A2 'State Space Explored' $(LINK_MODEL_DIR)/link.log
	touch $@

# The run must end with the expected error, not with a time-out or a crash.
$(LINK_MODEL_DIR)/%.fail: $(LINK_MODEL_DIR)/%.verifier
	if timeout $(MODEL_TIME_LIMIT) $< > $(LINK_MODEL_DIR)/$*.log 2>&1; then \
	  echo "negative run $* passed"; exit 1; fi
	grep -F '$(link_expect_$*)' $(LINK_MODEL_DIR)/$*.log
	touch $@

.PHONY: model
