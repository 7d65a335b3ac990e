# STAGES
# Floorplan, scan swap, global and detailed placement each leave a database, a DEF and a log in build/LEVEL, beside
# the synthesis output and where sign-off reads the layout. A changed input restarts the flow at the stage it feeds.

LAYOUT_COMMON := flow/common/layout.tcl tools/tools.mk $(TECH_DIR)/kit.sha
PART_VIEWS := $(BUILD)/msc_part/views

layout_env = PLATFORM_DIR=$(KIT) TECH=$(TECH_DIR)/$(1).tcl LAYOUT_DIR=$(BUILD)/$(1) \
             NETLIST=$(BUILD)/$(1)/synth/$(1).v SDC=constraints/$(1).sdc PART_VIEWS=$(PART_VIEWS)
layout_script = flow/$(1)/$(if $(filter floorplan,$(2)),floorplan,place).tcl
layout_cmd = $(call layout_env,$(1)) STAGE=$(2) $(3:%=CORNER=%) $(PNR_RUN) $(call layout_script,$(1),$(2))

# $(call layout_stage,LEVEL,STAGE,CORNER,TARGET,BUILT_INPUTS,SOURCES)
define layout_stage
$(BUILD)/$(1)/$(2)$(3:%=-%).sha: FORCE | $(5)
	$$(call stamp,$$@,$(5) $(6),$$(call layout_cmd,$(1),$(2),$(3)))

$(4): $(BUILD)/$(1)/$(2)$(3:%=-%).sha
	$$(call layout_cmd,$(1),$(2),$(3)) > $(BUILD)/$(1)/$(2)$(3:%=-%).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(2)$(3:%=-%).log; exit 1; }
	@grep -h '^$(2):' $(BUILD)/$(1)/$(2)$(3:%=-%).log || true
endef

layout_sources = $(LAYOUT_COMMON) flow/$(1)/setup.tcl $(call layout_script,$(1),$(2)) constraints/$(1).sdc \
                 $(TECH_DIR)/$(1).tcl $(TECH_DIR)/$(1).rc.tcl

# PARTITION
$(eval $(call layout_stage,msc_part,floorplan,,$(BUILD)/msc_part/floorplan.odb,$(PART_NETLIST),$(call layout_sources,msc_part,floorplan)))
$(eval $(call layout_stage,msc_part,scan,,$(BUILD)/msc_part/scan.odb,$(BUILD)/msc_part/floorplan.odb,$(call layout_sources,msc_part,scan)))
$(eval $(call layout_stage,msc_part,global,,$(BUILD)/msc_part/global.odb,$(BUILD)/msc_part/scan.odb,$(call layout_sources,msc_part,global)))
$(eval $(call layout_stage,msc_part,detail,,$(BUILD)/msc_part/detail.odb,$(BUILD)/msc_part/global.odb,$(call layout_sources,msc_part,detail)))
$(eval $(call layout_stage,msc_part,views,slow,$(PART_VIEWS)/msc_part_slow.lib,$(BUILD)/msc_part/detail.odb,$(call layout_sources,msc_part,views)))
$(eval $(call layout_stage,msc_part,views,fast,$(PART_VIEWS)/msc_part_fast.lib,$(BUILD)/msc_part/detail.odb,$(call layout_sources,msc_part,views)))

$(PART_VIEWS)/msc_part.lef: $(PART_VIEWS)/msc_part_slow.lib ;
$(BUILD)/msc_part/detail.v $(BUILD)/msc_part/detail.def: $(BUILD)/msc_part/detail.odb ;

# TOP
-include flow/msc_top/stages.mk

# FLOORPLAN AND SCAN CHECK
# The check holds the legal placement and the flow's settings to the floorplan and scan targets, so continuous
# integration takes the partition through detailed placement. The check also runs on a copy broken on purpose,
# which it must reject.
check_env = CHECK_LEVEL=$(1) CHECK_DB=$(2) TECH=$(TECH_DIR)/$(1).tcl PART_CHAINS=$(BUILD)/msc_part/chains.txt

.PHONY: check-floorplan-part check-floorplan-top check-floorplan-bad-part check-floorplan-bad-top
check-floorplan-part: $(BUILD)/msc_part/detail.odb
	$(call check_env,msc_part,$<) CHAINS_OUT=$(BUILD)/msc_part/chains.txt $(PNR_RUN) tests/check_floorplan.tcl

check-floorplan-top: $(BUILD)/msc_top/detail.odb check-floorplan-part
	$(call check_env,msc_top,$<) $(PNR_RUN) tests/check_floorplan.tcl

# $(call check_bad,LEVEL)
define check_bad
	CHECK_DB=$(BUILD)/$(1)/detail.odb BAD_DB=$(BUILD)/$(1)/bad.odb $(PNR_RUN) tests/cases/floorplan_bad.tcl \
	  > $(BUILD)/$(1)/bad.log 2>&1
	if $(call check_env,$(1),$(BUILD)/$(1)/bad.odb) $(PNR_RUN) tests/check_floorplan.tcl >> $(BUILD)/$(1)/bad.log 2>&1; \
	then echo "check_floorplan accepted a broken $(1)"; exit 1; \
	else grep '^FAIL' $(BUILD)/$(1)/bad.log | cut -c1-100; fi
endef

check-floorplan-bad-part: $(BUILD)/msc_part/detail.odb
	$(call check_bad,msc_part)

check-floorplan-bad-top: $(BUILD)/msc_top/detail.odb check-floorplan-part
	$(call check_bad,msc_top)

# HAND-OVER TO THE REST OF THE MAKEFILE
PART_PLACED_NETLIST := $(BUILD)/msc_part/detail.v
PART_PLACED_DEF := $(BUILD)/msc_part/detail.def

.PHONY: layout-part layout-top
layout-part: $(BUILD)/msc_part/detail.odb $(PART_VIEWS)/msc_part_slow.lib $(PART_VIEWS)/msc_part_fast.lib
layout-top: $(TOP_LAYOUT_DONE)

LAYOUT_CI := check-floorplan-part check-floorplan-bad-part
LAYOUT_TARGETS := layout-part layout-top check-floorplan-top check-floorplan-bad-top
