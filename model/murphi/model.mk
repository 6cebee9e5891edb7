MODEL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_NAMES   := protocol pipeline

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A model passes only when its verifier exits 0 within the time limit and
# reports no error.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@if timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; then \
	  grep -q 'No error found' $(MODEL_BUILD)/$*.log; \
	else \
	  grep -v '^[[:space:]]*$$' $(MODEL_BUILD)/$*.log | grep -v 'states explored\|liveness constraints' | tail -60; \
	  echo "model $* failed or ran past $(MODEL_TIMEOUT) s"; \
	  exit 1; \
	fi
	grep -v '^[[:space:]]*$$' $(MODEL_BUILD)/$*.log | grep -A1 'State Space Explored' | tail -1 > $@
	@echo "model $*:`cat $@`"
