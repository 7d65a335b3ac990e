# FLAT TIMING AND CORRELATION
# Each level's final DEF is extracted once a corner. ASAP7 has one set of extraction rules, so both corners read the
# same file. The extraction runs in openroad with the kit's rules, as sign-off's does (flow/common/extract.tcl),
# because the router's own extraction gave about 10% more capacitance than sign-off's on the same partition layout.
TIMING_DIR := $(BUILD)/timing
TIMING_CORNERS := slow fast
TIMING_LEVELS := msc_part msc_top
TIMING_COMMON := tests/timing_common.tcl
RC_RULES_slow := $(KIT)/rcx_patterns.rules
RC_RULES_fast := $(KIT)/rcx_patterns.rules
TIMER := sta -no_init -exit

# The checks read the final layout of each level and the database after its clock tree.
FINAL_DB_msc_part ?= $(BUILD)/msc_part/final.odb
FINAL_DB_msc_top ?= $(BUILD)/msc_top/final.odb
CTS_DB_msc_part ?= $(BUILD)/msc_part/cts.odb
CTS_DB_msc_top ?= $(BUILD)/msc_top/cts.odb
BLOCK_LEFS_msc_top := $(PART_VIEWS)/msc_part.lef
BLOCK_LIBS_msc_top := $(PART_VIEWS)/msc_part_slow.lib

# $(call timing_run,LOG,NAME,COMMAND) keeps the log, prints its end and passes only on the check's own PASS line.
define timing_run
	@mkdir -p $(dir $(1))
	status=0; $(3) > $(1) 2>&1 || status=$$?; \
	grep -v '^Warning' $(1) | tail -n 40; \
	if [ $$status -ne 0 ] || ! tail -1 $(1) | grep -q '^$(2): PASS$$'; then \
	  tail -1 $(1) | grep -q '^$(2): FAIL$$' || echo "$(2): FAIL"; exit 1; fi
endef

# EXTRACTION
# $(call extract_rule,LEVEL,CORNER)
define extract_rule
$(TIMING_DIR)/$(1)/$(2).spef: $(BUILD)/$(1)/final.def $(RC_RULES_$(2)) $(BLOCK_LEFS_$(1)) $(EXTRACT) \
    $(TECH_DIR)/$(1).tcl $(TECH_DIR)/$(1).rc.tcl
	@mkdir -p $$(@D)
	EXTRACT_DEF=$$< EXTRACT_RULES=$(RC_RULES_$(2)) EXTRACT_SPEF=$$@ EXTRACT_TECH=$(TECH_DIR)/$(1).tcl \
	  EXTRACT_RC=$(TECH_DIR)/$(1).rc.tcl EXTRACT_BLOCK_LEFS="$(BLOCK_LEFS_$(1))" \
	  $(EXTRACTOR) $(EXTRACT) > $(TIMING_DIR)/$(1)/extract-$(2).log 2>&1 || \
	  { tail -5 $(TIMING_DIR)/$(1)/extract-$(2).log; rm -f $$@; exit 1; }
	@tail -1 $(TIMING_DIR)/$(1)/extract-$(2).log
endef
$(foreach level,$(TIMING_LEVELS),$(foreach corner,$(TIMING_CORNERS),$(eval $(call extract_rule,$(level),$(corner)))))

# FLAT TIMING
# The top's netlist links each partition copy to the partition's netlist, and each copy reads the partition's SPEF.
# $(call flat_cmd,CORNER,PARTITION_SPEF,SDC,REPORT)
flat_cmd = FLAT_CORNER=$(1) FLAT_TECH=$(TECH_DIR)/msc_top.tcl FLAT_TOP=msc_top FLAT_PARTITION=msc_part \
           FLAT_TOP_NETLIST=$(BUILD)/msc_top/final.v FLAT_PART_NETLIST=$(BUILD)/msc_part/final.v \
           FLAT_TOP_SPEF=$(TIMING_DIR)/msc_top/$(1).spef FLAT_PART_SPEF=$(2) FLAT_SDC=$(3) FLAT_REPORT=$(4) \
           $(TIMER) tests/flat_timing.tcl
