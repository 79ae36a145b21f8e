# Protocol models

MODEL_BUILD ?= build/model
MURPHI ?= model/murphi
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_CFLAGS := -O2 -mcx16
RUMUR_FLAGS := --quiet --threads $(MODEL_THREADS) --deadlock-detection stuttering

.PHONY: model

model: model-xbar_messages model-xbar_pipeline model-xbar_pipeline_depth2
	@echo "model: every protocol model passed"

# Run one checker at a time, because each takes all of its threads.
model-xbar_pipeline: model-xbar_messages
model-xbar_pipeline_depth2: model-xbar_pipeline

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/xbar_messages.m: $(MURPHI)/xbar_messages.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/xbar_pipeline.m: $(MURPHI)/xbar_pipeline.m | $(MODEL_BUILD)
	cp $< $@

# Derive the second pipeline size from the first. Two more request ids let
# granted reads be in flight while the queue is full.
$(MODEL_BUILD)/xbar_pipeline_depth2.m: $(MURPHI)/xbar_pipeline.m | $(MODEL_BUILD)
	sed -e 's/^  DEPTH: 3;/  DEPTH: 2;/' -e 's/^  IDS: DEPTH;/  IDS: DEPTH + 2;/' $< > $@
	grep -q '^  DEPTH: 2;' $@
	grep -q '^  IDS: DEPTH + 2;' $@

# Generate, compile and run one checker
model-%: $(MODEL_BUILD)/%.m
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the rumur package"; exit 1; }
	@echo "model: $*: generating the checker"
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$*.c $<
	@echo "model: $*: compiling"
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model: $*: checking, limit $(MODEL_TIMEOUT) s"
	@rm -f $(MODEL_BUILD)/$*.rc
	@{ timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$*; echo $$? > $(MODEL_BUILD)/$*.rc; } \
	  | tee $(MODEL_BUILD)/$*.log \
	  | awk '/states explored/ { if (++seen % 40 == 1) print "model: $*: " $$0; next } /liveness/ { if (++proved % 20 == 1) print "model: $*: " $$0 }'
	@rc=$$(cat $(MODEL_BUILD)/$*.rc); \
	if [ "$$rc" = 124 ]; then \
	  echo "model: $*: FAIL, no result within $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ "$$rc" != 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -A2 "error trace for" $(MODEL_BUILD)/$*.log; \
	  echo "model: $*: FAIL (exit $$rc), trace in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model: $*: pass,$$(grep -E 'states, [0-9]+ rules fired in' $(MODEL_BUILD)/$*.log | tail -1)"
