# TARGETS THAT SIGN-OFF DOES NOT MEASURE
# The checks read the final database of each level, or another stage where one is named (PART_TARGET_STAGE=cts).
# The IR figures come from each level's whole sign-off run.
TARGETS_DIR := $(BUILD)/targets
PART_TARGET_STAGE ?= final
TOP_TARGET_STAGE ?= final
PART_TARGET_DB = $(BUILD)/msc_part/$(PART_TARGET_STAGE).odb
TOP_TARGET_DB = $(BUILD)/msc_top/$(TOP_TARGET_STAGE).odb
PART_IR_REPORT ?= $(BUILD)/signoff/msc_part/report.json
TOP_IR_REPORT ?= $(BUILD)/signoff/msc_top/report.json

# Corner and SPEF pairs. Each level's final layout is read with the extraction that the timing checks make at each
# corner, as sign-off extracts (tests/timing.mk). The router's own SPEF, one file for both corners, gave the long
# trunk wires too little delay. Other stages are estimated from the placement unless given here. The estimate drops
# the clock trunk's non-default rule once the database is read again, which alone put the top's trunk 19 ps late.
PART_TARGET_PARASITICS ?= $(if $(filter final,$(PART_TARGET_STAGE)),slow $(TIMING_DIR)/msc_part/slow.spef fast $(TIMING_DIR)/msc_part/fast.spef)
TOP_TARGET_PARASITICS ?= $(if $(filter final,$(TOP_TARGET_STAGE)),slow $(TIMING_DIR)/msc_top/slow.spef fast $(TIMING_DIR)/msc_top/fast.spef)

# The spares are held to their places in the detail stage's database, where they were last legalized.
SPARE_START_STAGE := detail
spare_start_db = $(BUILD)/$(1)/$(SPARE_START_STAGE).odb

# $(call targets_env,LEVEL,DB,PARASITICS,IR_REPORT)
targets_env = CHECK_LEVEL=$(1) CHECK_DB=$(2) TECH=$(TECH_DIR)/$(1).tcl SDC=constraints/$(1).func.sdc \
              LAYOUT_DIR=$(TARGETS_DIR)/$(1) PART_VIEWS=$(PART_VIEWS) PARASITICS="$(3)" IR_REPORT=$(4) \
              SPARE_START_DB=$(call spare_start_db,$(1))

# $(call targets_run,LOG,COMMAND) keeps the log and prints the verdicts; only a clean final line passes.
define targets_run
	@mkdir -p $(dir $(1))
	status=0; $(2) > $(1) 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|check_targets:)' $(1) || tail -5 $(1); \
	grep -q '^check_targets: PASS$$' $(1) && [ $$status -eq 0 ]
endef

PART_FIGURES := $(TARGETS_DIR)/msc_part/figures.txt
TOP_TARGET_VIEWS := $(PART_VIEWS)/msc_part_slow.lib $(PART_VIEWS)/msc_part_fast.lib

PART_TARGETS_CMD = $(call targets_env,msc_part,$(PART_TARGET_DB),$(PART_TARGET_PARASITICS),$(PART_IR_REPORT)) \
                   FIGURES_OUT=$(PART_FIGURES) $(PNR_RUN) tests/check_targets.tcl
TOP_TARGETS_CMD = $(call targets_env,msc_top,$(TOP_TARGET_DB),$(TOP_TARGET_PARASITICS),$(TOP_IR_REPORT)) \
                  PART_FIGURES=$(PART_FIGURES) PART_IR_REPORT=$(PART_IR_REPORT) $(PNR_RUN) tests/check_targets.tcl

.PHONY: check-targets-part check-targets-top check-targets-bad-part
check-targets-part: $(PART_TARGET_DB) $(call spare_start_db,msc_part) $(filter %.spef,$(PART_TARGET_PARASITICS))
	$(call targets_run,$(TARGETS_DIR)/msc_part/check.log,$(PART_TARGETS_CMD))

# The top counts the partitions' cells and flops from the partition's own figures, which are written whatever its
# verdict.
$(PART_FIGURES): $(PART_TARGET_DB) $(call spare_start_db,msc_part) $(filter %.spef,$(PART_TARGET_PARASITICS)) tests/check_targets.tcl
	@mkdir -p $(@D)
	$(PART_TARGETS_CMD) > $(TARGETS_DIR)/msc_part/figures.log 2>&1 || true
	@test -s $@ || { tail -5 $(TARGETS_DIR)/msc_part/figures.log; exit 1; }

