# ============================================================================
# common.mk : flow settings shared by rar_part and rar_top
# ============================================================================

export PLATFORM      = ihp-sg13g2
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS  = $(PROJECT_ROOT)/flow/scripts

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The SRAM's Liberty gives A_DOUT a capacitance limit of 6.4e-14 pF, which
# stops the resizer, so the flow reads copies with the intended 0.064 pF.
export SRAM_MASTER = RM_IHPSG13_1P_256x64_c2_bm_bist
export SRAM_VIEWS  = $(PROJECT_ROOT)/build/flow/views

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(SRAM_VIEWS)/$(SRAM_MASTER)_slow_1p08V_125C.lib \
                         $(BLOCK_SLOW_VIEWS)
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(SRAM_VIEWS)/$(SRAM_MASTER)_fast_1p32V_m55C.lib \
                         $(BLOCK_FAST_VIEWS)
export TYP_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(SRAM_VIEWS)/$(SRAM_MASTER)_typ_1p20V_25C.lib \
                         $(BLOCK_TYP_VIEWS)
export LIB_FILES       = $(TYP_LIB_FILES)
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/$(SRAM_MASTER)_typ_1p20V_25C.lib $(BLOCK_TYP_VIEWS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef $(BLOCK_LEF_VIEWS)
export ADDITIONAL_GDS  = $(PLATFORM_DIR)/gds/$(SRAM_MASTER).gds $(BLOCK_GDS_VIEWS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1
export ABC_CLOCK_PERIOD_IN_PS = 7299

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export HOLD_SLACK_MARGIN  = 0.03
export SETUP_SLACK_MARGIN = 0.0

# Tie cells shared by pins within one bin, up to the fanout limit
export TIE_SHARE_BIN   = 30
export TIE_SHARE_LOADS = 8

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder takes the strongest buffer of an open list, which gave a
# tree of sg13g2_buf_16 throughout. A leaf drives at most eight clock pins,
# so the sinks' clusters get sg13g2_buf_4 and the trunk sg13g2_buf_8.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export CTS_ROOT_CELL          = sg13g2_buf_8
export CTS_LEAF_CELL          = sg13g2_buf_4
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -distance_between_buffers $(CTS_BUF_DISTANCE) -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf $(CTS_ROOT_CELL) \
                                -sink_clustering_buffer $(CTS_LEAF_CELL)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
