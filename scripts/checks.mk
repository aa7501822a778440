# ============================================================================
# checks.mk : the project's own checks beside sign-off
# ============================================================================

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

PYTHON         ?= python3
CHECKS          = build/checks
CHECK_KIT       = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_SRAM      = RM_IHPSG13_1P_256x64_c2_bm_bist
CHECK_OPENROAD  = openroad -no_init -no_splash -threads 2 -exit
CHECK_STA       = sta -no_init -no_splash -threads 2 -exit
CHECK_MODES     = func shift bist
CHECK_CORNERS   = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Databases and sign-off runs
# The final databases are the repair variants', and the top reads the
# partition's views.
CHECK_PART_BASE    = build/flow/rar_part/results/ihp-sg13g2/rar_part/base
CHECK_TOP_BASE     = build/flow/rar_top/results/ihp-sg13g2/rar_top/base
CHECK_PART_REPORTS = build/flow/rar_part/reports/ihp-sg13g2/rar_part/base
CHECK_TOP_REPORTS  = build/flow/rar_top/reports/ihp-sg13g2/rar_top/base
CHECK_PART_FINAL   = build/flow/rar_part/results/ihp-sg13g2/rar_part/eco
CHECK_TOP_FINAL    = build/flow/rar_top/results/ihp-sg13g2/rar_top/eco
CHECK_PART_VIEWS   = build/flow/rar_part/views
PART_DB           ?= $(CHECK_PART_FINAL)/6_final.odb
TOP_DB            ?= $(CHECK_TOP_FINAL)/6_final.odb
PART_SIGNOFF      ?= build/signoff/rar_part
TOP_SIGNOFF       ?= build/signoff/rar_top

# Liberty of a corner: the kit's SRAM views stop at -55 C
# The standard cells' Liberty is the platform's, which the flow and sign-off
# read. The kit's own copy is a later revision whose gates are 3 to 6%
# slower at the slow corner.
stdcell_lib   = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib
sram_lib      = $(CHECK_KIT)/sg13g2_sram/lib/$(CHECK_SRAM)_$(subst m40C,m55C,$(1)).lib
partition_lib = $(CHECK_PART_VIEWS)/rar_part_$(firstword $(subst _, ,$(1))).lib

# Specification targets
TARGET_UTILIZATION_PCT       = 56
TARGET_UTILIZATION_TOLERANCE = 1.0
TARGET_CHANNEL_UM            = 40
TARGET_DECAP_PCT             = 50
TARGET_SPARE_PCT             = 2
TARGET_SPARE_REACH           = 150
TARGET_IR_PCT                = 2.0
TARGET_IR_SCALE              = 1.25

.PHONY: own-checks own-checks-bad
.PHONY: check-four-state check-four-state-bad
.PHONY: check-scan check-scan-part check-scan-top check-scan-bad
.PHONY: check-flat-timing check-flat-timing-bad
.PHONY: check-targets check-targets-layout check-targets-ir check-targets-clock-slew check-targets-bad
.PHONY: placed-views
.PHONY: power-table power-probe power-table-bad
.PHONY: check-gating check-gating-bad gating-copies

own-checks: check-four-state check-scan check-flat-timing check-targets power-table check-gating

own-checks-bad: check-four-state-bad check-scan-bad check-flat-timing-bad check-targets-bad power-table-bad check-gating-bad

# ----------------------------------------------------------------------------
# Four-state simulation of the RTL
# ----------------------------------------------------------------------------

CHECK_RTL    = $(shell $(PYTHON) flow/scripts/design_files.py design.json)
CHECK_MODELS = $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(CHECK_KIT)/sg13g2_sram/verilog/$(CHECK_SRAM).v $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# four_state WORK RTL: compile and run, leaving the verdict in WORK/sim.log
define four_state
mkdir -p $(1)
iverilog -g2012 -o $(1)/sim.vvp -s four_state_sim scripts/four_state_sim.sv $(2) $(CHECK_MODELS) > $(1)/compile.log 2>&1 \
  || { cat $(1)/compile.log; exit 1; }
vvp -n $(1)/sim.vvp > $(1)/sim.log 2>&1; tail -4 $(1)/sim.log
endef

check-four-state:
	$(call four_state,$(CHECKS)/four_state,$(CHECK_RTL))
	grep -q '^FOUR-STATE PASS' $(CHECKS)/four_state/sim.log

