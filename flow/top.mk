# ---------------------------------------------------------------------------
# top.mk : top level floorplan and placement
# ---------------------------------------------------------------------------

# Included after flow.mk, whose folders, libraries and commands it uses.

TOP_LEVEL       := l2mc
TOP_PARTITIONS  := l2mc_lane l2mc_update
TOP_DIR         := $(call level_dir,$(TOP_LEVEL))
TOP_RESULTS     := $(call results_dir,$(TOP_LEVEL))
TOP_REPORTS     := $(call reports_dir,$(TOP_LEVEL))
TOP_CONFIG      := $(FLOW_ROOT)/flow/$(TOP_LEVEL)/config.mk
TRIAL_VIEWS     := $(TOP_DIR)/partition_views

# The top is judged legalized, after the repair of long wires, which its
# broadcast and scan wires need.
TOP_STAGE       := 3_5_place_dp

# ===========================================================================
# Partition views
# ===========================================================================

# A partition's routed views (NAME.lef, NAME_slow.lib, NAME_fast.lib in its
# views folder) serve once they exist. Before that the top reads views of
# the placed partition, written here, for floorplanning trials only: their
# clock is ideal and their wires are estimated. Neither is ever rebuilt from
# here: the top reads the partitions' files, and only their content starts
# the top again.
routed_views     = $(and $(wildcard $(FLOW_BUILD)/$(1)/views/$(1).lef),$(wildcard $(FLOW_BUILD)/$(1)/views/$(1)_slow.lib),$(wildcard $(FLOW_BUILD)/$(1)/views/$(1)_fast.lib))
partition_views  = $(if $(call routed_views,$(1)),$(FLOW_BUILD)/$(1)/views,$(TRIAL_VIEWS))
partition_placed = $(call results_dir,$(1))/3_3_place_gp.odb
TRIAL_LEVELS     = $(foreach level,$(TOP_PARTITIONS),$(if $(call routed_views,$(level)),,$(level)))
TRIAL_FILES      = $(foreach level,$(TRIAL_LEVELS),$(TRIAL_VIEWS)/$(level).lef $(TRIAL_VIEWS)/$(level)_slow.lib $(TRIAL_VIEWS)/$(level)_fast.lib)

TOP_PARTITION_LEFS      = $(foreach level,$(TOP_PARTITIONS),$(call partition_views,$(level))/$(level).lef)
TOP_PARTITION_SLOW_LIBS = $(foreach level,$(TOP_PARTITIONS),$(call partition_views,$(level))/$(level)_slow.lib)
TOP_PARTITION_FAST_LIBS = $(foreach level,$(TOP_PARTITIONS),$(call partition_views,$(level))/$(level)_fast.lib)

CORNER_LIBS_slow = $(call cell_libs,RVT LVT SLVT,SS) $(MACRO_LIBS)
CORNER_LIBS_fast = $(call cell_libs,RVT LVT SLVT,FF) $(MACRO_LIBS)

# The placed partition is only read here, never rebuilt: its content stamp
# starts the views again.
define trial_view_rules
$(TRIAL_VIEWS)/$(1).sha: FORCE
	@mkdir -p $$(dir $$@)
	@test -f $(call partition_placed,$(1)) || { echo "top.mk: no placed $(1); run make place-$(1)"; exit 1; }
	@sha256sum $(call partition_placed,$(1)) $(call SDC_FUNC,$(1)) $(FLOW_SCRIPTS)/top_partition_views.tcl > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(TRIAL_VIEWS)/$(1)_views.sdc: $(call SDC_FUNC,$(1))
	@mkdir -p $$(dir $$@)
	grep -v '^set_driving_cell' $$< > $$@

$(TRIAL_VIEWS)/$(1).lef: $(TRIAL_VIEWS)/$(1).sha
	@echo "views: $(1) abstract"
	@cd $(TRIAL_VIEWS) && LEVEL=$(1) VIEW=lef ODB=$(call partition_placed,$(1)) OUTPUT=$$@ \
	  $(PNR_EXE) -exit $(FLOW_SCRIPTS)/top_partition_views.tcl > $(1)_lef.log 2>&1 || { tail -5 $(1)_lef.log; exit 1; }

$(TRIAL_VIEWS)/$(1)_%.lib: $(TRIAL_VIEWS)/$(1).sha $(TRIAL_VIEWS)/$(1)_views.sdc
	@echo "views: $(1) timing, $$* corner"
	@cd $(TRIAL_VIEWS) && LEVEL=$(1) VIEW=timing CORNER=$$* CORNER_LIBS='$$(CORNER_LIBS_$$*)' \
	  ODB=$(call partition_placed,$(1)) SDC=$(TRIAL_VIEWS)/$(1)_views.sdc PLATFORM_DIR=$(ASAP7_DIR) OUTPUT=$$@ \
	  $(PNR_EXE) -exit $(FLOW_SCRIPTS)/top_partition_views.tcl > $(1)_$$*.log 2>&1 || { tail -5 $(1)_$$*.log; exit 1; }
endef

$(foreach level,$(TOP_PARTITIONS),$(eval $(call trial_view_rules,$(level))))

# trial views of the partitions that have no routed views yet
.PHONY: views-l2mc
views-l2mc: $(TRIAL_FILES)

# ===========================================================================
# Stock flow call
# ===========================================================================

TOP_FLOORPLAN_INPUTS = $(TOP_CONFIG) $(FLOW_ROOT)/flow/common.mk $(FLOW_ROOT)/flow/levels.mk \
                       $(FLOW_SCRIPTS)/top_floorplan.tcl $(FLOW_SCRIPTS)/top_pdn.tcl \
                       $(FLOW_SCRIPTS)/scan_swap.tcl $(FLOW_SCRIPTS)/pdn_check.tcl
