# ============================================================================
# Makefile : rar_part and rar_top flow targets
# ============================================================================

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD     := $(ROOT)/build/flow
NUM_CORES ?= 6

ifeq ($(FLOW_HOME),)
  $(error FLOW_HOME must point at the flow folder of OpenROAD-flow-scripts)
endif

KIT  = $(FLOW_HOME)/platforms/ihp-sg13g2
ORFS = $(MAKE) --no-print-directory -C $(ROOT) -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES)
PART_FILL = $(BUILD)/rar_part/fill.json
PART = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/rar_part/config.mk WORK_HOME=$(BUILD)/rar_part FILL_CONFIG=$(PART_FILL)
TOP_BLOCK ?= $(BUILD)/rar_part/views
TOP  = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/rar_top/config.mk WORK_HOME=$(BUILD)/rar_top BLOCK_RESULTS=$(TOP_BLOCK)

PART_RESULTS = $(BUILD)/rar_part/results/ihp-sg13g2/rar_part/base
TOP_RESULTS  = $(BUILD)/rar_top/results/ihp-sg13g2/rar_top/base

# Final databases: the repair variants of both levels
VIEW_VARIANT    = eco
PART_FINAL      = $(BUILD)/rar_part/results/ihp-sg13g2/rar_part/$(VIEW_VARIANT)
PART_FINAL_DB   = $(PART_FINAL)/6_final.odb
PART_FILLED     = $(PART_FINAL)/6_final_fill.gds
PART_VIEWS      = $(BUILD)/rar_part/views
TOP_FINAL       = $(BUILD)/rar_top/results/ihp-sg13g2/rar_top/$(VIEW_VARIANT)
TOP_FINAL_DB    = $(TOP_FINAL)/6_final.odb
TOP_FILLED      = $(TOP_FINAL)/6_final_fill.gds
PART_ECO_DB     = $(PART_FINAL_DB)
TOP_ECO_DB      = $(TOP_FINAL_DB)

# ----------------------------------------------------------------------------
# SRAM views
# ----------------------------------------------------------------------------

SRAM       = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_VIEWS = $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(BUILD)/views/$(SRAM)_$(corner).lib)

$(BUILD)/views/$(SRAM)_%.lib: $(KIT)/lib/$(SRAM)_%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@.tmp
	grep -q 'max_capacitance  : 0.064' $@.tmp
	mv $@.tmp $@

.PHONY: views
views: $(SRAM_VIEWS)

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

.PHONY: part-synth part-floorplan part-place part-timing part-cts part-grt part-route part-final part-abstract
part-synth: views
	$(PART) synth

part-floorplan: views
	$(PART) floorplan

part-place: views
	$(PART) 3_3_place_gp

part-timing: views
	$(PART) place

part-cts: views
	$(PART) cts

part-grt: views
	$(PART) grt

part-route: views $(PART_FILL)
	$(PART) route

# Metal fill rules without TopMetal2, which the top's grid covers
$(PART_FILL): $(KIT)/fill.json
	mkdir -p $(dir $@)
	python3 -c "import json, sys; rules = json.load(open(sys.argv[1])); del rules['layers']['TopMetal2']; json.dump(rules, open(sys.argv[2], 'w'), indent=2)" $< $@

part-final: views $(PART_FILL)
	$(PART) finish

