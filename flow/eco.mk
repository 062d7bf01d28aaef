# ---------------------------------------------------------------------------
# eco.mk : B0 sources, metal-only ECO stages and B0 views
# ---------------------------------------------------------------------------

# Included after flow.mk, backend.mk and top.mk.

# ===========================================================================
# B0 sources
# ===========================================================================

# A0's sources stay as they are. B0's are a copy with the patches of eco/
# applied in name order; each patch touches files of its own.
B0_DIR         := $(FLOW_ROOT)/build/b0
B0_SRC         := $(B0_DIR)/src
B0_SRC_REL     := build/b0/src
B0_PATCHES      = $(sort $(wildcard $(FLOW_ROOT)/eco/*.patch))
B0_COPIED       = $(patsubst $(FLOW_ROOT)/%,%,$(wildcard $(FLOW_ROOT)/rtl/*.sv $(FLOW_ROOT)/tb/*.sv \
                  $(FLOW_ROOT)/tb/models/*.sv $(FLOW_ROOT)/model/*.py $(FLOW_ROOT)/tests/*.py \
                  $(FLOW_ROOT)/tests/cases/* $(FLOW_ROOT)/designs/*.json $(FLOW_ROOT)/scripts/gen_tables_pkg.py \
                  $(FLOW_ROOT)/doc/interface.rst)) design.json
B0_RTL_SOURCES  = $(patsubst $(FLOW_ROOT)/%,$(B0_SRC)/%,$(FLOW_RTL_SOURCES))

$(B0_DIR)/stamps/src.sha: FORCE
	@mkdir -p $(dir $@)
	@cd $(FLOW_ROOT) && sha256sum $(B0_COPIED) $(B0_PATCHES) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(B0_SRC)/applied: $(B0_DIR)/stamps/src.sha
	rm -rf $(B0_SRC)
	mkdir -p $(B0_SRC)
	cd $(FLOW_ROOT) && cp --parents $(B0_COPIED) $(B0_SRC)/
	@for patch in $(B0_PATCHES); do \
	  echo "b0: $$(basename $$patch)"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(B0_SRC) < $$patch || exit 1; \
	done
	@! find $(B0_SRC) -name '*.rej' | grep .
	touch $@

# Sign-off's descriptions of the B0 designs, read from the patched copy
$(B0_DIR)/design.json: $(B0_SRC)/applied $(FLOW_ROOT)/scripts/b0_design.py
	python3 $(FLOW_ROOT)/scripts/b0_design.py $(B0_SRC)/design.json $(B0_SRC_REL) $@

$(B0_DIR)/l2mc_lane.json: $(B0_SRC)/applied $(FLOW_ROOT)/scripts/b0_design.py
	python3 $(FLOW_ROOT)/scripts/b0_design.py $(B0_SRC)/designs/l2mc_lane.json $(B0_SRC_REL) $@

.PHONY: b0-sources
b0-sources: $(B0_DIR)/design.json $(B0_DIR)/l2mc_lane.json

# B0's reference model, and B0's bench checked against it, in the patched
# copy (the model reads the table generator and the interface document).
.PHONY: test-model-b0
test-model-b0: $(B0_SRC)/applied
	cd $(B0_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py tests/test_bench_trace.py

# ===========================================================================
# B0 synthesis and equivalence
# ===========================================================================

# B0's synthesis is the reference of sign-off's equivalence check and gives
# the proof its hints. It is never placed: B0's layouts come from A0's.
B0_LEVELS := l2mc_lane l2mc
$(B0_RTL_SOURCES): $(B0_SRC)/applied
$(foreach level,$(B0_LEVELS),$(eval $(call synthesis_rules,$(level),$(FLOW_BUILD)/$(level)/b0,$(B0_RTL_SOURCES))))
$(foreach level,$(B0_LEVELS),$(eval $(FLOW_BUILD)/$(level)/b0/stamps/synth.sha: $(B0_SRC)/applied))
$(foreach level,$(B0_LEVELS),$(eval .PHONY: synth-b0-$(level)))
$(foreach level,$(B0_LEVELS),$(eval synth-b0-$(level): $(FLOW_BUILD)/$(level)/b0/synth/$(level).v))

$(eval $(call b0_equivalence_rules,l2mc_lane,$(FLOW_BUILD)/l2mc_lane/b0/views/l2mc_lane.v,$(B0_RTL_SOURCES)))
$(eval $(call b0_equivalence_rules,l2mc,$(FLOW_BUILD)/l2mc/b0/views/l2mc.v,$(B0_RTL_SOURCES)))

# ===========================================================================
# Metal-only ECO stages
# ===========================================================================

# Each change is a script on the routed A0 database of its level. The B0
# database is written as the fill stage of the flow variant b0, whose final
# report and GDS merge are then the stock ones.
b0_results_dir = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/b0
b0_dir         = $(FLOW_BUILD)/$(1)/b0
b0_views_dir   = $(FLOW_BUILD)/$(1)/b0/views
flow_setting   = $(shell sed -n 's/^export $(2) *= *//p' $(1))

ECO_SCRIPT_l2mc_lane  := $(FLOW_SCRIPTS)/eco_lane.tcl
ECO_SCRIPT_l2mc       := $(FLOW_SCRIPTS)/eco_top.tcl
ECO_LAYERS_l2mc_lane   = MIN_ROUTING_LAYER=$(call flow_setting,$(FLOW_ROOT)/flow/common.mk,MIN_ROUTING_LAYER) \
                         MAX_ROUTING_LAYER=$(call flow_setting,$(FLOW_ROOT)/flow/common.mk,MAX_ROUTING_LAYER) \
                         MIN_CLK_ROUTING_LAYER=$(call flow_setting,$(FLOW_ROOT)/flow/common.mk,MIN_CLK_ROUTING_LAYER)
ECO_LAYERS_l2mc        = MIN_ROUTING_LAYER=$(call flow_setting,$(FLOW_ROOT)/flow/common.mk,MIN_ROUTING_LAYER) \
                         MAX_ROUTING_LAYER=$(call flow_setting,$(TOP_CONFIG),MAX_ROUTING_LAYER) \
                         MIN_CLK_ROUTING_LAYER=$(call flow_setting,$(TOP_CONFIG),MIN_CLK_ROUTING_LAYER)

define eco_rules
$(call b0_dir,$(1))/stamps/eco.sha: FORCE | $(call results_dir,$(1))/6_final.gds
	@mkdir -p $$(dir $$@)
	@sha256sum $(ECO_SCRIPT_$(1)) $(FLOW_SCRIPTS)/eco_spares.tcl $(call results_dir,$(1))/6_final.odb > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(call b0_results_dir,$(1))/6_1_fill.odb: $(call b0_dir,$(1))/stamps/eco.sha
	@mkdir -p $(call b0_results_dir,$(1)) $(call b0_dir,$(1))
	cd $(call b0_dir,$(1)) && ECO_START_ODB=$(call results_dir,$(1))/6_final.odb ECO_ODB=$$@ \
	  ECO_DRC_REPORT=$(call b0_dir,$(1))/eco_drc.rpt NUM_CORES=$(NUM_CORES) $(ECO_LAYERS_$(1)) \
	  $(PNR_EXE) -exit $(ECO_SCRIPT_$(1)) > $(call b0_dir,$(1))/eco.log 2>&1 || \
	  { tail -20 $(call b0_dir,$(1))/eco.log; exit 1; }
	@grep -h "^eco" $(call b0_dir,$(1))/eco.log
	cp $(call results_dir,$(1))/6_final.sdc $(call b0_results_dir,$(1))/6_1_fill.sdc
	cp $(call results_dir,$(1))/6_final.sdc $(call b0_results_dir,$(1))/6_final.sdc

.PHONY: eco-$(1)
eco-$(1): $(call b0_results_dir,$(1))/6_final.gds
endef

$(foreach level,l2mc_lane l2mc,$(eval $(call eco_rules,$(level))))

$(call b0_results_dir,l2mc_lane)/6_final.gds: $(call b0_results_dir,l2mc_lane)/6_1_fill.odb
	$(call flow_make,l2mc_lane) FLOW_VARIANT=b0 do-6_report do-gds

# The B0 top reads the B0 lane's views, and merges its layout.
B0_PARTITION_VIEWS    = $(call b0_views_dir,l2mc_lane) $(FLOW_BUILD)/l2mc_update/views
B0_PARTITION_LEFS     = $(foreach level,$(TOP_PARTITIONS),$(filter %/$(level)/views %/$(level)/b0/views,$(B0_PARTITION_VIEWS))/$(level).lef)
B0_PARTITION_GDS      = $(foreach level,$(TOP_PARTITIONS),$(filter %/$(level)/views %/$(level)/b0/views,$(B0_PARTITION_VIEWS))/$(level).gds)
B0_PARTITION_LIBS     = $(foreach level,$(TOP_PARTITIONS),$(filter %/$(level)/views %/$(level)/b0/views,$(B0_PARTITION_VIEWS))/$(level)_$(1).lib)

$(call b0_results_dir,l2mc)/6_final.gds: $(call b0_results_dir,l2mc)/6_1_fill.odb \
    $(B0_PARTITION_LEFS) $(B0_PARTITION_GDS) $(call B0_PARTITION_LIBS,slow) $(call B0_PARTITION_LIBS,fast)
	$(top_flow_make) FLOW_VARIANT=b0 TOP_PARTITION_LEFS='$(B0_PARTITION_LEFS)' \
	  TOP_PARTITION_SLOW_LIBS='$(call B0_PARTITION_LIBS,slow)' TOP_PARTITION_FAST_LIBS='$(call B0_PARTITION_LIBS,fast)' \
	  TOP_PARTITION_GDS='$(B0_PARTITION_GDS)' do-6_report do-gds

# ===========================================================================
# B0 views
# ===========================================================================

define b0_view_rules
$(call b0_views_dir,$(1))/$(1)_$(2).lib: $(call b0_results_dir,$(1))/6_final.gds $(call level_dir,$(1))/views_func.sdc \
    $(FLOW_SCRIPTS)/hand_off_views.tcl
	@mkdir -p $(call b0_views_dir,$(1))
	cd $(call b0_views_dir,$(1)) && \
	  VIEW_LIBS='$(VIEW_LIB_$(2))' VIEW_ODB=$(call b0_results_dir,$(1))/6_final.odb \
	  VIEW_SPEF=$(call b0_results_dir,$(1))/6_final.spef VIEW_SDC=$(call level_dir,$(1))/views_func.sdc \
	  VIEW_LEVEL=$(1) VIEW_CORNER=$(2) VIEW_LIB=$$@ \
	  VIEW_LEF=$(if $(filter slow,$(2)),$(call b0_views_dir,$(1))/$(1).lef) \
	  $(PNR_EXE) -exit $(FLOW_SCRIPTS)/hand_off_views.tcl > $(call b0_views_dir,$(1))/$(2).log 2>&1 || \
	  { tail -20 $(call b0_views_dir,$(1))/$(2).log; exit 1; }
	@grep -h "hand_off_views:" $(call b0_views_dir,$(1))/$(2).log
endef

define b0_view_copy
$(call b0_views_dir,$(1))/$(1).$(2): $(call b0_results_dir,$(1))/6_final.gds
	@mkdir -p $(call b0_views_dir,$(1))
	cp $(call b0_results_dir,$(1))/6_final.$(2) $$@
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call b0_view_rules,l2mc_lane,$(corner))))
$(foreach kind,gds def v spef,$(eval $(call b0_view_copy,l2mc_lane,$(kind))))

