# ============================================================================
# Makefile : build, test and sign-off targets of the resolver
# ============================================================================

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

PYTHON    ?= python3
NUM_CORES ?= 6
SIGNOFF   ?= signoff
LEVELS     = rar_part rar_top

.PHONY: all ci check-bist check-bist-bad check-verdict-bad verdict-judge cases cases-check model-test bench early place-ci check-floorplan top-synth mutants signoff handoff handoff-bad views ir-map clean
all: ci

# ----------------------------------------------------------------------------
# Reference model and test cases
# ----------------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

model-test:
	$(PYTHON) model/test_model.py

# ----------------------------------------------------------------------------
# BIST controller unit testbench
# ----------------------------------------------------------------------------

BIST_CHECK = build/check-bist
BIST_BAD   = build/check-bist-bad

# bist_unit WORK RTL: compile and run, leaving the exit status and the log in WORK
define bist_unit
mkdir -p $(1)
iverilog -g2012 -o $(1)/sim.vvp -s rar_mbist_tb tb/rar_mbist_tb.sv $(2) > $(1)/compile.log 2>&1 \
  || { cat $(1)/compile.log; exit 1; }
vvp -N $(1)/sim.vvp > $(1)/sim.log 2>&1; echo $$? > $(1)/status; tail -1 $(1)/sim.log
endef

check-bist:
	rm -rf $(BIST_CHECK)
	$(call bist_unit,$(BIST_CHECK),rtl/rar_mbist.sv)
	test "$$(cat $(BIST_CHECK)/status)" = 0
	tail -1 $(BIST_CHECK)/sim.log | grep -q '^MBIST PASS'

# The bad case is the controller in which a start refused during a run
# clears that run's bist_done and bist_fail.
check-bist-bad:
	rm -rf $(BIST_BAD)
	mkdir -p $(BIST_BAD)/rtl
	cp rtl/rar_mbist.sv $(BIST_BAD)/rtl/rar_mbist.sv
	patch -s -p1 -d $(BIST_BAD) < tests/cases/mbist_refused_clear.patch
	$(call bist_unit,$(BIST_BAD),$(BIST_BAD)/rtl/rar_mbist.sv)
	test "$$(cat $(BIST_BAD)/status)" != 0
	tail -1 $(BIST_BAD)/sim.log | grep -q '^MBIST FAIL: [0-9]* errors'
	grep -q '^ERROR .*refused start in the March, at the end of the run: .* fail 0 .*expected .* fail 1' $(BIST_BAD)/sim.log
	grep -q '^ERROR .*start at edge 2825 of the run, at the end of the run: .* done 0 .*expected .* done 1' $(BIST_BAD)/sim.log
	@echo "check-bist-bad: the unit testbench failed the cleared bist_fail and bist_done, as it must"

# ----------------------------------------------------------------------------
# Sign-off groups that need only the sources
# ----------------------------------------------------------------------------

bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(NUM_CORES) --only lock,design,bench,coverage --out build/signoff/bench-$$level || exit 1; \
	done

mutants:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(NUM_CORES) --only mutants --out build/signoff/mutants-$$level || exit 1; \
	done

# ----------------------------------------------------------------------------
# Flow through placement and the early constraint checks
# ----------------------------------------------------------------------------

PART_BASE = build/flow/rar_part/results/ihp-sg13g2/rar_part/base
TOP_BASE  = build/flow/rar_top/results/ihp-sg13g2/rar_top/base

place-ci:
	$(MAKE) -C flow part-ci NUM_CORES=$(NUM_CORES)

check-floorplan:
	$(MAKE) -C flow check-part check-bad

# The top reads the partition's early abstract, written after its clock tree.
top-synth: place-ci
	$(MAKE) -C flow part-abstract top-synth NUM_CORES=$(NUM_CORES) TOP_BLOCK=$(CURDIR)/$(PART_BASE)

