# ---------------------------------------------------------------------------
# config.mk : lane partition flow settings
# ---------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME            = l2mc_lane
export DESIGN_NICKNAME        = l2mc_lane

# ===========================================================================
# Floorplan
# ===========================================================================

# The width follows from eight macro columns, four pin channels, the logic
# between the two macro groups and the port strips. The height is set by the
# utilization target (cells and macros over core) of the first synthesis, in
# whole multiples of two rows.
export DIE_AREA               = 0 0 255.096 106.380
export CORE_AREA              = 0.540 0.540 254.556 105.840
export PLACE_DENSITY          = 0.60

# targets held by the floorplan check
export TARGET_UTILIZATION     = 0.52

# M5 strap pitch of the power grid (pdn.tcl): the first routed lane read
# 1.0019% of static drop at the top of an SRAM channel, against 1%.
export PDN_M5_PITCH = 2.70

# ===========================================================================
# Placement
# ===========================================================================

# Spares and scan chains (spares.tcl, scan_stitch.tcl). The spare clusters
# are sized on the final cell area. The other cells grow SPARE_GROWTH times
# from global placement, from 2832.86 to 3278.7 um2 in the last whole build
# (3322.7 um2 routed, less 44.0 um2 of spares).
export LEVEL_KIND             = partition
export SPARE_GROWTH           = 1.157

# ===========================================================================
# Clock tree
# ===========================================================================

# Mean clock latency of the registers at SS after the tree in release 1.0
# (run 013), which buffers at the tree's root restore (cts_repair.tcl).
export CLOCK_LATENCY_TARGET   = 332.0
