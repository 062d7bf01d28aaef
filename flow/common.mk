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
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export HOLD_SLACK_MARGIN      = 10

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

export POST_CTS_TCL           = $(PARTITION_FLOW_DIR)/scripts/post_cts.tcl

# ===========================================================================
# Routing
# ===========================================================================

export MIN_ROUTING_LAYER      = M2
export MIN_CLK_ROUTING_LAYER  = M4
export MAX_ROUTING_LAYER      = M6
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5

# ===========================================================================
# Reports
# ===========================================================================

export SKIP_REPORT_METRICS    = 1
