# HAND-OFF VIEWS
# Each level hands over one folder: its GDS, abstract, netlist with and without taps and fill, Liberty and SPEF at
# the three corners, the constraints of each mode as they stand on the final layout, and a manifest with the commit,
# the layout run and a checksum of every file.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
MANIFEST := flow/common/manifest.py
MODE_SDC := flow/common/mode_sdc.tcl

handoff_views = $(1).lef $(1).v $(1)_physical.v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef)
handoff_files = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(call handoff_views,$(1)) $(HANDOFF_MODES:%=$(1).%.sdc))
# $(call mode_sdc_cmd,LEVEL,MODE,OUT)
mode_sdc_cmd = $(call layout_env,$(1)) MODE_LEVEL=$(1) MODE_SDC=constraints/$(1).$(2).sdc MODE_OUT=$(3) \
               $(PNR_RUN) $(MODE_SDC)

# $(call handoff_level,LEVEL,BLOCK_VIEWS)
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/%: $(BUILD)/$(1)/views/%
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).%.sdc: $(BUILD)/$(1)/final.odb constraints/$(1).%.sdc constraints/$(1).sdc $(MODE_SDC) \
    flow/$(1)/setup.tcl $(LAYOUT_COMMON) $(TECH_DIR)/$(1).tcl $(2)
	@mkdir -p $$(@D)
	$$(call mode_sdc_cmd,$(1),$$*,$$@) > $(HANDOFF)/$(1)/$$*.log 2>&1 || { tail -20 $(HANDOFF)/$(1)/$$*.log; exit 1; }

$(HANDOFF)/$(1)/manifest.txt: $(call handoff_files,$(1)) $(BUILD)/$(1)/final.odb $(MANIFEST)
	python3 $(MANIFEST) --level $(1) --database $(BUILD)/$(1)/final.odb --log $(BUILD)/$(1)/final.log --out $$@ \
	  $(call handoff_files,$(1))
endef

$(eval $(call handoff_level,msc_part))
$(eval $(call handoff_level,msc_top,$(TOP_CORNER_VIEWS)))

.PHONY: handoff handoff-part handoff-top
handoff: handoff-part handoff-top
handoff-part: $(HANDOFF)/msc_part/manifest.txt
handoff-top: $(HANDOFF)/msc_top/manifest.txt
