# Murphi models of the map protocol, checked with rumur (outside CI)

MODEL_OUT := build/model
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODEL_NAMES := map_protocol bank_pipeline

# Each fault must be caught, so that a passing run means something
MODEL_FAULTS := \
  map_protocol.BUSY_CLEAR_ON_ARRIVAL \
  map_protocol.UNORDERED_RELEASE \
  map_protocol.ANY_ORDER_LOOKUP \
  map_protocol.NO_READBACK_ON_MISS \
  bank_pipeline.BUSY_CLEAR_ON_ARRIVAL \
  bank_pipeline.TU_LATE_DATA_WINS

RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuttering
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_OUT)/%.pass) $(MODEL_FAULTS:%=$(MODEL_OUT)/%.caught)

$(MODEL_OUT)/%.pass: model/%.m
	mkdir -p $(MODEL_OUT)
	rumur $(RUMUR_FLAGS) --output $(MODEL_OUT)/$*.c $<
	cc $(MODEL_CFLAGS) -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c -lpthread
	timeout $(MODEL_SECONDS) $(MODEL_OUT)/$* > $(MODEL_OUT)/$*.log 2>&1 || { tail -n 40 $(MODEL_OUT)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_OUT)/$*.log
	grep "states, " $(MODEL_OUT)/$*.log
	touch $@

# The verifier exits 1 on a property failure and 124 on the time limit, which must not count as caught
$(MODEL_OUT)/%.caught: model/model.mk $(wildcard model/*.m)
	mkdir -p $(MODEL_OUT)
	name=$(basename $*); fault=$(subst .,,$(suffix $*)); \
	sed "s/^  $$fault: false;/  $$fault: true;/" model/$$name.m > $(MODEL_OUT)/$*.m; \
	grep -q "^  $$fault: true;" $(MODEL_OUT)/$*.m
	rumur $(RUMUR_FLAGS) --output $(MODEL_OUT)/$*.c $(MODEL_OUT)/$*.m
	cc $(MODEL_CFLAGS) -o $(MODEL_OUT)/$*.bin $(MODEL_OUT)/$*.c -lpthread
	status=0; timeout $(MODEL_SECONDS) $(MODEL_OUT)/$*.bin > $(MODEL_OUT)/$*.log 2>&1 || status=$$?; \
	test $$status -eq 1 && grep -q "error(s) found" $(MODEL_OUT)/$*.log
	grep -A2 "error trace for" $(MODEL_OUT)/$*.log | tail -n 1
	touch $@