FLAT_INPUTS = $(BUILD)/msc_top/final.v $(BUILD)/msc_part/final.v tests/flat_timing.tcl $(TIMING_COMMON) \
              constraints/msc_top.func.sdc constraints/msc_top.sdc

.PHONY: flat-timing $(TIMING_CORNERS:%=flat-timing-%)
flat-timing: $(TIMING_CORNERS:%=flat-timing-%)

$(TIMING_CORNERS:%=flat-timing-%): flat-timing-%: $(TIMING_DIR)/msc_top/%.spef $(TIMING_DIR)/msc_part/%.spef $(FLAT_INPUTS)
	$(call timing_run,$(TIMING_DIR)/flat/$*.log,flat timing $*,$(call flat_cmd,$*,$(TIMING_DIR)/msc_part/$*.spef,constraints/msc_top.func.sdc,$(TIMING_DIR)/flat/$*.rpt))

# CLOCK TREES
# Insertion, spread and cell and wire delay of the trunk, of each local tree of the top and of each partition copy,
# one corner a run, then FF over SS of each row.
# $(call trees_cmd,CORNER,PARTITION_SPEF,REPORT)
trees_cmd = TREES_CORNER=$(1) TREES_TECH=$(TECH_DIR)/msc_top.tcl TREES_TOP=msc_top TREES_PARTITION=msc_part \
            TREES_TOP_NETLIST=$(BUILD)/msc_top/final.v TREES_PART_NETLIST=$(BUILD)/msc_part/final.v \
            TREES_TOP_SPEF=$(TIMING_DIR)/msc_top/$(1).spef TREES_PART_SPEF=$(2) TREES_SDC=constraints/msc_top.func.sdc \
            TREES_REPORT=$(3) $(TIMER) tests/clock_trees.tcl
# $(call ratio_cmd,SLOW_REPORT,FAST_REPORT,REPORT)
ratio_cmd = TREES_MODE=ratio TREES_SLOW=$(1) TREES_FAST=$(2) TREES_REPORT=$(3) tclsh tests/clock_trees.tcl
TREES_DIR := $(TIMING_DIR)/clock_trees
TREES_INPUTS = $(BUILD)/msc_top/final.v $(BUILD)/msc_part/final.v tests/clock_trees.tcl $(TIMING_COMMON) \
               constraints/msc_top.func.sdc constraints/msc_top.sdc

.PHONY: clock-trees $(TIMING_CORNERS:%=clock-trees-%)
clock-trees: $(TIMING_CORNERS:%=clock-trees-%)
	$(call timing_run,$(TREES_DIR)/ratio.log,clock tree ratios,$(call ratio_cmd,$(TREES_DIR)/slow.rpt,$(TREES_DIR)/fast.rpt,$(TREES_DIR)/ratio.rpt))

$(TIMING_CORNERS:%=clock-trees-%): clock-trees-%: $(TIMING_DIR)/msc_top/%.spef $(TIMING_DIR)/msc_part/%.spef $(TREES_INPUTS)
	$(call timing_run,$(TREES_DIR)/$*.log,clock trees $*,$(call trees_cmd,$*,$(TIMING_DIR)/msc_part/$*.spef,$(TREES_DIR)/$*.rpt))

# CORRELATION
# The global-route estimate comes from the guides that the final database keeps, with the set-up's wire RC. The
# post-CTS slack is the flow's view after the tree, from the placement, in the functional mode.
# $(call estimate_cmd,LEVEL)
estimate_cmd = ESTIMATE_DB=$(FINAL_DB_$(1)) ESTIMATE_TECH=$(TECH_DIR)/$(1).tcl ESTIMATE_RC=$(TECH_DIR)/$(1).rc.tcl \
               ESTIMATE_BLOCK_LIBS="$(BLOCK_LIBS_$(1))" ESTIMATE_WORK=$(TIMING_DIR)/$(1)/estimate \
               ESTIMATE_TABLE=$(TIMING_DIR)/$(1)/nets.txt $(PNR_RUN) tests/route_estimate.tcl
