# ---------------------------------------------------------------------------
# top.mk : top level from floorplan to layout and views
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
TOP_PARTITION_GDS       = $(foreach level,$(TOP_PARTITIONS),$(FLOW_BUILD)/$(level)/views/$(level).gds)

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
                       $(FLOW_SCRIPTS)/spares.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl \
                       $(FLOW_SCRIPTS)/top_post_resize.tcl

top_flow_make = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(TOP_DIR) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  TOP_PARTITION_LEFS='$(TOP_PARTITION_LEFS)' \
  TOP_PARTITION_SLOW_LIBS='$(TOP_PARTITION_SLOW_LIBS)' \
  TOP_PARTITION_FAST_LIBS='$(TOP_PARTITION_FAST_LIBS)' \
  TOP_PARTITION_GDS='$(TOP_PARTITION_GDS)' \
  TOP_FLOW_SDC=$(TOP_FLOW_SDC) TOP_FUNC_SDC=$(call SDC_FUNC,$(TOP_LEVEL)) ECO_RC_EXE=$(RC_EXE) \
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

# ===========================================================================
# Constraints after placement
# ===========================================================================

# The flow copy leaves scan_en free, so that the repair after the tree sees
# the shift paths' hold too; sign-off's modes still hold it. The views take
# the functional constraints without the driving cells, which the timing
# model would count into every arc from the clock ports.
TOP_FLOW_SDC    := $(TOP_DIR)/flow_func.sdc
TOP_VIEWS_SDC   := $(TOP_DIR)/views_func.sdc
TOP_VIEWS       := $(TOP_DIR)/views
TOP_CORNERS     := slow typical fast

# scan_en, free here, would be timed as a clk input of one clk cycle,
# which no mode asks for: sign-off holds it constant in both modes, and it
# changes only between shifts of the 10 ns shift clock. The copy gives it
# 12 cycles of the capturing clock for setup, and keeps its hold check
# where it was (-end on both, as axi_clk captures it too). The status read
# path keeps the B0 reserve as the lanes' merge stage does (backend.mk):
# the flow asks it for 215 ps more than its one clk cycle.
$(TOP_FLOW_SDC): $(call SDC_FUNC,$(TOP_LEVEL)) $(FLOW_ROOT)/flow/top.mk FORCE
	@mkdir -p $(dir $@)
	{ $(SDC_GRADE_LINES) echo ''; sed -e 's/^\([[:space:]]*set_case_analysis[[:space:]].*scan_en.*\)$$/# flow copy: scan_en left free/' $<; } > $@.new
	@! grep -q '^[[:space:]]*set_case_analysis.*scan_en' $@.new
	@{ echo ''; \
	   echo '# flow copy: scan_en changes only between shifts, 10 ns apart'; \
	   echo 'set_multicycle_path -setup -end 12 -from [get_ports scan_en]'; \
	   echo 'set_multicycle_path -hold -end 11 -from [get_ports scan_en]'; \
	   echo ''; \
	   echo '# flow copy: B0 reserve, 215 ps more than the clocks ask of the status read path'; \
	   echo 'set_max_delay $(shell expr $(FLOW_CLOCK_PERIOD) - 215) -from [get_cells {u_axi_regs.status_result* u_command.active* u_command.result*}] -to [get_cells {u_axi_regs.s_axi_rdata*}] ;# flow copy: B0 reserve'; } >> $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(TOP_VIEWS_SDC): $(call SDC_FUNC,$(TOP_LEVEL)) FORCE
	{ $(SDC_GRADE_LINES) echo ''; sed -e '/^[[:space:]]*set_driving_cell/d' $<; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# ===========================================================================
# Stages after placement
# ===========================================================================

TOP_CTS_INPUTS   = $(TOP_CONFIG) $(FLOW_SCRIPTS)/top_pre_cts.tcl $(FLOW_SCRIPTS)/top_cts_repair.tcl \
                   $(FLOW_SCRIPTS)/top_scan_wires.tcl $(TOP_FLOW_SDC)
TOP_ROUTE_INPUTS = $(TOP_CONFIG) $(FLOW_SCRIPTS)/top_global_route.tcl $(FLOW_SCRIPTS)/top_route_repair.tcl \
                   $(FLOW_SCRIPTS)/top_route_eco.tcl $(FLOW_SCRIPTS)/rc_extract.tcl $(FLOW_SCRIPTS)/eco_ends.tcl \
                   $(FLOW_SCRIPTS)/spare_neighbour.tcl \
                   $(call SDC_FUNC,$(TOP_LEVEL))
TOP_FINAL_INPUTS = $(TOP_CONFIG) $(FLOW_SCRIPTS)/top_final_rc.tcl $(TOP_PARTITION_GDS)

define top_stamp
$(TOP_DIR)/stamps/$(1).sha: FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

$(eval $(call top_stamp,cts,$(TOP_CTS_INPUTS)))
$(eval $(call top_stamp,route,$(TOP_ROUTE_INPUTS)))
$(eval $(call top_stamp,final,$(TOP_FINAL_INPUTS)))
$(TOP_DIR)/stamps/cts.sha: $(TOP_FLOW_SDC)

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/$(TOP_STAGE).odb
	$(top_flow_make) do-3_place do-3_place.sdc

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_DIR)/stamps/cts.sha
	$(top_flow_make) do-4_1_cts do-4_cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_DIR)/stamps/route.sha
	$(top_flow_make) do-5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(top_flow_make) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_DIR)/stamps/final.sha
	$(top_flow_make) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