# Timing repair on the routed partition
# A round repairs the routed database of the variant before it with that
# database's own extraction, and writes the 5_route stage of its own
# variant. The first round (eco1 from the base flow) adds buffers for slew,
# capacitance, fanout and long nets. The second (eco2 from eco1) reads a new
# extraction that includes them, and only sizes cells and adds hold buffers:
# nets that a round cuts have no parasitics in its own timing, and a
# fan-out buffer that the first round had sized on such a net alone
# (sg13g2_buf_1 into 315 fF) left sign-off's setup at -0.50 ns. A third
# round (eco from eco2) sizes again on an extraction with the hold buffers
# of the second: in run release-11 one of them, on the partition's
# echo_valid input, left sign-off's setup at -0.059 ns.
# Hold is repaired to 0.08 ns, since the partition of trial-13 read 0.024 ns
# at sign-off after a round that repaired to 0.05 ns, from a gated branch
# that the smaller tree buffers leave 0.28 ns ahead of the register tree.
ECO_HOLD_MARGIN   ?= 0.08
ECO_SETUP_MARGIN  ?= 0.05
ECO_LONG_NET      ?= 80
ECO_LONG_NET_SLACK ?= 0.25
ECO_LONG_NET_CELL ?= sg13g2_buf_4
ECO_DESIGN_MARGIN ?= 35
ECO_MAX_MOVE      ?= 30
ECO_SETTINGS = ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_LONG_NET=$(ECO_LONG_NET) \
               ECO_LONG_NET_SLACK=$(ECO_LONG_NET_SLACK) ECO_LONG_NET_CELL=$(ECO_LONG_NET_CELL) \
               ECO_DESIGN_MARGIN=$(ECO_DESIGN_MARGIN) ECO_MAX_MOVE=$(ECO_MAX_MOVE)

# eco_round LEVEL FROM TO STEP: metal fill of the round before, extraction, repair
define eco_round
$(1) FLOW_VARIANT=$(2) do-6_1_fill do-6_1_fill.sdc
$(1) FLOW_VARIANT=$(3) ECO_FROM=$(2) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco_spef.tcl RUN_LOG_NAME_STEM=5_4_eco_spef
$(1) FLOW_VARIANT=$(3) ECO_FROM=$(2) ECO_STEP=$(4) $(ECO_SETTINGS) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_5_eco
endef

ECO_SCRIPTS = $(ROOT)/flow/scripts/eco.tcl $(ROOT)/flow/scripts/decap.tcl $(ROOT)/flow/scripts/eco_spef.tcl $(ROOT)/flow/scripts/clock_leaves.tcl

.PHONY: part-eco
part-eco: $(PART_ECO_DB)

$(PART_ECO_DB): $(PART_RESULTS)/5_route.odb $(ECO_SCRIPTS) $(PART_FILL)
	$(call eco_round,$(PART),base,eco1,design)
	$(call eco_round,$(PART),eco1,eco2,timing)
	$(call eco_round,$(PART),eco2,eco,timing)
	$(PART) FLOW_VARIANT=eco do-finish do-gds

# Views of the routed partition
# Each corner is written in a session of its own, because with several
# corners loaded every timing model gets the slow clock-to-output. They land
# in build/flow/rar_part/views.
VIEW_CORNERS = slow typ fast


.PHONY: part-views
part-views: $(PART_VIEWS)/6_final.gds

$(PART_VIEWS)/6_final.gds: $(PART_FINAL_DB) $(PART_FILLED) $(ROOT)/flow/scripts/part_views.tcl $(ROOT)/flow/scripts/part_antennas.tcl \
                             $(ROOT)/constraints/rar_part/views.sdc
	for corner in $(VIEW_CORNERS); do \
	  $(PART) FLOW_VARIANT=$(VIEW_VARIANT) run RUN_SCRIPT=$(ROOT)/flow/scripts/part_views.tcl CORNERS=$$corner \
	    RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	done
	cp $(PART_FILLED) $@

# ----------------------------------------------------------------------------
# Density fill
# ----------------------------------------------------------------------------

# The kit's density rules need Activ, GatPoly and metal fill beyond the
# flow's metal fill. It is added to the streamed GDS alone, in the top cell.
FILL        = klayout -b -r $(ROOT)/flow/scripts/density_fill.py

.PHONY: part-fill top-fill
part-fill: $(PART_FILLED)
top-fill: $(TOP_FILLED)