# $(call cts_cmd,LEVEL)
cts_cmd = CTS_DB=$(CTS_DB_$(1)) CTS_TECH=$(TECH_DIR)/$(1).tcl CTS_RC=$(TECH_DIR)/$(1).rc.tcl \
          CTS_SDC=constraints/$(1).func.sdc CTS_BLOCK_LIBS="$(BLOCK_LIBS_$(1))" CTS_OUT=$(TIMING_DIR)/$(1)/cts_slack.txt \
          $(PNR_RUN) tests/cts_slack.tcl
# $(call cap_cmd,LEVEL,NETS,SPEF,TABLE)
cap_cmd = CAP_LEVEL=$(1) CAP_NETS=$(2) CAP_SPEF=$(3) CAP_RC=$(TECH_DIR)/$(1).rc.tcl CAP_TABLE=$(4) \
          tclsh tests/correlate_cap.tcl
# $(call slack_cmd,LEVEL,POST_CTS,TABLE,EXTRACTED_OUT)
slack_cmd = SLACK_LEVEL=$(1) SLACK_TECH=$(TECH_DIR)/$(1).tcl SLACK_NETLIST=$(BUILD)/$(1)/final.v \
            SLACK_SPEF=$(TIMING_DIR)/$(1)/slow.spef SLACK_SDC=constraints/$(1).func.sdc \
            SLACK_BLOCK_LIBS="$(BLOCK_LIBS_$(1))" SLACK_CTS=$(2) SLACK_TABLE=$(3) SLACK_EXTRACTED=$(4) \
            $(TIMER) tests/correlate_slack.tcl

# $(call split_cmd,LEVEL,NETS,GUIDES,KINDS,SPEF,RC,TABLE)
split_cmd = SPLIT_LEVEL=$(1) SPLIT_NETS=$(2) SPLIT_GUIDES=$(3) SPLIT_KINDS=$(4) SPLIT_SPEF=$(5) SPLIT_RC=$(6) \
            SPLIT_TABLE=$(7) tclsh tests/correlate_split.tcl

# $(call correlation_rules,LEVEL,SHORT_NAME)
define correlation_rules
$(TIMING_DIR)/$(1)/nets.txt: $(FINAL_DB_$(1)) $(BLOCK_LIBS_$(1)) tests/route_estimate.tcl $(TIMING_COMMON) \
    $(TECH_DIR)/$(1).tcl $(TECH_DIR)/$(1).rc.tcl
	@mkdir -p $$(@D)
	$$(call estimate_cmd,$(1)) > $(TIMING_DIR)/$(1)/estimate.log 2>&1 || \
	  { grep -v 'Layer M' $(TIMING_DIR)/$(1)/estimate.log | tail -5; rm -f $$@; exit 1; }
	@tail -1 $(TIMING_DIR)/$(1)/estimate.log

$(TIMING_DIR)/$(1)/estimate/length.txt $(TIMING_DIR)/$(1)/estimate/net_kinds.txt: $(TIMING_DIR)/$(1)/nets.txt ;

$(TIMING_DIR)/$(1)/cts_slack.txt: $(CTS_DB_$(1)) $(BLOCK_LIBS_$(1)) tests/cts_slack.tcl $(TIMING_COMMON) \
    $(TECH_DIR)/$(1).tcl $(TECH_DIR)/$(1).rc.tcl constraints/$(1).func.sdc constraints/$(1).sdc
	@mkdir -p $$(@D)
	$$(call cts_cmd,$(1)) > $(TIMING_DIR)/$(1)/cts_slack.log 2>&1 || \
	  { tail -5 $(TIMING_DIR)/$(1)/cts_slack.log; rm -f $$@; exit 1; }
	@tail -1 $(TIMING_DIR)/$(1)/cts_slack.log