.PHONY: cts-l2mc grt-l2mc route-l2mc gds-l2mc views-top-l2mc
cts-l2mc: $(TOP_RESULTS)/4_cts.odb
grt-l2mc: $(TOP_RESULTS)/5_1_grt.odb
route-l2mc: $(TOP_RESULTS)/5_route.odb
gds-l2mc: $(TOP_RESULTS)/6_final.gds

# ===========================================================================
# Views of the top
# ===========================================================================

# Each corner's model in a session of its own, the abstract with the slow
# one; netlist, DEF, SPEF and GDS are the final stage's.
TOP_VIEW_LIBS_slow    = $(call cell_libs,RVT LVT SLVT,SS) $(MACRO_LIBS) $(foreach level,$(TOP_PARTITIONS),$(FLOW_BUILD)/$(level)/views/$(level)_slow.lib)
TOP_VIEW_LIBS_typical = $(call cell_libs,RVT LVT SLVT,TT) $(MACRO_LIBS) $(foreach level,$(TOP_PARTITIONS),$(FLOW_BUILD)/$(level)/views/$(level)_typical.lib)
TOP_VIEW_LIBS_fast    = $(call cell_libs,RVT LVT SLVT,FF) $(MACRO_LIBS) $(foreach level,$(TOP_PARTITIONS),$(FLOW_BUILD)/$(level)/views/$(level)_fast.lib)

define top_view_rules
$(TOP_VIEWS)/$(TOP_LEVEL)_$(1).lib: $(TOP_RESULTS)/6_final.gds $(TOP_VIEWS_SDC) $(FLOW_SCRIPTS)/top_views.tcl
	@mkdir -p $(TOP_VIEWS)
	@echo "views: $(TOP_LEVEL) timing, $(1) corner"
	@cd $(TOP_VIEWS) && \
	  VIEW_LIBS='$(TOP_VIEW_LIBS_$(1))' VIEW_LEFS='$(TOP_PARTITION_LEFS)' PLATFORM_DIR=$(ASAP7_DIR) \
	  VIEW_ODB=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef VIEW_SDC=$(TOP_VIEWS_SDC) \
	  VIEW_LEVEL=$(TOP_LEVEL) VIEW_CORNER=$(1) VIEW_LIB=$$@ \
	  VIEW_LEF=$(if $(filter slow,$(1)),$(TOP_VIEWS)/$(TOP_LEVEL).lef) \
	  $(PNR_EXE) -exit $(FLOW_SCRIPTS)/top_views.tcl > $(TOP_VIEWS)/$(1).log 2>&1 || \
	  { tail -20 $(TOP_VIEWS)/$(1).log; exit 1; }
	@grep -h "top_views:" $(TOP_VIEWS)/$(1).log
endef

$(foreach corner,$(TOP_CORNERS),$(eval $(call top_view_rules,$(corner))))

$(TOP_VIEWS)/$(TOP_LEVEL).lef: $(TOP_VIEWS)/$(TOP_LEVEL)_slow.lib

define top_view_copy
$(TOP_VIEWS)/$(TOP_LEVEL).$(1): $(TOP_RESULTS)/6_final.gds
	@mkdir -p $(TOP_VIEWS)
	cp $(TOP_RESULTS)/6_final.$(1) $$@