check-targets-top: $(TOP_TARGET_DB) $(call spare_start_db,msc_top) $(TOP_TARGET_VIEWS) $(PART_FIGURES) \
    $(filter %.spef,$(TOP_TARGET_PARASITICS))
	$(call targets_run,$(TARGETS_DIR)/msc_top/check.log,$(TOP_TARGETS_CMD))

# A copy of the partition moved to SLVT, with its flops taken off their clock gates, an outside cell in its tree,
# two outside cells among its hold buffers (one of them inside a module), and an IR report over the partition's share
# must fail every one of those items.
TARGETS_BAD_DB := $(TARGETS_DIR)/msc_part/bad.odb
TARGETS_BAD_CMD = $(call targets_env,msc_part,$(TARGETS_BAD_DB),,tests/cases/ir_report_over.json) \
                  $(PNR_RUN) tests/check_targets.tcl

# Two more copies break the spares alone. One without the group that is alone in reach of the most logic cells must
# fail spare_cells and spare_reach, and one with a spare moved, another resized and a third no longer locked must
# fail spare_kept.
# $(call spares_bad,BREAK,ITEMS THAT MUST FAIL)
define spares_bad
	SPARE_BREAK=$(1) CHECK_LEVEL=msc_part TECH=$(TECH_DIR)/msc_part.tcl CHECK_DB=$(PART_TARGET_DB) \
	  BAD_DB=$(TARGETS_DIR)/msc_part/spares_$(1).odb $(PNR_RUN) tests/cases/spares_bad.tcl \
	  > $(TARGETS_DIR)/msc_part/spares_$(1).log 2>&1
	if $(call targets_env,msc_part,$(TARGETS_DIR)/msc_part/spares_$(1).odb,,$(PART_IR_REPORT)) \
	  $(PNR_RUN) tests/check_targets.tcl >> $(TARGETS_DIR)/msc_part/spares_$(1).log 2>&1; \
	then echo "check_targets accepted msc_part with its spares broken ($(1))"; exit 1; fi
	@for item in $(2); do \
	  grep "^FAIL $$item:" $(TARGETS_DIR)/msc_part/spares_$(1).log | cut -c1-300 || \
	    { echo "check_targets passed $$item on msc_part with its spares broken ($(1))"; exit 1; }; \
	done
endef

check-targets-bad-part: $(PART_TARGET_DB) $(call spare_start_db,msc_part)
	@mkdir -p $(TARGETS_DIR)/msc_part
	CHECK_LEVEL=msc_part TECH=$(TECH_DIR)/msc_part.tcl CHECK_DB=$(PART_TARGET_DB) BAD_DB=$(TARGETS_BAD_DB) \
	  $(PNR_RUN) tests/cases/targets_bad.tcl > $(TARGETS_DIR)/msc_part/bad.log 2>&1
	if $(TARGETS_BAD_CMD) >> $(TARGETS_DIR)/msc_part/bad.log 2>&1; \
	then echo "check_targets accepted a broken msc_part"; exit 1; fi
	@for item in slvt_share clock_gating clock_cells hold_cells ir_share; do \
	  grep "^FAIL $$item:" $(TARGETS_DIR)/msc_part/bad.log | cut -c1-120 || \
	    { echo "check_targets passed $$item on a broken msc_part"; exit 1; }; \
	done
	@grep "^FAIL hold_cells:" $(TARGETS_DIR)/msc_part/bad.log | grep -oE '[^ {]+/hold[0-9]+ \(INVx2_ASAP7_75t_R\)' || \
	  { echo "check_targets passed a hold buffer inside a module"; exit 1; }
	$(call spares_bad,group,spare_cells spare_reach)
	$(call spares_bad,kept,spare_kept)

