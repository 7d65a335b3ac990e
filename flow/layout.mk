# STAGES
# Floorplan, scan swap, global and detailed placement, clock tree, global and detailed routing, the ECO on extracted
# wires, fill and the final checks each leave a database, a DEF and a log in build/LEVEL, beside the synthesis output
# and where sign-off reads the layout.
# A changed input restarts the flow at the stage it feeds.

LAYOUT_COMMON := flow/common/layout.tcl flow/common/scan.tcl tools/tools.mk $(TECH_DIR)/kit.sha
PART_VIEWS := $(BUILD)/msc_part/views

layout_env = PLATFORM_DIR=$(KIT) TECH=$(TECH_DIR)/$(1).tcl LAYOUT_DIR=$(BUILD)/$(1) \
             NETLIST=$(BUILD)/$(1)/synth/$(1).v SDC=constraints/$(1).sdc PART_VIEWS=$(PART_VIEWS)
stage_scripts := floorplan:floorplan scan:place global:place detail:place cts:clock grt:route drt:route eco:eco \
                 fill:finish final:finish views:finish
layout_script = flow/$(1)/$(patsubst $(2):%,%,$(filter $(2):%,$(stage_scripts))).tcl
layout_cmd = $(call layout_env,$(1)) STAGE=$(2) $(3:%=CORNER=%) $(PNR_RUN) $(call layout_script,$(1),$(2))

# $(call layout_stage,LEVEL,STAGE,CORNER,TARGET,BUILT_INPUTS,SOURCES)
define layout_stage
$(BUILD)/$(1)/$(2)$(3:%=-%).sha: FORCE | $(5)
	$$(call stamp,$$@,$(5) $(6),$$(call layout_cmd,$(1),$(2),$(3)))

$(4): $(BUILD)/$(1)/$(2)$(3:%=-%).sha
	$$(call layout_cmd,$(1),$(2),$(3)) > $(BUILD)/$(1)/$(2)$(3:%=-%).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(2)$(3:%=-%).log; exit 1; }
	@grep -h '^$(2):' $(BUILD)/$(1)/$(2)$(3:%=-%).log || true
endef

# ROUTED EXTRACTION
# The ECO times the routed layout on an extraction in openroad with the kit's rules, made as sign-off's is.
EXTRACTOR := openroad -exit -no_init
EXTRACT := flow/common/extract.tcl
# $(call routed_spef_rule,LEVEL,BLOCK_LEFS)
define routed_spef_rule
$(BUILD)/$(1)/drt.spef: $(BUILD)/$(1)/drt.odb $(EXTRACT) $(KIT)/rcx_patterns.rules $(TECH_DIR)/$(1).tcl \
    $(TECH_DIR)/$(1).rc.tcl $(2)
	EXTRACT_DEF=$(BUILD)/$(1)/drt.def EXTRACT_RULES=$(KIT)/rcx_patterns.rules EXTRACT_SPEF=$$@ \
	  EXTRACT_TECH=$(TECH_DIR)/$(1).tcl EXTRACT_RC=$(TECH_DIR)/$(1).rc.tcl EXTRACT_BLOCK_LEFS="$(2)" \
	  $(EXTRACTOR) $(EXTRACT) > $(BUILD)/$(1)/drt-extract.log 2>&1 || \
	  { tail -5 $(BUILD)/$(1)/drt-extract.log; rm -f $$@; exit 1; }
	@tail -1 $(BUILD)/$(1)/drt-extract.log
endef

layout_sources = $(LAYOUT_COMMON) flow/$(1)/setup.tcl $(call layout_script,$(1),$(2)) constraints/$(1).sdc \
                 $(TECH_DIR)/$(1).tcl $(TECH_DIR)/$(1).rc.tcl

# PARTITION
PART := $(BUILD)/msc_part
$(eval $(call layout_stage,msc_part,floorplan,,$(PART)/floorplan.odb,$(PART_NETLIST),$(call layout_sources,msc_part,floorplan)))
$(eval $(call layout_stage,msc_part,scan,,$(PART)/scan.odb,$(PART)/floorplan.odb,$(call layout_sources,msc_part,scan)))
$(eval $(call layout_stage,msc_part,global,,$(PART)/global.odb,$(PART)/scan.odb,$(call layout_sources,msc_part,global)))
$(eval $(call layout_stage,msc_part,detail,,$(PART)/detail.odb,$(PART)/global.odb,$(call layout_sources,msc_part,detail)))
$(eval $(call layout_stage,msc_part,cts,,$(PART)/cts.odb,$(PART)/detail.odb,$(call layout_sources,msc_part,cts)))
$(eval $(call layout_stage,msc_part,grt,,$(PART)/grt.odb,$(PART)/cts.odb,$(call layout_sources,msc_part,grt)))
$(eval $(call layout_stage,msc_part,drt,,$(PART)/drt.odb,$(PART)/grt.odb,$(call layout_sources,msc_part,drt)))
$(eval $(call routed_spef_rule,msc_part))
$(eval $(call layout_stage,msc_part,eco,,$(PART)/eco.odb,$(PART)/drt.odb $(PART)/drt.spef,$(call layout_sources,msc_part,eco)))
$(eval $(call layout_stage,msc_part,fill,,$(PART)/fill.odb,$(PART)/eco.odb,$(call layout_sources,msc_part,fill)))
$(eval $(call layout_stage,msc_part,final,,$(PART)/final.odb,$(PART)/fill.odb,$(call layout_sources,msc_part,final)))