$(PART_FILLED): $(PART_FINAL_DB) $(ROOT)/flow/scripts/density_fill.py
	$(FILL) -rd input=$(PART_FINAL)/6_final.gds -rd output=$@ -rd topcell=rar_part

$(TOP_FILLED): $(TOP_FINAL_DB) $(ROOT)/flow/scripts/density_fill.py
	$(FILL) -rd input=$(TOP_FINAL)/6_final.gds -rd output=$@ -rd topcell=rar_top \
	  -rd layers="Activ Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2"

# ----------------------------------------------------------------------------
# Release build
# ----------------------------------------------------------------------------

# Release 1.0
# Release 1.0 is built by its own make from the files of its commit,
# unpacked under build/, so that its databases are those that were signed
# off. The unpacked files carry the commit's date, so a build/ that holds
# its stages already redoes none of them.
R10_COMMIT = 7ba6e53ce5603ba54c044f2f4263d4d2c223b9e1
R10        = $(ROOT)/build/release-1.0

$(R10)/COMMIT:
	mkdir -p $(R10)
	git -C $(ROOT) archive $(R10_COMMIT) | tar -x -C $(R10)
	echo $(R10_COMMIT) > $@

.PHONY: release-1.0 release-1.0-part release-1.0-top
release-1.0: release-1.0-part release-1.0-top

release-1.0-part: $(R10)/COMMIT
	$(MAKE) -C $(R10)/flow part-release NUM_CORES=$(NUM_CORES)

release-1.0-top: release-1.0-part
	$(MAKE) -C $(R10)/flow top-release NUM_CORES=$(NUM_CORES)

# Release 1.1
# Release 1.1 is the metal-only change of release 1.0, built by the make of
# its own commit. Its make unpacks release 1.0 with git, so release 1.0's
# files are unpacked beside it here, since the unpacked tree is no git
# checkout.
R11_COMMIT = b8af0d1a98df4700aca8c9abae00bedd64159d26
R11        = $(ROOT)/build/release-1.1

$(R11)/COMMIT:
	mkdir -p $(R11)/build/release-1.0
	git -C $(ROOT) archive $(R11_COMMIT) | tar -x -C $(R11)
	git -C $(ROOT) archive $(R10_COMMIT) | tar -x -C $(R11)/build/release-1.0
	echo $(R10_COMMIT) > $(R11)/build/release-1.0/COMMIT
	echo $(R11_COMMIT) > $@

.PHONY: release-1.1
release-1.1: $(R11)/COMMIT
	$(MAKE) -C $(R11)/flow release NUM_CORES=$(NUM_CORES)

# Release 1.2
# Both levels from RTL to their filled GDS, in order: the partition's
# routing and repair, its views, then the top on those views.
.PHONY: part-release top-release release
part-release:
	$(MAKE) part-route
	$(MAKE) part-eco
	$(MAKE) part-fill
	$(MAKE) part-views

top-release: part-release
	$(MAKE) top-route
	$(MAKE) top-eco
	$(MAKE) top-fill

release: part-release top-release

# Early abstract
# Each corner's timing view is written in a session of its own, because with
# several corners loaded every view gets the slow clock-to-output.
ABSTRACT_SOURCE ?= 4_cts
part-abstract: part-cts
	$(PART) do-generate_abstract ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=slow
	$(PART) do-generate_abstract ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=fast
	$(PART) do-generate_abstract ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=typ

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# Partition stub
# The top is synthesized on a port-only copy of rar_part, written by Yosys
# from the partition's own RTL.
PART_RTL ?= $(shell python3 $(ROOT)/flow/scripts/design_files.py $(ROOT)/designs/rar_part.json)
PART_STUB = $(BUILD)/rar_top/rar_part_stub.v

