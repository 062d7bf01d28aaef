# ---------------------------------------------------------------------------
# backend.mk : partition flow from placement to layout and views
# ---------------------------------------------------------------------------

BACKEND_INPUTS_CTS   = $(FLOW_ROOT)/flow/common.mk $(FLOW_ROOT)/flow/levels.mk \
                       $(FLOW_SCRIPTS)/pre_cts.tcl $(FLOW_SCRIPTS)/cts_repair.tcl $(FLOW_SCRIPTS)/post_cts.tcl
BACKEND_INPUTS_ROUTE = $(FLOW_ROOT)/flow/common.mk
VIEW_CORNERS        := slow typical fast
VIEW_LIB_slow        = $(call cell_libs,RVT LVT SLVT,SS) $(MACRO_LIBS)
VIEW_LIB_typical     = $(call cell_libs,RVT LVT SLVT,TT) $(MACRO_LIBS)
VIEW_LIB_fast        = $(call cell_libs,RVT LVT SLVT,FF) $(MACRO_LIBS)

views_dir            = $(FLOW_BUILD)/$(1)/views

# ===========================================================================
# Constraints
# ===========================================================================

# The flow copy drops the functional mode's case analysis on scan_en, so
# that the flow repairs hold on the shift paths too; sign-off's modes still
# hold it. The views' copy also drops the driving cells, which the timing
# model would count into every arc from the clock port.
#
# B0 reserve: the metal-only B0 changes put spare gates of 90 to 140 ps at
# SS into the lanes' merge stage, so the flow copy asks 215 ps more of its
# paths into the result queue than the clock does (200 ps, and 15 ps for
# what flat timing reads worse than the block alone) at the grade it builds
# at, 554 ps at 1.3 GHz; the views' copy and sign-off's constraints leave it
# out.
FLOW_RESERVE_l2mc_lane = set_max_delay $(shell expr $(FLOW_CLOCK_PERIOD) - 215) \
  -from [get_cells {u_merge.group_mask* u_merge.use_group* u_merge.merge_base* u_merge.merge_aliased*}] \
  -to [get_cells {u_queue.g_entry*}]

define backend_constraints
$(call SDC_FLOW,$(1)): $(call SDC_FUNC,$(1)) $(FLOW_ROOT)/flow/backend.mk FORCE
	@mkdir -p $$(dir $$@)
	{ $(SDC_GRADE_LINES) echo ''; sed -e 's/^\([[:space:]]*set_case_analysis[[:space:]].*scan_en.*\)$$$$/# flow copy: scan_en left free/' $$<; } > $$@.new
	@! grep -q '^[[:space:]]*set_case_analysis.*scan_en' $$@.new
	$(if $(FLOW_RESERVE_$(1)),@{ echo ''; echo '# flow copy: B0 reserve of 215 ps more than the clock asks'; \
	  echo '$(FLOW_RESERVE_$(1)) ;# flow copy: B0 reserve'; } >> $$@.new)
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(call level_dir,$(1))/views_func.sdc: $(call SDC_FLOW,$(1))
	sed -e '/^[[:space:]]*set_driving_cell/d' -e '/flow copy: B0 reserve/d' $$< > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

$(foreach level,$(FLOW_PLACED_LEVELS),$(eval $(call backend_constraints,$(level))))

# ===========================================================================
# Stages after global placement
# ===========================================================================

