# Scan flush of the routed partition and reset check of the top, both in the simulator

include tools/sim.mk

# Scan flush
# Chains are traced on the routed netlist. SCAN_NETLIST=FILE simulates another netlist of the partition against
# them, such as a copy with a broken chain.
SCAN_BUILD = $(BUILD)/map_bank/scan
SCAN_NETLIST ?= $(BUILD)/map_bank/final.v
GATE_CELLS = $(SCAN_BUILD)/cells.v

$(GATE_CELLS): flow/gate_cells.py
	python3 flow/gate_cells.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

$(SCAN_BUILD)/chains.f: $(BUILD)/map_bank/final.v flow/scan_chains.py
	@mkdir -p $(SCAN_BUILD)
	python3 flow/scan_chains.py $< --plusargs $@

.PHONY: map_bank-scan-flush
map_bank-scan-flush: $(GATE_CELLS) $(SCAN_BUILD)/chains.f $(SCAN_NETLIST) tb/scan_flush_check.sv tb/scan_flush_tb.sv
	printf '%s\n' $(GATE_CELLS) tb/models/fakeram_256x128.sv $(SCAN_NETLIST) tb/scan_flush_check.sv tb/scan_flush_tb.sv \
	  | cat - $(SCAN_BUILD)/chains.f > $(SCAN_BUILD)/files.f
	$(call simulate_check,$(SCAN_BUILD)/files.f,scan_flush_tb,$(SCAN_BUILD)/scan_flush.log)

# Top scan flush
# Each bank instance is a black box in the top netlist. Its chains are taken from the partition's trace, and the
# simulation puts the routed partition netlist under every instance. TOP_SCAN_NETLIST=FILE simulates another top
# netlist against the same chains.
TOP_SCAN_BUILD = $(BUILD)/tpf_top/scan
TOP_SCAN_NETLIST ?= $(BUILD)/tpf_top/final.v
TOP_SCAN_MODELS = rtl/tpf_pkg.sv $(GATE_CELLS) tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv \
  $(BUILD)/map_bank/final.v
TOP_SCAN_BENCH = tb/scan_flush_check.sv tb/top_scan_flush_tb.sv

$(TOP_SCAN_BUILD)/chains.f: $(BUILD)/tpf_top/final.v $(SCAN_BUILD)/chains.f flow/scan_chains.py
	@mkdir -p $(TOP_SCAN_BUILD)
	python3 flow/scan_chains.py $< --block map_bank=$(SCAN_BUILD)/chains.f --plusargs $@

.PHONY: tpf_top-scan-flush
tpf_top-scan-flush: $(TOP_SCAN_MODELS) $(TOP_SCAN_NETLIST) $(TOP_SCAN_BENCH) $(TOP_SCAN_BUILD)/chains.f
	printf '%s\n' $(TOP_SCAN_MODELS) $(TOP_SCAN_NETLIST) $(TOP_SCAN_BENCH) \
	  | cat - $(TOP_SCAN_BUILD)/chains.f > $(TOP_SCAN_BUILD)/files.f
	$(call simulate_check,$(TOP_SCAN_BUILD)/files.f,top_scan_flush_tb,$(TOP_SCAN_BUILD)/scan_flush.log)

# Faulty copies
# Passes only when the flush fails on every copy: one scan link left open, and two chains of equal length and
# inversion swapped at their ports.
TOP_SCAN_FAULTS = cut swap

$(TOP_SCAN_BUILD)/%.v: $(BUILD)/tpf_top/final.v tb/scan_fault.py
	python3 tb/scan_fault.py $* $< $@

.PHONY: tpf_top-scan-faults
tpf_top-scan-faults: $(TOP_SCAN_MODELS) $(TOP_SCAN_BENCH) $(TOP_SCAN_BUILD)/chains.f \
  $(foreach fault,$(TOP_SCAN_FAULTS),$(TOP_SCAN_BUILD)/$(fault).v)
	@missed=0; \
	for fault in $(TOP_SCAN_FAULTS); do \
	  printf '%s\n' $(TOP_SCAN_MODELS) $(TOP_SCAN_BUILD)/$$fault.v $(TOP_SCAN_BENCH) \
	    | cat - $(TOP_SCAN_BUILD)/chains.f > $(TOP_SCAN_BUILD)/$$fault.f; \
	  if ( $(call simulate_check,$(TOP_SCAN_BUILD)/$$fault.f,top_scan_flush_tb,$(TOP_SCAN_BUILD)/$$fault.log) ) \
	    > /dev/null; then \
	    echo "$$fault: flush passes on the faulty copy"; missed=1; \
	  else \
	    echo "$$fault: flush fails as it should"; grep -e "^chain .* edge" -e " passed, " $(TOP_SCAN_BUILD)/$$fault.log; \
	  fi; \
	done; \
	exit $$missed

# Reset check
# RESET_XCHECK_RTL=DIR runs the check on a copy of the RTL.
RESET_XCHECK_BUILD = $(BUILD)/reset_xcheck
RESET_XCHECK_RTL ?= rtl
RESET_XCHECK_SOURCES = $(RESET_XCHECK_RTL)/tpf_pkg.sv $(sort $(wildcard tb/models/*.sv)) \
  $(sort $(filter-out %/tpf_pkg.sv,$(wildcard $(RESET_XCHECK_RTL)/*.sv))) tb/reset_xcheck_tb.sv

.PHONY: reset-xcheck
reset-xcheck: $(RESET_XCHECK_SOURCES)
	@mkdir -p $(RESET_XCHECK_BUILD)
	printf '%s\n' $(RESET_XCHECK_SOURCES) > $(RESET_XCHECK_BUILD)/files.f
	$(call simulate_check,$(RESET_XCHECK_BUILD)/files.f,reset_xcheck_tb,$(RESET_XCHECK_BUILD)/reset_xcheck.log)
