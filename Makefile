# ============================================================================
# Makefile : build, test and sign-off targets of the resolver
# ============================================================================

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

PYTHON    ?= python3
NUM_CORES ?= 6
SIGNOFF   ?= signoff
LEVELS     = rar_part rar_top

.PHONY: all ci cases cases-check model-test bench early place-ci check-floorplan top-synth mutants signoff handoff handoff-bad views ir-map clean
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

# Both levels are built to their filled GDS: release 1.0 where its stages
# are missing, then the metal-only change of release 1.1 on it, the
# partition's beside release 1.0's top. The mask
# list and the hand-off views are made next, before sign-off's --record
# rewrites runs/signoff.csv, so that the manifest names a clean tree. Then
# signoff judges the partition and the top, and the project's own checks
# run. Each level's release bars (--release) are judged on the same
# databases beside the next steps. Every step after the build runs even after an earlier one failed, so
# that one run records every verdict, and build/signoff/summary.txt lists
# them. The target fails unless every verdict is a pass, or OPEN with all
# misses on the pending list.
SIGNOFF_SUMMARY = build/signoff/summary.txt
OWN_CHECKS      = check-four-state check-scan check-flat-timing check-targets
LAYOUT_STEPS    = masks handoff
HANDOFF_STEPS   = cell-table ir-map
SIGNOFF_ARGS   ?=

# judge LEVEL THREADS: one sign-off run and its verdict line
define judge
$(SIGNOFF) run signoff/$(1).toml -j $(2) $(SIGNOFF_ARGS) --out build/signoff/$(1) > build/signoff/$(1).log 2>&1; \
echo "$(1): $$(tail -1 build/signoff/$(1).log)" > build/signoff/$(1).verdict
endef

# release_judge LEVEL THREADS: the release bars, on the same databases
RELEASE_CORES ?= 4
define release_judge
$(SIGNOFF) run signoff/$(1).toml -j $(2) --release --out build/signoff/release-$(1) > build/signoff/release-$(1).log 2>&1; \
echo "$(1) --release: $$(tail -1 build/signoff/release-$(1).log)" > build/signoff/release-$(1).verdict
endef

signoff: stage-dates
	mkdir -p build/signoff
	echo "make signoff from $$(git rev-parse --short HEAD), $$(date -u '+%Y-%m-%d %H:%M') UTC" > $(SIGNOFF_SUMMARY)
	git status --short --untracked-files=no >> $(SIGNOFF_SUMMARY)
	rm -f build/signoff/*.verdict
	$(MAKE) -C flow release-1.0-part NUM_CORES=$(NUM_CORES)
	$(MAKE) -C flow part-release NUM_CORES=$(NUM_CORES) > build/signoff/part-release.log 2>&1 & part=$$!; \
	$(MAKE) -C flow release-1.0-top NUM_CORES=$(NUM_CORES); top=$$?; \
	wait $$part; part=$$?; tail -20 build/signoff/part-release.log; test $$top -eq 0 -a $$part -eq 0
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
	! grep -q -e 'SIGNOFF FAIL' -e 'SIGNOFF ERROR' -e ': FAIL$$' $(SIGNOFF_SUMMARY)

# ----------------------------------------------------------------------------
# Change files of release 1.1
# ----------------------------------------------------------------------------

# Each level's change file comes from a comparison of the new RTL's
# synthesized netlist with release 1.0's netlist at the ring node's read
# registers, on the stage of release 1.0 named below. Its existing nets are
# then named by their driving pins, which the repair rounds after that stage
# keep. The files are committed, and this target makes them again.
CHANGE_STAGE_rar_part = eco/6_final.odb
CHANGE_STAGE_rar_top  = base/4_cts.odb
CHANGE_EXPECT_rar_part = 'u_ring_node/out_data?6?*'
CHANGE_EXPECT_rar_top  = 'u_ring_node/out_data?3?*' 'u_ring_node/out_data?4?*'
CHANGE_BLACKBOX_rar_top = --blackbox $(R10_FLOW)/rar_part/views/rar_part_typ.lib
change_start = $(R10_FLOW)/$(1)/results/ihp-sg13g2/$(1)/$(CHANGE_STAGE_$(1))

.PHONY: eco-change
eco-change: eco-change-rar_part eco-change-rar_top

eco-change-%:
	mkdir -p build/eco/$*
	$(PYTHON) eco/make_change.py --level $* --start $(call change_start,$*) \
	  --synth build/flow/$*/results/ihp-sg13g2/$*/base/1_2_yosys.v $(CHANGE_BLACKBOX_$*) \
	  --registers 'u_ring_node/out_data*' --expect $(CHANGE_EXPECT_$*) --work build/eco/$* --output build/eco/$*/change.json
	openroad -python -no_splash -exit eco/odb_dump.py $(call change_start,$*) build/eco/$*/start.json
	$(PYTHON) eco/pin_refs.py build/eco/$*/change.json build/eco/$*/start.json eco/$*.change.json

# ----------------------------------------------------------------------------
# Masks of release 1.1
# ----------------------------------------------------------------------------

# The layers that differ between release 1.0's and release 1.1's filled GDS
# are the masks to order. A layer below Metal1 among them fails the target.
MASKS      = build/masks
MASK_LYP   = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
R10_GDS    = $(R10_FLOW)/$(1)/results/ihp-sg13g2/$(1)/eco/6_final_fill.gds
R11_GDS    = build/flow/$(1)/results/ihp-sg13g2/$(1)/metal/6_final_fill.gds
mask_layers = klayout -b -r scripts/mask_layers.py -rd before=$(2) -rd after=$(3) -rd topcell=$(1) \
                -rd lyp=$(MASK_LYP) -rd out=$(4)

.PHONY: masks masks-bad
masks:
	mkdir -p $(MASKS)
	failed=0; \
	$(foreach level,$(LEVELS),$(call mask_layers,$(level),$(call R10_GDS,$(level)),$(call R11_GDS,$(level)),$(MASKS)/$(level).txt) || failed=1;) \
	exit $$failed

# The bad case adds one Activ box to a copy of the partition's GDS.
masks-bad:
	mkdir -p $(MASKS)/cases
	klayout -b -r tests/cases/activ_added.py -rd input=$(call R10_GDS,rar_part) -rd output=$(MASKS)/cases/activ_added.gds
	if $(call mask_layers,rar_part,$(call R10_GDS,rar_part),$(MASKS)/cases/activ_added.gds,$(MASKS)/cases/activ_added.txt); then \
	  echo "mask_layers passed an added Activ box"; exit 1; \
	fi
	grep -q 'MASKS FAIL: layers below Metal1 differ: 1/0' $(MASKS)/cases/activ_added.txt
	@echo "mask_layers failed the added Activ box, as it must"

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

ci: cases-check model-test check-four-state check-four-state-bad bench mutants place-ci check-floorplan early

include scripts/checks.mk

clean:
	rm -rf build/flow build/signoff build/handoff