# The bad case is the RTL with the merged result valid left out of reset.
FOUR_STATE_BAD = $(CHECKS)/four_state_bad
check-four-state-bad:
	rm -rf $(FOUR_STATE_BAD)
	mkdir -p $(FOUR_STATE_BAD)
	cp -r rtl $(FOUR_STATE_BAD)/rtl
	patch -p1 -d $(FOUR_STATE_BAD) < tests/cases/four_state_unreset.patch
	$(call four_state,$(FOUR_STATE_BAD),$(patsubst $(CURDIR)/%,$(FOUR_STATE_BAD)/%,$(CHECK_RTL)))
	grep -q 'FOUR-STATE FAIL: .* unknown control output' $(FOUR_STATE_BAD)/sim.log
	@echo "four_state_sim failed the unreset result valid, as it must"

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

SCAN_COMMON = SCAN_LIBERTY=$(call stdcell_lib,typ_1p20V_25C) SCAN_MACRO_LIBERTY=$(call sram_lib,typ_1p20V_25C) \
              SCAN_BENCH=scripts/scan_shift_sim.sv

check-scan: check-scan-part check-scan-top

check-scan-part:
	env $(SCAN_COMMON) SCAN_LEVEL=rar_part SCAN_DB=$(PART_DB) \
	  SCAN_REPORT=$(CHECK_PART_REPORTS)/3_scan_chains.rpt SCAN_WORK=$(CHECKS)/scan/rar_part \
	  $(CHECK_OPENROAD) scripts/scan_shift_sim.tcl

# The top links the partition's netlist, which the partition's run writes.
check-scan-top: check-scan-part
	env $(SCAN_COMMON) SCAN_LEVEL=rar_top SCAN_DB=$(TOP_DB) \
	  SCAN_REPORT=$(CHECK_TOP_REPORTS)/3_scan_chains.rpt SCAN_WORK=$(CHECKS)/scan/rar_top \
	  SCAN_BLOCK_NETLIST=$(CHECKS)/scan/rar_part/rar_part.v SCAN_BLOCK_REPORT=$(CHECK_PART_REPORTS)/3_scan_chains.rpt \
	  $(CHECK_OPENROAD) scripts/scan_shift_sim.tcl

# The bad case ties the clock gates' test enables low in a copy of the
# partition.
check-scan-bad:
	mkdir -p $(CHECKS)/cases
	CASE_IN=$(PART_DB) CASE_OUT=$(CHECKS)/cases/scan_gate_untested.odb \
	  $(CHECK_OPENROAD) tests/cases/scan_gate_untested.tcl
	-env $(SCAN_COMMON) SCAN_LEVEL=rar_part SCAN_DB=$(CHECKS)/cases/scan_gate_untested.odb \
	  SCAN_REPORT=$(CHECK_PART_REPORTS)/3_scan_chains.rpt SCAN_WORK=$(CHECKS)/scan/bad \
	  $(CHECK_OPENROAD) scripts/scan_shift_sim.tcl
	grep -q 'SCAN FAIL: .* chains do not shift' $(CHECKS)/scan/bad/simulation.log
	@echo "scan_shift_sim failed the untested clock gates, as it must"

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# flat_timing MODE CORNER SDC REPORTS: one session
FLAT_SETUP_MIN = 0.05
FLAT_HOLD_MIN  = $(if $(findstring fast,$(1)),0.03,0.0)

define flat_timing
env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_REPORTS=$(4) \
  FLAT_SETUP_MIN=$(FLAT_SETUP_MIN) FLAT_HOLD_MIN=$(call FLAT_HOLD_MIN,$(2)) \
  FLAT_LIBERTY="$(call stdcell_lib,$(2)) $(call sram_lib,$(2))" \
  FLAT_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v FLAT_PART_NETLIST=$(PART_SIGNOFF)/layout/final.v \
  FLAT_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(2).spef FLAT_PART_SPEF=$(PART_SIGNOFF)/parasitics/$(2).spef \
  $(CHECK_STA) scripts/flat_timing.tcl
endef

# Every session runs, and the target fails if any failed.
check-flat-timing:
	failed=0; \
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS), \
	  $(call flat_timing,$(mode),$(corner),constraints/rar_top/$(mode).sdc,$(CHECKS)/flat/$(mode)/$(corner)) || failed=1;)) \
	exit $$failed

# The bad case runs the core clock at 2 ns.
check-flat-timing-bad:
	-$(call flat_timing,func,slow_1p08V_125C,tests/cases/flat_fast_clock.sdc,$(CHECKS)/flat/bad) > $(CHECKS)/flat_bad.log 2>&1
	tail -3 $(CHECKS)/flat_bad.log
	grep -q 'FLAT FAIL: func slow_1p08V_125C  setup WNS *-' $(CHECKS)/flat_bad.log
	@echo "flat_timing failed the 2 ns clock, as it must"

