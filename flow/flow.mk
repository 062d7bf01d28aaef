# ---------------------------------------------------------------------------
# flow.mk : partition flow from netlist to global placement
# ---------------------------------------------------------------------------

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/levels.mk
include $(FLOW_ROOT)/tools/tools.mk

FLOW_SCRIPTS   := $(FLOW_ROOT)/flow/scripts
STAGE_TARGET   ?= 3_3_place_gp

level_dir       = $(FLOW_BUILD)/$(1)
results_dir     = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
reports_dir     = $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base

# Inputs of each stage; a stage and the ones after it run again when the
# content of one of its inputs changes.
FLOORPLAN_INPUTS = $(FLOW_ROOT)/flow/common.mk $(FLOW_ROOT)/flow/levels.mk \
                   $(FLOW_SCRIPTS)/macro_place.tcl $(FLOW_SCRIPTS)/scan_swap.tcl $(FLOW_SCRIPTS)/pdn.tcl \
                   $(FLOW_SCRIPTS)/pdn_check.tcl
PLACE_INPUTS     = $(FLOW_SCRIPTS)/pins.tcl $(FLOW_SCRIPTS)/post_global_place.tcl \
                   $(FLOW_SCRIPTS)/spares.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl

# ===========================================================================
# Stock flow call
# ===========================================================================

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. The netlist and its constraints are copied in, and the flow is told
# not to build them again. The stock flow's stages write files that no rule
# names, so it runs one stage at a time (-j1) even when levels run side by
# side under make -j.
flow_make = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(call level_dir,$(1)) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  SYNTH_NETLIST_FILES=$(call results_dir,$(1))/1_2_yosys.v \
  SDC_FILE=$(call results_dir,$(1))/1_2_yosys.sdc \
  -o $(call results_dir,$(1))/1_2_yosys.v -o $(call results_dir,$(1))/1_2_yosys.sdc

# ===========================================================================
# Trial constraints
# ===========================================================================

define trial_constraints
$(call SDC_TRIAL,$(1)):
	@mkdir -p $$(dir $$@)
	@{ echo '# trial constraints: clock, uncertainty and derates only'; \
	   echo 'create_clock -name clk -period $(FLOW_CLOCK_PERIOD) [get_ports clk]'; \
	   echo 'set_clock_uncertainty -setup 25 [get_clocks clk]'; \
	   echo 'set_clock_uncertainty -hold 8 [get_clocks clk]'; \
	   echo 'set_timing_derate -early 0.95'; \
	   echo 'set_timing_derate -late 1.05'; } > $$@
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call trial_constraints,$(level))))

