# Equivalence of the last netlist of each level with its RTL, through eqcheck

BUILD ?= build
THREADS ?= 8
EQUIV_WALL_SECONDS ?= 1800
EQUIV_MEMORY_GB ?= 12

# Standard cells, as synthesis reads them
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELL_LIBS = $(foreach vt,RVT LVT SLVT, \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# Last netlist
# The check takes the newest of the level's netlists and of the databases after placement, which
# write no netlist of their own. EQUIV_NETLIST=FILE on the command line picks another.
EQUIV_OUTPUTS = synth.v 3_place.v 4_cts.odb 5_route.odb 5_1_eco.odb final.v
EQUIV_FOUND = $(wildcard $(addprefix $(BUILD)/$(EQUIV_TOP)/,$(EQUIV_OUTPUTS)))
EQUIV_CANDIDATE = $(or $(EQUIV_NETLIST),$(if $(EQUIV_FOUND),$(shell ls -t $(EQUIV_FOUND) | head -1)))
EQUIV_SOURCE = $(if $(filter %.odb,$(EQUIV_CANDIDATE)),$(EQUIV_FOLDER)/layout.v,$(EQUIV_CANDIDATE))

# Scan ports
# The RTL ties the scan outputs low and the stitched chains drive them, so they leave both sides.
EQUIV_SCAN_OUTPUTS = scan_out
EQUIV_SCAN_CONSTANTS = scan_en: 0, test_mode: 0

# Resets are held for the specification's minimum length of rst_n. Under two clocks eqcheck counts
# no tick of the reset and compares the netlist from any power-up state, which asks more.
EQUIV_RESET_CYCLES = 16

# Levels
map_bank-equiv: EQUIV_TOP = map_bank
map_bank-equiv: EQUIV_RTL = $(MAP_BANK_RTL)
map_bank-equiv: EQUIV_MACRO_LIBS = $(EQUIV_LIB_DIR)/fakeram_256x128.lib
map_bank-equiv: EQUIV_CLOCKS = clk
map_bank-equiv: EQUIV_RESETS = rst_n: 0

# The partition is proved at its own level, so the top compares it at its pins. It is read from the
# partition's slow timing view, as synthesis reads it. As a box of the reference it was unknown to
# the synthesis stages, and the checker then searched without them and ran out of time.
tpf_top-equiv: EQUIV_TOP = tpf_top
tpf_top-equiv: EQUIV_RTL = $(TOP_RTL)
tpf_top-equiv: EQUIV_MACRO_LIBS = $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib $(BUILD)/map_bank/views/map_bank_slow.lib
tpf_top-equiv: EQUIV_CLOCKS = clk hclk
tpf_top-equiv: EQUIV_RESETS = rst_n: 0, hresetn: 0

# Job file lists
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
# $(call equiv_list,WORDS)
equiv_list = [$(subst $(equiv_space),$(equiv_comma) ,$(strip $(1)))]

# Check
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder of the check with the inputs one folder below.
EQUIV_FOLDER = $(BUILD)/$(EQUIV_TOP)/equiv
EQUIV_FINDINGS = ^(x|undriven|full_case|parallel_case)[[:space:]]

.PHONY: map_bank-equiv tpf_top-equiv
map_bank-equiv tpf_top-equiv:
	@test -n "$(EQUIV_CANDIDATE)" || (echo "$@: FAIL, no netlist of $(EQUIV_TOP) under $(BUILD)"; exit 1)
	@test -f "$(EQUIV_CANDIDATE)" || (echo "$@: FAIL, no file $(EQUIV_CANDIDATE)"; exit 1)
	@for lib in $(EQUIV_MACRO_LIBS); do \
	  test -f $$lib || { echo "$@: FAIL, no view $$lib"; exit 1; }; \
	done
	@echo "$@: $(EQUIV_CANDIDATE) against the RTL"
	@rm -rf $(EQUIV_FOLDER)
	@mkdir -p $(EQUIV_FOLDER)/inputs

# Netlist of a database
	@if [ "$(EQUIV_SOURCE)" != "$(EQUIV_CANDIDATE)" ]; then \
	  printf 'read_db %s\nwrite_verilog %s\n' $(EQUIV_CANDIDATE) $(EQUIV_SOURCE) > $(EQUIV_FOLDER)/write_netlist.tcl; \
	  $(PNR) $(EQUIV_FOLDER)/write_netlist.tcl > $(EQUIV_FOLDER)/write_netlist.log 2>&1 \
	    || { tail -20 $(EQUIV_FOLDER)/write_netlist.log; echo "$@: FAIL, no netlist of the database"; exit 1; }; \
	fi

# Reference and netlist without the scan outputs
	@$(EQUIV_REFERENCE) --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_MACRO_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
	  --findings $(EQUIV_FOLDER)/inputs/findings.txt --threads $(THREADS) \
	  -o $(EQUIV_FOLDER)/inputs/reference.v $(EQUIV_RTL) > $(EQUIV_FOLDER)/reference.log 2>&1 \
	  || (tail -20 $(EQUIV_FOLDER)/reference.log; echo "$@: FAIL, no reference"; exit 1)
	@tclsh flow/remove_ports.tcl $(EQUIV_SOURCE) $(EQUIV_FOLDER)/inputs/netlist.v $(EQUIV_TOP) \
	  $(EQUIV_SCAN_OUTPUTS) || (echo "$@: FAIL, no copy of the netlist"; exit 1)

# Job
# An x in the reference, such as the default arm of a case, leaves the value to synthesis, so the
# netlist may hold anything there. Without one, the netlist must agree whatever an x holds.
	@golden_x=free; \
	if grep -qE '$(EQUIV_FINDINGS)' $(EQUIV_FOLDER)/inputs/findings.txt; then \
	  golden_x=dont_care; \
	  echo "$@: the reference holds x, taken as don't care:"; \
	  grep -E '$(EQUIV_FINDINGS)' $(EQUIV_FOLDER)/inputs/findings.txt | sed 's/^/  /'; \
	fi; \
	hints=$$(realpath -e $(BUILD)/$(EQUIV_TOP)/stages 2>/dev/null); \
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	  "verilog_design1_top: '$(EQUIV_TOP)'" \
	  "verilog_design2_top: '$(EQUIV_TOP)'" \
	  "liberty_files: $(call equiv_list,$(foreach lib,$(EQUIV_CELL_LIBS) $(EQUIV_MACRO_LIBS),'$(realpath $(lib))'))" \
	  "mode: replace" \
	  "golden_x: $$golden_x" \
	  "coarse_cells: true" \
	  "clock: $(call equiv_list,$(EQUIV_CLOCKS))" \
	  "constants: {$(EQUIV_SCAN_CONSTANTS)}" \
	  "reset: {$(EQUIV_RESETS)}" \
	  "reset_cycles: $(EQUIV_RESET_CYCLES)" \
	  $(if $(word 2,$(EQUIV_CLOCKS)),"control_rule: off") \
	  $${hints:+"hints: ['$$hints']"} \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_SECONDS)" \
	  "budget_rss_gb: $(EQUIV_MEMORY_GB)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  > $(EQUIV_FOLDER)/job.yaml

# Proof
# Only exit 0 is a proof. A real difference can also end as 2, with no answer.
	@cd $$(realpath -e $(EQUIV_FOLDER)) || exit 1; \
	start=$$(date +%s); \
	$(EQUIV) --config job.yaml > run.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	case $$status in \
	  0) echo "$@: PASS in $$seconds s"; \
	     grep -m1 'Verdict:' run.log | sed 's/.*Verdict: /  /'; \
	     exit 0;; \
	  1) reason="not equivalent";; \
	  2) reason="no answer";; \
	  3) reason="the netlist is refused";; \
	  4) reason="the job, a library or the reference is refused";; \
	  *) reason="the checker could not run";; \
	esac; \
	if grep -qE 'Verdict|diagnosis|ERROR|Error' run.log; then \
	  grep -E 'Verdict|diagnosis|ERROR|Error' run.log | tail -20; \
	else \
	  tail -20 run.log; \
	fi | sed 's/^/  /'; \
	echo "$@: FAIL, exit $$status ($$reason) after $$seconds s, see $(EQUIV_FOLDER)/run.log"; \
	exit 1
