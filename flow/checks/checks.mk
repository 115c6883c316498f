# Project checks on the routed levels: flat timing, flat clock latency and design metrics

BUILD ?= build
CHECK_OUT = $(BUILD)/checks
# The layout tool's timer links the flat design in under a minute a session, where OpenSTA took 35 minutes
# and 14 GB. On one routed build it read the worst setup slack 24 ps lower (-179.1 against -155.3 ps) and
# the worst paths inside the top 4 to 9 ps lower, so it errs on the safe side there.
STA = $(PNR)
SESSION_TIME = $(if $(wildcard /usr/bin/time),/usr/bin/time -o $(basename $@).time -f '%e s %M kB')

# Targets of the requirements
CLOCK_SKEW_PS = 120
CLOCK_INSERTION_PS = 640
HOLD_BUFFER_PCT = 7
SLVT_PCT = 28

# Flat design
# CORNER in a SPEF path stands for the corner's name (slow, fast).
FLAT_TOP = tpf_top
FLAT_PARTITION = map_bank
FLAT_PARTITION_COUNT = 8
FLAT_SRAM_PINS = 40
FLAT_CLOCK = clk
FLAT_TOP_NETLIST ?= $(BUILD)/tpf_top/final.v
FLAT_PARTITION_NETLIST ?= $(BUILD)/map_bank/final.v
FLAT_TOP_SPEF ?= $(BUILD)/tpf_top/final_CORNER.spef
FLAT_PARTITION_SPEF ?= $(BUILD)/map_bank/final_CORNER.spef
FLAT_MODES = func shift
FLAT_CORNERS = slow fast

# $(call flat_session,SCRIPT,MODE,CORNER): one sta session, whose raw report is judged afterwards
define flat_session
@mkdir -p $(@D)
@rm -f $@
@FLAT_TOP=$(FLAT_TOP) FLAT_PARTITION=$(FLAT_PARTITION) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_CLOCK=$(FLAT_CLOCK) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
  FLAT_TOP_SPEF=$(subst CORNER,$(3),$(FLAT_TOP_SPEF)) FLAT_PARTITION_SPEF=$(subst CORNER,$(3),$(FLAT_PARTITION_SPEF)) \
  FLAT_SRAM_PINS=$(FLAT_SRAM_PINS) FLAT_REPORT=$@ $(SESSION_TIME) $(STA) $(1) > $(basename $@).log 2>&1 \
  || { echo "$(2) $(3): the session stopped, see $(basename $@).log"; grep -E '^(Error|FAIL)' $(basename $@).log | tail -5; }
endef

FLAT_TIMING_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECK_OUT)/flat_timing/$(mode)_$(corner).txt))
FLAT_CLOCK_SESSIONS = $(foreach corner,$(FLAT_CORNERS),$(CHECK_OUT)/flat_clock/func_$(corner).txt)

$(CHECK_OUT)/flat_timing/%.txt: FORCE
	$(call flat_session,flow/checks/flat_timing.tcl,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))

$(CHECK_OUT)/flat_clock/%.txt: FORCE
	$(call flat_session,flow/checks/flat_clock.tcl,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))

.PHONY: flat-timing flat-clock design-metrics checks
flat-timing: $(FLAT_TIMING_SESSIONS)
	python3 flow/checks/judge.py timing --partitions $(FLAT_PARTITION_COUNT) $(CHECK_OUT)/flat_timing.txt $^

flat-clock: $(FLAT_CLOCK_SESSIONS)
	python3 flow/checks/judge.py clock --partitions $(FLAT_PARTITION_COUNT) --sram-pins $(FLAT_SRAM_PINS) \
	  --skew $(CLOCK_SKEW_PS) --insertion $(CLOCK_INSERTION_PS) $(CHECK_OUT)/flat_clock.txt $^

# Design metrics
# Utilization, channels and the outline come from the floorplan check, run here on the final databases.
METRICS_PARTITION_DATABASE ?= $(BUILD)/map_bank/6_final.odb
METRICS_TOP_DATABASE ?= $(BUILD)/tpf_top/6_final.odb

# $(call metrics_session,LEVEL,DATABASE)
define metrics_session
@mkdir -p $(CHECK_OUT)/metrics
@rm -f $(CHECK_OUT)/metrics/$(1).txt $(CHECK_OUT)/metrics/$(1)_floorplan.log
$(call place_and_route,flow/check_floorplan.tcl,$(CHECK_OUT)/metrics/$(1)_floorplan.log,CHECK_LEVEL=$(1) CHECK_DATABASE=$(2)) || true
$(call place_and_route,flow/checks/design_metrics.tcl,$(CHECK_OUT)/metrics/$(1).log,CHECK_DATABASE=$(2) CHECK_REPORT=$(CHECK_OUT)/metrics/$(1).txt) || true
endef

design-metrics:
	$(call metrics_session,map_bank,$(METRICS_PARTITION_DATABASE))
	$(call metrics_session,tpf_top,$(METRICS_TOP_DATABASE))
	python3 flow/checks/judge.py metrics --hold-share $(HOLD_BUFFER_PCT) --slvt-share $(SLVT_PCT) $(CHECK_OUT)/design_metrics.txt \
	  $(foreach level,map_bank tpf_top,$(level):$(CHECK_OUT)/metrics/$(level)_floorplan.log:$(CHECK_OUT)/metrics/$(level).txt)

checks: flat-timing flat-clock design-metrics

# Power feed points: sign-off's list must be the one that the top's grid stage wrote from its M9 straps.
.PHONY: power-sources
power-sources: $(BUILD)/tpf_top/2_pdn.odb
	python3 flow/checks/power_sources.py $(BUILD)/tpf_top/power_sources.txt signoff/tpf_top.toml