# Each stage runs the stock steps on the saved database of the one before.
# A stage and the ones after it run again when one of its scripts changes.
define backend_rules
$(call level_dir,$(1))/stamps/cts.sha: FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $(BACKEND_INPUTS_CTS) $(FLOW_ROOT)/flow/$(1)/config.mk > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(call level_dir,$(1))/stamps/route.sha: FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $(BACKEND_INPUTS_ROUTE) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(call results_dir,$(1))/3_place.odb: $(call results_dir,$(1))/$(STAGE_TARGET).odb
	$(call flow_make,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(call results_dir,$(1))/4_cts.odb: $(call results_dir,$(1))/3_place.odb $(call level_dir,$(1))/stamps/cts.sha
	$(call flow_make,$(1)) do-4_1_cts do-4_cts

$(call results_dir,$(1))/5_1_grt.odb: $(call results_dir,$(1))/4_cts.odb $(call level_dir,$(1))/stamps/route.sha
	$(call flow_make,$(1)) do-5_1_grt

$(call results_dir,$(1))/5_route.odb: $(call results_dir,$(1))/5_1_grt.odb
	$(call flow_make,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(call results_dir,$(1))/6_final.gds: $(call results_dir,$(1))/5_route.odb
	$(call flow_make,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

.PHONY: resize-$(1) cts-$(1) grt-$(1) route-$(1) gds-$(1) views-$(1)
resize-$(1): $(call results_dir,$(1))/3_place.odb
cts-$(1): $(call results_dir,$(1))/4_cts.odb
grt-$(1): $(call results_dir,$(1))/5_1_grt.odb
route-$(1): $(call results_dir,$(1))/5_route.odb
gds-$(1): $(call results_dir,$(1))/6_final.gds

.PHONY: picture-routed-$(1)
picture-routed-$(1): $(call results_dir,$(1))/6_final.gds
	cd $(call level_dir,$(1)) && QT_QPA_PLATFORM=offscreen DEF=$(call results_dir,$(1))/6_final.def \
	  PLATFORM_DIR=$(ASAP7_DIR) MACRO_LEFS='$(MACRO_LEFS)' IMAGE=$(call level_dir,$(1))/routed \
	  ROUTED=1 PICTURE_STYLE=partition $(VIEW_EXE) -exit $(FLOW_SCRIPTS)/picture.tcl > routed_picture.log 2>&1

endef

$(foreach level,$(FLOW_PLACED_LEVELS),$(eval $(call backend_rules,$(level))))

# ===========================================================================
# Hand-off views for the top
# ===========================================================================

# Each corner's model is written in a session of its own, the abstract with
# the slow one. Netlist, DEF, SPEF and GDS are the final stage's.
define view_rules
$(call views_dir,$(1))/$(1)_$(2).lib: $(call results_dir,$(1))/6_final.gds $(call level_dir,$(1))/views_func.sdc \
    $(FLOW_SCRIPTS)/hand_off_views.tcl
	@mkdir -p $(call views_dir,$(1))
	cd $(call views_dir,$(1)) && \
	  VIEW_LIBS='$(VIEW_LIB_$(2))' VIEW_ODB=$(call results_dir,$(1))/6_final.odb \
	  VIEW_SPEF=$(call results_dir,$(1))/6_final.spef VIEW_SDC=$(call level_dir,$(1))/views_func.sdc \
	  VIEW_LEVEL=$(1) VIEW_CORNER=$(2) VIEW_LIB=$$@ \
	  VIEW_LEF=$(if $(filter slow,$(2)),$(call views_dir,$(1))/$(1).lef) \
	  $(PNR_EXE) -exit $(FLOW_SCRIPTS)/hand_off_views.tcl > $(call views_dir,$(1))/$(2).log 2>&1 || \
	  { tail -20 $(call views_dir,$(1))/$(2).log; exit 1; }
	@grep -h "hand_off_views:" $(call views_dir,$(1))/$(2).log
endef

define view_copies
$(call views_dir,$(1))/$(1).$(2): $(call results_dir,$(1))/6_final.gds
	@mkdir -p $(call views_dir,$(1))
	cp $(call results_dir,$(1))/6_final.$(2) $$@
endef

$(foreach level,$(FLOW_PLACED_LEVELS),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call view_rules,$(level),$(corner)))))
$(foreach level,$(FLOW_PLACED_LEVELS),$(foreach kind,gds def v spef,\
  $(eval $(call view_copies,$(level),$(kind)))))

$(foreach level,$(FLOW_PLACED_LEVELS),$(eval .PHONY: views-$(level)))
$(foreach level,$(FLOW_PLACED_LEVELS),$(eval views-$(level): \
  $(foreach corner,$(VIEW_CORNERS),$(call views_dir,$(level))/$(level)_$(corner).lib) \
  $(foreach kind,gds def v spef,$(call views_dir,$(level))/$(level).$(kind))))

