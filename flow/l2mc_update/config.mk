# ---------------------------------------------------------------------------
# config.mk : update partition flow settings
# ---------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME            = l2mc_update
export DESIGN_NICKNAME        = l2mc_update

# ===========================================================================
# Floorplan
# ===========================================================================

# The height holds an upright 256x128 SRAM and its halos; the top of the
# core sits 0.24 um above the SRAMs, so no row forms there. The width is set
# by the utilization target of the first synthesis.
export DIE_AREA               = 0 0 151.740 86.940
export CORE_AREA              = 0.540 0.540 151.200 86.400
export PLACE_DENSITY          = 0.60

# targets held by the floorplan check
export TARGET_UTILIZATION     = 0.54

# ===========================================================================
# Placement
# ===========================================================================

# Spares and scan chains (spares.tcl, scan_stitch.tcl). The spare clusters
# are sized on the final cell area. The other cells grow SPARE_GROWTH times
# from global placement, from 1052.05 to 1183.6 um2 in the last whole build
# (1200.5 um2 routed, less 16.9 um2 of spares).
export LEVEL_KIND             = partition
export SPARE_GROWTH           = 1.125

# ===========================================================================
# Clock tree
# ===========================================================================

# Mean clock latency of the registers at SS after the tree in release 1.0
# (run 013), which buffers at the tree's root restore (cts_repair.tcl).
export CLOCK_LATENCY_TARGET   = 282.9
