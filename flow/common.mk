# ---------------------------------------------------------------------------
# common.mk : flow settings shared by the partitions
# ---------------------------------------------------------------------------

PARTITION_FLOW_DIR           := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(PARTITION_FLOW_DIR)/levels.mk

# ===========================================================================
# Platform and libraries
# ===========================================================================

export PLATFORM               = asap7
export CORNER                 = WC
export ASAP7_USE_VT           = RVT LVT SLVT
export ADDITIONAL_LEFS        = $(MACRO_LEFS)
export ADDITIONAL_LIBS        = $(MACRO_LIBS)

# Repair works at both corners; the SRAMs have one view, used at both.
# Hold loses about 6 ps between global route and extraction, and a block
# reads 4 to 6 ps worse in flat timing; 15 ps leaves some 10 ps at sign-off.
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 10

# ===========================================================================
# Netlist
# ===========================================================================

export VERILOG_FILES          = $(SYNTH_NETLIST_FILES)
export SYNTH_HIERARCHICAL     = 0

# ===========================================================================
# Floorplan
# ===========================================================================

# Rows stop 1 um short of a macro, its keep-out for pin access.
export MACRO_ROWS_HALO_X      = 1.0
export MACRO_ROWS_HALO_Y      = 1.0
export MACRO_PLACE_HALO       = 1.0 1.0
export MACRO_PLACEMENT_TCL    = $(PARTITION_FLOW_DIR)/scripts/macro_place.tcl
export POST_FLOORPLAN_TCL     = $(PARTITION_FLOW_DIR)/scripts/scan_swap.tcl
export PDN_TCL                = $(PARTITION_FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL           = $(PARTITION_FLOW_DIR)/scripts/pdn_check.tcl
export SKIP_REPAIR_TIE_FANOUT = 0

# ===========================================================================
# Placement
# ===========================================================================

export PRE_IO_PLACEMENT_TCL   = $(PARTITION_FLOW_DIR)/scripts/pins.tcl
export POST_GLOBAL_PLACE_TCL  = $(PARTITION_FLOW_DIR)/scripts/post_global_place.tcl
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ===========================================================================
# Clock tree
# ===========================================================================

# The tree is built from BUFx12 with clock wires priced on M5, and the SRAMs
# hang on the register tree. Port delays follow the built tree, so timing
# is repaired only after the constraints are read again (cts_repair.tcl).
export CTS_ARGS               = -buf_list BUFx12_ASAP7_75t_R -root_buf BUFx12_ASAP7_75t_R \
                                -sink_clustering_size 24 -sink_clustering_max_diameter 30 \
                                -max_skew 25 -max_slew 60
export PRE_CTS_TCL            = $(PARTITION_FLOW_DIR)/scripts/pre_cts.tcl
export POST_CTS_TCL           = $(PARTITION_FLOW_DIR)/scripts/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PARTITION_SDC          = $(call LEVEL_SDC,$(DESIGN_NAME))

# ===========================================================================
# Routing
# ===========================================================================

export MIN_ROUTING_LAYER      = M2
export MIN_CLK_ROUTING_LAYER  = M4
export MAX_ROUTING_LAYER      = M6
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5

# ===========================================================================
# Layout output
# ===========================================================================

# The SRAMs have no layout of their own.
export GDS_ALLOW_EMPTY        = fakeram.*

# ===========================================================================
# Reports
# ===========================================================================

export SKIP_REPORT_METRICS    = 1