# The partition is judged on the database that CI placed, the top on its
# synthesized netlist with the partition's early abstract.
early: place-ci top-synth
	$(SIGNOFF) run signoff/rar_part.toml -j $(NUM_CORES) --early $(PART_BASE)/3_place.odb --out build/signoff/early-rar_part
	$(SIGNOFF) run signoff/rar_top.toml -j $(NUM_CORES) --early $(TOP_BASE)/1_2_yosys.v -D partition=$(PART_BASE) \
	  --out build/signoff/early-rar_top

# ----------------------------------------------------------------------------
# Sign-off of both levels
# ----------------------------------------------------------------------------

# Stage reuse
# Tracked files take back the dates of their last recorded content, so that
# a fresh checkout on a recovered build/ redoes only the stages whose inputs
# changed in content.
.PHONY: stage-dates
stage-dates:
	mkdir -p build
	$(PYTHON) scripts/stage_inputs.py build/input_dates.json

# Both levels are built to their filled GDS, the partition first. The
# hand-off views are made next, before sign-off's --record rewrites
# runs/signoff.csv, so that the manifest names a clean tree. Then
# signoff judges the partition and the top, and the project's own checks
# run. Each level's release bars (--release) are judged on the same
# databases beside the next steps. Every step after the build runs even after an earlier one failed, so
# that one run records every verdict, and build/signoff/summary.txt lists
# them. The target fails unless every verdict is a pass, or OPEN with all
# misses on the pending list.
SIGNOFF_SUMMARY = build/signoff/summary.txt
OWN_CHECKS      = check-four-state check-scan check-flat-timing check-targets
LAYOUT_STEPS    = handoff
HANDOFF_STEPS   = cell-table ir-map power-table
SIGNOFF_ARGS   ?=

# judge LEVEL THREADS: one sign-off run, its last line and its exit status
SIGNOFF_DIR ?= build/signoff
define judge
if $(SIGNOFF) run signoff/$(1).toml -j $(2) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/$(1) > $(SIGNOFF_DIR)/$(1).log 2>&1; \
then status=0; else status=$$?; fi; \
echo "$(1): $$(tail -1 $(SIGNOFF_DIR)/$(1).log) [exit $$status]" > $(SIGNOFF_DIR)/$(1).verdict
endef

# release_judge LEVEL THREADS: the release bars, on the same databases
RELEASE_CORES ?= 4
define release_judge
if $(SIGNOFF) run signoff/$(1).toml -j $(2) --release --out $(SIGNOFF_DIR)/release-$(1) > $(SIGNOFF_DIR)/release-$(1).log 2>&1; \
then status=0; else status=$$?; fi; \
echo "$(1) --release: $$(tail -1 $(SIGNOFF_DIR)/release-$(1).log) [exit $$status]" > $(SIGNOFF_DIR)/release-$(1).verdict
endef

# Every level must read SIGNOFF PASS, or SIGNOFF OPEN with its misses on the
# pending list, with exit status 0. The release bars must read SIGNOFF PASS,
# and every step and own check PASS.
VERDICT_CHECK = $(PYTHON) scripts/verdict_check.py $(SIGNOFF_SUMMARY) $(foreach level,$(LEVELS),--level $(level) --release $(level)) \
                $(foreach step,$(LAYOUT_STEPS) $(OWN_CHECKS) $(HANDOFF_STEPS),--step $(step))

