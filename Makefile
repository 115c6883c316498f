# Keakiwood-TPF: the temporal prefetcher of one LLC slice, RTL to GDS in ASAP7
SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include flow/checks/checks.mk
include tools/equiv.mk
include tb/tb.mk
-include model/model.mk

SIGNOFF ?= signoff
SIGNOFF_OUT := build/signoff

# Yosys 0.69 runs its optimization passes on several threads, and on this design's flattened RTL a
# worker thread now and then overflows its stack (a segmentation fault in opt_clean: 4 of 27 reads of
# the sign-off command's mutant set-up, with 8 MB and with 64 MB stacks alike; none of 21 reads on one
# thread). Every Yosys run that the sign-off command starts therefore runs on one thread.
export YOSYS_MAX_THREADS := 1

.PHONY: all ci bench early equiv signoff lint pictures

all: flow handoff

# RTL lint of the whole design
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module tpf_top \
	  $(shell python3 -c "import json; print(' '.join(json.load(open('designs/tpf_top.json'))['files']))") \
	  tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv

# Bench on the RTL through the sign-off command, as CI runs it
bench:
	$(SIGNOFF) run signoff/tpf_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-top-bench

# Constraints and taps of each level before routing
early: map_bank-final tpf_top-cts
	$(SIGNOFF) run signoff/map_bank.toml --early $(BUILD)/map_bank/3_place.def --out $(SIGNOFF_OUT)/ci-map_bank-early
	$(SIGNOFF) run signoff/tpf_top.toml --early $(BUILD)/tpf_top/3_place.def --out $(SIGNOFF_OUT)/ci-tpf_top-early

# Equivalence of each level's last netlist
equiv: map_bank-equiv
	$(MAKE) tpf_top-equiv EQUIV_WALL_SECONDS=600

# The README's test command
ci: lint bench flow early power-sources equiv map_bank-scan-flush tpf_top-scan-flush tpf_top-scan-faults reset-xcheck

# Every level from a clean checkout, then the sign-off command on each
signoff: flow handoff
	$(SIGNOFF) run signoff/map_bank.toml
	$(SIGNOFF) run signoff/tpf_top.toml
	$(MAKE) -k power-sources flat-timing flat-clock design-metrics map_bank-scan-flush tpf_top-scan-flush tpf_top-scan-faults reset-xcheck

# Layout picture for the README, drawn from the top's routed DEF
pictures: $(BUILD)/tpf_top/final.def $(BUILD)/map_bank/views/map_bank.lef
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_LEVEL=tpf_top PICTURE_DEF=$< PICTURE_PNG=doc/images/tpf_top.png \
	  openroad -exit -no_splash flow/common/picture.tcl
