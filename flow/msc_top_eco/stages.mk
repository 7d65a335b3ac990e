# REVISION 2 ECO ON RELEASE 1.3'S TOP
# Release 1.3's top is rebuilt by its own stages, unchanged, and the ECO starts from its final database. The cones
# of the new flops come from the patched netlist; the patch, its incremental route, the repair on the extracted
# layout, fill and the final checks each leave a database in build/msc_top_eco. The ECO'd top is the top that ships.
TOP_ECO := $(BUILD)/msc_top_eco
ECO_LAYOUT_COMMON := $(LAYOUT_COMMON) flow/msc_top/setup.tcl flow/msc_top_eco/setup.tcl constraints/msc_top.sdc \
                     $(TECH_DIR)/msc_top.tcl $(TECH_DIR)/msc_top.rc.tcl
eco_env = PLATFORM_DIR=$(KIT) TECH=$(TECH_DIR)/msc_top.tcl LAYOUT_DIR=$(TOP_ECO) START_DIR=$(TOP) \
          NETLIST=$(ECO_NETLIST) ECO_NETLIST=$(ECO_NETLIST) SDC=constraints/msc_top.sdc PART_VIEWS=$(PART_VIEWS)
# $(call eco_cmd,STAGE,CORNER,SCRIPT)
eco_cmd = $(eco_env) STAGE=$(1) $(2:%=CORNER=%) $(PNR_RUN) $(3)

# $(call eco_stage,STAGE,CORNER,TARGET,BUILT_INPUTS,SCRIPT,OTHER_SOURCES)
define eco_stage
$(TOP_ECO)/$(1)$(2:%=-%).sha: FORCE | $(4)
	$$(call stamp,$$@,$(4) $(5) $(6) $(ECO_LAYOUT_COMMON),$$(call eco_cmd,$(1),$(2),$(5)))

$(3): $(TOP_ECO)/$(1)$(2:%=-%).sha
	@mkdir -p $(TOP_ECO)
	$$(call eco_cmd,$(1),$(2),$(5)) > $(TOP_ECO)/$(1)$(2:%=-%).log 2>&1 || { tail -20 $(TOP_ECO)/$(1)$(2:%=-%).log; exit 1; }
	@grep -h '^\($(1)\|cones\|patch\|route\|drt\|eco\):' $(TOP_ECO)/$(1)$(2:%=-%).log || true
endef

ECO_FINISH := flow/msc_top/finish.tcl
$(eval $(call eco_stage,cones,,$(TOP_ECO)/cones.tcl,$(ECO_NETLIST) $(PART_VIEWS)/msc_part.lef,flow/msc_top_eco/cones.tcl))
$(eval $(call eco_stage,patch,,$(TOP_ECO)/patch.odb,$(TOP)/final.odb $(TOP_ECO)/cones.tcl,flow/msc_top_eco/patch.tcl))
$(eval $(call eco_stage,drt,,$(TOP_ECO)/drt.odb,$(TOP_ECO)/patch.odb $(TOP_CORNER_VIEWS),flow/msc_top_eco/route.tcl))

$(TOP_ECO)/drt.spef: $(TOP_ECO)/drt.odb $(EXTRACT) $(KIT)/rcx_patterns.rules $(TECH_DIR)/msc_top.tcl \
    $(TECH_DIR)/msc_top.rc.tcl $(PART_VIEWS)/msc_part.lef
	EXTRACT_DEF=$(TOP_ECO)/drt.def EXTRACT_RULES=$(KIT)/rcx_patterns.rules EXTRACT_SPEF=$@ \
	  EXTRACT_TECH=$(TECH_DIR)/msc_top.tcl EXTRACT_RC=$(TECH_DIR)/msc_top.rc.tcl \
	  EXTRACT_BLOCK_LEFS="$(PART_VIEWS)/msc_part.lef" $(EXTRACTOR) $(EXTRACT) > $(TOP_ECO)/drt-extract.log 2>&1 || \
	  { tail -5 $(TOP_ECO)/drt-extract.log; rm -f $@; exit 1; }
	@tail -1 $(TOP_ECO)/drt-extract.log
