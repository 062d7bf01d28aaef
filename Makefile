# ---------------------------------------------------------------------------
# Makefile : build, test and sign-off targets
# ---------------------------------------------------------------------------

.DEFAULT_GOAL := all

include flow/flow.mk
-include flow/backend.mk
-include flow/top.mk
-include flow/eco.mk
include tools/sim.mk
-include flow/layout_checks.mk
-include flow/handoff.mk

PYTHON         ?= python3
SIGNOFF        ?= signoff
CI_OUT         ?= build/ci

# ===========================================================================
# Tests
# ===========================================================================

.PHONY: all lock test-model bench function early test-checks ci

all: flow-ci

lock:
	$(SIGNOFF) lock

# reference model, and the bench checked against it
test-model:
	$(PYTHON) -m pytest -q tests/test_model.py tests/test_bench_trace.py

# bench, coverage and mutants of the top level
bench:
	$(SIGNOFF) run signoff/l2mc.toml --only lock,design,bench --out $(CI_OUT)/bench

function:
	$(SIGNOFF) run signoff/l2mc.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

early: place-l2mc_lane place-l2mc_update synth-l2mc build/grade_1300/design.json
	EARLY_OUT=$(CI_OUT)/early sh scripts/run_early.sh

# the project's own checks, each run once on a bad input
test-checks: place-l2mc_lane
	$(PYTHON) -m pytest -q tests/test_checks.py tests/test_reset_check.py tests/test_vt_share.py tests/test_spare_cells.py tests/test_timing_match.py \
	  tests/test_handoff_summary.py tests/test_port_latency.py tests/test_grade_design.py

ci: lock test-model test-model-b0 function flow-ci early test-checks

# ===========================================================================
# Layout, hand-off and sign-off
# ===========================================================================

.PHONY: layout handoff signoff test-layout

SIGNOFF_LEVELS := l2mc_lane l2mc_update l2mc

# The top reads the partitions' routed views, which its rules find when make
# starts, so the partitions are built in a make call of their own first.
# B0's layouts are ECOs on A0's routed databases: the B0 lane after A0's
# partitions, and the B0 top, which reads the B0 lane's views, last.
layout:
	$(MAKE) views-l2mc_lane views-l2mc_update
	$(MAKE) views-top-l2mc b0-sources synth-b0-l2mc_lane synth-b0-l2mc views-b0-l2mc_lane
	$(MAKE) views-b0-l2mc

# The copy runs after the layout in a make call of its own, and names no
# view as a prerequisite, so it starts no layout stage (flow/handoff.mk).
handoff: layout
	$(MAKE) --no-print-directory handoff-copy

# The partitions side by side (the B0 lane with A0's), then both tops,
# whose runs read theirs, then the project's own checks on both revisions.
# Each failure is counted and the target fails at the end. Three partition
# runs and two top runs side by side stay within the memory of a 47 GB
# machine: six partition runs, and four top runs, were stopped by the
# kernel for want of memory (run 018).
# SIGNOFF_ARGS=--record writes the runs' figures into runs/signoff.csv.
SIGNOFF_PARTITIONS := l2mc_lane l2mc_update l2mc_lane_b0 l2mc_lane_1300 l2mc_update_1300 l2mc_lane_1300_b0
SIGNOFF_TOPS       := l2mc l2mc_b0 l2mc_1300 l2mc_1300_b0
SIGNOFF_CONFIGS    := $(SIGNOFF_PARTITIONS) $(SIGNOFF_TOPS)
# Checks that the grade changes run at both grades: the plain target at
# 1.3 GHz, the one ending in -1200 at 1.2 GHz.
OWN_CHECKS_A0      := port-latency-l2mc_lane port-latency-l2mc_update flat-timing flat-timing-1200 \
                      timing-match-l2mc timing-match-l2mc-1200 top-drop top-drop-1200 scan-flush reset-check vt-share spare-cells \
                      check-l2mc_lane check-l2mc_update check-l2mc placement-checks test-layout
OWN_CHECKS_B0      := equivalence-b0-l2mc_lane equivalence-b0-l2mc eco-report-l2mc_lane eco-report-l2mc \
                      eco-report-l2mc_lane-1200 eco-report-l2mc-1200 flat-timing-b0 flat-timing-b0-1200 top-drop-b0 top-drop-b0-1200 \
                      scan-flush-b0 reset-check-b0 vt-share-b0 spare-cells-b0 placement-checks-b0 layer-compare test-layout-checks
.PHONY: $(addprefix signoff-,$(SIGNOFF_CONFIGS))
$(addprefix signoff-,$(SIGNOFF_CONFIGS)): signoff-%:
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_ARGS)

# The top's design description at the 1.3 GHz grade, with clk at 0.769 ns
# and axi_clk at 1.538 ns: the bench runs at the first clock's period, and
# the power check judges the workload's axi_clk against the description's
# (run 019). Generated from each revision's own description.
$(FLOW_ROOT)/build/grade_1300/design.json: design.json scripts/grade_design.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/grade_design.py $< 1300 $@

$(B0_DIR)/design_1300.json: $(B0_DIR)/design.json scripts/grade_design.py
	$(PYTHON) scripts/grade_design.py $< 1300 $@

build/grade_1300/design.json: $(FLOW_ROOT)/build/grade_1300/design.json
signoff-l2mc_1300: $(FLOW_ROOT)/build/grade_1300/design.json
signoff-l2mc_1300_b0: $(B0_DIR)/design_1300.json

signoff: layout
	@status=0; \
	$(MAKE) --no-print-directory -k -j3 $(addprefix signoff-,$(SIGNOFF_PARTITIONS)) || status=1; \
	$(MAKE) --no-print-directory -k -j2 $(addprefix signoff-,$(SIGNOFF_TOPS)) || status=1; \
	for check in $(OWN_CHECKS_A0) $(OWN_CHECKS_B0); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	exit $$status

# The README's pictures of the final layouts (doc/images, generated here)
.PHONY: pictures
pictures: picture-routed-l2mc_lane picture-routed-l2mc_update picture-routed-l2mc
	cp build/flow/l2mc_lane/routed.png doc/images/l2mc_lane_routed.png
	cp build/flow/l2mc_update/routed.png doc/images/l2mc_update_routed.png
	cp build/flow/l2mc/routed.png doc/images/l2mc_routed.png

# SLVT share of each level's final netlist, at most 25%
.PHONY: vt-share
VT_NETLISTS ?= $(foreach level,$(SIGNOFF_LEVELS),$(level)=build/flow/$(level)/views/$(level).v)
vt-share:
	$(PYTHON) scripts/vt_share.py $(VT_NETLISTS)

# spare clusters of each level's final layout, 2.0% +- 0.2% within 25 um
.PHONY: spare-cells
SPARE_DEFS ?= $(foreach level,$(SIGNOFF_LEVELS),$(level)=$(call results_dir,$(level))/6_final.def)
spare-cells:
	$(PYTHON) scripts/spare_cells.py $(SPARE_DEFS) \
	  --lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	        $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(MACRO_LEFS) $(TOP_PARTITION_LEFS)

# the own layout checks, each also on a bad input, on the built layouts
test-layout:
	$(PYTHON) -m pytest -q tests/test_top_checks.py tests/test_scan_flush.py tests/test_flat_timing.py tests/test_top_drop.py
