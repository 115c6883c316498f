# Layout flow of both levels: the partition from synthesis to GDS and its views, then the top to GDS.
# Every stage writes its database under build/LEVEL/. A stage is redone when the content of its inputs
# changes, as a stamp of their hashes records, so an edit restarts the flow at the stage that reads it.

ifndef PNR
include tools/tools.mk
endif

BUILD ?= build
FLOW_COMMON = flow/common/load.tcl flow/common/scan.tcl flow/common/regions.tcl

# Stamps
# $(call content_stamp,STAMP,FILES) rewrites STAMP only when a hash differs, so its date moves only then.
define content_stamp
@mkdir -p $(dir $(1))
@sha256sum $(2) > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# Sources
PACKAGE_RTL = rtl/tpf_pkg.sv
MAP_BANK_RTL = $(PACKAGE_RTL) $(sort $(wildcard rtl/map_bank*.sv)) rtl/map_way_sram.sv
TOP_RTL = $(PACKAGE_RTL) $(sort $(filter-out $(PACKAGE_RTL) rtl/map_bank%.sv rtl/map_way_sram.sv,$(wildcard rtl/*.sv)))
KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Synthesis
$(BUILD)/map_bank/synth.stamp: FORCE
	$(call content_stamp,$@,$(MAP_BANK_RTL) constraints/map_bank.sdc tools/synth.tcl)

$(BUILD)/map_bank/synth.v: $(BUILD)/map_bank/synth.stamp
	$(call synthesize,map_bank,$(BUILD)/map_bank,constraints/map_bank.sdc,$(MAP_BANK_RTL),$(KIT_LIB)/fakeram_256x128.lib,)

$(BUILD)/tpf_top/synth.stamp: $(BUILD)/map_bank/views/map_bank_slow.lib FORCE
	$(call content_stamp,$@,$(TOP_RTL) $(BUILD)/map_bank/views/map_bank_slow.lib constraints/tpf_top.sdc tools/synth.tcl)

$(BUILD)/tpf_top/synth.v: $(BUILD)/tpf_top/synth.stamp
	$(call synthesize,tpf_top,$(BUILD)/tpf_top,constraints/tpf_top.sdc,$(TOP_RTL),$(KIT_LIB)/fakeregfile_128x64.lib $(BUILD)/map_bank/views/map_bank_slow.lib,)

# Layout stages
# $(call layout_stage,LEVEL,DATABASE,SCRIPT,INPUT,EXTRA_INPUTS)
define layout_stage
$(BUILD)/$(1)/$(2).stamp: $(4) $(5) FORCE
	$$(call content_stamp,$$@,$(4) $(5) $(FLOW_COMMON) flow/$(1)/settings.tcl flow/$(1)/$(3).tcl constraints/$(1).sdc)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	$$(call place_and_route,flow/$(1)/$(3).tcl,$(BUILD)/$(1)/$(2).log)
endef

$(eval $(call layout_stage,map_bank,1_floorplan,floorplan,$(BUILD)/map_bank/synth.v))
$(eval $(call layout_stage,map_bank,2_pdn,pdn,$(BUILD)/map_bank/1_floorplan.odb))
$(eval $(call layout_stage,map_bank,3_place,place,$(BUILD)/map_bank/2_pdn.odb))
$(eval $(call layout_stage,map_bank,4_cts,cts,$(BUILD)/map_bank/3_place.odb))
$(eval $(call layout_stage,map_bank,5_route,route,$(BUILD)/map_bank/4_cts.odb))
$(eval $(call layout_stage,map_bank,5_1_eco,eco,$(BUILD)/map_bank/5_route.odb))
$(eval $(call layout_stage,map_bank,6_final,final,$(BUILD)/map_bank/5_1_eco.odb))

# The final stage also writes the DEF, GDS and netlist for sign-off, and the parasitics for flat timing.
MAP_BANK_FINAL = $(BUILD)/map_bank/final.def $(BUILD)/map_bank/final.gds $(BUILD)/map_bank/final.v \
	$(foreach corner,slow typical fast,$(BUILD)/map_bank/final_$(corner).spef)
$(MAP_BANK_FINAL): $(BUILD)/map_bank/6_final.odb

MAP_BANK_ABSTRACT = $(BUILD)/map_bank/6_final.odb

$(eval $(call layout_stage,tpf_top,1_floorplan,floorplan,$(BUILD)/tpf_top/synth.v,$(BUILD)/map_bank/views/map_bank.lef))
$(eval $(call layout_stage,tpf_top,2_pdn,pdn,$(BUILD)/tpf_top/1_floorplan.odb))
$(eval $(call layout_stage,tpf_top,3_place,place,$(BUILD)/tpf_top/2_pdn.odb,$(BUILD)/map_bank/views/map_bank_fast.lib tools/layout_options.tcl))
$(eval $(call layout_stage,tpf_top,4_cts,cts,$(BUILD)/tpf_top/3_place.odb,flow/tpf_top/clock_report.tcl flow/tpf_top/clock_balance.tcl))
$(eval $(call layout_stage,tpf_top,5_route,route,$(BUILD)/tpf_top/4_cts.odb,flow/tpf_top/clock_report.tcl flow/tpf_top/route_layers.tcl))
$(eval $(call layout_stage,tpf_top,5_1_eco,eco,$(BUILD)/tpf_top/5_route.odb,flow/tpf_top/clock_report.tcl flow/tpf_top/route_layers.tcl flow/tpf_top/clock_balance.tcl flow/tpf_top/eco_closure.tcl flow/tpf_top/regfile_grid.tcl))
$(eval $(call layout_stage,tpf_top,6_final,final,$(BUILD)/tpf_top/5_1_eco.odb,$(BUILD)/map_bank/final.gds flow/tpf_top/clock_report.tcl))

# The final stage writes the DEF, GDS, netlist and one SPEF a corner for sign-off and flat timing.
TPF_TOP_FINAL = $(BUILD)/tpf_top/final.def $(BUILD)/tpf_top/final.gds $(BUILD)/tpf_top/final.v \
	$(BUILD)/tpf_top/final_slow.spef $(BUILD)/tpf_top/final_fast.spef
$(TPF_TOP_FINAL): $(BUILD)/tpf_top/6_final.odb

# Partition views
# One session for each corner, since with both loaded the fast view takes the slow clock-to-output.
$(BUILD)/map_bank/abstract.stamp: $(MAP_BANK_ABSTRACT) FORCE
	$(call content_stamp,$@,$(MAP_BANK_ABSTRACT) $(FLOW_COMMON) flow/map_bank/settings.tcl flow/map_bank/abstract.tcl constraints/map_bank.sdc)

MAP_BANK_VIEWS = $(foreach corner,slow typical fast,$(BUILD)/map_bank/views/map_bank_$(corner).lib) $(BUILD)/map_bank/views/map_bank.lef

$(MAP_BANK_VIEWS) &: $(BUILD)/map_bank/abstract.stamp
	$(call place_and_route,flow/map_bank/abstract.tcl,$(BUILD)/map_bank/abstract_slow.log,VIEW_CORNER=slow)
	$(call place_and_route,flow/map_bank/abstract.tcl,$(BUILD)/map_bank/abstract_typical.log,VIEW_CORNER=typical)
	$(call place_and_route,flow/map_bank/abstract.tcl,$(BUILD)/map_bank/abstract_fast.log,VIEW_CORNER=fast)

# Floorplan and scan targets
# $(call floorplan_check,LEVEL)
define floorplan_check
.PHONY: $(1)-check
$(1)-check: $(BUILD)/$(1)/3_place.odb
	$$(call place_and_route,flow/check_floorplan.tcl,$(BUILD)/$(1)/check_floorplan.log,CHECK_LEVEL=$(1) CHECK_DATABASE=$$<)
	@grep -E '^(PASS|FAIL)' $(BUILD)/$(1)/check_floorplan.log
endef
# $(call congestion_check,LEVEL)
define congestion_check
.PHONY: $(1)-congestion
$(1)-congestion: $(BUILD)/$(1)/3_place.odb
	$$(call place_and_route,flow/common/congestion.tcl,$(BUILD)/$(1)/3_place_congestion.log,CHECK_LEVEL=$(1) CHECK_DATABASE=$$<)
	@grep -A12 'Final congestion report' $(BUILD)/$(1)/3_place_congestion.log || true
endef
$(eval $(call congestion_check,map_bank))
$(eval $(call congestion_check,tpf_top))

$(eval $(call floorplan_check,map_bank))
$(eval $(call floorplan_check,tpf_top))

# Stage names
.PHONY: map_bank-synth map_bank-floorplan map_bank-pdn map_bank-place map_bank-cts map_bank-route map_bank-eco map_bank-final
.PHONY: map_bank-abstract map_bank-slack
.PHONY: tpf_top-synth tpf_top-floorplan tpf_top-pdn tpf_top-place tpf_top-cts tpf_top-route tpf_top-eco tpf_top-final flow
map_bank-synth: $(BUILD)/map_bank/synth.v
map_bank-floorplan: $(BUILD)/map_bank/1_floorplan.odb
map_bank-pdn: $(BUILD)/map_bank/2_pdn.odb
map_bank-place: $(BUILD)/map_bank/3_place.odb
map_bank-cts: $(BUILD)/map_bank/4_cts.odb
map_bank-route: $(BUILD)/map_bank/5_route.odb
map_bank-eco: $(BUILD)/map_bank/5_1_eco.odb
map_bank-final: $(MAP_BANK_FINAL)
map_bank-abstract: $(MAP_BANK_VIEWS)
map_bank-slack: $(MAP_BANK_FINAL) $(MAP_BANK_VIEWS)
	$(SIGNOFF) run signoff/map_bank.toml --only slack,electrical,clocks --out $(BUILD)/signoff/map_bank-slack
tpf_top-synth: $(BUILD)/tpf_top/synth.v
tpf_top-floorplan: $(BUILD)/tpf_top/1_floorplan.odb
tpf_top-pdn: $(BUILD)/tpf_top/2_pdn.odb
tpf_top-place: $(BUILD)/tpf_top/3_place.odb
tpf_top-cts: $(BUILD)/tpf_top/4_cts.odb
tpf_top-route: $(BUILD)/tpf_top/5_route.odb
tpf_top-eco: $(BUILD)/tpf_top/5_1_eco.odb
tpf_top-final: $(TPF_TOP_FINAL)
# CI takes the partition to its final database and the top through its ECO on the routed database, then holds
# each level's ECO stage, whose database the final stage and the views take, to its slack and router figures.
# A miss passes only where signoff/pending lists it at a figure no better.
flow: map_bank-final map_bank-abstract map_bank-check tpf_top-eco tpf_top-check
	python3 flow/ci_gate.py map_bank $(BUILD)/map_bank/5_1_eco.log signoff/pending
	python3 flow/ci_gate.py tpf_top $(BUILD)/tpf_top/5_1_eco.log signoff/pending

# Scan flush and reset check
include flow/scan.mk