.PHONY: correlate-cap-$(2) correlate-slack-$(2)
correlate-cap-$(2): $(TIMING_DIR)/$(1)/nets.txt $(TIMING_DIR)/$(1)/slow.spef tests/correlate_cap.tcl
	$$(call timing_run,$(TIMING_DIR)/$(1)/cap_correlation.log,capacitance correlation $(1),$$(call cap_cmd,$(1),$(TIMING_DIR)/$(1)/nets.txt,$(TIMING_DIR)/$(1)/slow.spef,$(TIMING_DIR)/$(1)/cap_correlation.txt))

.PHONY: correlate-split-$(2)
correlate-split-$(2): $(TIMING_DIR)/$(1)/nets.txt $(TIMING_DIR)/$(1)/slow.spef tests/correlate_split.tcl
	$$(call timing_run,$(TIMING_DIR)/$(1)/split.log,correlation split $(1),$$(call split_cmd,$(1),$(TIMING_DIR)/$(1)/nets.txt,$(TIMING_DIR)/$(1)/estimate/length.txt,$(TIMING_DIR)/$(1)/estimate/net_kinds.txt,$(TIMING_DIR)/$(1)/slow.spef,$(TECH_DIR)/$(1).rc.tcl,$(TIMING_DIR)/$(1)/split.rst))

correlate-slack-$(2): $(TIMING_DIR)/$(1)/cts_slack.txt $(TIMING_DIR)/$(1)/slow.spef $(BUILD)/$(1)/final.v \
    tests/correlate_slack.tcl
	$$(call timing_run,$(TIMING_DIR)/$(1)/slack_correlation.log,slack correlation $(1),$$(call slack_cmd,$(1),$(TIMING_DIR)/$(1)/cts_slack.txt,$(TIMING_DIR)/$(1)/slack_correlation.txt,$(TIMING_DIR)/$(1)/extracted_slack.txt))
endef
$(eval $(call correlation_rules,msc_part,part))
$(eval $(call correlation_rules,msc_top,top))

# RC FIT
# The fitted values go to the set-up's input in tech/, which is committed. Run by hand after a layout changes much,
# with FIT_RUN naming the run and commit of the layouts, such as FIT_RUN="OC-1, commit c632502".
FIT_OUT ?= tech/rc_fit.tcl
FIT_INPUTS = $(foreach level,$(TIMING_LEVELS),$(level) $(TIMING_DIR)/$(level)/nets.txt $(TIMING_DIR)/$(level)/slow.spef \
             $(TECH_DIR)/$(level).rc.tcl)

.PHONY: fit-rc
fit-rc: $(foreach level,$(TIMING_LEVELS),$(TIMING_DIR)/$(level)/nets.txt $(TIMING_DIR)/$(level)/slow.spef) tests/fit_rc.tcl
	FIT_INPUTS="$(FIT_INPUTS)" FIT_RUN="$(FIT_RUN)" FIT_OUT=$(FIT_OUT) FIT_TABLE=$(TIMING_DIR)/rc_fit.txt tclsh tests/fit_rc.tcl

# PLACEMENT ESTIMATE FIT
# The placement and clock-tree estimate of each final layout, priced with the set-up's wire RC and probed layer by
# layer. make estimate-error reports the set-up's estimate against extraction on the current layouts. make
# fit-estimate writes a new fit to tech/, run by hand like fit-rc, with FIT_RUN naming the run and commit.
ESTIMATE_FIT_OUT ?= tech/estimate_fit.tcl
placement_cmd = PLACEMENT_DB=$(FINAL_DB_$(1)) PLACEMENT_TECH=$(TECH_DIR)/$(1).tcl PLACEMENT_RC=$(TECH_DIR)/$(1).rc.tcl \
                PLACEMENT_SDC=constraints/$(1).func.sdc PLACEMENT_BLOCK_LIBS="$(BLOCK_LIBS_$(1))" \
                PLACEMENT_WORK=$(TIMING_DIR)/$(1)/placement PLACEMENT_TABLE=$(TIMING_DIR)/$(1)/placement.txt \
                $(PNR_RUN) tests/placement_estimate.tcl
