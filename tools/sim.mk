# Simulator runs of the project's own checks

SIM_THREADS ?= $(THREADS)
SIM_SEED ?= 1

# $(call simulate_check,FILE_LIST,TOP,LOG): four-state, from X, failing on $error. The result table closes the log,
# so its end is printed either way.
define simulate_check
$(SIM) --threads $(SIM_THREADS) --seed $(SIM_SEED) -f $(1) --top $(2) > $(3) 2>&1; \
  status=$$?; grep -v ': warning: ' $(3) | tail -n 16; exit $$status
endef
