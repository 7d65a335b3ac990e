# READ-BACK OF THE HAND-OFF VIEWS
# The checks read the hand-off folders as an integrator would. The first holds the top's stage stamps to the
# partition's hand-off abstract, Liberty and GDS, so that the top is known to be built on exactly those views.
READBACK_DIR := $(BUILD)/readback
PART_HANDED := $(HANDOFF)/msc_part
BLOCK_SOURCES := $(PART_VIEWS)/msc_part.lef $(foreach corner,$(HANDOFF_CORNERS),$(PART_VIEWS)/msc_part_$(corner).lib) \
                 $(PART_GDS)
BLOCK_VIEWS := $(PART_HANDED)/msc_part.lef $(foreach corner,$(HANDOFF_CORNERS),$(PART_HANDED)/msc_part_$(corner).lib) \
               $(PART_HANDED)/msc_part.gds
# $(call block_inputs_cmd,VIEWS)
block_inputs_cmd = python3 tests/check_block_inputs.py --stamps $(wildcard $(TOP)/*.sha) --sources $(BLOCK_SOURCES) \
                   --views $(1)

.PHONY: readback readback-blocks readback-bad
readback: readback-blocks readback-timing-slow readback-timing-fast

readback-blocks: $(HANDOFF)/msc_part/manifest.txt $(HANDOFF)/msc_top/manifest.txt tests/check_block_inputs.py
	$(call timing_run,$(READBACK_DIR)/blocks.log,block inputs,$(call block_inputs_cmd,$(BLOCK_VIEWS)))

# PORT TIMING
# The slow view at SS and the fast view at FF against flat timing of the hand-off netlist with its SPEF, both
# under the partition's flow constraints.
READBACK_CORNERS := slow fast
PORT_TIMING := tests/port_timing.tcl $(TIMING_COMMON) constraints/msc_part.sdc $(TECH_DIR)/msc_part.tcl
# $(call port_timing_cmd,CORNER,VIEW,TABLE)
port_timing_cmd = PORT_CORNER=$(1) PORT_TECH=$(TECH_DIR)/msc_part.tcl PORT_PARTITION=msc_part \
                  PORT_NETLIST=$(PART_HANDED)/msc_part.v PORT_SPEF=$(PART_HANDED)/msc_part_$(1).spef \
                  PORT_SDC=constraints/msc_part.sdc PORT_VIEW=$(2) PORT_TABLE=$(3) $(TIMER) tests/port_timing.tcl
# $(call port_compare_cmd,CORNER,FLAT_TABLE,VIEW_TABLE,REPORT)
port_compare_cmd = COMPARE_CORNER=$(1) COMPARE_TECH=$(TECH_DIR)/msc_part.tcl COMPARE_FLAT=$(2) COMPARE_MODEL=$(3) \
                   COMPARE_REPORT=$(4) tclsh tests/compare_port_timing.tcl

# $(call port_table,CORNER,SIDE,VIEW)
define port_table
$(READBACK_DIR)/$(2)_$(1).txt: $(HANDOFF)/msc_part/manifest.txt $(PORT_TIMING)
	@mkdir -p $$(@D)
	$$(call port_timing_cmd,$(1),$(3),$$@) > $(READBACK_DIR)/$(2)_$(1).log 2>&1 || \
	  { tail -5 $(READBACK_DIR)/$(2)_$(1).log; rm -f $$@; exit 1; }
	@tail -1 $(READBACK_DIR)/$(2)_$(1).log
endef
$(foreach corner,$(READBACK_CORNERS),$(eval $(call port_table,$(corner),flat,)))
$(foreach corner,$(READBACK_CORNERS),$(eval $(call port_table,$(corner),view,$(PART_HANDED)/msc_part_$(corner).lib)))

.PHONY: $(READBACK_CORNERS:%=readback-timing-%)
$(READBACK_CORNERS:%=readback-timing-%): readback-timing-%: $(READBACK_DIR)/flat_%.txt $(READBACK_DIR)/view_%.txt \
    tests/compare_port_timing.tcl
	$(call timing_run,$(READBACK_DIR)/compare_$*.log,port timing $*,$(call port_compare_cmd,$*,$(READBACK_DIR)/flat_$*.txt,$(READBACK_DIR)/view_$*.txt,$(READBACK_DIR)/port_timing_$*.txt))

# BAD INPUTS
# The top's stamps must refuse an abstract that differs from the one it read, and the port timing must refuse the
# fast view read at SS.
READBACK_BAD := $(READBACK_DIR)/bad

# $(call refused,LOG,NAME,COMMAND) passes only when the check ends on its own FAIL line.
define refused
	if $(3) > $(1) 2>&1; then echo "$(2) accepted a bad input, see $(1)"; exit 1; fi
	@grep -m 4 '^  ' $(1) || true
	@tail -1 $(1) | grep ': FAIL$$' || { echo "$(2) stopped without a verdict, see $(1)"; exit 1; }
endef

$(eval $(call port_table,slow,wrong_corner,$(PART_HANDED)/msc_part_fast.lib))

readback-bad: $(BLOCK_VIEWS) $(READBACK_DIR)/flat_slow.txt $(READBACK_DIR)/wrong_corner_slow.txt \
    tests/compare_port_timing.tcl tests/check_block_inputs.py
	@mkdir -p $(READBACK_BAD)
	cp $(PART_HANDED)/msc_part.lef $(READBACK_BAD)/msc_part.lef
	echo "# edited after the top's layout" >> $(READBACK_BAD)/msc_part.lef
	$(call refused,$(READBACK_BAD)/blocks.log,block inputs,$(call block_inputs_cmd,$(READBACK_BAD)/msc_part.lef $(filter-out %.lef,$(BLOCK_VIEWS))))
	$(call refused,$(READBACK_BAD)/wrong_corner.log,port timing,$(call port_compare_cmd,slow,$(READBACK_DIR)/flat_slow.txt,$(READBACK_DIR)/wrong_corner_slow.txt,$(READBACK_BAD)/port_timing.txt))
