# Hand-off views for chip integration: both levels' GDS, abstracts, timing views, netlists, parasitics and
# constraints, gathered under build/handoff

HANDOFF = $(BUILD)/handoff

# Top views
$(BUILD)/tpf_top/abstract.stamp: $(BUILD)/tpf_top/6_final.odb FORCE
	$(call content_stamp,$@,$(BUILD)/tpf_top/6_final.odb $(MAP_BANK_VIEWS) $(FLOW_COMMON) flow/tpf_top/settings.tcl flow/tpf_top/abstract.tcl constraints/tpf_top.sdc)

TPF_TOP_VIEWS = $(foreach corner,slow typical fast,$(BUILD)/tpf_top/views/tpf_top_$(corner).lib) $(BUILD)/tpf_top/views/tpf_top.lef \
	$(BUILD)/tpf_top/views/tpf_top_func.sdc

# One session a corner, as for the partition
$(TPF_TOP_VIEWS) &: $(BUILD)/tpf_top/abstract.stamp
	$(call place_and_route,flow/tpf_top/abstract.tcl,$(BUILD)/tpf_top/abstract_slow.log,VIEW_CORNER=slow)
	$(call place_and_route,flow/tpf_top/abstract.tcl,$(BUILD)/tpf_top/abstract_typical.log,VIEW_CORNER=typical)
	$(call place_and_route,flow/tpf_top/abstract.tcl,$(BUILD)/tpf_top/abstract_fast.log,VIEW_CORNER=fast)

# Gathered files
# The top's GDS holds the partitions' layout. The SRAM and regfile cells in it are empty, since the kit's
# models have no layout, and the integrator merges the memory compiler's GDS in their place.
.PHONY: handoff tpf_top-abstract
tpf_top-abstract: $(TPF_TOP_VIEWS)

handoff: $(TPF_TOP_FINAL) $(TPF_TOP_VIEWS) $(MAP_BANK_FINAL) $(MAP_BANK_VIEWS)
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/tpf_top $(HANDOFF)/map_bank
	cp $(BUILD)/tpf_top/final.gds $(HANDOFF)/tpf_top/tpf_top.gds
	cp $(BUILD)/tpf_top/final.v $(HANDOFF)/tpf_top/tpf_top.v
	cp $(BUILD)/tpf_top/final.def $(HANDOFF)/tpf_top/tpf_top.def
	cp $(BUILD)/tpf_top/final_slow.spef $(HANDOFF)/tpf_top/tpf_top_slow.spef
	cp $(BUILD)/tpf_top/final_fast.spef $(HANDOFF)/tpf_top/tpf_top_fast.spef
	cp $(TPF_TOP_VIEWS) $(HANDOFF)/tpf_top/
	cp $(BUILD)/map_bank/final.gds $(HANDOFF)/map_bank/map_bank.gds
	cp $(BUILD)/map_bank/final.v $(HANDOFF)/map_bank/map_bank.v
	cp $(foreach corner,slow typical fast,$(BUILD)/map_bank/final_$(corner).spef) $(HANDOFF)/map_bank/
	cp $(MAP_BANK_VIEWS) $(HANDOFF)/map_bank/
	cp constraints/map_bank.sdc $(HANDOFF)/map_bank/
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(wc -l < $(HANDOFF)/SHA256SUMS) files in $(HANDOFF)"