ESTIMATE_INPUTS = $(foreach level,$(TIMING_LEVELS),$(level) $(TIMING_DIR)/$(level)/placement.txt $(TIMING_DIR)/$(level)/slow.spef)

$(foreach level,$(TIMING_LEVELS),$(TIMING_DIR)/$(level)/placement.txt): $(TIMING_DIR)/%/placement.txt: \
    $(BUILD)/%/final.odb tests/placement_estimate.tcl $(TIMING_COMMON) $(TECH_DIR)/%.tcl $(TECH_DIR)/%.rc.tcl \
    constraints/%.func.sdc
	@mkdir -p $(@D)
	$(call placement_cmd,$*) > $(TIMING_DIR)/$*/placement.log 2>&1 || \
	  { grep -v 'Layer M' $(TIMING_DIR)/$*/placement.log | tail -5; rm -f $@; exit 1; }
	@tail -1 $(TIMING_DIR)/$*/placement.log

.PHONY: estimate-error fit-estimate
estimate-error: $(foreach level,$(TIMING_LEVELS),$(TIMING_DIR)/$(level)/placement.txt $(TIMING_DIR)/$(level)/slow.spef) \
    tests/fit_estimate.tcl
	FIT_INPUTS="$(ESTIMATE_INPUTS)" FIT_TABLE=$(TIMING_DIR)/estimate_error.txt tclsh tests/fit_estimate.tcl

fit-estimate: $(foreach level,$(TIMING_LEVELS),$(TIMING_DIR)/$(level)/placement.txt $(TIMING_DIR)/$(level)/slow.spef) \
    tests/fit_estimate.tcl
	FIT_INPUTS="$(ESTIMATE_INPUTS)" FIT_RUN="$(FIT_RUN)" FIT_OUT=$(ESTIMATE_FIT_OUT) \
	  FIT_TABLE=$(TIMING_DIR)/estimate_fit.txt tclsh tests/fit_estimate.tcl

# COUPLING STUDY
# The global-route estimate against extraction, set beside the global router's usage of the gcells along each
# net's guides. A layout is RUN:LEVEL:DATABASE:TIMING_FOLDER, whose timing folder holds the level's nets.txt and
# slow.spef from make correlation. By default this build's two levels are measured, and each is fitted and applied
# to both. Another build's layouts can be added, and COUPLING_FIT names the layouts to fit on as RUN:LEVEL.
COUPLING_DIR := $(TIMING_DIR)/coupling
COUPLING_RUN ?= build
COUPLING_LAYOUTS ?= $(foreach level,$(TIMING_LEVELS),$(COUPLING_RUN):$(level):$(FINAL_DB_$(level)):$(TIMING_DIR)/$(level))
COUPLING_FIT ?= $(foreach level,$(TIMING_LEVELS),$(COUPLING_RUN):$(level))
usage_cmd = USAGE_DB=$(1) USAGE_TABLE=$(2) $(PNR_RUN) tests/route_usage.tcl
coupling_cmd = COUPLING_LAYOUTS="$(1)" COUPLING_FIT="$(2)" COUPLING_TABLE=$(3) tclsh tests/fit_coupling.tcl

# Each usage table is made again when its database is newer.
.PHONY: coupling-usage fit-coupling fit-coupling-bad
coupling-usage: tests/route_usage.tcl $(TIMING_COMMON)
	@mkdir -p $(COUPLING_DIR)
	for layout in $(COUPLING_LAYOUTS); do \
	  IFS=: read -r run level database timing <<< "$$layout"; \
	  table=$(COUPLING_DIR)/$$run-$$level/usage.txt; \
	  if [ -s $$table ] && [ $$table -nt $$database ] && [ $$table -nt tests/route_usage.tcl ]; then continue; fi; \
	  mkdir -p $$(dirname $$table); \
	  $(call usage_cmd,$$database,$$table) > $$table.log 2>&1 || { tail -5 $$table.log; rm -f $$table; exit 1; }; \
	  tail -1 $$table.log; \
	done