.PHONY: views-b0-l2mc_lane
views-b0-l2mc_lane: $(foreach corner,$(VIEW_CORNERS),$(call b0_views_dir,l2mc_lane)/l2mc_lane_$(corner).lib) \
  $(foreach kind,gds def v spef,$(call b0_views_dir,l2mc_lane)/l2mc_lane.$(kind))

# The B0 top's views, each corner in a session of its own
define b0_top_view_rules
$(call b0_views_dir,l2mc)/l2mc_$(1).lib: $(call b0_results_dir,l2mc)/6_final.gds $(TOP_VIEWS_SDC) $(FLOW_SCRIPTS)/top_views.tcl
	@mkdir -p $(call b0_views_dir,l2mc)
	@echo "views: B0 l2mc timing, $(1) corner"
	@cd $(call b0_views_dir,l2mc) && \
	  VIEW_LIBS='$(call cell_libs,RVT LVT SLVT,$(VIEW_CORNER_$(1))) $(MACRO_LIBS) $(call B0_PARTITION_LIBS,$(1))' \
	  VIEW_LEFS='$(B0_PARTITION_LEFS)' PLATFORM_DIR=$(ASAP7_DIR) \
	  VIEW_ODB=$(call b0_results_dir,l2mc)/6_final.odb VIEW_SPEF=$(call b0_results_dir,l2mc)/6_final.spef \
	  VIEW_SDC=$(TOP_VIEWS_SDC) VIEW_LEVEL=l2mc VIEW_CORNER=$(1) VIEW_LIB=$$@ \
	  VIEW_LEF=$(if $(filter slow,$(1)),$(call b0_views_dir,l2mc)/l2mc.lef) \
	  $(PNR_EXE) -exit $(FLOW_SCRIPTS)/top_views.tcl > $(call b0_views_dir,l2mc)/$(1).log 2>&1 || \
	  { tail -20 $(call b0_views_dir,l2mc)/$(1).log; exit 1; }
	@grep -h "top_views:" $(call b0_views_dir,l2mc)/$(1).log
