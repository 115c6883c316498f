# Top-level testbench in Verilator, run from the project root

TB_BUILD := build/tb
TB_THREADS ?= 3
TB_PERIOD_NS ?= 0.909
TB_SOURCES := rtl/tpf_pkg.sv $(wildcard tb/models/*.sv) $(filter-out rtl/tpf_pkg.sv,$(wildcard rtl/*.sv)) \
  tb/tpf_tb_model.sv tb/tpf_tb.sv

.PHONY: tb-build tb-run tb-probe tb-probe-seeds tb-bank tb-reset-starts tb-clean

tb-build: $(TB_BUILD)/tpf_tb

$(TB_BUILD)/tpf_tb: $(TB_SOURCES)
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -j $(TB_THREADS) --timescale 1ns/1ps -Wno-fatal \
	  --top-module tpf_tb --Mdir $(TB_BUILD)/obj -o tpf_tb $(TB_SOURCES)
	cp $(TB_BUILD)/obj/tpf_tb $@

# One log per line of tb/runs.txt; a run passes when its last line is BENCH PASS
tb-run: $(TB_BUILD)/tpf_tb
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  $(TB_BUILD)/tpf_tb $$args +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  result=$$(grep -v -e "^- " -e "^FIGURE " $(TB_BUILD)/$$name.log | tail -n 1); \
	  printf '%-28s %6.1f s  %s\n' "$$name" $$(echo "$$end - $$start" | bc) "$$result"; \
	  grep -e "^FIGURE " -e "^INFO " $(TB_BUILD)/$$name.log || true; \
	  [ "$$result" = "BENCH PASS" ] || failed=1; \
	done < tb/runs.txt; \
	exit $$failed

# Workload run with the throughput probe bound in, which prints where each window's cycles go
TB_PROBE_BUILD := build/tb_probe

$(TB_PROBE_BUILD)/tpf_tb: $(TB_SOURCES) tb/throughput_probe.sv
	mkdir -p $(TB_PROBE_BUILD)
	verilator --binary --timing -j $(TB_THREADS) --timescale 1ns/1ps -Wno-fatal \
	  --top-module tpf_tb --Mdir $(TB_PROBE_BUILD)/obj -o tpf_tb $(TB_SOURCES) tb/throughput_probe.sv
	cp $(TB_PROBE_BUILD)/obj/tpf_tb $@

tb-probe: $(TB_PROBE_BUILD)/tpf_tb
	$(TB_PROBE_BUILD)/tpf_tb +test=workload +variants +period_ns=$(TB_PERIOD_NS) \
	  > $(TB_PROBE_BUILD)/workload.log 2>&1
	@grep -e "^INFO workload" -e "^PROBE" $(TB_PROBE_BUILD)/workload.log
	@grep -v -e "^- " -e "^FIGURE " -e "^PROBE " $(TB_PROBE_BUILD)/workload.log | tail -n 1 | grep -q "^BENCH PASS$$"

# The workload's figures for several seeds of its traffic. One seed's figure moves by about 0.02 events a
# cycle between variants that change nothing on average, so a variant is judged by the mean over seeds.
TB_PROBE_SEEDS ?= 1 2 3 4 5 6 7 8

tb-probe-seeds: $(TB_PROBE_BUILD)/tpf_tb
	@failed=0; \
	rm -f $(TB_PROBE_BUILD)/seeds.txt; \
	for seed in $(TB_PROBE_SEEDS); do \
	  log=$(TB_PROBE_BUILD)/workload_seed$$seed.log; \
	  $(TB_PROBE_BUILD)/tpf_tb +test=workload +variants +seed=$$seed +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  result=$$(grep -v -e "^- " -e "^FIGURE " -e "^PROBE " $$log | tail -n 1); \
	  printf 'seed=%-3s %s %s  %s\n' $$seed \
	    $$(grep "^INFO workload as specified " $$log | awk '{print $$6}') \
	    $$(grep "^INFO workload no notices " $$log | awk '{print $$6}') "$$result" >> $(TB_PROBE_BUILD)/seeds.txt; \
	  [ "$$result" = "BENCH PASS" ] || failed=1; \
	done; \
	awk '{print} {spec += $$2; quiet += $$3; n++} END {printf "mean     %.4f %.4f  (as specified, no notices)\n", spec / n, quiet / n}' \
	  $(TB_PROBE_BUILD)/seeds.txt; \
	exit $$failed

# Partition bench of the map bank, the bench of its own sign-off, one run for each seed
TB_BANK_BUILD := build/tb_bank
TB_BANK_SEEDS ?= 1 2 3
TB_BANK_SOURCES := rtl/tpf_pkg.sv $(filter rtl/map_bank% rtl/map_way_sram.sv,$(wildcard rtl/*.sv)) \
  tb/models/fakeram_256x128.sv tb/map_bank_tb.sv

$(TB_BANK_BUILD)/map_bank_tb: $(TB_BANK_SOURCES)
	mkdir -p $(TB_BANK_BUILD)
	verilator --binary --timing -j $(TB_THREADS) --timescale 1ns/1ps -Wno-fatal --output-split-cfuncs 1000 \
	  --top-module map_bank_tb --Mdir $(TB_BANK_BUILD)/obj -o map_bank_tb $(TB_BANK_SOURCES)
	cp $(TB_BANK_BUILD)/obj/map_bank_tb $@

tb-bank: $(TB_BANK_BUILD)/map_bank_tb
	@failed=0; \
	for seed in $(TB_BANK_SEEDS); do \
	  $(TB_BANK_BUILD)/map_bank_tb +seed=$$seed +period_ns=$(TB_PERIOD_NS) > $(TB_BANK_BUILD)/seed=$$seed.log 2>&1; \
	  result=$$(grep -v -e "^- " $(TB_BANK_BUILD)/seed=$$seed.log | tail -n 1); \
	  printf 'seed=%-4s %s\n' "$$seed" "$$result"; \
	  [ "$$result" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# Main reset run from the default start of the flip-flops, from all ones and from random starts
TB_RESET_BUILD := build/tb_reset
TB_RESET_SEEDS ?= 1 2

$(TB_RESET_BUILD)/tpf_tb: $(TB_SOURCES)
	mkdir -p $(TB_RESET_BUILD)
	verilator --binary --timing -j $(TB_THREADS) --timescale 1ns/1ps -Wno-fatal --x-initial unique --x-assign unique \
	  --top-module tpf_tb --Mdir $(TB_RESET_BUILD)/obj -o tpf_tb $(TB_SOURCES)
	cp $(TB_RESET_BUILD)/obj/tpf_tb $@

tb-reset-starts: $(TB_RESET_BUILD)/tpf_tb
	@failed=0; \
	for start in default ones $(addprefix random,$(TB_RESET_SEEDS)); do \
	  case $$start in \
	    default) starts="" ;; \
	    ones) starts="+verilator+rand+reset+1" ;; \
	    *) starts="+verilator+rand+reset+2 +verilator+seed+$${start#random}" ;; \
	  esac; \
	  log=$(TB_RESET_BUILD)/reset_main_$$start.log; \
	  begin=$$(date +%s.%N); \
	  $(TB_RESET_BUILD)/tpf_tb $$starts +test=reset_main +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  result=$$(grep -v -e "^- " -e "^FIGURE " $$log | tail -n 1); \
	  printf '%-10s %6.1f s  %s\n' "$$start" $$(echo "$$end - $$begin" | bc) "$$result"; \
	  [ "$$result" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

tb-clean:
	rm -rf $(TB_BUILD) $(TB_PROBE_BUILD) $(TB_BANK_BUILD) $(TB_RESET_BUILD)