$(PART_STUB): $(PART_RTL) $(SRAM_VIEWS)
	mkdir -p $(dir $@)
	yosys -q -p "read_liberty -lib $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(BUILD)/views/$(SRAM)_typ_1p20V_25C.lib; \
	  read_slang -D SYNTHESIS --ignore-assertions --top rar_part $(PART_RTL) \
	    --blackboxed-module sg13g2_slgcp_1 --blackboxed-module $(SRAM); \
	  hierarchy -top rar_part; blackbox rar_part; select =rar_part; write_verilog -blackboxes -selected -noattr $@"

.PHONY: top-synth top-floorplan top-place top-timing top-cts top-grt top-route top-final
top-synth: views $(PART_STUB)
	$(TOP) synth

top-floorplan: views $(PART_STUB)
	$(TOP) floorplan

top-place: views $(PART_STUB)
	$(TOP) 3_3_place_gp

top-timing: views $(PART_STUB)
	$(TOP) place

top-cts: views $(PART_STUB)
	$(TOP) cts

top-grt: views $(PART_STUB)
	$(TOP) grt

top-route: views $(PART_STUB)
	$(TOP) route

# Until the partition's layout exists, its cell stays empty in the top's GDS.
# The platform sets GDS_ALLOW_EMPTY itself, so it is given on the command line.
TOP_PART_GDS = $(TOP_BLOCK)/6_final.gds

top-final: views $(PART_STUB)
	$(TOP) finish $(if $(wildcard $(TOP_PART_GDS)),,GDS_ALLOW_EMPTY=rar_part)

# Timing repair on the routed top, in the same three rounds, on the
# partition's final views. The rounds write eco1 to eco3. A step on eco3's
# own extraction shortens the useful-skew stages of port registers that
# came out over the mean's limit (skew_trim.tcl), writing eco4, and a step
# on eco4's extraction swaps hold cells on paths that miss setup for faster
# cells where hold allows (hold_trim.tcl), writing eco5. The closing ECO
# (close_eco.tcl) then mends the endpoints and nets that eco5's extraction
# still reads short, with new cells in the room of cleared decap, and
# writes the eco variant. It is a target of its own, so that a change to it
# redoes only that step and the ones after it.
SKEW_TRIM_LIMIT ?= 0.45
SKEW_TRIM_CELLS ?= sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
HOLD_TRIM_MARGIN ?= 0.08
HOLD_TRIM_CELLS  ?= sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1

# skew_trim LEVEL FROM TO: metal fill of the round before, extraction, trim
define skew_trim
$(1) FLOW_VARIANT=$(2) do-6_1_fill do-6_1_fill.sdc
$(1) FLOW_VARIANT=$(3) ECO_FROM=$(2) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco_spef.tcl RUN_LOG_NAME_STEM=5_4_eco_spef
$(1) FLOW_VARIANT=$(3) ECO_FROM=$(2) SKEW_TRIM_LIMIT=$(SKEW_TRIM_LIMIT) SKEW_TRIM_CELLS="$(SKEW_TRIM_CELLS)" run RUN_SCRIPT=$(ROOT)/flow/scripts/skew_trim.tcl RUN_LOG_NAME_STEM=5_5_skew_trim
endef

# hold_trim LEVEL FROM TO: metal fill of the step before, extraction, trim
define hold_trim
$(1) FLOW_VARIANT=$(2) do-6_1_fill do-6_1_fill.sdc
$(1) FLOW_VARIANT=$(3) ECO_FROM=$(2) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco_spef.tcl RUN_LOG_NAME_STEM=5_4_eco_spef
$(1) FLOW_VARIANT=$(3) ECO_FROM=$(2) HOLD_TRIM_MARGIN=$(HOLD_TRIM_MARGIN) HOLD_TRIM_CELLS="$(HOLD_TRIM_CELLS)" run RUN_SCRIPT=$(ROOT)/flow/scripts/hold_trim.tcl RUN_LOG_NAME_STEM=5_5_hold_trim
endef