endef

VIEW_CORNER_slow    := SS
VIEW_CORNER_typical := TT
VIEW_CORNER_fast    := FF
$(foreach corner,$(TOP_CORNERS),$(eval $(call b0_top_view_rules,$(corner))))
$(call b0_views_dir,l2mc)/l2mc.lef: $(call b0_views_dir,l2mc)/l2mc_slow.lib
$(foreach kind,gds def v spef,$(eval $(call b0_view_copy,l2mc,$(kind))))

.PHONY: views-b0-l2mc
views-b0-l2mc: $(foreach corner,$(TOP_CORNERS),$(call b0_views_dir,l2mc)/l2mc_$(corner).lib) \
  $(foreach kind,lef gds def v spef,$(call b0_views_dir,l2mc)/l2mc.$(kind))

# ===========================================================================
# ECO record
# ===========================================================================

# The slack of the paths through each change, one corner a session, on the
# router's extraction of the B0 layout; sign-off's run of B0 judges them.
ECO_REPORT_LIBS_l2mc_lane = $(VIEW_LIB_$(1))
ECO_REPORT_LIBS_l2mc      = $(call cell_libs,RVT LVT SLVT,$(VIEW_CORNER_$(1))) $(MACRO_LIBS) $(call B0_PARTITION_LIBS,$(1))