endef

$(foreach kind,gds def v spef,$(eval $(call top_view_copy,$(kind))))

views-top-l2mc: $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/$(TOP_LEVEL)_$(corner).lib) \
                $(foreach kind,lef gds def v spef,$(TOP_VIEWS)/$(TOP_LEVEL).$(kind))

# ===========================================================================
# Routed top: reports, picture and flat timing
# ===========================================================================

.PHONY: report-routed-l2mc timing-match-l2mc picture-routed-l2mc flat-timing slack-classes power-sources top-drop \
        flat-timing-1200 timing-match-l2mc-1200 top-drop-1200

# Feed points of the top's drop analysis on its M9 straps, written into the
# sign-off configuration (committed, so that a stale file shows as feed
# points off the wires).
power-sources: $(TOP_VIEWS)/$(TOP_LEVEL).def
	python3 $(FLOW_ROOT)/scripts/power_sources.py --def $< --out $(FLOW_ROOT)/signoff/l2mc_power.toml

# Timing of a stage at one corner a session, so that the generated clock's
# latency is that corner's alone. The final layout is timed as sign-off
# times it: on OpenROAD's extraction of its DEF and in OpenROAD's own
# session. The router's extraction reads 6.5% more capacitance, and its
# timer took 7.5 ps less hold at FF through an AO32x1 than sign-off did.
TOP_REPORT_STAGE ?= 6_final
TOP_FINAL_LEFS   = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_PARTITION_LEFS)
TOP_FINAL_SPEF   = $(TOP_DIR)/6_final_rc.spef
top_report_final = $(filter 6_final,$(TOP_REPORT_STAGE))
# the flow builds at 1300; its final layout is also reported at 1200
top_report_tag   = $(if $(filter 1200,$(L2MC_GRADE)),_1200)

$(TOP_FINAL_SPEF): $(TOP_RESULTS)/6_final.def $(FLOW_SCRIPTS)/rc_extract.tcl
	cd $(TOP_DIR) && RC_LEFS='$(TOP_FINAL_LEFS)' RC_DEF=$(TOP_RESULTS)/6_final.def RC_SPEF=$@ \
	  RC_UNITS_LIB=$(firstword $(TOP_VIEW_LIBS_slow)) PLATFORM_DIR=$(ASAP7_DIR) RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  $(RC_EXE) -no_splash -threads $(NUM_CORES) -exit $(FLOW_SCRIPTS)/rc_extract.tcl > 6_final_rc.log 2>&1 || \
	  { tail -5 6_final_rc.log; exit 1; }

report-routed-l2mc: $(TOP_RESULTS)/$(TOP_REPORT_STAGE).odb $(if $(top_report_final),$(TOP_FINAL_SPEF))
	@for corner in slow fast; do \
	  libs='$(TOP_VIEW_LIBS_slow)'; test $$corner = fast && libs='$(TOP_VIEW_LIBS_fast)'; \
	  cd $(TOP_DIR) && STAGE=$(TOP_REPORT_STAGE) ODB=$(TOP_RESULTS)/$(TOP_REPORT_STAGE).odb \
	    SDC=$(call SDC_FUNC,$(TOP_LEVEL)) CORNER=$$corner LIBS="$$libs" PLATFORM_DIR=$(ASAP7_DIR) \
	    SPEF=$(if $(top_report_final),$(TOP_FINAL_SPEF)) \
	    DEF=$(if $(top_report_final),$(TOP_RESULTS)/6_final.def) LEFS='$(TOP_FINAL_LEFS)' \
	    REPORT=$(TOP_DIR)/$(TOP_REPORT_STAGE)_$${corner}$(top_report_tag).rpt \
	    $(if $(top_report_final),$(RC_EXE) -no_splash -no_init,$(PNR_EXE)) -exit $(FLOW_SCRIPTS)/top_stage_report.tcl \
	    > $(TOP_DIR)/$(TOP_REPORT_STAGE)_$${corner}$(top_report_tag).log 2>&1 || \
	    { tail -5 $(TOP_DIR)/$(TOP_REPORT_STAGE)_$${corner}$(top_report_tag).log; exit 1; }; \
	  sed -n '1,/^Worst paths/p' $(TOP_DIR)/$(TOP_REPORT_STAGE)_$${corner}$(top_report_tag).rpt; \
	done

