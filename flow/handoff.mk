# Hand-off views for chip integration: both levels' databases, GDS, abstracts, timing views, netlists,
# parasitics, constraints as applied and clock insertion, gathered under build/handoff

HANDOFF = $(BUILD)/handoff

# Top views
$(BUILD)/tpf_top/abstract.stamp: $(BUILD)/tpf_top/6_final.odb FORCE
	$(call content_stamp,$@,$(BUILD)/tpf_top/6_final.odb $(MAP_BANK_VIEWS) $(FLOW_COMMON) flow/tpf_top/settings.tcl flow/tpf_top/abstract.tcl constraints/tpf_top.sdc)

TPF_TOP_VIEWS = $(foreach corner,slow typical fast,$(BUILD)/tpf_top/views/tpf_top_$(corner).lib) $(BUILD)/tpf_top/views/tpf_top.lef

# One session a corner, as for the partition
$(TPF_TOP_VIEWS) &: $(BUILD)/tpf_top/abstract.stamp
	$(call place_and_route,flow/tpf_top/abstract.tcl,$(BUILD)/tpf_top/abstract_slow.log,VIEW_CORNER=slow)
	$(call place_and_route,flow/tpf_top/abstract.tcl,$(BUILD)/tpf_top/abstract_typical.log,VIEW_CORNER=typical)
	$(call place_and_route,flow/tpf_top/abstract.tcl,$(BUILD)/tpf_top/abstract_fast.log,VIEW_CORNER=fast)

# Constraints as applied
# Each level's port budgets and clocks in each mode, written out from its final layout, so that the
# integrator reads them without the sign-off command's helper.
# $(call applied_constraints,LEVEL)
define applied_constraints
$(BUILD)/$(1)/constraints.stamp: $(BUILD)/$(1)/6_final.odb FORCE
	$$(call content_stamp,$$@,$(BUILD)/$(1)/6_final.odb $(FLOW_COMMON) flow/common/constraints.tcl flow/$(1)/settings.tcl constraints/$(1).sdc)

$(BUILD)/$(1)/views/$(1)_func.sdc $(BUILD)/$(1)/views/$(1)_shift.sdc &: $(BUILD)/$(1)/constraints.stamp
	$$(call place_and_route,flow/common/constraints.tcl,$(BUILD)/$(1)/constraints_func.log,CONSTRAINTS_LEVEL=$(1) SIGNOFF_MODE=func)
	$$(call place_and_route,flow/common/constraints.tcl,$(BUILD)/$(1)/constraints_shift.log,CONSTRAINTS_LEVEL=$(1) SIGNOFF_MODE=shift)
endef
$(eval $(call applied_constraints,map_bank))
$(eval $(call applied_constraints,tpf_top))
APPLIED_CONSTRAINTS = $(foreach level,map_bank tpf_top,$(foreach mode,func shift,$(BUILD)/$(level)/views/$(level)_$(mode).sdc))

# Clock insertion
# The main clock's arrival at each partition's clock pin and at each SRAM and regfile clock pin, from the
# flat design at the slow and fast corners.
INSERTION_SESSIONS = $(foreach corner,slow fast,$(BUILD)/handoff_insertion/func_$(corner).txt)

$(BUILD)/handoff_insertion/%.txt: $(TPF_TOP_FINAL) $(MAP_BANK_FINAL) flow/checks/insertion.tcl flow/checks/flat_load.tcl
	$(call flat_session,flow/checks/insertion.tcl,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))
	@grep -qx end $@ || { echo "FAIL $@ is incomplete"; exit 1; }

# Gathered files
# The top's GDS holds the partitions' layout. The SRAM and regfile cells in it are empty, since the kit's
# models have no layout, and the integrator merges the memory compiler's GDS in their place.
.PHONY: handoff tpf_top-abstract constraints-applied
tpf_top-abstract: $(TPF_TOP_VIEWS)
constraints-applied: $(APPLIED_CONSTRAINTS)

handoff: $(TPF_TOP_FINAL) $(TPF_TOP_VIEWS) $(MAP_BANK_FINAL) $(MAP_BANK_VIEWS) $(APPLIED_CONSTRAINTS) $(INSERTION_SESSIONS)
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/tpf_top $(HANDOFF)/map_bank
	cp $(BUILD)/tpf_top/final.gds $(HANDOFF)/tpf_top/tpf_top.gds
	cp $(BUILD)/tpf_top/final.def $(HANDOFF)/tpf_top/tpf_top.def
	cp $(BUILD)/tpf_top/6_final.odb $(HANDOFF)/tpf_top/tpf_top.odb
	cp $(BUILD)/tpf_top/final.v $(HANDOFF)/tpf_top/tpf_top.v
	cp $(BUILD)/tpf_top/final_slow.spef $(HANDOFF)/tpf_top/tpf_top_slow.spef
	cp $(BUILD)/tpf_top/final_fast.spef $(HANDOFF)/tpf_top/tpf_top_fast.spef
	cp $(TPF_TOP_VIEWS) $(BUILD)/tpf_top/views/tpf_top_func.sdc $(BUILD)/tpf_top/views/tpf_top_shift.sdc $(HANDOFF)/tpf_top/
	cat $(INSERTION_SESSIONS) > $(HANDOFF)/tpf_top/tpf_top_insertion.rpt
	cp $(BUILD)/map_bank/final.gds $(HANDOFF)/map_bank/map_bank.gds
	cp $(BUILD)/map_bank/final.def $(HANDOFF)/map_bank/map_bank.def
	cp $(BUILD)/map_bank/6_final.odb $(HANDOFF)/map_bank/map_bank.odb
	cp $(BUILD)/map_bank/final.v $(HANDOFF)/map_bank/map_bank.v
	$(foreach corner,slow typical fast,cp $(BUILD)/map_bank/final_$(corner).spef $(HANDOFF)/map_bank/map_bank_$(corner).spef;)
	cp $(MAP_BANK_VIEWS) $(BUILD)/map_bank/views/map_bank_func.sdc $(BUILD)/map_bank/views/map_bank_shift.sdc $(HANDOFF)/map_bank/
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(wc -l < $(HANDOFF)/SHA256SUMS) files in $(HANDOFF)"