# ----------------------------------------------------------------------------
# Specification targets
# ----------------------------------------------------------------------------

TARGET_COMMON = TARGET_DECAP_PCT=$(TARGET_DECAP_PCT) TARGET_SPARE_PCT=$(TARGET_SPARE_PCT) \
                TARGET_SPARE_REACH=$(TARGET_SPARE_REACH)

# target_part DB: the partition's layout figures
define target_part
env TARGET_PART=layout TARGET_LEVEL=rar_part TARGET_DB=$(1) $(TARGET_COMMON) \
  TARGET_SYNTH=$(CHECK_PART_BASE)/1_synth.odb TARGET_CONFIG=flow/rar_part/config.mk \
  TARGET_UTILIZATION_PCT=$(TARGET_UTILIZATION_PCT) TARGET_UTILIZATION_TOLERANCE=$(TARGET_UTILIZATION_TOLERANCE) \
  $(CHECK_OPENROAD) scripts/targets.tcl
endef

# target_clock_slew LEVEL MODE CORNER SDC SIGNOFF LIBERTY: one session
define target_clock_slew
env TARGET_PART=clock_slew TARGET_LEVEL=$(1) TARGET_MODE=$(2) TARGET_CORNER=$(3) TARGET_SDC=$(4) \
  TARGET_NETLIST=$(5)/layout/final.v TARGET_SPEF=$(5)/parasitics/$(3).spef TARGET_LIBERTY="$(6)" \
  $(CHECK_STA) scripts/targets.tcl
endef

check-targets:
	failed=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-targets-layout || failed=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-targets-ir || failed=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-targets-clock-slew || failed=1; \
	exit $$failed

check-targets-layout:
	failed=0; \
	$(call target_part,$(PART_DB)) || failed=1; \
	env TARGET_PART=layout TARGET_LEVEL=rar_top TARGET_DB=$(TOP_DB) $(TARGET_COMMON) \
	  TARGET_CHANNEL_UM=$(TARGET_CHANNEL_UM) $(CHECK_OPENROAD) scripts/targets.tcl || failed=1; \
	exit $$failed

check-targets-ir:
	env TARGET_PART=ir TARGET_REPORTS="$(PART_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json" \
	  TARGET_IR_PCT=$(TARGET_IR_PCT) TARGET_IR_SCALE=$(TARGET_IR_SCALE) $(CHECK_OPENROAD) scripts/targets.tcl

check-targets-clock-slew:
	failed=0; \
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS), \
	  $(call target_clock_slew,rar_part,$(mode),$(corner),constraints/rar_part/$(mode).sdc,$(PART_SIGNOFF),$(call stdcell_lib,$(corner)) $(call sram_lib,$(corner))) || failed=1; \
	  $(call target_clock_slew,rar_top,$(mode),$(corner),constraints/rar_top/$(mode).sdc,$(TOP_SIGNOFF),$(call stdcell_lib,$(corner)) $(call sram_lib,$(corner)) $(call partition_lib,$(corner))) || failed=1;)) \
	exit $$failed

# Bad cases: a partition that lost half its spare clusters, both levels'
# drops over the budget, and a clock-path limit that no tree meets
check-targets-bad:
	mkdir -p $(CHECKS)/cases
	CASE_IN=$(PART_DB) CASE_OUT=$(CHECKS)/cases/spares_removed.odb \
	  $(CHECK_OPENROAD) tests/cases/spares_removed.tcl
	-$(call target_part,$(CHECKS)/cases/spares_removed.odb) > $(CHECKS)/targets_bad_layout.log 2>&1
	-env TARGET_PART=ir TARGET_REPORTS="tests/cases/ir_part_report.json tests/cases/ir_top_report.json" \
	  TARGET_IR_PCT=$(TARGET_IR_PCT) TARGET_IR_SCALE=$(TARGET_IR_SCALE) $(CHECK_OPENROAD) scripts/targets.tcl \
	  > $(CHECKS)/targets_bad_ir.log 2>&1
	-$(call target_clock_slew,rar_part,func,slow_1p08V_125C,tests/cases/clock_slew_limit.sdc,$(PART_SIGNOFF),$(call stdcell_lib,slow_1p08V_125C) $(call sram_lib,slow_1p08V_125C)) \
	  > $(CHECKS)/targets_bad_clock_slew.log 2>&1
	cat $(CHECKS)/targets_bad_layout.log $(CHECKS)/targets_bad_ir.log $(CHECKS)/targets_bad_clock_slew.log | grep -E '^(PASS|FAIL|TARGETS)'
	grep -q '^FAIL spare_reach' $(CHECKS)/targets_bad_layout.log
	grep -q '^FAIL ir/VDD' $(CHECKS)/targets_bad_ir.log
	grep -q '^FAIL clock_slew rar_part func slow_1p08V_125C clk' $(CHECKS)/targets_bad_clock_slew.log
	@echo "targets failed all three bad cases, as it must"

