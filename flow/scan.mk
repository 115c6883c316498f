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
map_bank-scan-flush: $(GATE_CELLS) $(SCAN_BUILD)/chains.f $(SCAN_NETLIST) tb/scan_flush_tb.sv
	printf '%s\n' $(GATE_CELLS) tb/models/fakeram_256x128.sv $(SCAN_NETLIST) tb/scan_flush_tb.sv \
	  | cat - $(SCAN_BUILD)/chains.f > $(SCAN_BUILD)/files.f
	$(call simulate_check,$(SCAN_BUILD)/files.f,scan_flush_tb,$(SCAN_BUILD)/scan_flush.log)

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
