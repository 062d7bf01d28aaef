# ---------------------------------------------------------------------------
# levels.mk : levels, sources, constraints and libraries
# ---------------------------------------------------------------------------

ifndef LEVELS_MK
LEVELS_MK := 1

# ===========================================================================
# Folders
# ===========================================================================

FLOW_ROOT          := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD         ?= $(FLOW_ROOT)/build/flow
FLOW_HOME          ?= /opt/orfs/flow
ASAP7_DIR          := $(FLOW_HOME)/platforms/asap7
LIB_NLDM           := $(ASAP7_DIR)/lib/NLDM
NUM_CORES          ?= 4

# ===========================================================================
# Speed grade
# ===========================================================================

# The constraints serve the 1.2 GHz grade (1200) and the 1.3 GHz grade
# (1300), selected by L2MC_GRADE. The flow builds every layout at one grade,
# FLOW_GRADE, whatever L2MC_GRADE says: L2MC_GRADE names only the grade at
# which a report or an own check judges the layouts, so that a check at
# 1200 reads the layouts built at 1300 and builds none again. Sign-off
# judges each layout at both grades (its configurations set the grade).
FLOW_GRADE         := 1300
export L2MC_GRADE  ?= 1300

# The clock period of the grade that the flow builds at, in ps.
FLOW_CLOCK_PERIOD  := $(if $(filter 1200,$(FLOW_GRADE)),833,769)

# ===========================================================================
# Levels
# ===========================================================================

FLOW_LEVELS                  := l2mc_lane l2mc_update l2mc
FLOW_PLACED_LEVELS           := l2mc_lane l2mc_update

FLOW_TOP_l2mc_lane           := l2mc_lane
FLOW_TOP_l2mc_update         := l2mc_update
FLOW_TOP_l2mc                := l2mc

# the top is built around its partitions, which it reads as black boxes
FLOW_BLACKBOXES_l2mc_lane    :=
FLOW_BLACKBOXES_l2mc_update  :=
FLOW_BLACKBOXES_l2mc         := l2mc_lane l2mc_update

# ===========================================================================
# Sources
# ===========================================================================

FLOW_RTL_PACKAGES  := $(FLOW_ROOT)/rtl/l2mc_tables_pkg.sv $(FLOW_ROOT)/rtl/l2mc_pkg.sv
FLOW_RTL_MODULES   = $(filter-out $(FLOW_RTL_PACKAGES),$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)))
FLOW_RTL_SOURCES   = $(FLOW_RTL_PACKAGES) $(FLOW_RTL_MODULES)

# Each level takes its own functional constraints once they exist, and a
# clock-only trial file from its build folder before that.
SDC_FUNC           = $(FLOW_ROOT)/constraints/$(1)_func.sdc
SDC_TRIAL          = $(FLOW_BUILD)/$(1)/trial.sdc
LEVEL_SDC          = $(if $(wildcard $(call SDC_FUNC,$(1))),$(call SDC_LAYOUT,$(1)),$(call SDC_TRIAL,$(1)))

# A placed partition's flow reads a copy of its functional constraints with
# scan_en left free, so that repair sees the shift paths' hold too
# (flow/backend.mk writes it).
SDC_FLOW           = $(FLOW_BUILD)/$(1)/flow_func.sdc
# the top's constraints with the grade that the flow builds at set in them
SDC_GRADE          = $(FLOW_BUILD)/$(1)/grade_func.sdc
# the first lines of each copy that the flow reads: a copy names its grade,
# so that a stage is redone when the grade changes
SDC_GRADE_LINES    = echo '\# flow copy: the grade that the flow builds at'; echo 'set ::L2MC_GRADE $(FLOW_GRADE)';
SDC_LAYOUT         = $(if $(filter $(1),$(FLOW_PLACED_LEVELS)),$(call SDC_FLOW,$(1)),$(call SDC_GRADE,$(1)))

# ===========================================================================
# Libraries
# ===========================================================================

CELL_GROUPS        := AO INVBUF OA SEQ SIMPLE
CELL_DATES         := AO=211120 INVBUF=220122 OA=211120 SEQ=220123 SIMPLE=211120
cell_lib           = $(LIB_NLDM)/asap7sc7p5t_$(1)_$(2)_$(3)_nldm_$(patsubst $(1)=%,%,$(filter $(1)=%,$(CELL_DATES))).lib$(if $(filter SEQ,$(1)),,.gz)
cell_libs          = $(foreach vt,$(1),$(foreach group,$(CELL_GROUPS),$(call cell_lib,$(group),$(vt),$(2))))

MACRO_LIBS         := $(LIB_NLDM)/fakeram_256x128.lib $(LIB_NLDM)/fakeram_256x64.lib $(LIB_NLDM)/fakeram7_256x32.lib
MACRO_LEFS         := $(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeram_256x64.lef \
                      $(ASAP7_DIR)/lef/fakeram7_256x32.lef

# Synthesis maps to RVT and LVT at the slow corner; SLVT is left to repair.
SYNTH_LIB_FILES    = $(call cell_libs,RVT LVT,SS) $(MACRO_LIBS)

# DFFHQx4 has no scan twin, and the other flops below have none either or
# need an asynchronous control, so every register maps to DFFHQN.
PLATFORM_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
SCAN_DONT_USE      := DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
FLOW_DONT_USE      := $(PLATFORM_DONT_USE) $(SCAN_DONT_USE)

endif
