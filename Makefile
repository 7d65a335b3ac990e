SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SECONDARY:

include tools/tools.mk

BUILD := build
KIT := $(FLOW_HOME)/platforms/asap7
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# A stage runs again when the content of its inputs or its command changes. Its stamp holds their hashes and is
# rewritten only when they differ, so make sees a new date on the stamp alone.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); printf '%s\n' '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# TECHNOLOGY SET-UP
TECH_DIR := $(BUILD)/tech
TECH_DONE := $(TECH_DIR)/done
TECH_KIT := $(KIT)/config.mk $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules $(wildcard $(KIT)/lef/*.lef) \
            $(wildcard $(KIT)/lib/NLDM/*)
TECH_FIT := tech/rc_fit.tcl
TECH_ESTIMATE_FIT := tech/estimate_fit.tcl
TECH_CMD := tclsh flow/tech/make_tech.tcl $(TECH_DIR) $(TECH_FIT) $(TECH_ESTIMATE_FIT)

.PHONY: tech
tech: $(TECH_DONE)

$(TECH_DIR)/inputs.sha: FORCE
	$(call stamp,$@,flow/tech/make_tech.tcl $(TECH_FIT) $(TECH_ESTIMATE_FIT) $(TECH_KIT),$(TECH_CMD))

$(TECH_DONE): $(TECH_DIR)/inputs.sha
	$(TECH_CMD)
	sha256sum $(TECH_KIT) > $(TECH_DIR)/kit.sha
	touch $@

# The set-up's files are named as its products, so that a parallel make finds the pattern rules that read them
# before the set-up has run.
TECH_FILES := $(TECH_DIR)/synthesis.tcl $(TECH_DIR)/dont_use.synth $(TECH_DIR)/kit.sha \
              $(foreach level,msc_part msc_top,$(TECH_DIR)/$(level).tcl $(TECH_DIR)/$(level).rc.tcl)
$(TECH_FILES): $(TECH_DONE) ;

# SYNTHESIS
# Each level is synthesized from the RTL files of its design description, under its flow constraints.
SYNTH_SHARED := $(SYNTH_SCRIPTS) tools/tools.mk /opt/signoff/sdc.tcl $(TECH_DIR)/synthesis.tcl \
                $(TECH_DIR)/dont_use.synth $(TECH_DIR)/kit.sha
RTL_msc_part := $(call design_files,msc_part)
RTL_msc_top := $(call design_files,msc_top)
synth_cmd = $(call synth_run,$(1),$(BUILD)/$(1)/synth,$(TECH_DIR),constraints/$(1).sdc,$(RTL_$(1)))

PART_NETLIST := $(BUILD)/msc_part/synth/msc_part.v
TOP_NETLIST := $(BUILD)/msc_top/synth/msc_top.v

.PHONY: synth-part synth-top
synth-part: $(BUILD)/msc_part/synth/done
synth-top: $(BUILD)/msc_top/synth/done

$(PART_NETLIST): $(BUILD)/msc_part/synth/done ;
$(TOP_NETLIST): $(BUILD)/msc_top/synth/done ;

$(BUILD)/%/synth/inputs.sha: FORCE | $(TECH_DONE)
	$(call stamp,$@,$(RTL_$*) constraints/$*.sdc $(SYNTH_SHARED) $(TECH_DIR)/$*.rc.tcl,$(call synth_cmd,$*))

$(BUILD)/%/synth/done: $(BUILD)/%/synth/inputs.sha
	rm -rf $(@D)/stages
	$(call synth_cmd,$*) > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }
	$(SYNTH_LOG_SUMMARY) $(@D)/log.txt
	cat $(@D)/cells.txt
	touch $@

# LAYOUT
-include flow/layout.mk
-include flow/handoff.mk
-include flow/metal_eco.mk

# EQUIVALENCE
# The partition's last netlist of the CI flow is proved against its RTL.
PART_EQUIV_NETLIST = $(or $(PART_PLACED_NETLIST),$(PART_NETLIST))
PART_EQUIV_DIR := $(BUILD)/msc_part/equiv
PART_EQUIV_CMD = $(call equiv_run,msc_part,$(PART_EQUIV_NETLIST),$(BUILD)/msc_part/synth/stages,$(PART_EQUIV_DIR),$(TECH_DIR),$(RTL_msc_part))
PART_EQUIV_INPUTS = $(PART_EQUIV_NETLIST) $(RTL_msc_part) $(EQUIV_SCRIPTS) tools/tools.mk $(TECH_DIR)/synthesis.tcl \
                    $(BUILD)/msc_part/synth/inputs.sha

.PHONY: equiv-part
equiv-part: $(PART_EQUIV_DIR)/done

$(PART_EQUIV_DIR)/inputs.sha: FORCE | $(PART_EQUIV_NETLIST) $(BUILD)/msc_part/synth/done
	$(call stamp,$@,$(PART_EQUIV_INPUTS),$(PART_EQUIV_CMD))

$(PART_EQUIV_DIR)/done: $(PART_EQUIV_DIR)/inputs.sha
	$(PART_EQUIV_CMD)
	touch $@

# EARLY SIGN-OFF
# Constraints and taps of each level, on the partition's placed layout and on the top's synthesized netlist.
PART_EARLY_INPUT = $(or $(PART_PLACED_DEF),$(PART_NETLIST))
TOP_EARLY_INPUT = $(or $(TOP_PLACED_DEF),$(TOP_NETLIST))

.PHONY: early early-part early-top
early: early-part early-top

early-part: $(PART_EARLY_INPUT)
	signoff run signoff/msc_part.toml --early $(PART_EARLY_INPUT)

early-top: $(TOP_EARLY_INPUT)
	signoff run signoff/msc_top.toml --early $(TOP_EARLY_INPUT)

# OWN CHECKS
# Unit benches of the encoder and the engine, and the four-state reset check of the whole block. Each passes only
# with a last line of BENCH PASS.
SIM_MODELS := tests/models/kit_models.sv
UNIT_ENCODER := rtl/msc_pkg.sv rtl/msc_clock_gate.sv rtl/msc_sram_256x32.sv rtl/msc_encoder.sv rtl/msc_trace.sv \
                $(SIM_MODELS) tests/unit/msc_encoder_tb.sv
UNIT_ENGINE := rtl/msc_pkg.sv rtl/msc_clock_gate.sv rtl/msc_sram_256x32.sv rtl/msc_encoder.sv rtl/msc_trace.sv rtl/msc_engine.sv \
               $(SIM_MODELS) tests/unit/msc_engine_tb.sv
XCHECK := $(RTL_msc_top) $(SIM_MODELS) tests/reset_xcheck_tb.sv

define bench_pass
	@mkdir -p $(BUILD)/checks
	cd $(BUILD)/checks && $(call sim_bench,$(1),$(addprefix $(CURDIR)/,$(2)) $(3)) > $(1).log 2>&1 || true
	tail -3 $(BUILD)/checks/$(1).log
	test "$$(tail -1 $(BUILD)/checks/$(1).log)" = "BENCH PASS"
endef

.PHONY: unit xcheck encoder-gap
unit:
	$(call bench_pass,msc_encoder_tb,$(UNIT_ENCODER),+vectors=$(CURDIR)/tests/cases/encoder_vectors.txt)
	$(call bench_pass,msc_engine_tb,$(UNIT_ENGINE),+seed=1)

xcheck:
	$(call bench_pass,reset_xcheck_tb,$(XCHECK),)

encoder-gap:
	python3 tests/encoder_gap.py --segments 30

-include tests/timing.mk
-include tests/targets.mk
-include tests/readback.mk

# BENCH RULES
# Every run of the top's bench again, with the chunk-order checkers of tb/msc_rules.sv bound into each partition.
# The sign-off bench keeps to the pins and reads no binding, so these runs stand beside it. A run passes on the
# bench's own BENCH PASS with no rule error, and only when all four checkers report at the end.
RULES_DIR := $(BUILD)/checks/rules
RULES_BENCH := tb/msc_model.sv tb/msc_tb.sv tb/msc_rules.sv $(SIM_MODELS)
# the runs as TEST:SEED words
bench_runs = $(shell python3 -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
               print(" ".join(run.split()[0][6:] + ":" + run.split()[1] for run in runs))' designs/msc_top.json)

# $(call rules_run,LOG,RTL_DIR,TEST,PLUSARGS) runs from the project's root, where the bench finds its case files
rules_run = $(call sim_bench,msc_tb,$(addprefix $(2)/,$(notdir $(RTL_msc_top))) $(RULES_BENCH) +test=$(3) $(4)) \
            > $(1) 2>&1

.PHONY: rules rules-bad
rules:
	@mkdir -p $(RULES_DIR)
	@for run in $(bench_runs); do \
	  test=$${run%%:*}; seed=$${run#*:}; log=$(RULES_DIR)/$$test.log; \
	  status=0; $(call rules_run,$$log,rtl,$$test,$$seed) || status=$$?; \
	  echo "$$test: $$(grep -c '^rules ' $$log) checkers, $$(grep -c 'rule: ' $$log) rule errors, exit $$status"; \
	  grep -m 3 'rule: ' $$log || true; \
	  grep -qx 'BENCH PASS' $$log && [ $$status -eq 0 ] && [ $$(grep -c '^rules .* 0 errors$$' $$log) -eq 4 ] \
	    && ! grep -q 'rule: ' $$log || { echo "rules: $$test failed, see $$log"; exit 1; }; \
	done

# Each case is an RTL copy with one rule taken out, by a patch in tests/cases, and one bench run that must make its
# checker fire with the message given.
RULE_CASES := no_free_fence early_next_change
RULE_RUN_no_free_fence := spill_stream +seed=3
RULE_FIRES_no_free_fence := freed chunk [0-9]* ahead of the read of a lookup that read the old slot
RULE_RUN_early_next_change := spill_full +seed=2
RULE_FIRES_early_next_change := took its next change before the free of chunk

rules-bad: $(addprefix rules-bad-,$(RULE_CASES))

rules-bad-%: tests/cases/%.patch
	rm -rf $(RULES_DIR)/$* && mkdir -p $(RULES_DIR)/$*
	cp -r rtl $(RULES_DIR)/$*/rtl
	patch -s -p0 -d $(RULES_DIR)/$* < $<
	status=0; $(call rules_run,$(RULES_DIR)/$*/run.log,$(RULES_DIR)/$*/rtl,$(firstword $(RULE_RUN_$*)), \
	  $(wordlist 2,9,$(RULE_RUN_$*))) || status=$$?; echo "exit $$status"
	@grep -m 2 'rule: ' $(RULES_DIR)/$*/run.log || true
	@grep -q 'rule: .*$(RULE_FIRES_$*)' $(RULES_DIR)/$*/run.log || \
	  { echo "the checker did not fire on the RTL without its rule ($*)"; exit 1; }

# FOUR-STATE RESET CHECK OF THE NETLISTS
# The reset check of the RTL again, first with the four partitions taken from the partition's final netlist inside
# the RTL top, then on the top's final netlist with the partition's inside. Cells come from the kit's models, with
# thin wrappers for the L and SL cells, and the memories from the own models.
XCHECK_DIR := $(BUILD)/checks/xcheck
XCHECK_PART_NETLIST ?= $(BUILD)/msc_part/final.v
XCHECK_TOP_NETLIST ?= $(BUILD)/msc_top/final.v
XCHECK_TOP_RTL := $(filter-out rtl/msc_part.sv,$(RTL_msc_top))

# $(call xcheck_netlist,DEFINE,DESIGN_FILES) with the design files given from the run folder
xcheck_netlist = $(call sim_netlist,reset_xcheck_tb,$(1)) $(2) $(CURDIR)/tests/reset_xcheck_tb.sv \
                 $(CURDIR)/$(OWN_MODELS) $(KIT_CELL_MODELS) cells.v

# $(call xcheck_result,LOG,EXIT) passes on the bench's own verdict and the simulator's exit status
xcheck_result = { grep -m 4 ERROR $(1) | cut -c1-160 || true; tail -2 $(1); \
                  test "$$(tail -1 $(1))" = "BENCH PASS" && [ $(2) -eq 0 ]; }

$(XCHECK_DIR)/part/cells.v: $(XCHECK_PART_NETLIST) $(SCAN_SCRIPT)
	@mkdir -p $(@D)
	$(call scan_script,models) --netlist $< --provided $(SRAMS) --out $@

$(XCHECK_DIR)/top/cells.v: $(XCHECK_TOP_NETLIST) $(XCHECK_PART_NETLIST) $(SCAN_SCRIPT)
	@mkdir -p $(@D)
	$(call scan_script,models) --netlist $(XCHECK_TOP_NETLIST) $(XCHECK_PART_NETLIST) --provided $(SRAMS) --out $@

XCHECK_PART_FILES = $(addprefix $(CURDIR)/,$(XCHECK_TOP_RTL))
XCHECK_TOP_FILES = $(CURDIR)/rtl/msc_pkg.sv

.PHONY: xcheck-part-netlist xcheck-top-netlist xcheck-netlist-bad
xcheck-part-netlist: $(XCHECK_DIR)/part/cells.v $(XCHECK_PART_NETLIST) tests/reset_xcheck_tb.sv
	cd $(XCHECK_DIR)/part && status=0; $(call xcheck_netlist,NETLIST_PART,$(XCHECK_PART_FILES) \
	  $(abspath $(XCHECK_PART_NETLIST))) > xcheck.log 2>&1 || status=$$?; $(call xcheck_result,xcheck.log,$$status)

xcheck-top-netlist: $(XCHECK_DIR)/top/cells.v $(XCHECK_TOP_NETLIST) $(XCHECK_PART_NETLIST) tests/reset_xcheck_tb.sv
	cd $(XCHECK_DIR)/top && status=0; $(call xcheck_netlist,NETLIST_TOP,$(XCHECK_TOP_FILES) \
	  $(abspath $(XCHECK_TOP_NETLIST)) $(abspath $(XCHECK_PART_NETLIST))) > xcheck.log 2>&1 || status=$$?; \
	$(call xcheck_result,xcheck.log,$$status)

# Each check must fail on a copy of its netlist with one reset flop cut from its reset: the partition's registered
# reset with its D pin tied high, and the top's second core synchroniser flop with its set pin tied off, so that the
# handshake outputs are no longer forced low from the moment the pin falls.
xcheck-netlist-bad: $(XCHECK_DIR)/part/cells.v $(XCHECK_DIR)/top/cells.v tests/tie_pin.py tests/reset_xcheck_tb.sv
	@mkdir -p $(XCHECK_DIR)/part/bad $(XCHECK_DIR)/top/bad
	python3 tests/tie_pin.py $(XCHECK_PART_NETLIST) 'rst_q$$_DFF_P_' D 1 $(XCHECK_DIR)/part/bad/msc_part.v
	python3 tests/tie_pin.py $(XCHECK_TOP_NETLIST) u_reset.u_core_sync.u_hold2 SETN 1 $(XCHECK_DIR)/top/bad/msc_top.v
	if cd $(XCHECK_DIR)/part && $(call xcheck_netlist,NETLIST_PART,$(XCHECK_PART_FILES) \
	  $(abspath $(XCHECK_DIR))/part/bad/msc_part.v) > bad/xcheck.log 2>&1; \
	then echo "the reset check passed a partition that is never reset"; exit 1; fi
	grep -m 3 'ERROR' $(XCHECK_DIR)/part/bad/xcheck.log | cut -c1-160
	grep -q 'port unknown' $(XCHECK_DIR)/part/bad/xcheck.log
	grep -q 'core control output unknown' $(XCHECK_DIR)/part/bad/xcheck.log
	if cd $(XCHECK_DIR)/top && $(call xcheck_netlist,NETLIST_TOP,$(XCHECK_TOP_FILES) \
	  $(abspath $(XCHECK_DIR))/top/bad/msc_top.v $(abspath $(XCHECK_PART_NETLIST))) > bad/xcheck.log 2>&1; \
	then echo "the reset check passed a top whose reset gate waits for the clock"; exit 1; fi
	grep -m 3 'ERROR' $(XCHECK_DIR)/top/bad/xcheck.log | cut -c1-160
	grep -q 'core control output unknown' $(XCHECK_DIR)/top/bad/xcheck.log

targets: xcheck-part-netlist xcheck-top-netlist
targets-bad: xcheck-netlist-bad

# MODELS
.PHONY: model
model:
	$(MAKE) -f model/model.mk

# CONTINUOUS INTEGRATION
# The lock, the design descriptions, the bench with its coverage and mutants, the bench again with the chunk-order
# checkers and their broken copies, the partition's flow through placement with the floorplan and scan check, the
# proof of its last netlist and the early constraint check of each level, which fails on an unconstrained endpoint
# or a constraint that matches nothing. The partition is tested where it stands, so the bench runs once, at the top.
.PHONY: ci bench
ci: bench rules rules-bad unit xcheck encoder-gap $(LAYOUT_CI) equiv-part early

bench:
	signoff run signoff/msc_top.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff-ci/msc_top
	signoff run signoff/msc_part.toml --only lock,design --out $(BUILD)/signoff-ci/msc_part

# SIGN-OFF
# Every level from the committed files to GDS, the sign-off command on the partition and then the top, and the
# project's own checks. A miss stands in signoff/pending; the make run goes on with -k.
.PHONY: signoff signoff-part signoff-top
signoff: signoff-part signoff-top targets timing readback

# Each run's figures go to runs/signoff.csv and its summary, with the three worst setup paths at SS and hold paths
# at FF of each mode, to runs/signoff/LEVEL.txt. SIGNOFF_RUN names the run there.
SIGNOFF_RUN ?= local
SIGNOFF_COMMIT = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no -- . ':!runs'),+changes)
signoff_excerpt = tclsh flow/common/signoff_excerpt.tcl $(BUILD)/signoff/$(1) $(SIGNOFF_RUN) $(SIGNOFF_COMMIT) \
                  runs/signoff/$(1).txt