COUPLING_INPUTS = $(foreach layout,$(COUPLING_LAYOUTS),$(word 1,$(subst :, ,$(layout))):$(word 2,$(subst :, ,$(layout))):$(word 4,$(subst :, ,$(layout))):$(COUPLING_DIR)/$(word 1,$(subst :, ,$(layout)))-$(word 2,$(subst :, ,$(layout)))/usage.txt)

fit-coupling: coupling-usage tests/fit_coupling.tcl
	$(call coupling_cmd,$(COUPLING_INPUTS),$(COUPLING_FIT),$(COUPLING_DIR)/coupling.txt) > $(COUPLING_DIR)/coupling.log 2>&1 || \
	  { tail -5 $(COUPLING_DIR)/coupling.log; exit 1; }
	@cat $(COUPLING_DIR)/coupling.txt

# The fit must stop on a usage table cut off in the middle of a line and on a missing extraction.
COUPLING_FIRST = $(subst :, ,$(firstword $(COUPLING_INPUTS)))
COUPLING_NAME = $(word 1,$(COUPLING_FIRST)):$(word 2,$(COUPLING_FIRST))
COUPLING_BAD = $(TIMING_BAD)/coupling

# $(call coupling_fail,LOG,COMMAND) passes only when the fit stops on a FAIL line.
define coupling_fail
	if $(2) > $(1) 2>&1; then echo "the coupling fit accepted a bad input, see $(1)"; exit 1; fi
	grep '^FAIL: ' $(1)
endef

fit-coupling-bad: coupling-usage tests/fit_coupling.tcl
	@mkdir -p $(COUPLING_BAD)/no_spef
	head -n 300 $(word 4,$(COUPLING_FIRST)) > $(COUPLING_BAD)/usage_cut.txt
	sed -n 301p $(word 4,$(COUPLING_FIRST)) | cut -c1-40 >> $(COUPLING_BAD)/usage_cut.txt
	cp $(word 3,$(COUPLING_FIRST))/nets.txt $(COUPLING_BAD)/no_spef/
	rm -f $(COUPLING_BAD)/no_spef/slow.spef
	$(call expect_pass,$(COUPLING_BAD)/good.log,coupling fit,$(call coupling_cmd,$(COUPLING_NAME):$(word 3,$(COUPLING_FIRST)):$(word 4,$(COUPLING_FIRST)),$(COUPLING_NAME),$(COUPLING_BAD)/good.txt))
	$(call coupling_fail,$(COUPLING_BAD)/cut.log,$(call coupling_cmd,$(COUPLING_NAME):$(word 3,$(COUPLING_FIRST)):$(COUPLING_BAD)/usage_cut.txt,$(COUPLING_NAME),$(COUPLING_BAD)/cut.txt))
	$(call coupling_fail,$(COUPLING_BAD)/no_spef.log,$(call coupling_cmd,$(COUPLING_NAME):$(COUPLING_BAD)/no_spef:$(word 4,$(COUPLING_FIRST)),$(COUPLING_NAME),$(COUPLING_BAD)/no_spef.txt))

# BAD INPUTS
# Each check must fail on a broken copy of its input, made under build/. Flat timing gets a partition SPEF with three
# times the capacitance and, apart, a core period cut to 900 ps. Each correlation check must pass when the estimate
# or the slack is compared with itself, and fail when the estimate is a fifth larger or the slack 40 ps lower.
TIMING_BAD := $(TIMING_DIR)/bad

# $(call expect_fail,LOG,NAME,COMMAND) passes only when the check ends on its own FAIL line.
define expect_fail
	@mkdir -p $(dir $(1))
	if $(3) > $(1) 2>&1; then echo "$(2) accepted a bad input, see $(1)"; exit 1; fi
	@grep '^  ' $(1) | head -6; tail -1 $(1) | grep ': FAIL$$' || { echo "$(2) stopped without a verdict, see $(1)"; exit 1; }