# The hand-off views come from the final database, one corner a run.
PART_CORNERS := slow fast typical
VIEW_SOURCES := flow/common/views.tcl tools/layout_hooks.tcl
$(foreach corner,$(PART_CORNERS),$(eval $(call layout_stage,msc_part,views,$(corner),$(PART_VIEWS)/msc_part_$(corner).lib,$(PART)/final.odb,$(call layout_sources,msc_part,views) $(VIEW_SOURCES))))

$(PART_VIEWS)/msc_part.lef $(PART_VIEWS)/msc_part.v $(PART_VIEWS)/msc_part_physical.v: $(PART_VIEWS)/msc_part_slow.lib ;
$(PART_VIEWS)/msc_part_%.spef: $(PART_VIEWS)/msc_part_%.lib ;
$(PART)/detail.v $(PART)/detail.def: $(PART)/detail.odb ;
$(PART)/final.v $(PART)/final.def: $(PART)/final.odb ;

# GDS
# The routed DEF is merged with the kit's cell layouts. The SRAMs have no layout and stay empty cells. A level with
# blocks passes each as NAME=LEF:GDS.
STREAM_GDS := flow/common/stream_gds.py
STREAM_PYTHON := $(or $(PYTHON_EXE),python3)
KIT_GDS := $(wildcard $(KIT)/gds/asap7sc7p5t_28_*_220121a.gds)
KIT_LYT := $(KIT)/KLayout/asap7.lyt
# $(call stream_gds_cmd,LEVEL,BLOCKS)
stream_gds_cmd = $(STREAM_PYTHON) $(STREAM_GDS) --def $(BUILD)/$(1)/final.def --lyt $(KIT_LYT) \
                 --tech-setup $(TECH_DIR)/$(1).tcl --gds $(KIT_GDS) $(if $(2),--block $(2)) --out $(BUILD)/$(1)/final.gds

# $(call gds_stage,LEVEL,BLOCKS,BLOCK_FILES)
define gds_stage
$(BUILD)/$(1)/gds.sha: FORCE | $(BUILD)/$(1)/final.def $(3)
	$$(call stamp,$$@,$(BUILD)/$(1)/final.def $(3) $(STREAM_GDS) $(KIT_GDS) $(KIT_LYT) $(TECH_DIR)/$(1).tcl,$$(call stream_gds_cmd,$(1),$(2)))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.sha
	$$(call stream_gds_cmd,$(1),$(2)) > $(BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/gds.log
endef

$(eval $(call gds_stage,msc_part))

# The top reads these while its make file is included below.
PART_FINAL_DEF := $(PART)/final.def
PART_FINAL_NETLIST := $(PART)/final.v
PART_GDS := $(PART)/final.gds
PART_HANDOFF := $(PART_VIEWS)/msc_part.lef $(PART_VIEWS)/msc_part.v \
                $(foreach corner,$(PART_CORNERS),$(PART_VIEWS)/msc_part_$(corner).lib $(PART_VIEWS)/msc_part_$(corner).spef)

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

# SCAN CHAINS AFTER THE CLOCK TREE
# The clock tree stage stitches the chains again by clock leaf and puts lockup latches at the top's partition edges.
# Their lengths, balance, ends and lockups are judged on that stage's database, and on a copy with one lockup taken
# out and one chain broken, which the check must reject.
CHAIN_ITEMS := scan_flops scan_chains chain_ends lockups
chain_env = $(call check_env,$(1),$(2)) CHECK_ONLY="$(CHAIN_ITEMS)" $(if $(filter msc_top,$(1)),CHECK_LOCKUPS=1)

.PHONY: check-chains-part check-chains-top check-chains-bad-part check-chains-bad-top
check-chains-part: $(BUILD)/msc_part/cts.odb
	$(call chain_env,msc_part,$<) $(PNR_RUN) tests/check_floorplan.tcl

check-chains-top: $(BUILD)/msc_top/cts.odb check-floorplan-part
	$(call chain_env,msc_top,$<) $(PNR_RUN) tests/check_floorplan.tcl

# $(call chains_bad,LEVEL,ITEMS THAT MUST FAIL)
define chains_bad
	CHECK_DB=$(BUILD)/$(1)/cts.odb BAD_DB=$(BUILD)/$(1)/chains_bad.odb $(PNR_RUN) tests/cases/chains_bad.tcl \
	  > $(BUILD)/$(1)/chains_bad.log 2>&1
	if $(call chain_env,$(1),$(BUILD)/$(1)/chains_bad.odb) $(PNR_RUN) tests/check_floorplan.tcl \
	  >> $(BUILD)/$(1)/chains_bad.log 2>&1; then echo "check_floorplan accepted broken chains in $(1)"; exit 1; fi
	for item in $(2); do grep "^FAIL $$item:" $(BUILD)/$(1)/chains_bad.log | cut -c1-120 || \
	  { echo "check_floorplan passed $$item on broken chains in $(1)"; exit 1; }; done
endef

check-chains-bad-part: $(BUILD)/msc_part/cts.odb
	$(call chains_bad,msc_part,scan_chains)

check-chains-bad-top: $(BUILD)/msc_top/cts.odb check-floorplan-part
	$(call chains_bad,msc_top,scan_chains lockups)

# HAND-OVER TO THE REST OF THE MAKEFILE
# Continuous integration proves and checks the placed partition.
PART_PLACED_NETLIST := $(BUILD)/msc_part/detail.v
PART_PLACED_DEF := $(BUILD)/msc_part/detail.def

.PHONY: layout-part layout-top
layout-part: $(PART_GDS) $(PART_HANDOFF)
layout-top: $(TOP_LAYOUT_DONE)

LAYOUT_CI := check-floorplan-part check-floorplan-bad-part
LAYOUT_TARGETS := layout-part layout-top check-floorplan-top check-floorplan-bad-top check-chains-part check-chains-top \
                  check-chains-bad-part check-chains-bad-top