TOP_PLACE_INPUTS     = $(FLOW_SCRIPTS)/top_pins.tcl $(FLOW_SCRIPTS)/top_post_global_place.tcl \
                       $(FLOW_SCRIPTS)/top_spares.tcl $(FLOW_SCRIPTS)/top_scan.tcl \
                       $(FLOW_SCRIPTS)/top_post_resize.tcl

top_flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(TOP_DIR) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  TOP_PARTITION_LEFS='$(TOP_PARTITION_LEFS)' \
  TOP_PARTITION_SLOW_LIBS='$(TOP_PARTITION_SLOW_LIBS)' \
  TOP_PARTITION_FAST_LIBS='$(TOP_PARTITION_FAST_LIBS)' \
  SYNTH_NETLIST_FILES=$(TOP_RESULTS)/1_2_yosys.v \
  SDC_FILE=$(TOP_RESULTS)/1_2_yosys.sdc \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# ===========================================================================
# Placement of the top
# ===========================================================================

$(TOP_DIR)/stamps/floorplan.sha: FORCE | views-l2mc
	@mkdir -p $(dir $@)
	@sha256sum $(TOP_FLOORPLAN_INPUTS) $(TOP_PARTITION_LEFS) $(TOP_PARTITION_SLOW_LIBS) $(TOP_PARTITION_FAST_LIBS) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(TOP_DIR)/stamps/place.sha: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(TOP_PLACE_INPUTS) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(TOP_RESULTS)/$(TOP_STAGE).odb: $(call SYNTH_NETLIST_OF,$(TOP_LEVEL)) $(call LEVEL_SDC,$(TOP_LEVEL)) \
    $(TOP_DIR)/stamps/floorplan.sha $(TOP_DIR)/stamps/place.sha
	@mkdir -p $(TOP_RESULTS)
	@cmp -s $(call SYNTH_NETLIST_OF,$(TOP_LEVEL)) $(TOP_RESULTS)/1_2_yosys.v || \
	  { cp $(call SYNTH_NETLIST_OF,$(TOP_LEVEL)) $(TOP_RESULTS)/1_2_yosys.v; rm -f $(TOP_RESULTS)/[123]_*.odb; }
	@cmp -s $(call LEVEL_SDC,$(TOP_LEVEL)) $(TOP_RESULTS)/1_2_yosys.sdc || \
	  { cp $(call LEVEL_SDC,$(TOP_LEVEL)) $(TOP_RESULTS)/1_2_yosys.sdc; rm -f $(TOP_RESULTS)/[123]_*.odb; }
	@test $(TOP_DIR)/stamps/floorplan.sha -ot $(TOP_RESULTS)/2_1_floorplan.odb || rm -f $(TOP_RESULTS)/[23]_*.odb
	@test $(TOP_DIR)/stamps/place.sha -ot $(TOP_RESULTS)/3_1_place_gp_skip_io.odb || rm -f $(TOP_RESULTS)/3_*.odb
	$(top_flow_make) $(TOP_STAGE)
	@touch $@

$(TOP_DIR)/placed.def $(TOP_DIR)/placed.v: $(TOP_RESULTS)/$(TOP_STAGE).odb
	cd $(TOP_DIR) && ODB=$< DEF=$(TOP_DIR)/placed.def NETLIST=$(TOP_DIR)/placed.v \
	  $(PNR_EXE) -exit $(FLOW_SCRIPTS)/write_views.tcl > write_views.log 2>&1

.PHONY: place-l2mc report-l2mc check-l2mc picture-l2mc ci-l2mc
place-l2mc: $(TOP_DIR)/placed.def

# ===========================================================================
# Reports, checks and picture
# ===========================================================================

# Placed timing at the slow corner, through the partitions' views, and the
# floorplan's strips and channels.
report-l2mc: $(TOP_DIR)/placed.def
	cd $(TOP_DIR) && ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb SDC=$(TOP_RESULTS)/1_2_yosys.sdc \
	  SLOW_LIBS='$(CORNER_LIBS_slow) $(TOP_PARTITION_SLOW_LIBS)' \
	  PLATFORM_DIR=$(ASAP7_DIR) REPORT=$(TOP_DIR)/placed_timing.rpt \
	  $(PNR_EXE) -exit $(FLOW_SCRIPTS)/top_report.tcl > report_placed.log 2>&1 || \
	  { tail -5 report_placed.log; exit 1; }
	@! grep -E "not found|does nothing" $(TOP_DIR)/report_placed.log
	@sed -n '1,/^Worst paths/p' $(TOP_DIR)/placed_timing.rpt
	@cat $(TOP_REPORTS)/spares.rpt

check-l2mc: $(TOP_DIR)/placed.def
	python3 $(FLOW_ROOT)/scripts/check_top_floorplan.py \
	  --def $(TOP_DIR)/placed.def --config $(TOP_CONFIG) \
	  --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	        $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	        $(TOP_PARTITION_LEFS)

picture-l2mc: $(TOP_DIR)/placed.def
	cd $(TOP_DIR) && QT_QPA_PLATFORM=offscreen DEF=$(TOP_DIR)/placed.def \
	  PLATFORM_DIR=$(ASAP7_DIR) MACRO_LEFS='$(TOP_PARTITION_LEFS)' IMAGE=$(TOP_DIR)/placed \
	  $(VIEW_EXE) -exit $(FLOW_SCRIPTS)/picture.tcl > picture.log 2>&1

ci-l2mc: report-l2mc check-l2mc