$(eval $(call eco_stage,eco,,$(TOP_ECO)/eco.odb,$(TOP_ECO)/drt.odb $(TOP_ECO)/drt.spef $(TOP_CORNER_VIEWS),flow/msc_top_eco/eco.tcl))
$(eval $(call eco_stage,fill,,$(TOP_ECO)/fill.odb,$(TOP_ECO)/eco.odb $(TOP_CORNER_VIEWS),$(ECO_FINISH)))
$(eval $(call eco_stage,final,,$(TOP_ECO)/final.odb,$(TOP_ECO)/fill.odb $(TOP_CORNER_VIEWS),$(ECO_FINISH)))
$(foreach corner,$(PART_CORNERS),$(eval $(call eco_stage,views,$(corner),$(TOP_ECO)/views/msc_top_$(corner).lib,$(TOP_ECO)/final.odb $(TOP_CORNER_VIEWS) $(PART_VIEWS)/msc_part_typical.lib,$(ECO_FINISH),$(VIEW_SOURCES))))

$(TOP_ECO)/patch.def $(TOP_ECO)/patch.v $(TOP_ECO)/touched.txt: $(TOP_ECO)/patch.odb ;
$(TOP_ECO)/drt.def: $(TOP_ECO)/drt.odb ;
$(TOP_ECO)/final.v $(TOP_ECO)/final.def $(TOP_ECO)/final.spef: $(TOP_ECO)/final.odb ;
$(TOP_ECO)/views/msc_top.lef $(TOP_ECO)/views/msc_top.v $(TOP_ECO)/views/msc_top_physical.v: $(TOP_ECO)/views/msc_top_slow.lib ;
$(TOP_ECO)/views/msc_top_%.spef: $(TOP_ECO)/views/msc_top_%.lib ;

# GDS
$(TOP_ECO)/gds.sha: FORCE | $(TOP_ECO)/final.def $(PART_VIEWS)/msc_part.lef $(PART_GDS)
	$(call stamp,$@,$(TOP_ECO)/final.def $(PART_VIEWS)/msc_part.lef $(PART_GDS) $(STREAM_GDS) $(KIT_GDS) $(KIT_LYT) \
	  $(TECH_DIR)/msc_top.tcl,$(call eco_gds_cmd))
eco_gds_cmd = $(STREAM_PYTHON) $(STREAM_GDS) --def $(TOP_ECO)/final.def --lyt $(KIT_LYT) \
              --tech-setup $(TECH_DIR)/msc_top.tcl --gds $(KIT_GDS) --block $(TOP_BLOCKS) --out $(TOP_ECO)/final.gds

$(TOP_ECO)/final.gds: $(TOP_ECO)/gds.sha
	$(call eco_gds_cmd) > $(TOP_ECO)/gds.log 2>&1 || { tail -20 $(TOP_ECO)/gds.log; exit 1; }
	@tail -1 $(TOP_ECO)/gds.log

# PROOF BEFORE ROUTING
# Sign-off's equivalence check on the patched, unrouted database against the patched netlist, before any routing.
ECO_PROOF := $(BUILD)/signoff-eco-proof
$(ECO_PROOF)/done: $(TOP_ECO)/patch.def $(ECO_NETLIST) signoff/msc_top_eco.toml
	signoff run signoff/msc_top_eco.toml --only equiv -D layout=patch -j 8 --out $(ECO_PROOF)
	python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["equiv"]["status"] != "pass")' \
	  $(ECO_PROOF)/report.json
	touch $@

$(TOP_ECO)/drt.sha: $(ECO_PROOF)/done

.PHONY: eco-layout eco-proof
eco-proof: $(ECO_PROOF)/done
eco-layout: $(TOP_ECO)/final.gds $(foreach corner,$(PART_CORNERS),$(TOP_ECO)/views/msc_top_$(corner).lib)

# SCAN CHAINS OF THE ECO'D TOP
# Lengths, balance, ends and lockups of every chain, the one with the new flops included.
.PHONY: check-chains-eco
check-chains-eco: $(TOP_ECO)/final.odb check-floorplan-part
	$(call chain_env,msc_top,$<) $(PNR_RUN) tests/check_floorplan.tcl