define eco_report_rules
.PHONY: eco-report-$(1)
eco-report-$(1): $(call b0_results_dir,$(1))/6_final.gds
	@for corner in slow fast; do \
	  libs='$(call ECO_REPORT_LIBS_$(1),slow)'; test $$$$corner = fast && libs='$(call ECO_REPORT_LIBS_$(1),fast)'; \
	  cd $(call b0_dir,$(1)) && REPORT_LIBS="$$$$libs" REPORT_ODB=$(call b0_results_dir,$(1))/6_final.odb \
	    REPORT_SPEF=$(call b0_results_dir,$(1))/6_final.spef REPORT_SDC=$(call SDC_FUNC,$(1)) \
	    REPORT_CORNER=$$$$corner REPORT_FILE=$(call b0_dir,$(1))/eco_$$$$corner$(top_report_tag).rpt \
	    $(PNR_EXE) -exit $(FLOW_SCRIPTS)/eco_report.tcl > $(call b0_dir,$(1))/eco_$$$$corner$(top_report_tag).log 2>&1 || \
	    { tail -5 $(call b0_dir,$(1))/eco_$$$$corner$(top_report_tag).log; exit 1; }; \
	  grep -h "^eco_report:" $(call b0_dir,$(1))/eco_$$$$corner$(top_report_tag).log; \
	done
endef

$(foreach level,l2mc_lane l2mc,$(eval $(call eco_report_rules,$(level))))

# the changed paths at the 1.2 GHz grade too
.PHONY: eco-report-l2mc_lane-1200 eco-report-l2mc-1200
eco-report-l2mc_lane-1200 eco-report-l2mc-1200:
	$(MAKE) --no-print-directory $(@:-1200=) L2MC_GRADE=1200

# ===========================================================================
# B0 own checks
# ===========================================================================

# The A0 checks, run again on B0's layouts and sign-off runs. The update
# partition is A0's in both revisions.
B0_RUNS = TOP_RUN=$(TOP_LEVEL)$(grade_tag)-b0 LANE_RUN=l2mc_lane$(grade_tag)-b0

.PHONY: flat-timing-b0 top-drop-b0 scan-flush-b0 reset-check-b0 vt-share-b0 spare-cells-b0 flat-timing-b0-1200 top-drop-b0-1200
# B0's changes spend the setup reserve that A0 kept for them: on B0 the
# changed paths are reported and need only non-negative slack.
flat-timing-b0:
	$(MAKE) --no-print-directory flat-timing $(B0_RUNS) FLAT_OUT=$(call b0_dir,l2mc)/grade_$(L2MC_GRADE) FLAT_RESERVE=0

top-drop-b0:
	$(MAKE) --no-print-directory top-drop $(B0_RUNS)

flat-timing-b0-1200 top-drop-b0-1200:
	$(MAKE) --no-print-directory $(@:-1200=) L2MC_GRADE=1200

scan-flush-b0:
	$(MAKE) --no-print-directory scan-flush SCAN_FLUSH_BUILD=$(B0_DIR)/scan_flush \
	  SCAN_FLUSH_LANE=$(call b0_views_dir,l2mc_lane)/l2mc_lane.v SCAN_FLUSH_TOP=$(call b0_results_dir,l2mc)/6_final.v

reset-check-b0: $(B0_SRC)/applied
	$(MAKE) --no-print-directory reset-check RESET_CHECK_RTL=$(B0_SRC)/rtl RESET_CHECK_BUILD=$(B0_DIR)/reset_check

vt-share-b0:
	$(MAKE) --no-print-directory vt-share VT_NETLISTS='l2mc_lane=$(call b0_views_dir,l2mc_lane)/l2mc_lane.v \
	  l2mc_update=$(FLOW_BUILD)/l2mc_update/views/l2mc_update.v l2mc=$(call b0_views_dir,l2mc)/l2mc.v'

spare-cells-b0:
	$(MAKE) --no-print-directory spare-cells SPARE_DEFS='l2mc_lane=$(call b0_results_dir,l2mc_lane)/6_final.def \
	  l2mc_update=$(call results_dir,l2mc_update)/6_final.def l2mc=$(call b0_results_dir,l2mc)/6_final.def'
