# ---------------------------------------------------------------------------
# tools.mk : tool commands, synthesis and equivalence rules
# ---------------------------------------------------------------------------

ifndef TOOLS_MK
TOOLS_MK := 1

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../flow/levels.mk)

# ===========================================================================
# Commands
# ===========================================================================

GATESYN        ?= gatesyn
LAYPNR         ?= /usr/local/bin/laypnr
EQCHECK        ?= eqcheck
OPENROAD       ?= openroad
TOOLS_DIR      := $(FLOW_ROOT)/tools

# the layout tool that runs the flow's stages, the one that draws, and the
# one whose extraction the top's route ECO times on (tools/README.rst)
PNR_EXE        := $(LAYPNR)
VIEW_EXE       := $(OPENROAD)
RC_EXE         := $(OPENROAD)

# ===========================================================================
# Synthesis
# ===========================================================================

SYNTH_NETLIST_OF = $(FLOW_BUILD)/$(1)/synth/$(1).v

# $(1) level, $(2) its work folder, $(3) the sources (A0's, or B0's copy)
define synthesis_rules
$(2)/stamps/synth.sha: FORCE | $(call LEVEL_SDC,$(1))
	@mkdir -p $$(dir $$@)
	@{ sha256sum $(3) $(call LEVEL_SDC,$(1)) $(TOOLS_DIR)/synth.tcl; \
	   echo '$(SYNTH_LIB_FILES) $(FLOW_DONT_USE) $(FLOW_BLACKBOXES_$(1))'; } > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(2)/synth/$(1).v: $(2)/stamps/synth.sha | $(call LEVEL_SDC,$(1))
	@mkdir -p $(2)/synth
	rm -rf $(2)/synth/stages
	cd $(2)/synth && \
	SYNTH_TOP='$(FLOW_TOP_$(1))' SYNTH_SOURCES='$(3)' SYNTH_SDC='$(call LEVEL_SDC,$(1))' \
	SYNTH_LIBS='$(SYNTH_LIB_FILES)' SYNTH_DONT_USE='$(FLOW_DONT_USE)' \
	SYNTH_BLACKBOXES='$(FLOW_BLACKBOXES_$(1))' SYNTH_NETLIST=$$@ \
	SYNTH_STAGES=$(2)/synth/stages SYNTH_REPORTS=$(2)/synth/reports \
	NUM_CORES=$(NUM_CORES) \
	$(GATESYN) $(TOOLS_DIR)/synth.tcl > $(2)/synth/synth.log 2>&1 || \
	{ tail -30 $(2)/synth/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|PROOF-001" $(2)/synth/synth.log || true
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call synthesis_rules,$(level),$(FLOW_BUILD)/$(level),$(FLOW_RTL_SOURCES))))
$(foreach level,$(FLOW_LEVELS),$(eval .PHONY: synth-$(level)))
$(foreach level,$(FLOW_LEVELS),$(eval synth-$(level): $(call SYNTH_NETLIST_OF,$(level))))

# ===========================================================================
# Equivalence of the partitions
# ===========================================================================

# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real job folder with its inputs one folder below.
EQ_DIR           = $(FLOW_BUILD)/$(1)/eqcheck
EQ_WALL_SECONDS ?= 1800
EQ_LIB_FILES     = $(call cell_libs,RVT LVT SLVT,SS) $(MACRO_LIBS)

define equivalence_rules
.PHONY: equivalence-$(1) equivalence-$(1)-placed
equivalence-$(1): $(call SYNTH_NETLIST_OF,$(1))
	EQ_LIBS='$(EQ_LIB_FILES)' NUM_CORES=$(NUM_CORES) $(TOOLS_DIR)/eqcheck.sh $(call EQ_DIR,$(1))/synth $(FLOW_TOP_$(1)) $(call SYNTH_NETLIST_OF,$(1)) \
	  $(FLOW_BUILD)/$(1)/synth/stages $(EQ_WALL_SECONDS) $(FLOW_RTL_SOURCES)

equivalence-$(1)-placed: $(FLOW_BUILD)/$(1)/placed.v
	EQ_LIBS='$(EQ_LIB_FILES)' NUM_CORES=$(NUM_CORES) $(TOOLS_DIR)/eqcheck.sh $(call EQ_DIR,$(1))/placed $(FLOW_TOP_$(1)) $(FLOW_BUILD)/$(1)/placed.v \
	  $(FLOW_BUILD)/$(1)/synth/stages $(EQ_WALL_SECONDS) $(FLOW_RTL_SOURCES)
endef

$(foreach level,$(FLOW_PLACED_LEVELS),$(eval $(call equivalence_rules,$(level))))

# A B0 netlist against B0's sources: $(1) level, $(2) netlist, $(3) sources.
# The top holds two clocks and reads its partitions as black boxes.
define b0_equivalence_rules
.PHONY: equivalence-b0-$(1)
equivalence-b0-$(1): $(2) $(FLOW_BUILD)/$(1)/b0/synth/$(1).v
	EQ_LIBS='$(EQ_LIB_FILES)' NUM_CORES=$(NUM_CORES) EQ_CLOCKS='$(EQ_CLOCKS_$(1))' \
	  EQ_BLACKBOXES='$(FLOW_BLACKBOXES_$(1))' EQ_RESETS='$(EQ_RESETS_$(1))' \
	  $(TOOLS_DIR)/eqcheck.sh $(call EQ_DIR,$(1))/b0 $(FLOW_TOP_$(1)) $(2) \
	  $(FLOW_BUILD)/$(1)/b0/synth/stages:$(FLOW_BUILD)/$(1)/synth/stages $(EQ_WALL_SECONDS) $(3)
endef

# A B0 netlist is its A0 netlist with the ECO, so A0's synthesis stages
# guide the proof beside B0's: with B0's alone the top's proof used up its
# budget with no relation found (exit 2), with both it proved B0 equal.
# The top's registers are related only from its two resets on: without
# them the proof found no relation (exit 2), with them A0's top proved
# equal in a minute.
EQ_CLOCKS_l2mc_lane := clk
EQ_CLOCKS_l2mc      := clk axi_clk
EQ_RESETS_l2mc      := rst_n: 0, axi_rst_n: 0

.PHONY: FORCE
FORCE:

endif