# The closing ECO's setup margin is twice sign-off's goal of 0.05 ns, since
# its own extraction read release-17's misses up to 0.05 ns apart from
# sign-off's. Its stages and their bound around the mean are the tree
# step's (USEFUL_SKEW_STAGES and USEFUL_SKEW_LIMIT in the top's config.mk),
# and a net under the first round's long-net length counts as short.
CLOSE_ECO_SETUP_MARGIN ?= 0.10
CLOSE_ECO_HOLD_MARGIN  ?= 0.05
CLOSE_ECO_SLEW_SHARE   ?= 0.80
CLOSE_ECO_SLEW_CELL    ?= sg13g2_buf_8
CLOSE_ECO_PORT_CELLS   ?= sg13g2_buf_16 sg13g2_buf_8
CLOSE_ECO_PORT_SLACK   ?= 0.05
CLOSE_ECO_PORT_REACH   ?= 100
CLOSE_ECO_SCAN_HOLD    ?= 0.2
CLOSE_ECO_MAX_MOVE     ?= 50
CLOSE_ECO_PAIR         ?= $(ECO_LONG_NET)
CLOSE_ECO_SIZE_REACH   ?= 20
CLOSE_ECO_NEW_REACH    ?= 150
CLOSE_ECO_SETTINGS = CLOSE_ECO_SETUP_MARGIN=$(CLOSE_ECO_SETUP_MARGIN) CLOSE_ECO_HOLD_MARGIN=$(CLOSE_ECO_HOLD_MARGIN) \
                     CLOSE_ECO_SLEW_SHARE=$(CLOSE_ECO_SLEW_SHARE) CLOSE_ECO_SLEW_CELL=$(CLOSE_ECO_SLEW_CELL) \
                     CLOSE_ECO_PORT_CELLS="$(CLOSE_ECO_PORT_CELLS)" CLOSE_ECO_PORT_SLACK=$(CLOSE_ECO_PORT_SLACK) CLOSE_ECO_PORT_REACH=$(CLOSE_ECO_PORT_REACH) \
                     CLOSE_ECO_SCAN_HOLD=$(CLOSE_ECO_SCAN_HOLD) CLOSE_ECO_MAX_MOVE=$(CLOSE_ECO_MAX_MOVE) CLOSE_ECO_PAIR=$(CLOSE_ECO_PAIR) CLOSE_ECO_SIZE_REACH=$(CLOSE_ECO_SIZE_REACH) CLOSE_ECO_NEW_REACH=$(CLOSE_ECO_NEW_REACH)

# close_eco LEVEL FROM TO: metal fill of the step before, extraction, ECO
CLOSE_ECO_SCRIPTS = $(ROOT)/flow/scripts/close_eco.tcl $(ROOT)/flow/scripts/decap.tcl $(ROOT)/flow/scripts/eco_spef.tcl
define close_eco
$(1) FLOW_VARIANT=$(2) do-6_1_fill do-6_1_fill.sdc
$(1) FLOW_VARIANT=$(3) ECO_FROM=$(2) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco_spef.tcl RUN_LOG_NAME_STEM=5_4_eco_spef
$(1) FLOW_VARIANT=$(3) ECO_FROM=$(2) $(CLOSE_ECO_SETTINGS) run RUN_SCRIPT=$(ROOT)/flow/scripts/close_eco.tcl RUN_LOG_NAME_STEM=5_5_close_eco
endef

.PHONY: top-eco
top-eco: $(TOP_ECO_DB)

TOP_TRIM_DB = $(BUILD)/rar_top/results/ihp-sg13g2/rar_top/eco5/5_route.odb

