# The top is laid out on the partition's abstract and timing views, the slow one up to placement and both corners
# from the clock tree on. It reruns whenever the partition hands over new views.
TOP := $(BUILD)/msc_top
TOP_VIEWS := $(PART_VIEWS)/msc_part.lef $(PART_VIEWS)/msc_part_slow.lib
TOP_CORNER_VIEWS := $(TOP_VIEWS) $(PART_VIEWS)/msc_part_fast.lib

$(eval $(call layout_stage,msc_top,floorplan,,$(TOP)/floorplan.odb,$(TOP_NETLIST) $(TOP_VIEWS),$(call layout_sources,msc_top,floorplan)))
$(eval $(call layout_stage,msc_top,scan,,$(TOP)/scan.odb,$(TOP)/floorplan.odb $(TOP_VIEWS),$(call layout_sources,msc_top,scan)))
$(eval $(call layout_stage,msc_top,global,,$(TOP)/global.odb,$(TOP)/scan.odb $(TOP_VIEWS),$(call layout_sources,msc_top,global)))
$(eval $(call layout_stage,msc_top,detail,,$(TOP)/detail.odb,$(TOP)/global.odb $(TOP_VIEWS),$(call layout_sources,msc_top,detail)))
# The clock stage aims the local trees with the partition's port register figures.
$(eval $(call layout_stage,msc_top,cts,,$(TOP)/cts.odb,$(TOP)/detail.odb $(TOP_CORNER_VIEWS) $(BUILD)/targets/msc_part/figures.txt,$(call layout_sources,msc_top,cts)))
$(eval $(call layout_stage,msc_top,grt,,$(TOP)/grt.odb,$(TOP)/cts.odb $(TOP_CORNER_VIEWS),$(call layout_sources,msc_top,grt)))
$(eval $(call layout_stage,msc_top,drt,,$(TOP)/drt.odb,$(TOP)/grt.odb $(TOP_CORNER_VIEWS),$(call layout_sources,msc_top,drt)))
$(eval $(call routed_spef_rule,msc_top,$(PART_VIEWS)/msc_part.lef))
$(eval $(call layout_stage,msc_top,eco,,$(TOP)/eco.odb,$(TOP)/drt.odb $(TOP)/drt.spef $(TOP_CORNER_VIEWS),$(call layout_sources,msc_top,eco)))
$(eval $(call layout_stage,msc_top,fill,,$(TOP)/fill.odb,$(TOP)/eco.odb $(TOP_CORNER_VIEWS),$(call layout_sources,msc_top,fill)))
$(eval $(call layout_stage,msc_top,final,,$(TOP)/final.odb,$(TOP)/fill.odb $(TOP_CORNER_VIEWS),$(call layout_sources,msc_top,final)))

$(TOP)/detail.v $(TOP)/detail.def: $(TOP)/detail.odb ;
$(TOP)/final.v $(TOP)/final.def $(TOP)/final.spef: $(TOP)/final.odb ;
$(TOP)/power_sources.toml: $(TOP)/floorplan.odb ;

# GDS
# The partition's own layout is merged in under its abstract.
TOP_BLOCKS := msc_part=$(PART_VIEWS)/msc_part.lef:$(PART_GDS)
$(eval $(call gds_stage,msc_top,$(TOP_BLOCKS),$(PART_VIEWS)/msc_part.lef $(PART_GDS)))

# The first time that both final.def and final.gds stand is noted once, for the integration.
$(TOP)/READY: $(TOP)/final.gds $(TOP)/final.def
	@test -s $@ || echo "final.def and final.gds first written $$(date -u '+%Y-%m-%d %H:%M:%S UTC')" > $@
	@touch $@

# HAND-OFF VIEWS
# The top's own views come from its final database, one corner a run.
TOP_HANDOFF := $(foreach corner,$(PART_CORNERS),$(TOP)/views/msc_top_$(corner).lib)
$(foreach corner,$(PART_CORNERS),$(eval $(call layout_stage,msc_top,views,$(corner),$(TOP)/views/msc_top_$(corner).lib,$(TOP)/final.odb $(TOP_CORNER_VIEWS) $(PART_VIEWS)/msc_part_typical.lib,$(call layout_sources,msc_top,views) $(VIEW_SOURCES))))
$(TOP)/views/msc_top.lef $(TOP)/views/msc_top.v $(TOP)/views/msc_top_physical.v: $(TOP)/views/msc_top_slow.lib ;
$(TOP)/views/msc_top_%.spef: $(TOP)/views/msc_top_%.lib ;

TOP_LAYOUT_DONE := $(TOP)/READY $(TOP_HANDOFF)