signoff-part: layout-part
	status=0; signoff run signoff/msc_part.toml -j 8 --record || status=$$?; $(call signoff_excerpt,msc_part) && exit $$status

signoff-top: layout-top signoff-part
	status=0; signoff run signoff/msc_top.toml -j 8 --record || status=$$?; $(call signoff_excerpt,msc_top) && exit $$status

# ALL
.PHONY: all
all: tech synth-part synth-top $(LAYOUT_TARGETS) handoff

# PICTURES
# One picture of each level's final layout, committed under runs/.
PICTURE_LEFS = $(shell ls $(KIT)/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef) $(KIT)/lef/fakeram_256x128.lef \
               $(KIT)/lef/fakeram7_256x32.lef $(PART_VIEWS)/msc_part.lef
picture_cmd = QT_QPA_PLATFORM=offscreen TECH_LEF=$(KIT)/lef/asap7_tech_1x_201209.lef CELL_LEFS="$(PICTURE_LEFS)" \
              PICTURE_DEF=$(BUILD)/$(1)/final.def PICTURE_RESOLUTION=$(2) PICTURE_OUT=runs/$(1).png \
              openroad -exit -no_init flow/common/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1

.PHONY: pictures
pictures:
	$(call picture_cmd,msc_part,0.25)
	$(if $(wildcard $(BUILD)/msc_top/final.def),$(call picture_cmd,msc_top,1.0))
