# ---------------------------------------------------------------------------
# config.mk : top level flow settings
# ---------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME            = l2mc
export DESIGN_NICKNAME        = l2mc

# ===========================================================================
# Partitions
# ===========================================================================

# The partitions are hard blocks here. top.mk names their views: the routed
# partitions' once they exist, placed-stage views before that.
ifeq ($(strip $(TOP_PARTITION_LEFS)),)
$(error config.mk: TOP_PARTITION_LEFS is empty; run the top through flow/top.mk)
endif

export ADDITIONAL_LEFS        = $(TOP_PARTITION_LEFS)
export ADDITIONAL_LIBS        = $(TOP_PARTITION_SLOW_LIBS)
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(TOP_PARTITION_SLOW_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(TOP_PARTITION_FAST_LIBS)

# ===========================================================================
# Floorplan
# ===========================================================================

# Width: west strip, a lane (255.096) and east strip. Height, south to north:
# south strip, lane 3, lane 2, update partition, lane 1 and lane 0 with the
# channels between them, and a routing margin for the scan pins.
#   0.54 + 10.80 + 106.38 + 5.94 + 106.38 + 5.40 + 86.94 + 5.94 + 106.38
#   + 5.94 + 106.38 + 4.32 + 0.54 = 551.88
export DIE_AREA               = 0 0 290.520 551.880
export CORE_AREA              = 0.540 0.540 289.980 551.340

# Strips and channels in um, used by top_floorplan.tcl. Channels run south
# to north: lane 3 to lane 2, lane 2 to update, update to lane 1, lane 1 to
# lane 0. Each keeps the pins of the partitions above and below on their
# tracks and the supply rails of a mirrored lane in step.
export TOP_WEST_STRIP         = 17.172
export TOP_SOUTH_STRIP        = 10.800
export TOP_CHANNELS           = 5.940 5.400 5.940 5.940
export TOP_NORTH_MARGIN       = 4.320

# width of the register port region, centred in the south strip
export TOP_REGISTER_WIDTH     = 144.0

export PLACE_DENSITY          = 0.55

export MACRO_PLACEMENT_TCL    = $(PARTITION_FLOW_DIR)/scripts/top_floorplan.tcl
export PDN_TCL                = $(PARTITION_FLOW_DIR)/scripts/top_pdn.tcl

# ===========================================================================
# Placement
# ===========================================================================

export PRE_IO_PLACEMENT_TCL   = $(PARTITION_FLOW_DIR)/scripts/top_pins.tcl
export POST_GLOBAL_PLACE_TCL  = $(PARTITION_FLOW_DIR)/scripts/top_post_global_place.tcl
export POST_RESIZE_TCL        = $(PARTITION_FLOW_DIR)/scripts/top_post_resize.tcl

# Spares and scan chains (spares.tcl, scan_stitch.tcl). The spare clusters
# are sized on the final cell area. The other cells grow SPARE_GROWTH times
# from global placement, from 1915.46 to 2723.3 um2 in the last whole build
# (2761.3 um2 routed, less 38.0 um2 of spares). Only the clusters next to
# the status register groups (flops:clock) hold flops, and the top's own
# flops form a chain for each clock (chain:clock).
export LEVEL_KIND             = top
export SPARE_GROWTH           = 1.422
export SPARE_FLOP_GROUPS      = u_axi_regs.status_*:axi_clk u_command.*:clk
# A neighbour cluster beside the status registers holds B0 change 2's gate
# list. It goes into free row space after the tree and repair
# (spare_neighbour.tcl), so that the tree is the one built without it; put
# in at global placement instead, it moved the tree and the top missed
# 1.3 GHz (run 020).
export SPARE_NEIGHBOUR        = 1
export SCAN_CHAIN_CLOCKS      = 10:clk 11:axi_clk

# ===========================================================================
# Clock tree
# ===========================================================================

# The tree balances the top's registers against the partitions' insertion
# delay, which their timing views carry. The partitions' own pre- and
# post-tree scripts handle SRAMs, so the top has its own. Port delays follow
# the built tree, so timing is repaired only after the flow copy of the
# constraints (scan_en left free) is read again.
export PRE_CTS_TCL            = $(PARTITION_FLOW_DIR)/scripts/top_pre_cts.tcl
export POST_CTS_TCL           = $(PARTITION_FLOW_DIR)/scripts/top_cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_FLOW_SDC          ?=

# axi_clk's tree is balanced at this stage this much ahead of clk's, in ps
# (top_cts_repair.tcl). With the lanes' later insertion delay, 45 ps left
# axi_clk 100 ps ahead of clk once routed, and the counter read path into
# the read data register missed by 11.5 ps.
export TOP_AXI_EARLY          = 0

# The west request registers' own tree is delayed at this stage until they
# stand this much ahead of the top's mean latency at SS, in ps
# (top_cts_repair.tcl): their ports' window widens by about 0.4 ps for each
# (run 016), and the clock check holds port registers within 5% of the
# period (38 ps at 769 ps) of the mean.
export TOP_WEST_EARLY         = 25

# ===========================================================================
# Routing
# ===========================================================================

# The top routes over the partitions on M7; M8 and M9 carry the supply.
export MAX_ROUTING_LAYER      = M7
export MIN_CLK_ROUTING_LAYER  = M6
export PRE_GLOBAL_ROUTE_TCL   = $(PARTITION_FLOW_DIR)/scripts/top_global_route.tcl

# Setup and hold are repaired once more on extracted wires after detailed
# routing, where the port windows of the request inputs lost up to 10 ps of
# hold against the global route's estimate.
export POST_DETAIL_ROUTE_TCL  = $(PARTITION_FLOW_DIR)/scripts/top_route_repair.tcl

# ===========================================================================
# Layout output
# ===========================================================================

# The partitions' layouts are merged into the top's GDS.
export ADDITIONAL_GDS         = $(TOP_PARTITION_GDS)

# The platform gives M8 and M9 no resistance, which stops the final drop
# analysis; top_final_rc.tcl sets them.
export PRE_FINAL_REPORT_TCL   = $(PARTITION_FLOW_DIR)/scripts/top_final_rc.tcl