$(TOP_TRIM_DB): $(TOP_RESULTS)/5_route.odb $(ECO_SCRIPTS) $(wildcard $(TOP_BLOCK)/*.lib $(TOP_BLOCK)/6_final.gds) | views $(PART_STUB)
	$(call eco_round,$(TOP),base,eco1,design)
	$(call eco_round,$(TOP),eco1,eco2,timing)
	$(call eco_round,$(TOP),eco2,eco3,timing)
	$(call skew_trim,$(TOP),eco3,eco4)
	$(call hold_trim,$(TOP),eco4,eco5)

$(TOP_ECO_DB): $(TOP_TRIM_DB) $(CLOSE_ECO_SCRIPTS) | views $(PART_STUB)
	$(call close_eco,$(TOP),eco5,eco6)
	$(call close_eco,$(TOP),eco6,eco)
	$(TOP) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/scripts/filler_overlaps.tcl RUN_LOG_NAME_STEM=5_6_fillers
	$(TOP) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/scripts/antenna_fix.tcl RUN_LOG_NAME_STEM=5_7_antenna_fix
	$(TOP) FLOW_VARIANT=eco do-finish do-gds $(if $(wildcard $(TOP_PART_GDS)),,GDS_ALLOW_EMPTY=rar_part)

# Partition boundary
# The loads that the routed top presents at the partition's pins, measured
# at each corner in a session of its own, on a top database of a given run
# (BOUNDARY_DB) and the partition's views, and written to the partition's
# constraints. The partition's next run then sees the top's slews.
BOUNDARY_DB   ?= $(TOP_FINAL_DB)
BOUNDARY_WORK ?= $(BUILD)/rar_top/boundary
BOUNDARY_SDC  ?= $(ROOT)/constraints/rar_part/boundary.sdc
BOUNDARY_LIB   = $(KIT)/lib/sg13g2_stdcell_$(1).lib $(BUILD)/views/$(SRAM)_$(subst m40C,m55C,$(1)).lib \
                 $(TOP_BLOCK)/rar_part_$(firstword $(subst _, ,$(1))).lib
BOUNDARY       = openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(ROOT)/flow/scripts/part_boundary.tcl

.PHONY: part-boundary
part-boundary: | views
	$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C, \
	  cd $(ROOT) && BOUNDARY_CORNER=$(firstword $(subst _, ,$(corner))) BOUNDARY_DB=$(BOUNDARY_DB) \
	    BOUNDARY_WORK=$(BOUNDARY_WORK) BOUNDARY_LIBERTY="$(call BOUNDARY_LIB,$(corner))" \
	    BOUNDARY_TOP_SDC=constraints/rar_top/flow.sdc RCX_RULES=$(KIT)/rcx_patterns.rules $(BOUNDARY) &&) true
	cd $(ROOT) && BOUNDARY_WORK=$(BOUNDARY_WORK) BOUNDARY_SDC=$(BOUNDARY_SDC) $(BOUNDARY)

# Early drop estimate
# The placed top with the partitions' currents spread over their pin straps,
# taken from a placed partition database.
TOP_IR_PART_DB ?= $(PART_RESULTS)/3_place.odb
TOP_IR_OUT     ?= $(BUILD)/rar_top/ir_early

.PHONY: top-ir-early
top-ir-early: top-timing
	IR_TOP_DB=$(TOP_RESULTS)/3_place.odb IR_PART_DB=$(TOP_IR_PART_DB) IR_OUT=$(TOP_IR_OUT) \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(ROOT)/scripts/top_ir_estimate.tcl
	cat $(TOP_IR_OUT)/top_ir_early.rpt

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Views of both levels from their final databases, in build/handoff. The
# partition's timing views, parasitics and abstract are those that the top
# was built on, the abstract with antenna areas added. The top's are written
# here, each timing corner in a session of its own. The databases are
# checked rather than made prerequisites, so that a missing one stops the
# target instead of starting the flow. Views and filled GDS older than
# their database stop it too.
HANDOFF          = $(ROOT)/build/handoff
HANDOFF_PART     = $(HANDOFF)/rar_part
HANDOFF_TOP      = $(HANDOFF)/rar_top
HANDOFF_MODES    = func shift bist
HANDOFF_SCRIPTS  = $(ROOT)/flow/scripts
PART_COPIES      = $(foreach corner,$(VIEW_CORNERS),rar_part_$(corner).lib rar_part_$(corner).spef)
HANDOFF_INPUTS   = $(PART_FINAL_DB) $(PART_FILLED) $(TOP_FINAL_DB) $(TOP_FILLED) $(addprefix $(PART_VIEWS)/,$(PART_COPIES)) \
                   $(PART_VIEWS)/rar_part.lef $(SRAM_VIEWS)
PART_HANDOFF_RUN = $(PART) FLOW_VARIANT=$(VIEW_VARIANT) run HANDOFF_DB=$(PART_FINAL_DB) HANDOFF_DIR=$(HANDOFF_PART)
TOP_HANDOFF_RUN  = $(TOP) FLOW_VARIANT=$(VIEW_VARIANT) run HANDOFF_DB=$(TOP_FINAL_DB) HANDOFF_DIR=$(HANDOFF_TOP)

.PHONY: handoff handoff-inputs handoff-views
handoff: handoff-inputs
	$(MAKE) --no-print-directory handoff-views
	cd $(ROOT) && python3 scripts/handoff_manifest.py $(HANDOFF) \
	  --level rar_part $(PART_FINAL_DB) $(PART_FILLED) --level rar_top $(TOP_FINAL_DB) $(TOP_FILLED) \
	  $(foreach file,$(PART_COPIES) rar_part.lef,--copied rar_part/$(file) $(PART_VIEWS)/$(file))

handoff-inputs:
	for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done
	for file in $(PART_FILLED) $(addprefix $(PART_VIEWS)/,$(PART_COPIES)) $(PART_VIEWS)/rar_part.lef; do \
	  test $$file -nt $(PART_FINAL_DB) || { echo "handoff: $$file is older than $(PART_FINAL_DB)"; exit 1; }; \
	done
	test $(TOP_FILLED) -nt $(TOP_FINAL_DB) || { echo "handoff: $(TOP_FILLED) is older than $(TOP_FINAL_DB)"; exit 1; }
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_PART) $(HANDOFF_TOP)

handoff-views: handoff-part-copies handoff-part-layout handoff-top-gds handoff-top-layout \
               $(foreach corner,$(VIEW_CORNERS),handoff-top-corner-$(corner)) \
               $(foreach mode,$(HANDOFF_MODES),handoff-part-sdc-$(mode) handoff-top-sdc-$(mode))

# Partition
handoff-part-copies:
	cp $(addprefix $(PART_VIEWS)/,$(PART_COPIES)) $(HANDOFF_PART)
	cp $(PART_FILLED) $(HANDOFF_PART)/rar_part.gds

handoff-part-layout:
	$(PART_HANDOFF_RUN) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/handoff_layout.tcl HANDOFF_LEF=$(PART_VIEWS)/rar_part.lef \
	  RUN_LOG_NAME_STEM=8_handoff_layout

handoff-part-sdc-%:
	$(PART_HANDOFF_RUN) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/handoff_sdc.tcl CORNERS="$(VIEW_CORNERS)" HANDOFF_MODE=$* \
	  HANDOFF_SPEF_DIR=$(PART_VIEWS) RUN_LOG_NAME_STEM=8_handoff_sdc_$*

# Top
handoff-top-gds:
	klayout -b -r $(HANDOFF_SCRIPTS)/handoff_gds.py -rd input=$(TOP_FILLED) -rd block=$(PART_FILLED) \
	  -rd topcell=rar_top -rd cell=rar_part -rd count=4 -rd output=$(HANDOFF_TOP)/rar_top.gds

handoff-top-layout: handoff-part-layout
	$(TOP_HANDOFF_RUN) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/handoff_layout.tcl HANDOFF_LEF=write \
	  HANDOFF_ANTENNA_LEFS=$(HANDOFF_PART)/rar_part.lef RUN_LOG_NAME_STEM=8_handoff_layout

handoff-top-corner-%:
	$(TOP_HANDOFF_RUN) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/handoff_corner.tcl CORNERS=$* RUN_LOG_NAME_STEM=8_handoff_$*

handoff-top-sdc-%: $(foreach corner,$(VIEW_CORNERS),handoff-top-corner-$(corner))
	$(TOP_HANDOFF_RUN) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/handoff_sdc.tcl CORNERS="$(VIEW_CORNERS)" HANDOFF_MODE=$* \
	  HANDOFF_SPEF_DIR=$(HANDOFF_TOP) RUN_LOG_NAME_STEM=8_handoff_sdc_$*

# The hand-off must stop on an empty database, and its manifest on an empty
# product (here a copy of the last hand-off with one timing model emptied).
HANDOFF_CASE = $(BUILD)/cases/handoff
HANDOFF_MANIFEST = python3 scripts/handoff_manifest.py $(HANDOFF_CASE)/views \
                   --level rar_part $(PART_FINAL_DB) $(PART_FILLED) --level rar_top $(TOP_FINAL_DB) $(TOP_FILLED)

.PHONY: handoff-bad
handoff-bad:
	test -s $(HANDOFF)/MANIFEST.csv
	rm -rf $(HANDOFF_CASE)
	mkdir -p $(HANDOFF_CASE)/views
	: > $(HANDOFF_CASE)/empty.odb
	if $(MAKE) --no-print-directory handoff-inputs TOP_FINAL_DB=$(HANDOFF_CASE)/empty.odb HANDOFF=$(HANDOFF_CASE)/out; then \
	  echo "handoff passed an empty database"; exit 1; \
	fi
	cp -rs $(HANDOFF)/rar_part $(HANDOFF)/rar_top $(HANDOFF_CASE)/views
	rm $(HANDOFF_CASE)/views/rar_top/rar_top_typ.lib
	: > $(HANDOFF_CASE)/views/rar_top/rar_top_typ.lib
	if cd $(ROOT) && $(HANDOFF_MANIFEST); then echo "handoff_manifest passed an empty timing model"; exit 1; fi
	echo "handoff failed on the empty database and the empty timing model, as it must"

# ----------------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------------

CHECK = openroad -no_init -no_splash -exit $(ROOT)/scripts/check_floorplan.tcl

.PHONY: check-part check-top check-bad part-ci
check-part:
	CHECK_LEVEL=rar_part CHECK_DB=$(PART_RESULTS)/3_place.odb CHECK_SYNTH=$(PART_RESULTS)/1_synth.odb \
	  CHECK_CONFIG=$(ROOT)/flow/rar_part/config.mk $(CHECK)

check-top:
	CHECK_LEVEL=rar_top CHECK_DB=$(TOP_RESULTS)/3_place.odb CHECK_SYNTH=$(TOP_RESULTS)/1_synth.odb \
	  CHECK_CONFIG=$(ROOT)/flow/rar_top/config.mk $(CHECK)

# The bad case damages a copy of the placed partition, and the check must
# then fail.
check-bad:
	mkdir -p $(BUILD)/cases
	CASE_IN=$(PART_RESULTS)/3_place.odb CASE_OUT=$(BUILD)/cases/damaged_floorplan.odb \
	  openroad -no_init -no_splash -exit $(ROOT)/tests/cases/damaged_floorplan.tcl
	if CHECK_LEVEL=rar_part CHECK_DB=$(BUILD)/cases/damaged_floorplan.odb CHECK_SYNTH=$(PART_RESULTS)/1_synth.odb \
	  CHECK_CONFIG=$(ROOT)/flow/rar_part/config.mk $(CHECK); then \
	  echo "check_floorplan passed a damaged floorplan"; exit 1; \
	else \
	  echo "check_floorplan failed the damaged floorplan, as it must"; \
	fi

# Continuous integration: the partition through placement, whose hook after
# global placement stops on loose constraints, illegal macros and open
# supplies, then the floorplan check on the legalized placement.
part-ci: part-timing
	$(MAKE) check-part
