# Murphi models of the miss protocol, run outside CI

RUMUR          ?= rumur
MODEL_CC       ?= cc
MODEL_CFLAGS   := -O2 -mcx16
MODEL_THREADS  := 4
MODEL_TIMEOUT  := 300
MODEL_DIR      := $(BUILD_DIR)/model

.PHONY: model model-tools model-selftest

# Generate the checker, compile it and run it under the time limit.
# $(1) Murphi source, $(2) run name, $(3) expected verdict (pass or fail).
# A time-out, a crash or a log without a verdict never counts as either.
define run_model
	@mkdir -p $(MODEL_DIR)
	@$(RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$(2).c $(1) \
	  >$(MODEL_DIR)/$(2).rumur.log 2>&1 \
	  || { echo "model $(2): rumur failed, see $(MODEL_DIR)/$(2).rumur.log"; exit 1; }
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(2) $(MODEL_DIR)/$(2).c -lpthread \
	  || { echo "model $(2): C compile failed"; exit 1; }
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(2) >$(MODEL_DIR)/$(2).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $(MODEL_DIR)/$(2).log | tail -1); \
	if [ $$status -eq 124 ]; then verdict=timeout; \
	elif [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$(2).log; then verdict=pass; \
	elif [ $$status -eq 1 ] && grep -q 'error(s) found' $(MODEL_DIR)/$(2).log; then verdict=fail; \
	else verdict=broken; fi; \
	echo "model $(2): $$verdict, $${states:-no state count}, $$seconds s"; \
	if [ $$verdict = fail ]; then \
	  grep -m1 -A2 'error trace for the error' $(MODEL_DIR)/$(2).log | tail -1; \
	fi; \
	[ $$verdict = $(3) ] || { echo "model $(2): expected $(3), see $(MODEL_DIR)/$(2).log"; exit 1; }
endef

model-tools:
	@command -v $(RUMUR) >/dev/null \
	  || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }

# Each model must also fail once on a broken copy: the loop with the entry
# released one cycle after its fill write, and the message model without
# the drop set.
$(MODEL_DIR)/loop_early_release.m: model/loop.m
	@mkdir -p $(MODEL_DIR)
	sed 's/RELEASE_DELAY: 5;/RELEASE_DELAY: 1;/' $< >$@
	@! cmp -s $< $@ || { echo "model: RELEASE_DELAY edit did not apply"; rm -f $@; exit 1; }

$(MODEL_DIR)/messages_no_drop.m: model/messages.m
	@mkdir -p $(MODEL_DIR)
	sed 's/drop\[id\] := drop\[id\] | outstanding\[id\];/drop[id] := drop[id];/' $< >$@
	@! cmp -s $< $@ || { echo "model: drop set edit did not apply"; rm -f $@; exit 1; }

model-selftest: model-tools $(MODEL_DIR)/loop_early_release.m $(MODEL_DIR)/messages_no_drop.m
	$(call run_model,$(MODEL_DIR)/loop_early_release.m,loop_early_release,fail)
	$(call run_model,$(MODEL_DIR)/messages_no_drop.m,messages_no_drop,fail)

model: model-tools model-selftest
	$(call run_model,model/messages.m,messages,pass)
	$(call run_model,model/loop.m,loop,pass)
