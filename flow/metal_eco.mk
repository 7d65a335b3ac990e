# METAL-ONLY ECO REHEARSAL
# On a copy of each level's final layout, two spare inverters of one group are joined in series into one signal net.
# The changed nets are routed with every other wire held, spliced into the patched DEF and judged by sign-off's
# frozen and equivalence checks and its routing and timing checks. Neither make all nor make signoff runs it.
METAL_ECO := $(BUILD)/metal_eco
METAL_SPLICE := flow/common/splice_def.py
METAL_SOURCES = flow/common/metal_eco.tcl $(METAL_SPLICE) $(LAYOUT_COMMON) $(EXTRACT)
METAL_BLOCK_LEFS_msc_top = $(PART_VIEWS)/msc_part.lef

# The final layouts are read as plain files and never rebuilt from here, because their stages follow flow files that
# may be changing. The stamp restarts the rehearsal when a final layout or a script changes.
METAL_LAYOUT_msc_part = $(PART)/final.odb $(PART)/final.def $(PART_NETLIST)
METAL_LAYOUT_msc_top = $(TOP)/final.odb $(TOP)/final.def $(TOP_NETLIST) $(PART_VIEWS)/msc_part.lef \
                       $(foreach corner,$(PART_CORNERS),$(PART_VIEWS)/msc_part_$(corner).lib)

metal_env = PLATFORM_DIR=$(KIT) TECH=$(TECH_DIR)/$(1).tcl LAYOUT_DIR=$(METAL_ECO)/$(1) SDC=constraints/$(1).sdc \
            PART_VIEWS=$(PART_VIEWS)

# $(call metal_stage,LEVEL,STAGE)
define metal_stage
	$(call metal_env,$(1)) STAGE=$(2) $(PNR_RUN) flow/$(1)/metal_eco.tcl > $(METAL_ECO)/$(1)/$(2).log 2>&1 || \
	  { tail -20 $(METAL_ECO)/$(1)/$(2).log; exit 1; }
	@grep -h '^$(2):' $(METAL_ECO)/$(1)/$(2).log
endef

# $(call metal_extract,LEVEL,DEF_NAME)
define metal_extract
	EXTRACT_DEF=$(METAL_ECO)/$(1)/$(2).def EXTRACT_RULES=$(KIT)/rcx_patterns.rules \
	  EXTRACT_SPEF=$(METAL_ECO)/$(1)/$(2).spef EXTRACT_TECH=$(TECH_DIR)/$(1).tcl EXTRACT_RC=$(TECH_DIR)/$(1).rc.tcl \
	  EXTRACT_BLOCK_LEFS="$(METAL_BLOCK_LEFS_$(1))" $(EXTRACTOR) $(EXTRACT) > $(METAL_ECO)/$(1)/$(2)-extract.log 2>&1 || \
	  { tail -5 $(METAL_ECO)/$(1)/$(2)-extract.log; exit 1; }
endef

$(METAL_ECO)/%/inputs.sha: FORCE
	$(call stamp,$@,$(METAL_LAYOUT_$*) $(METAL_SOURCES) flow/$*/setup.tcl flow/$*/metal_eco.tcl constraints/$*.sdc \
	  $(TECH_DIR)/$*.tcl $(TECH_DIR)/$*.rc.tcl,$(call metal_env,$*))

# The held check must reject a copy of the result with one held wire moved by a nanometre.
$(METAL_ECO)/%/eco.def: $(METAL_ECO)/%/inputs.sha
	rm -f $(@D)/*.def $(@D)/*.odb $(@D)/*.spef $(@D)/changed.txt
	cp $(BUILD)/$*/final.odb $(@D)/start.odb
	cp $(BUILD)/$*/final.def $(@D)/start.def
	$(call metal_extract,$*,start)
	$(call metal_stage,$*,patch)
	$(call metal_stage,$*,route)
	python3 $(METAL_SPLICE) splice --patched $(@D)/patch.def --routed $(@D)/route.def --nets $(@D)/changed.txt --out $@
	python3 $(METAL_SPLICE) held --start $(@D)/start.def --eco $@ --nets $(@D)/changed.txt
	python3 $(METAL_SPLICE) damage --eco $@ --nets $(@D)/changed.txt --out $(@D)/held_bad.def
	if python3 $(METAL_SPLICE) held --start $(@D)/start.def --eco $(@D)/held_bad.def --nets $(@D)/changed.txt \
	  > $(@D)/held_bad.log; then echo "the held check accepted a moved wire"; exit 1; else head -1 $(@D)/held_bad.log; fi
	rm $(@D)/held_bad.def
	$(call metal_extract,$*,eco)
	$(call metal_stage,$*,check)

# $(call metal_signoff,LEVEL)
define metal_signoff
	signoff run signoff/$(1)_metal.toml -D build=$(BUILD) --only frozen,equiv --out $(METAL_ECO)/$(1)/signoff
	signoff run signoff/$(1)_metal.toml -D build=$(BUILD) --only routing,antenna,parasitics,slack \
	  --out $(METAL_ECO)/$(1)/signoff-layout
endef

.PHONY: metal-rehearsal metal-rehearsal-part metal-rehearsal-top
metal-rehearsal: metal-rehearsal-part metal-rehearsal-top

metal-rehearsal-part: $(METAL_ECO)/msc_part/eco.def
	$(call metal_signoff,msc_part)

metal-rehearsal-top: $(METAL_ECO)/msc_top/eco.def
	$(call metal_signoff,msc_top)
