# ============================================================================
# config.mk : rar_part flow settings by stage
# ============================================================================

export DESIGN_NAME     = rar_part
export DESIGN_NICKNAME = rar_part

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export PART_RTL      ?= $(shell python3 $(FLOW_SCRIPTS)/design_files.py $(PROJECT_ROOT)/designs/rar_part.json)
export VERILOG_FILES  = $(PART_RTL)
ifeq ($(strip $(PART_RTL)),)
  $(error no RTL for rar_part: designs/rar_part.json lists none)
endif
export SDC_FILE       = $(PROJECT_ROOT)/constraints/rar_part/flow.sdc
export RAR_SDC        = $(SDC_FILE)
export RAR_BOUNDARY   = $(PROJECT_ROOT)/constraints/rar_part/boundary.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/part_outline.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/floorplan_post.tcl
export IO_CONSTRAINTS      = $(FLOW_SCRIPTS)/part_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/part_macros.tcl
export POST_TAPCELL_TCL    = $(FLOW_SCRIPTS)/spare_pads.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/part_pdn.tcl

# Outline
# The corridors beside the SRAM stack carry every vertical net between the
# bank channels and the main band, near 300 past the lowest SRAM, so they
# are 100 um wide; at 60 um global routing overflowed there.
export PART_UTILIZATION    = 56
export PART_CORRIDOR       = 100
export PART_CHANNEL        = 70
export PART_CHANNEL_FILL   = 56
export MACRO_KEEPOUT       = 10
export MACRO_PIN_KEEPOUT   = 40
export PART_MARGIN         = 10
export PART_STRAP_WIDTH    = 12.00
export PART_STRAP_PITCH    = 75.60

# SRAM input hold cells, two on each driven net
export SRAM_HOLD_CELL      = sg13g2_dlygate4sd3_1

# Spare-cell pads
export SPARE_SHARE         = 2.5
export SPARE_REACH         = 150

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY              = 0.62
export POST_GLOBAL_PLACE_TCL      = $(FLOW_SCRIPTS)/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL       = $(FLOW_SCRIPTS)/spare_cells.tcl
export SCAN_CHAINS                = 0:clk 1:clk 2:clk 3:clk 4:ring_clk
export SCAN_MAX_LENGTH            = 1000

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Decap before detailed routing, plain fill after it
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/decap.tcl
export DECAP_CELLS          = sg13g2_decap_8 sg13g2_decap_4
export DECAP_SHARE          = 60
export FILL_CELLS           = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Metal fill
# TopMetal2 belongs to the top's grid over the partition, so the fill rules
# are a copy of the kit's without it, which flow/Makefile writes and passes
# as FILL_CONFIG.
export USE_FILL = 1

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

export PART_VIEWS = $(WORK_HOME)/views