endef

# $(call expect_pass,LOG,NAME,COMMAND)
define expect_pass
	@mkdir -p $(dir $(1))
	$(3) > $(1) 2>&1 || { tail -5 $(1); echo "$(2) refused a good input"; exit 1; }
	@tail -1 $(1)
endef

.PHONY: timing-bad flat-timing-bad clock-trees-bad correlate-cap-bad correlate-slack-bad correlation-split-bad
timing-bad: flat-timing-bad clock-trees-bad correlate-cap-bad correlate-slack-bad correlation-split-bad

flat-timing-bad: $(TIMING_DIR)/msc_top/slow.spef $(TIMING_DIR)/msc_part/slow.spef $(FLAT_INPUTS)
	@mkdir -p $(TIMING_BAD)
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 3 PF/' $(TIMING_DIR)/msc_part/slow.spef > $(TIMING_BAD)/msc_part_heavy.spef
	cp constraints/msc_top.func.sdc $(TIMING_BAD)/msc_top.func.sdc
	sed 's/: 1176}/: 900}/' constraints/msc_top.sdc > $(TIMING_BAD)/msc_top.sdc
	grep -q ': 900}' $(TIMING_BAD)/msc_top.sdc
	$(call expect_fail,$(TIMING_BAD)/flat_heavy.log,flat timing,$(call flat_cmd,slow,$(TIMING_BAD)/msc_part_heavy.spef,constraints/msc_top.func.sdc,$(TIMING_BAD)/flat_heavy.rpt))
	$(call expect_fail,$(TIMING_BAD)/flat_period.log,flat timing,$(call flat_cmd,slow,$(TIMING_DIR)/msc_part/slow.spef,$(TIMING_BAD)/msc_top.func.sdc,$(TIMING_BAD)/flat_period.rpt))

# The clock trees must refuse the top's SPEF read for the partition copies, and the ratio a FF table with a row
# missing.
clock-trees-bad: clock-trees $(TIMING_DIR)/msc_top/slow.spef $(TREES_INPUTS)
	@mkdir -p $(TIMING_BAD)
	if $(call trees_cmd,slow,$(TIMING_DIR)/msc_top/slow.spef,$(TIMING_BAD)/trees_swapped.rpt) \
	  > $(TIMING_BAD)/trees_swapped.log 2>&1; then echo "clock trees accepted a bad input"; exit 1; fi
	grep '^FAIL: ' $(TIMING_BAD)/trees_swapped.log
	grep -v '^u_part3/all ' $(TREES_DIR)/fast.rpt > $(TIMING_BAD)/trees_short.rpt
	$(call expect_fail,$(TIMING_BAD)/trees_ratio.log,clock tree ratios,$(call ratio_cmd,$(TREES_DIR)/slow.rpt,$(TIMING_BAD)/trees_short.rpt,$(TIMING_BAD)/trees_ratio.rpt))

correlate-cap-bad: $(TIMING_DIR)/msc_part/nets.txt tests/correlate_cap.tcl
	@mkdir -p $(TIMING_BAD)
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 1.2 PF/' $(TIMING_DIR)/msc_part/estimate/estimate.spef > $(TIMING_BAD)/estimate_heavy.spef
	$(call expect_pass,$(TIMING_BAD)/cap_self.log,capacitance correlation,$(call cap_cmd,msc_part,$(TIMING_DIR)/msc_part/nets.txt,$(TIMING_DIR)/msc_part/estimate/estimate.spef,$(TIMING_BAD)/cap_self.txt))
	$(call expect_fail,$(TIMING_BAD)/cap_heavy.log,capacitance correlation,$(call cap_cmd,msc_part,$(TIMING_DIR)/msc_part/nets.txt,$(TIMING_BAD)/estimate_heavy.spef,$(TIMING_BAD)/cap_heavy.txt))

