# Protocol models

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_NAMES := messages pipeline

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
	@for name in $(MODEL_NAMES); do \
	  echo "model: checking $$name"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep "states, " $(MODEL_BUILD)/$$name.log | tail -n 1; \
	  if [ $$status -eq 124 ]; then echo "model: $$name did not finish in $(MODEL_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    grep -A 2 "error trace for the error" $(MODEL_BUILD)/$$name.log; \
	    echo "model: $$name FAILED, see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	  echo "model: $$name passed"; \
	done

.PRECIOUS: $(MODEL_BUILD)/%.c

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	gcc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread
