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