# The top's flow reads its functional constraints with the grade set in
# them (the partitions' flow copies are made in backend.mk).
$(call SDC_GRADE,l2mc): $(call SDC_FUNC,l2mc) FORCE
	@mkdir -p $(dir $@)
	@{ $(SDC_GRADE_LINES) echo ''; cat $<; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# ===========================================================================
# Placement of a partition
# ===========================================================================

define placement_rules
$(call level_dir,$(1))/stamps/floorplan.sha: FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $(FLOORPLAN_INPUTS) $(FLOW_ROOT)/flow/$(1)/config.mk > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(call level_dir,$(1))/stamps/place.sha: FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $(PLACE_INPUTS) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(call results_dir,$(1))/$(STAGE_TARGET).odb: $(call SYNTH_NETLIST_OF,$(1)) $(call LEVEL_SDC,$(1)) \
    $(call level_dir,$(1))/stamps/floorplan.sha $(call level_dir,$(1))/stamps/place.sha
	@mkdir -p $(call results_dir,$(1))
	@cmp -s $(call SYNTH_NETLIST_OF,$(1)) $(call results_dir,$(1))/1_2_yosys.v || \
	  { cp $(call SYNTH_NETLIST_OF,$(1)) $(call results_dir,$(1))/1_2_yosys.v; rm -f $(call results_dir,$(1))/[123]_*.odb; }
	@cmp -s $(call LEVEL_SDC,$(1)) $(call results_dir,$(1))/1_2_yosys.sdc || \
	  { cp $(call LEVEL_SDC,$(1)) $(call results_dir,$(1))/1_2_yosys.sdc; rm -f $(call results_dir,$(1))/[123]_*.odb; }
	@test $(call level_dir,$(1))/stamps/floorplan.sha -ot $(call results_dir,$(1))/2_1_floorplan.odb || \
	  rm -f $(call results_dir,$(1))/[23]_*.odb
	@test $(call level_dir,$(1))/stamps/place.sha -ot $(call results_dir,$(1))/3_1_place_gp_skip_io.odb || \
	  rm -f $(call results_dir,$(1))/3_*.odb
	$(call flow_make,$(1)) $(STAGE_TARGET)
	@touch $$@

$(call level_dir,$(1))/placed.def $(call level_dir,$(1))/placed.v: $(call results_dir,$(1))/$(STAGE_TARGET).odb
	cd $(call level_dir,$(1)) && ODB=$$< DEF=$(call level_dir,$(1))/placed.def \
	  NETLIST=$(call level_dir,$(1))/placed.v $(PNR_EXE) -exit $(FLOW_SCRIPTS)/write_views.tcl > write_views.log 2>&1

.PHONY: place-$(1) report-$(1) check-$(1) picture-$(1) ci-$(1)
place-$(1): $(call level_dir,$(1))/placed.def

# Constraints that match nothing fail the report, as do unconstrained
# endpoints and loose supply pins (report_placed.tcl).
report-$(1): $(call level_dir,$(1))/placed.def
	cd $(call level_dir,$(1)) && ODB=$(call results_dir,$(1))/$(STAGE_TARGET).odb \
	  SDC=$(call results_dir,$(1))/1_2_yosys.sdc LEVEL=$(1) \
	  SLOW_LIBS='$(call cell_libs,RVT LVT SLVT,SS) $(MACRO_LIBS)' \
	  FAST_LIBS='$(call cell_libs,RVT LVT SLVT,FF) $(MACRO_LIBS)' \
	  PLATFORM_DIR=$(ASAP7_DIR) REPORT=$(call level_dir,$(1))/placed_timing.rpt \
	  $(PNR_EXE) -exit $(FLOW_SCRIPTS)/report_placed.tcl > report_placed.log 2>&1 || \
	  { tail -5 report_placed.log; exit 1; }
	@! grep -E "not found|does nothing" $(call level_dir,$(1))/report_placed.log
	@head -22 $(call level_dir,$(1))/placed_timing.rpt
	@cat $(call reports_dir,$(1))/spares.rpt

check-$(1): $(call level_dir,$(1))/placed.def
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --level $(1) \
	  --def $(call level_dir,$(1))/placed.def --config $(FLOW_ROOT)/flow/$(1)/config.mk \
	  --chains $(call results_dir,$(1))/scan_chains.txt \
	  --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	        $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	        $(MACRO_LEFS)

picture-$(1): $(call level_dir,$(1))/placed.def
	cd $(call level_dir,$(1)) && QT_QPA_PLATFORM=offscreen DEF=$(call level_dir,$(1))/placed.def \
	  PLATFORM_DIR=$(ASAP7_DIR) MACRO_LEFS='$(MACRO_LEFS)' IMAGE=$(call level_dir,$(1))/placed \
	  $(VIEW_EXE) -exit $(FLOW_SCRIPTS)/picture.tcl > picture.log 2>&1

ci-$(1): report-$(1) check-$(1)
endef

$(foreach level,$(FLOW_PLACED_LEVELS),$(eval $(call placement_rules,$(level))))

# ===========================================================================
# Continuous integration
# ===========================================================================

# CI places the lane, the partition that is placed four times, and proves
# its placed netlist equal to the RTL.
.PHONY: flow-ci
flow-ci: ci-l2mc_lane equivalence-l2mc_lane-placed