# SCAN SHIFT
# Each chain is traced in the netlist (length, clock, inversions) and then shifted in the simulator with scan_en
# high and both clocks at 10 ns. The kit's cell models are read where they lie and after the own models, so that
# the kit's cells stand and the own file gives only the SRAMs. The kit has models of its RVT cells alone, so the L
# and SL cells get thin wrappers of their RVT twins.
PART_SCAN_NETLIST ?= $(BUILD)/msc_part/final.v
TOP_SCAN_NETLIST ?= $(BUILD)/msc_top/final.v
KIT_CELL_MODELS := $(wildcard $(KIT)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
OWN_MODELS := tests/models/kit_models.sv
SRAMS := fakeram_256x128 fakeram7_256x32
SCAN_SCRIPT := tests/scan_shift.py
scan_script = python3 $(SCAN_SCRIPT) $(1) --models $(KIT_CELL_MODELS)

# $(call scan_sim,LEVEL,TABLE_DIR,NETLISTS)
scan_sim = $(call sim_netlist,scan_shift_tb,$(if $(filter msc_top,$(1)),SCAN_TOP),$(2)) tests/scan_shift_tb.sv $(3) \
           $(OWN_MODELS) $(KIT_CELL_MODELS) $(TARGETS_DIR)/$(1)/cells.v

# $(call scan_run,LOG,COMMAND) passes only on the bench's own verdict line.
define scan_run
	status=0; $(2) > $(1) 2>&1 || status=$$?; \
	grep -E '^(chain|MISMATCH|scan_shift:)' $(1) || tail -5 $(1); \
	grep -q '^scan_shift: PASS' $(1) && [ $$status -eq 0 ]
endef

$(TARGETS_DIR)/msc_part/chains.json: $(PART_SCAN_NETLIST) $(SCAN_SCRIPT)
	@mkdir -p $(@D)
	$(call scan_script,models) --netlist $< --provided $(SRAMS) --out $(@D)/cells.v
	$(call scan_script,trace) --netlist $< --top msc_part --clock clk --table $@ --header $(@D)/chains.svh \
	  $(if $(wildcard $(BUILD)/msc_part/chains.txt),--record $(BUILD)/msc_part/chains.txt)

$(TARGETS_DIR)/msc_top/chains.json: $(TOP_SCAN_NETLIST) $(PART_SCAN_NETLIST) $(TARGETS_DIR)/msc_part/chains.json $(SCAN_SCRIPT)
	@mkdir -p $(@D)
	$(call scan_script,models) --netlist $(TOP_SCAN_NETLIST) $(PART_SCAN_NETLIST) --provided $(SRAMS) --out $(@D)/cells.v
	$(call scan_script,trace) --netlist $(TOP_SCAN_NETLIST) $(PART_SCAN_NETLIST) --top msc_top --clock clk_core \
	  --partition-table $(TARGETS_DIR)/msc_part/chains.json --table $@ --header $(@D)/chains.svh

.PHONY: scan-shift-part scan-shift-top scan-shift-bad-part scan-shift-bad-top
scan-shift-part: $(TARGETS_DIR)/msc_part/chains.json tests/scan_shift_tb.sv
	$(call scan_run,$(TARGETS_DIR)/msc_part/scan_shift.log,$(call scan_sim,msc_part,$(TARGETS_DIR)/msc_part,$(PART_SCAN_NETLIST)))

scan-shift-top: $(TARGETS_DIR)/msc_top/chains.json tests/scan_shift_tb.sv
	$(call scan_run,$(TARGETS_DIR)/msc_top/scan_shift.log,$(call scan_sim,msc_top,$(TARGETS_DIR)/msc_top,$(TOP_SCAN_NETLIST) $(PART_SCAN_NETLIST)))

# A copy of the netlist with the SI pins of two flops of chain 0 swapped must fail twice: in the trace, and in the
# simulation against the chain table of the intact netlist.
# $(call scan_bad,LEVEL,NETLISTS,TRACE_OPTIONS,BREAK_OPTIONS)
define scan_bad
	@mkdir -p $(TARGETS_DIR)/$(1)/bad
	$(call scan_script,break) --netlist $(2) --table $(TARGETS_DIR)/$(1)/chains.json --chain 0 \
	  --out $(TARGETS_DIR)/$(1)/bad/$(1).v $(4)
	if $(call scan_script,trace) --netlist $(TARGETS_DIR)/$(1)/bad/$(1).v $(wordlist 2,9,$(2)) \
	  --table $(TARGETS_DIR)/$(1)/bad/chains.json $(3) > $(TARGETS_DIR)/$(1)/bad/trace.log 2>&1; \
	then echo "the trace accepted a broken $(1)"; exit 1; else grep -E '^(FAIL|scan_trace:)' $(TARGETS_DIR)/$(1)/bad/trace.log; fi
	if $(call scan_sim,$(1),$(TARGETS_DIR)/$(1),$(TARGETS_DIR)/$(1)/bad/$(1).v $(wordlist 2,9,$(2))) \
	  > $(TARGETS_DIR)/$(1)/bad/scan_shift.log 2>&1; \
	then echo "the scan shift accepted a broken $(1)"; exit 1; \
	else grep -E '^(MISMATCH|scan_shift:)' $(TARGETS_DIR)/$(1)/bad/scan_shift.log | tail -4; fi
endef

PART_TABLE_OPTION = --partition-table $(TARGETS_DIR)/msc_part/chains.json

scan-shift-bad-part: $(TARGETS_DIR)/msc_part/chains.json
	$(call scan_bad,msc_part,$(PART_SCAN_NETLIST),--top msc_part --clock clk,)

scan-shift-bad-top: $(TARGETS_DIR)/msc_top/chains.json
	$(call scan_bad,msc_top,$(TOP_SCAN_NETLIST) $(PART_SCAN_NETLIST),--top msc_top --clock clk_core $(PART_TABLE_OPTION),$(PART_TABLE_OPTION))

# HOLD BUFFERS BY PATH CLASS
# Each hold buffer of a level's database is counted on scan shift paths when every pin that it reaches is a scan
# input, and on functional paths otherwise. A database must hold some, so the detailed placement, which comes before
# hold repair, must be rejected, as must a missing database.
HOLD_STAGE ?= final
hold_cmd = HOLD_LEVEL=$(1) HOLD_DB=$(2) $(PNR_RUN) tests/hold_buffers.tcl

# $(call hold_run,LEVEL,DB)
define hold_run
	@mkdir -p $(TARGETS_DIR)/$(1)
	status=0; $(call hold_cmd,$(1),$(2)) > $(TARGETS_DIR)/$(1)/hold_buffers.log 2>&1 || status=$$?; \
	grep '^hold_buffers' $(TARGETS_DIR)/$(1)/hold_buffers.log || tail -5 $(TARGETS_DIR)/$(1)/hold_buffers.log; \
	grep -q '^hold_buffers: PASS$$' $(TARGETS_DIR)/$(1)/hold_buffers.log && [ $$status -eq 0 ]
endef

.PHONY: hold-buffers hold-buffers-bad
hold-buffers: $(BUILD)/msc_part/$(HOLD_STAGE).odb $(BUILD)/msc_top/$(HOLD_STAGE).odb
	$(call hold_run,msc_part,$(BUILD)/msc_part/$(HOLD_STAGE).odb)
	$(call hold_run,msc_top,$(BUILD)/msc_top/$(HOLD_STAGE).odb)

hold-buffers-bad: $(BUILD)/msc_part/detail.odb
	@mkdir -p $(TARGETS_DIR)/msc_part
	if $(call hold_cmd,msc_part,$<) > $(TARGETS_DIR)/msc_part/hold_bad.log 2>&1; \
	then echo "hold_buffers accepted a database without hold repair"; exit 1; fi
	if $(call hold_cmd,msc_part,$(BUILD)/msc_part/none.odb) >> $(TARGETS_DIR)/msc_part/hold_bad.log 2>&1; \
	then echo "hold_buffers accepted a missing database"; exit 1; fi
	grep '^hold_buffers' $(TARGETS_DIR)/msc_part/hold_bad.log

# HOLD BUFFERS BY CHAIN
# Each level's hold buffers are grouped into chains and reported by class, path group, local tree and end register.
# The report must add up to the hold buffer count of the same database. The databases, set-up and views can be
# another build's, and the reports then go to a folder of this build (HOLD_REPORT_DIR), never to that build.
HOLD_PART_DB ?= $(BUILD)/msc_part/$(HOLD_STAGE).odb
HOLD_TOP_DB ?= $(BUILD)/msc_top/$(HOLD_STAGE).odb
HOLD_TECH_DIR ?= $(TECH_DIR)
HOLD_PART_VIEWS ?= $(PART_VIEWS)
HOLD_REPORT_DIR ?= $(TARGETS_DIR)

# $(call hold_report_cmd,LEVEL,DB,REPORT)
hold_report_cmd = HOLD_LEVEL=$(1) HOLD_DB=$(2) HOLD_TECH=$(HOLD_TECH_DIR)/$(1).tcl \
                  PART_VIEWS=$(if $(filter msc_top,$(1)),$(HOLD_PART_VIEWS)) HOLD_REPORT=$(3) $(PNR_RUN) tests/hold_report.tcl

# $(call hold_report_run,LEVEL,DB)
define hold_report_run
	@mkdir -p $(HOLD_REPORT_DIR)/$(1)
	status=0; $(call hold_report_cmd,$(1),$(2),$(HOLD_REPORT_DIR)/$(1)/hold_report.txt) \
	  > $(HOLD_REPORT_DIR)/$(1)/hold_report.log 2>&1 || status=$$?; \
	grep '^hold_report' $(HOLD_REPORT_DIR)/$(1)/hold_report.log || tail -5 $(HOLD_REPORT_DIR)/$(1)/hold_report.log; \
	grep -q '^hold_report: PASS$$' $(HOLD_REPORT_DIR)/$(1)/hold_report.log && [ $$status -eq 0 ]
endef

.PHONY: hold-report hold-report-bad
hold-report: $(HOLD_PART_DB) $(HOLD_TOP_DB) tests/hold_report.tcl tests/hold_buffers.tcl tests/hold_cells.tcl
	$(call hold_report_run,msc_part,$(HOLD_PART_DB))
	$(call hold_report_run,msc_top,$(HOLD_TOP_DB))

# The detailed placement has no hold buffers and a missing database has nothing, so both must fail.
HOLD_BAD_DB ?= $(BUILD)/msc_part/detail.odb

hold-report-bad: $(HOLD_BAD_DB)
	@mkdir -p $(HOLD_REPORT_DIR)/msc_part
	if $(call hold_report_cmd,msc_part,$<,) > $(HOLD_REPORT_DIR)/msc_part/hold_report_bad.log 2>&1; \
	then echo "hold_report accepted a database without hold repair"; exit 1; fi
	if $(call hold_report_cmd,msc_part,$(dir $<)none.odb,) >> $(HOLD_REPORT_DIR)/msc_part/hold_report_bad.log 2>&1; \
	then echo "hold_report accepted a missing database"; exit 1; fi
	grep '^hold_report' $(HOLD_REPORT_DIR)/msc_part/hold_report_bad.log

# ALL OWN TARGET CHECKS
# TRUNK RULE
# Every segment of the trunk's nets on the rule's layers must be routed with the rule, except the short stubs into
# pins. A copy of the final DEF with the root net's M6 run written as taper must fail.
# The root's and the spine's long M6 runs must also keep 0.25 um from the M6 supply straps.
TRUNK_RULE_CMD = python3 tests/trunk_rule.py --rule clock_trunk --layers M4 M5 M6 M7 --strap-layer M6 \
                 --strap-nets clk_core_root_clock clk_core_west1_clock clk_core_east1_clock

.PHONY: check-trunk-rule check-trunk-rule-bad
check-trunk-rule: $(BUILD)/msc_top/final.def tests/trunk_rule.py
	@mkdir -p $(TARGETS_DIR)/msc_top
	$(TRUNK_RULE_CMD) --def $< --report $(TARGETS_DIR)/msc_top/trunk_rule.txt

check-trunk-rule-bad: $(BUILD)/msc_top/final.def tests/trunk_rule.py
	@mkdir -p $(TARGETS_DIR)/msc_top
	awk '/^ *- clk_core_root_clock /{net=1} net{sub(/NEW M6 \(/, "NEW M6 TAPER (")} net && /;$$/{net=0} {print}' $< \
	  > $(TARGETS_DIR)/msc_top/trunk_taper.def
	if $(TRUNK_RULE_CMD) --def $(TARGETS_DIR)/msc_top/trunk_taper.def --report $(TARGETS_DIR)/msc_top/trunk_taper.txt \
	  > $(TARGETS_DIR)/msc_top/trunk_taper.log; then echo "the trunk rule check passed a taper on the root net"; exit 1; fi
	grep '^FAIL clk_core_root_clock' $(TARGETS_DIR)/msc_top/trunk_taper.log

.PHONY: targets targets-bad
targets: check-targets-part check-targets-top scan-shift-part scan-shift-top hold-buffers check-trunk-rule
targets-bad: check-targets-bad-part scan-shift-bad-part scan-shift-bad-top hold-buffers-bad check-trunk-rule-bad