# The final report's figures against sign-off's run of the same layout.
timing-match-l2mc: report-routed-l2mc
	python3 $(FLOW_ROOT)/scripts/timing_match.py --signoff $(SIGNOFF_OUT)/$(TOP_RUN)/report.json \
	  slow=$(TOP_DIR)/6_final_slow$(top_report_tag).rpt fast=$(TOP_DIR)/6_final_fast$(top_report_tag).rpt

picture-routed-l2mc: $(TOP_RESULTS)/6_final.gds
	cd $(TOP_DIR) && QT_QPA_PLATFORM=offscreen DEF=$(TOP_RESULTS)/6_final.def \
	  PLATFORM_DIR=$(ASAP7_DIR) MACRO_LEFS='$(TOP_PARTITION_LEFS)' IMAGE=$(TOP_DIR)/routed \
	  ROUTED=1 $(VIEW_EXE) -exit $(FLOW_SCRIPTS)/picture.tcl > routed_picture.log 2>&1

# Flat timing across the levels: each level's netlist and parasitics as
# sign-off's own run of that level wrote them (its layout/final.v and
# parasitics/CORNER.spef), in the static timer alone, one corner a session.
# Sign-off's extraction is the one that judges, and the router's own read
# 6.5% more capacitance on the top.
STA_EXE      ?= sta
SIGNOFF_OUT  ?= $(FLOW_ROOT)/build/signoff
# Sign-off's runs of each level at the grade that L2MC_GRADE names (1300 by
# default, 1200 for the 1.2 GHz grade's checks): each own check that the
# grade changes runs once at each grade.
grade_tag     = $(if $(filter 1200,$(L2MC_GRADE)),,_$(L2MC_GRADE))
FLAT_OUT     ?= $(TOP_DIR)/grade_$(L2MC_GRADE)
# The runs' names: B0 sets the top's and the lane's (eco.mk).
TOP_RUN      ?= $(TOP_LEVEL)$(grade_tag)
LANE_RUN     ?= l2mc_lane$(grade_tag)
UPDATE_RUN   ?= l2mc_update$(grade_tag)
FLAT_NETLISTS = $(foreach run,$(TOP_RUN) $(LANE_RUN) $(UPDATE_RUN),$(SIGNOFF_OUT)/$(run)/layout/final.v)
flat_spefs    = u_lane0=$(SIGNOFF_OUT)/$(LANE_RUN)/parasitics/$(1).spef u_lane1=$(SIGNOFF_OUT)/$(LANE_RUN)/parasitics/$(1).spef \
                u_lane2=$(SIGNOFF_OUT)/$(LANE_RUN)/parasitics/$(1).spef u_lane3=$(SIGNOFF_OUT)/$(LANE_RUN)/parasitics/$(1).spef \
                u_update=$(SIGNOFF_OUT)/$(UPDATE_RUN)/parasitics/$(1).spef
# set on the command line, FLAT_SPEFS serves both corners (the check's tests)
FLAT_SPEFS   ?=
# setup slack that A0 keeps on the paths of the B0 changes: 200 ps at
# 769 ps, 264 ps at 833 ps (B0 sets 0)
FLAT_RESERVE ?= $(if $(filter 1200,$(L2MC_GRADE)),264,200)
flat-timing:
	@mkdir -p $(FLAT_OUT); failed=0; for corner in slow fast; do \
	  libs='$(call cell_libs,RVT LVT SLVT,SS) $(MACRO_LIBS)'; spef=SS; spefs='$(or $(FLAT_SPEFS),$(call flat_spefs,SS))'; \
	  test $$corner = fast && { libs='$(call cell_libs,RVT LVT SLVT,FF) $(MACRO_LIBS)'; spef=FF; spefs='$(or $(FLAT_SPEFS),$(call flat_spefs,FF))'; }; \
	  FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_TOP=$(TOP_LEVEL) FLAT_NETLISTS='$(FLAT_NETLISTS)' \
	    FLAT_TOP_SPEF=$(SIGNOFF_OUT)/$(TOP_RUN)/parasitics/$$spef.spef FLAT_SPEFS="$$spefs" \
	    FLAT_SDC=$(call SDC_FUNC,$(TOP_LEVEL)) FLAT_RESERVE_PS=$(FLAT_RESERVE) FLAT_REPORT=$(FLAT_OUT)/flat_timing_$$corner.rpt \
	    FLAT_ENDPOINTS=$(FLAT_OUT)/flat_endpoints_$$corner.csv \
	    FLAT_PORT_ROWS=$(FLAT_OUT)/flat_west_ports_$$corner.csv \
	    $(STA_EXE) -no_splash -exit $(FLOW_ROOT)/scripts/flat_timing.tcl > $(FLAT_OUT)/flat_timing_$$corner.log 2>&1 || failed=1; \
	  grep "^flat_timing:" $(FLAT_OUT)/flat_timing_$$corner.log || tail -5 $(FLAT_OUT)/flat_timing_$$corner.log; \
	done; exit $$failed

