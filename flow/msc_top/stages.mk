# The top is laid out on the partition's abstract and slow timing view.
TOP_VIEWS := $(PART_VIEWS)/msc_part.lef $(PART_VIEWS)/msc_part_slow.lib
$(eval $(call layout_stage,msc_top,floorplan,,$(BUILD)/msc_top/floorplan.odb,$(TOP_NETLIST) $(TOP_VIEWS),$(call layout_sources,msc_top,floorplan)))
$(eval $(call layout_stage,msc_top,scan,,$(BUILD)/msc_top/scan.odb,$(BUILD)/msc_top/floorplan.odb $(TOP_VIEWS),$(call layout_sources,msc_top,scan)))
$(eval $(call layout_stage,msc_top,global,,$(BUILD)/msc_top/global.odb,$(BUILD)/msc_top/scan.odb $(TOP_VIEWS),$(call layout_sources,msc_top,global)))
$(eval $(call layout_stage,msc_top,detail,,$(BUILD)/msc_top/detail.odb,$(BUILD)/msc_top/global.odb $(TOP_VIEWS),$(call layout_sources,msc_top,detail)))


TOP_LAYOUT_DONE := $(BUILD)/msc_top/detail.odb