# ----------------------------------------------------------------------------
# Cells by class
# ----------------------------------------------------------------------------

.PHONY: cell-table
cell-table:
	mkdir -p $(CHECKS)
	env CELL_LEVEL=rar_part CELL_DB=$(PART_DB) CELL_SYNTH=$(CHECK_PART_BASE)/1_synth.odb CELL_OUT=$(CHECKS)/cells_rar_part.txt \
	  $(CHECK_OPENROAD) scripts/cell_table.tcl
	env CELL_LEVEL=rar_top CELL_DB=$(TOP_DB) CELL_SYNTH=$(CHECK_TOP_BASE)/1_synth.odb CELL_OUT=$(CHECKS)/cells_rar_top.txt \
	  $(CHECK_OPENROAD) scripts/cell_table.tcl
	cat $(CHECKS)/cells_rar_part.txt $(CHECKS)/cells_rar_top.txt

# ----------------------------------------------------------------------------
# Views of placed databases
# ----------------------------------------------------------------------------

# Before routing, a netlist and placement parasitics stand in for each
# level's sign-off views, in the same folder layout, so that flat timing and
# the clock-path slew can run early:
#   make placed-views PART_DB=$(CHECK_PART_BASE)/4_cts.odb TOP_DB=$(CHECK_TOP_BASE)/3_place.odb
#   make check-flat-timing PART_SIGNOFF=build/checks/placed/rar_part TOP_SIGNOFF=build/checks/placed/rar_top
# The estimate is the same at every corner.

# placed_view LEVEL DB LIBERTY
define placed_view
env VIEW_DB=$(2) VIEW_LIBERTY="$(3)" VIEW_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
  VIEW_NETLIST=$(CHECKS)/placed/$(1)/layout/final.v VIEW_SPEF=$(CHECKS)/placed/$(1)/parasitics/estimate.spef \
  $(CHECK_OPENROAD) scripts/placed_views.tcl
for corner in $(CHECK_CORNERS); do cp $(CHECKS)/placed/$(1)/parasitics/estimate.spef $(CHECKS)/placed/$(1)/parasitics/$$corner.spef; done
endef

placed-views:
	$(call placed_view,rar_part,$(PART_DB),$(call stdcell_lib,typ_1p20V_25C) $(call sram_lib,typ_1p20V_25C))
	$(call placed_view,rar_top,$(TOP_DB),$(call stdcell_lib,typ_1p20V_25C) $(call sram_lib,typ_1p20V_25C))

# ----------------------------------------------------------------------------
# Power breakdown
# ----------------------------------------------------------------------------

# Each level's power analysis is set up again from its sign-off folder, and
# its total must agree with sign-off's power_mw. The probe counts the
# partition's SRAM accesses and input toggles in the bench's workload run on
# the RTL of POWER_SOURCE, which must hold the RTL and bench that sign-off
# judged.
POWER_SIGNOFF      ?= build/signoff
POWER_TABLE        ?= build/power_table
POWER_SOURCE       ?= .
POWER_JOBS         ?= 2
POWER_CORNER        = typ_1p20V_25C
POWER_TOLERANCE_PCT = 0.1
POWER_PLUSARGS      = +test=workload +period_ns=7.299
POWER_BENCH         = tb/rar_tb_ports.sv tb/rar_tb.sv
POWER_OPENROAD      = openroad -no_init -no_splash -threads 1 -exit
POWER_PROBE         = $(abspath $(POWER_TABLE))/probe
POWER_SOURCE_ROOT   = $(abspath $(POWER_SOURCE))

# Sign-off's bar on pins annotated from the workload's simulation
POWER_ANNOTATED_PCT = 95

# power_level SIGNOFF LEVEL WORK OPTIONS: one level's analysis and table
define power_level
{ env POWER_LEVEL=$(2) POWER_FOLDER=$(1)/$(2) POWER_CORNER=$(POWER_CORNER) POWER_OUT=$(3)/$(2) \
    POWER_LIBERTY="$(call stdcell_lib,$(POWER_CORNER)) $$(ls $(1)/$(2)/power/macro*.lib 2> /dev/null)" \
    $(POWER_OPENROAD) scripts/power_table.tcl > $(3)/$(2).log 2>&1 || { tail -5 $(3)/$(2).log; false; }; } && \
  $(PYTHON) scripts/power_table.py --level $(2) --signoff $(1) --analysis $(3)/$(2) --out $(3)/$(2).txt \
    --annotated-pct $(POWER_ANNOTATED_PCT) --tolerance-pct $(POWER_TOLERANCE_PCT) $(4)
endef

# The bench and its cases are used as they stand, and the probe is bound to
# every rar_sram from a file of its own.
power-probe:
	rm -rf $(POWER_PROBE)
	mkdir -p $(POWER_PROBE)
	cd $(POWER_SOURCE_ROOT) && verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -Wno-INITIALDLY -DFUNCTIONAL \
	  --cc --main --exe --prefix Vbench --top-module rar_tb -o bench --Mdir $(POWER_PROBE)/obj \
	  --x-initial unique --x-assign unique --output-split 20000 --output-split-cfuncs 1000 \
	  $(CHECK_MODELS) $$($(PYTHON) flow/scripts/design_files.py design.json) $(POWER_BENCH) $(CURDIR)/scripts/power_probe.sv \
	  > $(POWER_PROBE)/build.log 2>&1 || { tail -20 $(POWER_PROBE)/build.log; exit 1; }
	$(MAKE) -s -C $(POWER_PROBE)/obj -f Vbench.mk -j $(POWER_JOBS) OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 \
	  >> $(POWER_PROBE)/build.log 2>&1 || { tail -20 $(POWER_PROBE)/build.log; exit 1; }
	cd $(POWER_SOURCE_ROOT) && $(POWER_PROBE)/obj/bench +verilator+seed+1 $(POWER_PLUSARGS) > $(POWER_PROBE)/workload.log 2>&1 \
	  || { tail -20 $(POWER_PROBE)/workload.log; exit 1; }
	grep -v '^EDGE' $(POWER_PROBE)/workload.log | grep -e '^FIGURE' -e '^BENCH'

# Both levels run, and the target fails if either failed. Each level's
# groups are then set beside release 1.1's, whose tables are committed.
POWER_BEFORE ?= runs/power-1.1

power-table: power-probe
	mkdir -p $(POWER_TABLE)
	failed=0; \
	{ $(call power_level,$(POWER_SIGNOFF),rar_part,$(POWER_TABLE),--probe-log $(POWER_PROBE)/workload.log --source $(POWER_SOURCE_ROOT)); } || failed=1; \
	{ $(call power_level,$(POWER_SIGNOFF),rar_top,$(POWER_TABLE)); } || failed=1; \
	for level in rar_part rar_top; do \
	  $(PYTHON) scripts/power_compare.py --level $$level --before $(POWER_BEFORE)/$$level.txt --after $(POWER_TABLE)/$$level.txt \
	    --before-name 1.1 --after-name new > $(POWER_TABLE)/$$level-compare.txt || { cat $(POWER_TABLE)/$$level-compare.txt; failed=1; }; \
	done; \
	exit $$failed

# The bad cases are copies of the partition's sign-off folder with one input
# damaged: every tenth line of pin activity dropped, and sign-off's power_mw
# raised by 0.5%. The other inputs are links to the real ones.
POWER_BAD   = $(POWER_TABLE)/cases
POWER_LINKS = layout parasitics power activity report.json

power-table-bad:
	rm -rf $(POWER_BAD)
	for case in activity report; do \
	  mkdir -p $(POWER_BAD)/$$case/signoff/rar_part; \
	  for item in $(POWER_LINKS); do \
	    ln -s $(abspath $(POWER_SIGNOFF))/rar_part/$$item $(POWER_BAD)/$$case/signoff/rar_part/$$item; \
	  done; \
	done
	rm $(POWER_BAD)/activity/signoff/rar_part/activity $(POWER_BAD)/report/signoff/rar_part/report.json
	mkdir -p $(POWER_BAD)/activity/signoff/rar_part/activity
	awk '!(/^set "::so::activity/ && NR % 10 == 0)' $(POWER_SIGNOFF)/rar_part/activity/activity.tcl \
	  > $(POWER_BAD)/activity/signoff/rar_part/activity/activity.tcl
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] *= 1.005; \
	  json.dump(report, open(sys.argv[2], "w"))' $(POWER_SIGNOFF)/rar_part/report.json $(POWER_BAD)/report/signoff/rar_part/report.json
	-{ $(call power_level,$(POWER_BAD)/activity/signoff,rar_part,$(POWER_BAD)/activity); } > $(POWER_BAD)/activity.log 2>&1
	-{ $(call power_level,$(POWER_BAD)/report/signoff,rar_part,$(POWER_BAD)/report); } > $(POWER_BAD)/report.log 2>&1
	grep -h 'POWER-TABLE' $(POWER_BAD)/activity.log $(POWER_BAD)/report.log
	grep -q 'POWER-TABLE FAIL rar_part: .* pins annotated, sign-off requires' $(POWER_BAD)/activity.log
	grep -q 'POWER-TABLE FAIL rar_part: total .* against sign-off' $(POWER_BAD)/report.log
	! grep -q 'POWER-TABLE PASS' $(POWER_BAD)/activity.log $(POWER_BAD)/report.log
	@echo "power_table failed the dropped activity and the raised power_mw, as it must"

# ----------------------------------------------------------------------------
# Units changed since release 1.1
# ----------------------------------------------------------------------------

# Every unit whose RTL changed since release 1.1 is proved against release
# 1.1's RTL, from reset and cycle by cycle. Release 1.1's copies of the
# changed files are committed, since CI may check out without history, and
# the unchanged files are read from rtl/.
GATING          = build/check-gating
GATING_RELEASE  = b8af0d1
GATING_COPIES   = tests/gating/release-1.1
GATING_UNITS    = $(sort $(basename $(notdir $(wildcard $(GATING_COPIES)/*.sv))))

# Units changed since release 1.1 in function, and so not proved equal to
# it. rar_mbist keeps a running BIST's result through a refused start, and
# rar_readout keeps group order after a close meets a waiting half.
GATING_FUNCTIONAL = rar_mbist rar_readout
GATING_LIBERTY  = $(call stdcell_lib,typ_1p20V_25C) $(call sram_lib,typ_1p20V_25C)
GATING_OLD_RTL  = $(foreach file,$(CHECK_RTL),$(or $(wildcard $(CURDIR)/$(GATING_COPIES)/$(notdir $(file))),$(file)))
GATING_WORK    ?= $(GATING)
GATING_NEW_RTL ?= $(CHECK_RTL)

# Proof of each unit
# The SRAM macro and every clock gate of rar_sram are cut out, and rar_top
# is cut at its instances and registers, so that both proofs observe every
# pin. In rar_echo_steer the registers behind each clock gate become enable
# registers, and the staged words, which release 1.2 loads only for a write,
# are left unpaired.
GATING_TASK_rar_sram           = sram
GATING_TASK_rar_echo_steer     = echo_steer
GATING_TASK_rar_top            = top
GATING_CUT_rar_sram            = sg13g2_slgcp_1 $(CHECK_SRAM)
GATING_CUT_rar_top             = rar_sync rar_echo_steer rar_result_merge rar_ring_node rar_top_regs rar_part
GATING_REGISTERS_rar_top       = 1
GATING_PAIRS_rar_echo_steer    = gating_echo_steer_pairs
GATING_UNPAIRED_rar_echo_steer = g_fifo[*].staged_word g_fifo[*].staged_marker g_fifo[*].u_stage.*
GATING_TIE_LOW_rar_echo_steer  = scan_mode

# gating_read UNIT NAME FILES: one release of a unit, flattened
define gating_read
@echo "gating_read.tcl: $(1) as $(2)"
@env GATING_TOP=$(1) GATING_NAME=$(2) GATING_FILES="$(3)" GATING_LIBERTY="$(GATING_LIBERTY)" GATING_CUT="$(GATING_CUT_$(1))" \
  GATING_CUT_REGISTERS=$(or $(GATING_REGISTERS_$(1)),0) GATING_OUT=$(GATING_WORK)/$(1)/$(2)_clocks.il \
  yosys -q -l $(GATING_WORK)/$(1)/$(2).log -c scripts/gating_read.tcl > /dev/null 2>&1 \
  || { tail -20 $(GATING_WORK)/$(1)/$(2).log; exit 1; }
$(PYTHON) scripts/gating_enables.py --top $(2) $(GATING_WORK)/$(1)/$(2)_clocks.il $(GATING_WORK)/$(1)/$(2).il
endef

# gating_pairs UNIT: both releases in one module, paired by name
define gating_pairs
@echo "gating_pairs.tcl: $(1)"
@env GATING_WORK=$(GATING_WORK)/$(1) GATING_PAIRS=$(GATING_PAIRS_$(1)) GATING_TIE_LOW="$(GATING_TIE_LOW_$(1))" \
  GATING_UNPAIRED="$(GATING_UNPAIRED_$(1))" yosys -q -l $(GATING_WORK)/$(1)/pairs.log -c scripts/gating_pairs.tcl > /dev/null 2>&1 \
  || { tail -20 $(GATING_WORK)/$(1)/pairs.log; exit 1; }
$(PYTHON) scripts/gating_pairs.py --top $(GATING_PAIRS_$(1)) $(GATING_WORK)/$(1)/equiv.il $(GATING_WORK)/$(1)/pairs.il
endef

# One unit. Anything but a proof, including sby's time-out of 9,000 s, fails.
gating-proof-%:
	@test -n "$(GATING_TASK_$*)" || { echo "GATING FAIL $*: no proof is set up for this unit"; exit 1; }
	rm -rf $(GATING_WORK)/$*
	mkdir -p $(GATING_WORK)/$*
	$(call gating_read,$*,gold,$(GATING_OLD_RTL))
	$(call gating_read,$*,gate,$(GATING_NEW_RTL))
	$(if $(GATING_PAIRS_$*),$(call gating_pairs,$*))
	-env GATING_WORK=$(abspath $(GATING_WORK))/$* GATING_SCRIPTS=$(CURDIR)/scripts \
	  sby -f -d $(GATING_WORK)/$*/proof scripts/gating.sby $(GATING_TASK_$*) > $(GATING_WORK)/$*/proof.log 2>&1
	@status=$$(sed -n 's/.* DONE (\([A-Z]*\),.*/\1/p' $(GATING_WORK)/$*/proof.log); \
	seconds=$$(sed -n 's/.*Elapsed clock time .*(\([0-9]*\))$$/\1/p' $(GATING_WORK)/$*/proof.log); \
	grep -h 'failed assertion\|Reached TIMEOUT\|ERROR' $(GATING_WORK)/$*/proof.log; \
	if [ "$$status" = PASS ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "GATING $$verdict $*: sby $${status:-gave no status} after $${seconds:-?} s" | tee $(GATING_WORK)/$*/verdict.txt; \
	test $$verdict = PASS

# Every unit runs, and the target fails if any failed. With release 1.1's
# commit at hand, the changed files and their copies must match it.
check-gating:
	@test -n "$(GATING_UNITS)" || { echo "GATING FAIL: no release 1.1 files in $(GATING_COPIES)"; exit 1; }
	mkdir -p $(GATING)
	failed=0; \
	if git cat-file -e $(GATING_RELEASE)^{commit} 2> /dev/null; then \
	  changed=$$(git diff --name-only $(GATING_RELEASE) -- rtl | sed 's|^rtl/||; s|\.sv$$||' | sort | xargs); \
	  echo "GATING: changed since release 1.1: $$changed"; \
	  if [ "$$changed" != "$(sort $(GATING_UNITS) $(GATING_FUNCTIONAL))" ]; then \
	    echo "GATING FAIL: expected changes: copies in $(GATING_COPIES) ($(GATING_UNITS)) and units changed in function ($(GATING_FUNCTIONAL))"; failed=1; \
	  fi; \
	  for unit in $(GATING_UNITS); do \
	    git show $(GATING_RELEASE):rtl/$$unit.sv > $(GATING)/$$unit.release.sv; \
	    tail -n +2 $(GATING_COPIES)/$$unit.sv | cmp -s - $(GATING)/$$unit.release.sv \
	      || { echo "GATING FAIL: $(GATING_COPIES)/$$unit.sv is not release 1.1's"; failed=1; }; \
	  done; \
	else \
	  echo "GATING: release 1.1's commit is not in this checkout, so the units are the copies in $(GATING_COPIES)"; \
	fi; \
	for unit in $(GATING_UNITS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gating-proof-$$unit || failed=1; \
	done; \
	cat $(addprefix $(GATING)/,$(addsuffix /verdict.txt,$(GATING_UNITS))) > $(GATING)/summary.txt 2> /dev/null; \
	exit $$failed

# The bad cases are copies of the RTL with one wrong enable each: a FIFO
# entry's gate that misses the cycle's second write, and the test port's
# access strobe without bist_enable.
GATING_BAD = $(GATING)/bad

check-gating-bad:
	rm -rf $(GATING_BAD)
	mkdir -p $(GATING_BAD)
	cp -r rtl $(GATING_BAD)/rtl
	for patch in tests/gating/*.patch; do patch -s -p1 -d $(GATING_BAD) < $$patch || exit 1; done
	for unit in rar_echo_steer rar_sram; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gating-proof-$$unit GATING_WORK=$(GATING_BAD) \
	    GATING_NEW_RTL="$(patsubst $(CURDIR)/%,$(CURDIR)/$(GATING_BAD)/%,$(CHECK_RTL))"; \
	done; true
	grep -q 'GATING FAIL rar_echo_steer: sby FAIL' $(GATING_BAD)/rar_echo_steer/verdict.txt
	grep -q 'failed assertion .*equal\.g_fifo\[[0-3]\]\.entry' $(GATING_BAD)/rar_echo_steer/proof.log
	grep -q 'GATING FAIL rar_sram: sby FAIL' $(GATING_BAD)/rar_sram/verdict.txt
	grep -q 'failed assertion gating_sram_miter\.sram_strobes_low_outside_bist' $(GATING_BAD)/rar_sram/proof.log
	@echo "check-gating failed both wrong enables, as it must"

# ----------------------------------------------------------------------------
# Release 1.1's changed files
# ----------------------------------------------------------------------------

# Every RTL file that differs from release 1.1's commit is copied as it
# stood in that commit, below a header line that names its source.
gating-copies:
	git cat-file -e $(GATING_RELEASE)^{commit}
	rm -rf $(GATING_COPIES)
	mkdir -p $(GATING_COPIES)
	for file in $$(git diff --name-only $(GATING_RELEASE) -- rtl); do \
	  { echo "// Generated by make gating-copies from $$file of release 1.1 (commit $(GATING_RELEASE)); do not edit"; \
	    git show $(GATING_RELEASE):$$file; } > $(GATING_COPIES)/$$(basename $$file) || exit 1; \
	done
	ls $(GATING_COPIES)

# ----------------------------------------------------------------------------
# Sustained 58-bin rate
# ----------------------------------------------------------------------------

# Random cases of workload58's settings, each run on the top's bench at
# MERGE_DEPTH of rtl/rar_part.sv, or at each of RATE_DEPTHS on a copy of it
# that differs in the default alone. Any run that fails the bench or prints
# no rate fails the target.
RATE_WORK   ?= build/rate58
RATE_SEEDS  ?= 1-8
RATE_GROUPS ?= 6
RATE_DEPTHS ?=
RATE_JOBS   ?= 3
RATE_SCRIPT  = $(PYTHON) scripts/rate_sustained.py --jobs $(RATE_JOBS) --models $(CHECK_MODELS)

.PHONY: rate-58 rate-58-bad rate-spec

rate-58:
	$(RATE_SCRIPT) --work $(RATE_WORK) --seeds $(RATE_SEEDS) --groups $(RATE_GROUPS) $(addprefix --depth ,$(RATE_DEPTHS))

# The same workload at the specification's intervals
rate-spec:
	$(RATE_SCRIPT) --work build/rate-spec --seeds $(RATE_SEEDS) --groups $(RATE_GROUPS) --intervals 3840,3936,4032

# The bad cases reuse seed 1's case: once with one expected result changed
# in its last digit, and once with a bench that passes without a rate.
RATE_BAD = $(RATE_WORK)-bad

rate-58-bad:
	rm -rf $(RATE_BAD)
	$(RATE_SCRIPT) --work $(RATE_BAD) --seeds 1 --report-only
	awk 'NR == 2 { $$0 = substr($$0, 1, 15) (substr($$0, 16, 1) == "0" ? "1" : "0") } { print }' \
	  $(RATE_BAD)/cases/seed1/workload58.result.hex > $(RATE_BAD)/result.hex
	mv $(RATE_BAD)/result.hex $(RATE_BAD)/cases/seed1/workload58.result.hex
	printf '#!/bin/sh\necho BENCH PASS\n' > $(RATE_BAD)/silent_bench
	chmod +x $(RATE_BAD)/silent_bench
	-$(RATE_SCRIPT) --work $(RATE_BAD) --seeds 1 --reuse-cases --bench $(RATE_BAD)/depth*/obj/bench > $(RATE_BAD)/results.log 2>&1
	-$(RATE_SCRIPT) --work $(RATE_BAD) --seeds 1 --reuse-cases --bench $(RATE_BAD)/silent_bench > $(RATE_BAD)/silent.log 2>&1
	grep -h '^RATE ' $(RATE_BAD)/results.log $(RATE_BAD)/silent.log
	grep -q 'RATE FAIL depth [0-9]*, seed 1: bench failed: ERROR .* result mismatch' $(RATE_BAD)/results.log
	grep -q 'RATE FAIL depth [0-9]*, seed 1: rate lines not found' $(RATE_BAD)/silent.log
	! grep -q 'RATE PASS' $(RATE_BAD)/results.log $(RATE_BAD)/silent.log
	@echo "rate_sustained failed the changed result and the bench without a rate, as it must"