# ===========================================================================
# Port-register clock latency against release 1.1
# ===========================================================================

# After each partition's clock tree, the latency of every register that a
# port reaches or that drives a port, one corner a session, compared with
# release 1.1's (scripts/port_latency.py, bars there). The baseline is the
# same script's output on release 1.1's clock-tree database:
#   make port-latency-baseline-LEVEL BASELINE_BUILD=<release 1.1's build folder>
PORT_LATENCY_CORNERS  := slow fast
PORT_LATENCY_LIB_slow  = $(call cell_libs,RVT LVT SLVT,SS) $(MACRO_LIBS)
PORT_LATENCY_LIB_fast  = $(call cell_libs,RVT LVT SLVT,FF) $(MACRO_LIBS)
port_latency_baseline  = $(FLOW_ROOT)/flow/$(1)/port_latency_release_1_1.csv
# a level's own bars, each with its reason, where it has them
port_latency_bars      = $(wildcard $(FLOW_ROOT)/flow/$(1)/port_latency_bars.csv)

# $(1) level, $(2) corner, $(3) database, $(4) constraints, $(5) table
port_latency_run = cd $(call level_dir,$(1)) && LIBS='$(PORT_LATENCY_LIB_$(2))' CORNER=$(2) ODB=$(3) SDC=$(4) \
  PLATFORM_DIR=$(ASAP7_DIR) TABLE=$(5) $(PNR_EXE) -exit $(FLOW_SCRIPTS)/port_latency.tcl \
  > $(5).log 2>&1 || { tail -5 $(5).log; exit 1; }

define port_latency_rules
$(call level_dir,$(1))/port_latency_$(2).csv: $(call results_dir,$(1))/4_cts.odb $(call SDC_FLOW,$(1)) \
    $(FLOW_SCRIPTS)/port_latency.tcl
	@$(call port_latency_run,$(1),$(2),$(call results_dir,$(1))/4_cts.odb,$(call SDC_FLOW,$(1)),$$@)
endef

$(foreach level,$(FLOW_PLACED_LEVELS),$(foreach corner,$(PORT_LATENCY_CORNERS),\
  $(eval $(call port_latency_rules,$(level),$(corner)))))

$(foreach level,$(FLOW_PLACED_LEVELS),$(eval .PHONY: port-latency-$(level) port-latency-baseline-$(level)))
$(foreach level,$(FLOW_PLACED_LEVELS),$(eval port-latency-$(level): \
  $(foreach corner,$(PORT_LATENCY_CORNERS),$(call level_dir,$(level))/port_latency_$(corner).csv) ; \
  @python3 $(FLOW_ROOT)/scripts/port_latency.py --baseline $(call port_latency_baseline,$(level)) \
    --current $(foreach corner,$(PORT_LATENCY_CORNERS),$(call level_dir,$(level))/port_latency_$(corner).csv) \
    $(if $(call port_latency_bars,$(level)),--bars $(call port_latency_bars,$(level))) \
    --report $(call level_dir,$(level))/port_latency.rpt))

BASELINE_BUILD ?=
$(foreach level,$(FLOW_PLACED_LEVELS),$(eval port-latency-baseline-$(level): ; \
  @test -n "$(BASELINE_BUILD)" || { echo "name release 1.1's build folder as BASELINE_BUILD"; exit 1; } ; \
  $(foreach corner,$(PORT_LATENCY_CORNERS),$(call port_latency_run,$(level),$(corner),$(BASELINE_BUILD)/flow/$(level)/results/asap7/$(level)/base/4_cts.odb,$(BASELINE_BUILD)/flow/$(level)/flow_func.sdc,$(call level_dir,$(level))/baseline_$(corner).csv) ;) \
  { echo "# Generated by make port-latency-baseline-$(level) (flow/scripts/port_latency.tcl) on release 1.1's"; \
    echo "# clock-tree database: commit 165c496, the build of run 015. Do not edit."; \
    cat $(call level_dir,$(level))/baseline_slow.csv; tail -n +2 $(call level_dir,$(level))/baseline_fast.csv; } \
    > $(call port_latency_baseline,$(level))))