signoff: stage-dates
	mkdir -p build/signoff
	echo "make signoff from $$(git rev-parse --short HEAD), $$(date -u '+%Y-%m-%d %H:%M') UTC" > $(SIGNOFF_SUMMARY)
	git status --short --untracked-files=no >> $(SIGNOFF_SUMMARY)
	rm -f build/signoff/*.verdict
	$(MAKE) -C flow part-release NUM_CORES=$(NUM_CORES)
	$(MAKE) -C flow top-release NUM_CORES=$(NUM_CORES)
	for step in $(LAYOUT_STEPS); do \
	  if $(MAKE) --no-print-directory $$step > build/signoff/$$step.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$step: $$verdict" >> $(SIGNOFF_SUMMARY); \
	done
	$(call judge,rar_part,$(NUM_CORES))
	{ $(call release_judge,rar_part,$(RELEASE_CORES)); } & \
	$(call judge,rar_top,$(NUM_CORES)); \
	{ $(call release_judge,rar_top,$(RELEASE_CORES)); } & \
	for check in $(OWN_CHECKS) $(HANDOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$check > build/signoff/$$check.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$check: $$verdict" >> build/signoff/own.verdict; \
	done; \
	wait
	cat build/signoff/rar_part.verdict build/signoff/rar_top.verdict build/signoff/own.verdict \
	  build/signoff/release-rar_part.verdict build/signoff/release-rar_top.verdict >> $(SIGNOFF_SUMMARY)
	cat $(SIGNOFF_SUMMARY)
	$(VERDICT_CHECK)

# A sign-off run that is missing, killed or partial must fail the verdict,
# and one that passes must not. Each case runs one level's judge with a
# stand-in for the signoff command, writing to its own folder.
VERDICT_BAD = build/verdict-bad

verdict-judge:
	mkdir -p $(SIGNOFF_DIR)
	$(call judge,rar_part,1)
	echo "make signoff from $$(git rev-parse --short HEAD), verdict case" > $(SIGNOFF_DIR)/summary.txt
	cat $(SIGNOFF_DIR)/rar_part.verdict >> $(SIGNOFF_DIR)/summary.txt

check-verdict-bad:
	rm -rf $(VERDICT_BAD)
	mkdir -p $(VERDICT_BAD)/bin
	printf '#!/bin/sh\necho "rar_part: 31 checks"\nkill -9 $$$$\n' > $(VERDICT_BAD)/bin/killed
	printf '#!/bin/sh\necho "SIGNOFF PARTIAL rar_part: 3 passed"\n' > $(VERDICT_BAD)/bin/partial
	printf '#!/bin/sh\necho "SIGNOFF PASS rar_part: 31 passed"\nexit 3\n' > $(VERDICT_BAD)/bin/status
	printf '#!/bin/sh\necho "SIGNOFF PASS rar_part: 31 passed"\n' > $(VERDICT_BAD)/bin/pass
	chmod +x $(VERDICT_BAD)/bin/*
	for case in missing killed partial status pass; do \
	  $(MAKE) --no-print-directory verdict-judge SIGNOFF=$(CURDIR)/$(VERDICT_BAD)/bin/$$case SIGNOFF_DIR=$(VERDICT_BAD)/$$case; \
	  cat $(VERDICT_BAD)/$$case/rar_part.verdict; \
	  $(PYTHON) scripts/verdict_check.py $(VERDICT_BAD)/$$case/summary.txt --level rar_part; \
	  echo $$? > $(VERDICT_BAD)/$$case/check_status; \
	done
	for case in missing killed partial status; do \
	  if [ "$$(cat $(VERDICT_BAD)/$$case/check_status)" = 0 ]; then echo "check-verdict-bad: $$case was passed"; exit 1; fi; \
	done
	[ "$$(cat $(VERDICT_BAD)/pass/check_status)" = 0 ] || { echo "check-verdict-bad: a passing run was failed"; exit 1; }
	echo "check-verdict-bad: PASS (missing, killed, partial and non-zero exit fail; a pass passes)"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Views of both levels from the final databases that make signoff built,
# written to build/handoff with a manifest. Each session takes one thread.
HANDOFF_JOBS ?= 2

handoff:
	$(MAKE) -C flow handoff -j $(HANDOFF_JOBS) NUM_CORES=1

views: handoff

handoff-bad:
	$(MAKE) -C flow handoff-bad

# Drop maps of the top from its sign-off run, at 1.25 times the workload's
# power, with the partition's own drop added to the figures
IR_MAP = build/ir_map

ir-map:
	$(PYTHON) scripts/ir_map.py --top-ir build/signoff/rar_top/ir --part-ir build/signoff/rar_part/ir \
	  --def build/signoff/rar_top/layout/final.def --block-lef build/flow/rar_part/views/rar_part.lef \
	  --config signoff/rar_top.toml --out $(IR_MAP)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: cases-check model-test check-verdict-bad check-four-state check-four-state-bad check-gating check-gating-bad check-bist check-bist-bad bench mutants place-ci check-floorplan early

include scripts/checks.mk

clean:
	rm -rf build/flow build/signoff build/handoff