# Failing endpoints of the partitions alone (their sign-off netlists,
# parasitics and constraints) and of the flat block (flat-timing's rows),
# grouped by class at SS setup and FF hold: the measurement of a grade on
# a layout. Run flat-timing first with the same FLAT_OUT.
SLACK_OUT ?= $(FLAT_OUT)
slack-classes:
	@mkdir -p $(SLACK_OUT); failed=0; \
	for item in $(LANE_RUN):l2mc_lane:lane $(UPDATE_RUN):l2mc_update:update; do \
	  run=$${item%%:*}; rest=$${item#*:}; level=$${rest%%:*}; label=$${rest#*:}; \
	  for check in max min; do \
	    libs='$(call cell_libs,RVT LVT SLVT,SS) $(MACRO_LIBS)'; spef=SS; \
	    test $$check = min && { libs='$(call cell_libs,RVT LVT SLVT,FF) $(MACRO_LIBS)'; spef=FF; }; \
	    ES_CHECK=$$check ES_LIBS="$$libs" ES_NETLIST=$(SIGNOFF_OUT)/$$run/layout/final.v ES_TOP=$$level \
	      ES_SPEF=$(SIGNOFF_OUT)/$$run/parasitics/$$spef.spef ES_SDC=$(FLOW_ROOT)/constraints/$${level}_func.sdc \
	      ES_OUT=$(SLACK_OUT)/$${label}_$$check.csv \
	      $(STA_EXE) -no_splash -exit $(FLOW_ROOT)/scripts/endpoint_slack.tcl > $(SLACK_OUT)/$${label}_$$check.log 2>&1 || failed=1; \
	    grep "^endpoint_slack:" $(SLACK_OUT)/$${label}_$$check.log || tail -5 $(SLACK_OUT)/$${label}_$$check.log; \
	  done; \
	done; \
	python3 $(FLOW_ROOT)/scripts/slack_classes.py \
	  --table lane_setup=$(SLACK_OUT)/lane_max.csv --table lane_hold=$(SLACK_OUT)/lane_min.csv \
	  --table update_setup=$(SLACK_OUT)/update_max.csv --table update_hold=$(SLACK_OUT)/update_min.csv \
	  --table flat_setup=$(FLAT_OUT)/flat_endpoints_slow.csv --table flat_hold=$(FLAT_OUT)/flat_endpoints_fast.csv \
	  | tee $(SLACK_OUT)/slack_classes.txt || failed=1; \
	exit $$failed

# Static drop of the top's grid from its feed points down to its rails, with
# each partition's current spread over the vias on its supply pins: it
# stands in for sign-off's drop analysis at the top, which draws a
# partition's power at one node. It reads sign-off's own runs of the three
# levels for the layout and the powers, and the cells' LEFs for their
# centres on the rails.
TOP_DROP_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(TOP_PARTITION_LEFS)
top-drop:
	@failed=0; for net in VDD VSS; do \
	  python3 $(FLOW_ROOT)/scripts/top_drop.py --def $(SIGNOFF_OUT)/$(TOP_RUN)/layout/final.def \
	    --lef $(TOP_DROP_LEFS) --rc $(ASAP7_DIR)/setRC.tcl \
	    --power $(SIGNOFF_OUT)/$(TOP_RUN)/power/instances.tsv \
	    --blocks $(foreach run,$(LANE_RUN) $(UPDATE_RUN),$(SIGNOFF_OUT)/$(run)/report.json) \
	    --sources $(FLOW_ROOT)/signoff/l2mc_power.toml --net $$net || failed=1; \
	done; exit $$failed

# The same checks at the 1.2 GHz grade, on sign-off's runs of that grade.
flat-timing-1200 timing-match-l2mc-1200 top-drop-1200:
	$(MAKE) --no-print-directory $(@:-1200=) L2MC_GRADE=1200
