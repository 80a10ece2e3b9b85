# Murphi models of the tag protocol and the dispatcher's issue cycle

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= ../../build/murphi

MODELS := tag_protocol dispatch_pipeline

.PHONY: all clean $(MODELS)
.SECONDARY:

all: $(MODELS)

$(MODELS): %: $(BUILD)/%.log

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --pack-state off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# The log is kept only when the checker passed within the limit, so a failure runs again next time.
$(BUILD)/%.log: $(BUILD)/%
	@echo "checking $*"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $@.run 2>&1; status=$$?; \
	end=$$(date +%s); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: TIME-OUT after $(TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	  grep -v "states explored\|constraints proved" $@.run | tail -n 60; \
	  echo "$*: FAILED (exit $$status)"; exit 1; \
	fi; \
	echo "$*: passed in $$((end - start)) s, $$(grep -o '[0-9]* states' $@.run | tail -n 1)"; \
	mv $@.run $@

clean:
	rm -rf $(BUILD)
