SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SECONDARY:

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD := build/model
MODELS := chunks pipeline
THREADS ?= 2
TIME_LIMIT ?= 300
RUMUR_FLAGS := --colour off --deadlock-detection stuttering
CFLAGS := -O2 -mcx16 -std=gnu11
LDLIBS := -lpthread

.PHONY: all mutants tool clean FORCE
all: $(addprefix $(BUILD)/,$(addsuffix .pass,$(MODELS)))

# TOOL
tool:
	@command -v rumur >/dev/null || apt-get install -y rumur
	@rumur --version

$(BUILD) $(BUILD)/mutants:
	mkdir -p $@

# VERIFIERS
$(BUILD)/%.c: $(MODEL_DIR)/%.m | tool $(BUILD)
	rumur $(RUMUR_FLAGS) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $< $(LDLIBS)

# A model passes when its verifier finishes inside the time limit and reports no error.
$(BUILD)/%.pass: $(BUILD)/% FORCE
	rm -f $@
	if ! timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; then \
	  grep -A4 'error trace for\|^Status' $(BUILD)/$*.log || echo "$*: no result within $(TIME_LIMIT) s"; \
	  exit 1; \
	fi
	grep -q 'No error found' $(BUILD)/$*.log
	echo "$*: $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(BUILD)/$*.log)" | tee $@

# MUTANTS
# Each mutant breaks one rule of the design and must fail with one of the named errors, so every check is seen to
# fail once. A mutant whose edit no longer matches the model fails too. Mutants run on one thread, which makes the
# search order and so the error found repeatable.
MUTANTS := chunks.free_overtaken chunks.no_fence chunks.fence_side_only chunks.slot_before_write \
           chunks.no_reserve chunks.alloc_waits chunks.free_never \
           pipeline.dispatch_held_slot pipeline.fence_side_only pipeline.no_fence pipeline.pointer_from_register \
           pipeline.one_low_register pipeline.slot_before_write pipeline.alloc_waits

define chunks.free_overtaken.sed
s/engine\[p\].state = IDLE & !hold\[p\].valid$$/engine[p].state = IDLE/
endef
chunks.free_overtaken.expect := replacing a chunk finds the reserve empty

define chunks.no_fence.sed
s/^    & !exists i: 0..LOOKUP_DEPTH-1 do i < side\[p\].count & side\[p\].entry\[i\].before_write end$$/    \& true/
endef
chunks.no_fence.expect := chunk freed while a read of its old data is pending|lookup reads a freed chunk

define chunks.fence_side_only.sed
s/side\[p\].entry\[i\].state != ISSUED then/side[p].entry[i].state = QUEUED then/
endef
chunks.fence_side_only.expect := chunk freed while a read of its old data is pending|lookup reads a freed chunk

define chunks.slot_before_write.sed
s/^    engine\[p\].state := WRITE_LOW;$$/    engine[p].state := SLOT_WRITE;/
endef
chunks.slot_before_write.expect := at rest every used chunk is written|reads data of another segment

define chunks.no_reserve.sed
s/free_chunks() > (channel\[p\].entry\[0\].reserve ? 0 : RESERVE)/free_chunks() > 0/
s/free_chunks() <= (channel\[p\].entry\[0\].reserve ? 0 : RESERVE)/free_chunks() = 0/
endef
chunks.no_reserve.expect := replacing a chunk finds the reserve empty

define chunks.alloc_waits.sed
s/free_chunks() <= (channel\[p\].entry\[0\].reserve ? 0 : RESERVE)/false/
endef
chunks.alloc_waits.expect := deadlock

define chunks.free_never.sed
s/^    hold\[p\].valid & channel_room(p)$$/    hold[p].valid \& false/
endef
chunks.free_never.expect := liveness property "pending work drains" violated
chunks.free_never.flags := --deadlock-detection off

define pipeline.dispatch_held_slot.sed
s/blocked := holds(queue.entry\[j\].slot);/blocked := false;/
endef
pipeline.dispatch_held_slot.expect := change overtakes an earlier change of its slot

define pipeline.fence_side_only.sed
/if sd.valid then sd.fence\[k\] := true; endif;/d
endef
pipeline.fence_side_only.expect := chunk freed while a read of its old data is pending|lookup reads a freed chunk

define pipeline.no_fence.sed
s/return fence_clear(e);/return true;/
endef
pipeline.no_fence.expect := chunk freed while a read of its old data is pending|lookup reads a freed chunk

define pipeline.pointer_from_register.sed
s/^    granted: boolean;$$/    granted: boolean;\n    stale: pointer_t;/
s/^  m := channel.entry\[0\];$$/  m := channel.entry[0];\n  stale := lowest_free();/
s/^  next_free := lowest_free();$$/  next_free := stale;/
endef
pipeline.pointer_from_register.expect := ALLOC grants a chunk in use

define pipeline.one_low_register.sed
/^  case WRITE:/,/^  case FREE:/s/low\[e\]/low[0]/g
endef
pipeline.one_low_register.expect := second low beat

define pipeline.slot_before_write.sed
s/^            engine\[e\].state := WRITE_LOW;$$/            engine[e].state := SLOT_WRITE;/
endef
pipeline.slot_before_write.expect := at rest every used chunk is written|reads data of another segment

define pipeline.alloc_waits.sed
s/^    if grant & channel.count > 0 then$$/    if grant \& channel.count > 0 \& (channel.entry[0].op != ALLOC | free_chunks() > RESERVE | (channel.entry[0].reserve \& free_chunks() > 0)) then/
endef
pipeline.alloc_waits.expect := deadlock

mutants: $(addprefix $(BUILD)/mutants/,$(addsuffix .fails,$(MUTANTS)))
	@echo "$(words $(MUTANTS)) mutants failed as expected"

$(BUILD)/mutants/%.fails: FORCE | tool $(BUILD)/mutants
	$(file >$(BUILD)/mutants/$*.sed,$($*.sed))
	sed -f $(BUILD)/mutants/$*.sed $(MODEL_DIR)/$(firstword $(subst ., ,$*)).m > $(BUILD)/mutants/$*.m
	if cmp -s $(MODEL_DIR)/$(firstword $(subst ., ,$*)).m $(BUILD)/mutants/$*.m; then \
	  echo "$*: the edit matches nothing"; exit 1; \
	fi
	rumur $(RUMUR_FLAGS) --threads 1 $($*.flags) --output $(BUILD)/mutants/$*.c $(BUILD)/mutants/$*.m
	cc $(CFLAGS) -o $(BUILD)/mutants/$* $(BUILD)/mutants/$*.c $(LDLIBS)
	if timeout $(TIME_LIMIT) $(BUILD)/mutants/$* > $(BUILD)/mutants/$*.log 2>&1; then \
	  echo "$*: passed, but must fail"; exit 1; \
	fi
	grep -qE '$($*.expect)' $(BUILD)/mutants/$*.log || { echo '$*: failed without the expected error'; exit 1; }
	sed -n '/^Startstate/,$$p' $(BUILD)/mutants/$*.log | grep '^Rule' > $(BUILD)/mutants/$*.trace
	echo "$*: $$(grep -oE '$($*.expect)' $(BUILD)/mutants/$*.log | head -1) after $$(wc -l < $(BUILD)/mutants/$*.trace) steps" | tee $@

clean:
	rm -rf $(BUILD)

FORCE:
