# ============================================================================
# config.mk : rar_top flow settings by stage
# ============================================================================

export DESIGN_NAME     = rar_top
export DESIGN_NICKNAME = rar_top

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# The views of the routed partition, one corner written in each session. An
# early abstract of the partition's tree stage serves as well
# (BLOCK_RESULTS set to the partition's base results).
export BLOCK_MASTER     = rar_part
export BLOCK_RESULTS   ?= $(PROJECT_ROOT)/build/flow/rar_part/views
export BLOCK_LEF_VIEWS  = $(BLOCK_RESULTS)/rar_part.lef
export BLOCK_SLOW_VIEWS = $(BLOCK_RESULTS)/rar_part_slow.lib
export BLOCK_FAST_VIEWS = $(BLOCK_RESULTS)/rar_part_fast.lib
export BLOCK_TYP_VIEWS  = $(BLOCK_RESULTS)/rar_part_typ.lib
export BLOCK_GDS_VIEWS  = $(wildcard $(BLOCK_RESULTS)/6_final.gds)

# The partition's GDS holds the SRAM cell. Merged beside it, the kit's SRAM
# GDS laid every SRAM shape twice, so it is merged only while the partition
# has no layout yet.
export ADDITIONAL_GDS   = $(if $(BLOCK_GDS_VIEWS),$(BLOCK_GDS_VIEWS),$(PLATFORM_DIR)/gds/$(SRAM_MASTER).gds)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The partition enters synthesis as a port-only stub, because the RTL's
# parameters do not match the cell that its Liberty view defines.
export TOP_RTL       ?= $(shell python3 $(FLOW_SCRIPTS)/design_files.py $(PROJECT_ROOT)/design.json)
export VERILOG_FILES  = $(filter-out %/rar_part.sv,$(TOP_RTL)) $(PROJECT_ROOT)/build/flow/rar_top/rar_part_stub.v
ifeq ($(strip $(TOP_RTL)),)
  $(error no RTL for rar_top: design.json lists none)
endif
export SDC_FILE       = $(PROJECT_ROOT)/constraints/rar_top/flow.sdc
export RAR_SDC        = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/top_outline.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_replace.tcl
export IO_CONSTRAINTS      = $(FLOW_SCRIPTS)/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export POST_TAPCELL_TCL    = $(FLOW_SCRIPTS)/spare_pads.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/top_taps.tcl

# Outline around the partitions
export TOP_CHANNEL         = 40
export TOP_SPINE           = 241.90
export TOP_UTILIZATION     = 65
export TOP_EDGE            = 20
export MACRO_KEEPOUT       = 20
export MACRO_PIN_KEEPOUT   = 20

# Power grid
export PART_STRAP_WIDTH    = 12.00
export PART_STRAP_PITCH    = 75.60
export TOP_STRAP_WIDTH     = 16.00
export TOP_STRAP_PITCH     = 60.00
export TOP_TAP_LENGTH      = 20.00

# Spare-cell pads
export SPARE_SHARE         = 2.5
export SPARE_REACH         = 150

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY              = 0.62

# Timing-driven placement keeps the resizer's virtual repairs, which raised
# the target density from 0.80 to up to 0.89 and filled the spine's west end
# beyond what legalization after the tree could place (DPL-0036, case F5).
# Discarding them keeps the net weights: the spine stays under 85% in every
# 50 um bin, and setup at global route read -0.04 ns, against -0.17 ns
# without timing-driven placement.
export GPL_KEEP_OVERFLOW          = 0

# Repair margins
# Sign-off extracts the slow corner at 1.12 times the flow's capacitance, and
# the echo words fan out across the whole spine, so long nets are repaired
# with margins on slew, load and setup. The first routed top missed setup by
# 0.59 ns there and had 0.005 ns of hold left.
export SETUP_SLACK_MARGIN         = 0.30
export HOLD_SLACK_MARGIN          = 0.06

# The spine is 86% full after the tree, and legalization after the repair at
# global route failed on two FIFO registers at its west end (DPL-0036 in
# run release-11). The top is repaired on the routed database instead, by
# the repair rounds, whose legalization falls back cell by cell.
export SKIP_INCREMENTAL_REPAIR    = 1
export CAP_MARGIN                 = 20
export SLEW_MARGIN                = 20
export POST_GLOBAL_PLACE_TCL      = $(FLOW_SCRIPTS)/global_place_post.tcl

# Useful skew after the tree (flow/scripts/useful_skew.tcl, design review
# F9): registers with under 0.25 ns of setup slack at their data pins and
# 0.8 ns or more on their own paths take the longest delay stage that keeps
# a port register within 0.35 ns after the mean arrival. Sign-off allows
# 0.5 ns, and its extraction put the tracker's registers 0.1 ns later
# against the mean than the tree step's estimate (run release-14). Each
# stage lists its cells from the leaf net on and its delay at the slow
# corner in ns; the tree step measured 0.43 ns for the second.
export USEFUL_SKEW_STAGES         = {sg13g2_dlygate4sd2_1 sg13g2_buf_2 sg13g2_buf_4 0.55} {sg13g2_dlygate4sd2_1 sg13g2_buf_4 0.48} {sg13g2_dlygate4sd1_1 sg13g2_buf_4 0.40} \
                                    {sg13g2_buf_2 sg13g2_buf_4 0.28} {sg13g2_buf_4 0.17}
export USEFUL_SKEW_BELOW          = 0.25
export USEFUL_SKEW_ROOM           = 0.8
export USEFUL_SKEW_LIMIT          = 0.35
export PRE_DETAIL_PLACE_TCL       = $(FLOW_SCRIPTS)/spare_cells.tcl
export SCAN_CHAINS                = 20:clk 21:clk 22:clk 23:clk 24:ring_clk
export SCAN_BLOCKS                = rar_part 5
export SCAN_MAX_LENGTH            = 1000

# The chains are put back in order of clock arrival after the tree and its
# useful skew (flow/scripts/scan_order.tcl), so that shift paths need no hold
# cells in the spine.
export SCAN_ORDER_BIN             = 0.05

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = TopMetal2
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_antennas.tcl

# Decap before detailed routing
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/decap.tcl
export DECAP_CELLS          = sg13g2_decap_8 sg13g2_decap_4
export DECAP_SHARE          = 52
# At the freeze outline the spine's gaps of under four sites hold 41% of its
# free sites, so no more than 53.5% can take decap (run release-6's global
# route). The share leaves room under that bound and above the 50% target.

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Decap went in before detailed routing, so filling uses plain fill cells
# only.
export FILL_CELLS      = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Metal fill for the density rules, kept out of the partitions' obstructions
export USE_FILL        = 1
