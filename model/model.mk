# Protocol model checks

MODEL_SOURCES := model/l2c_protocol.m model/l2c_pipeline.m
MODEL_BUILD := build/model
MODEL_VERIFIERS := $(MODEL_SOURCES:model/%.m=$(MODEL_BUILD)/%)
MODEL_THREADS := 4
MODEL_CC := cc
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-check-tools

model-check-tools:
	@command -v rumur >/dev/null 2>&1 || { \
	  echo "model: rumur not found; install the Debian package rumur (apt-get install rumur)" >&2; \
	  exit 1; }

# Generate and build each verifier
$(MODEL_VERIFIERS:%=%.c): $(MODEL_BUILD)/%.c: model/%.m | model-check-tools
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating $@"
	rumur --quiet --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_VERIFIERS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	@echo "model: compiling $@"
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run each verifier and stop on the first failed check
model: model-check-tools $(MODEL_VERIFIERS)
	@for name in $(MODEL_SOURCES:model/%.m=%); do \
	  echo "model: checking $$name"; \
	  start=$$(date +%s); \
	  ./$(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E "states,|error\(s\) found|No error found" $(MODEL_BUILD)/$$name.log; \
	  echo "model: $$name took $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model: $$name FAILED, see $(MODEL_BUILD)/$$name.log" >&2; \
	    exit 1; \
	  fi; \
	done
	@echo "model: both models pass"