correlate-slack-bad: $(TIMING_DIR)/msc_part/cts_slack.txt $(TIMING_DIR)/msc_part/slow.spef $(BUILD)/msc_part/final.v \
    tests/correlate_slack.tcl
	@mkdir -p $(TIMING_BAD)
	$(call slack_cmd,msc_part,$(TIMING_DIR)/msc_part/cts_slack.txt,$(TIMING_BAD)/slack.txt,$(TIMING_BAD)/extracted_slack.txt) \
	  > $(TIMING_BAD)/slack.log 2>&1 || test -s $(TIMING_BAD)/extracted_slack.txt
	awk '/^#/ {print; next} {$$2 = sprintf("%.2f", $$2 - 40); print}' $(TIMING_BAD)/extracted_slack.txt \
	  > $(TIMING_BAD)/slack_shifted.txt
	$(call expect_pass,$(TIMING_BAD)/slack_self.log,slack correlation,$(call slack_cmd,msc_part,$(TIMING_BAD)/extracted_slack.txt,$(TIMING_BAD)/slack_self.txt,$(TIMING_BAD)/slack_self_out.txt))
	$(call expect_fail,$(TIMING_BAD)/slack_shifted.log,slack correlation,$(call slack_cmd,msc_part,$(TIMING_BAD)/slack_shifted.txt,$(TIMING_BAD)/slack_shifted_table.txt,$(TIMING_BAD)/slack_shifted_out.txt))

# The split must refuse a set-up RC other than the estimate's, whose layers then no longer add up to the estimate,
# and a net table cut off in the middle of a line.
SPLIT_PART = $(TIMING_DIR)/msc_part
split_bad_cmd = $(call split_cmd,msc_part,$(1),$(SPLIT_PART)/estimate/length.txt,$(SPLIT_PART)/estimate/net_kinds.txt,$(SPLIT_PART)/slow.spef,$(2),$(TIMING_BAD)/split_bad.rst)

# $(call split_fail,LOG,COMMAND) passes only when the split stops on a FAIL line.
define split_fail
	if $(2) > $(1) 2>&1; then echo "the split accepted a bad input, see $(1)"; exit 1; fi
	grep '^FAIL: ' $(1)
endef

correlation-split-bad: $(TIMING_DIR)/msc_part/nets.txt $(TIMING_DIR)/msc_part/slow.spef tests/correlate_split.tcl
	@mkdir -p $(TIMING_BAD)
	sed '/^set_layer_rc -layer M3 /s/-capacitance \(\S*\)/-capacitance 0.2/' $(TECH_DIR)/msc_part.rc.tcl > $(TIMING_BAD)/split_rc.tcl
	! cmp -s $(TECH_DIR)/msc_part.rc.tcl $(TIMING_BAD)/split_rc.tcl
	head -n 300 $(SPLIT_PART)/nets.txt > $(TIMING_BAD)/split_nets.txt
	sed -n 301p $(SPLIT_PART)/nets.txt | cut -c1-40 >> $(TIMING_BAD)/split_nets.txt
	$(call expect_pass,$(TIMING_BAD)/split_good.log,correlation split,$(call split_bad_cmd,$(SPLIT_PART)/nets.txt,$(TECH_DIR)/msc_part.rc.tcl))
	$(call split_fail,$(TIMING_BAD)/split_rc.log,$(call split_bad_cmd,$(SPLIT_PART)/nets.txt,$(TIMING_BAD)/split_rc.tcl))
	$(call split_fail,$(TIMING_BAD)/split_cut.log,$(call split_bad_cmd,$(TIMING_BAD)/split_nets.txt,$(TECH_DIR)/msc_part.rc.tcl))

# ALL
.PHONY: timing correlation correlation-split
correlation: correlate-cap-part correlate-cap-top correlate-slack-part correlate-slack-top
correlation-split: correlate-split-part correlate-split-top
timing: flat-timing correlation clock-trees
