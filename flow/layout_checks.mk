# ---------------------------------------------------------------------------
# layout_checks.mk : A0 and B0 layer comparison and placement checks
# ---------------------------------------------------------------------------

# Included after flow.mk, eco.mk and tools/sim.mk, whose folders, B0
# levels, commands and scan chain lists it uses.

LAYOUT_CHECKS_OUT  ?= $(FLOW_BUILD)/../layout_checks
LAYOUT_CHECKS_DIR   = $(abspath $(LAYOUT_CHECKS_OUT))
LAYOUT_PYTHON      ?= $(or $(PYTHON_EXE),python3)

a0_gds              = $(FLOW_BUILD)/$(1)/views/$(1).gds
b0_gds              = $(call b0_views_dir,$(1))/$(1).gds
a0_odb              = $(call results_dir,$(1))/6_final.odb
b0_odb              = $(call b0_results_dir,$(1))/6_final.odb

# ===========================================================================
# Layers below M1
# ===========================================================================

# The metal-only B0 change leaves every layer below M1 as A0 drew it. The
# layers are told apart by the technology LEF's order and the KLayout
# technology's GDS numbers.
LAYER_COMPARE_LEF        := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
LAYER_COMPARE_TECHNOLOGY := $(ASAP7_DIR)/KLayout/asap7.lyt
LAYER_COMPARE_THREADS    ?= 4

.PHONY: layer-compare
layer-compare:
	@test -n "$(B0_LEVELS)" || { echo "layer_compare: no B0 levels, flow/eco.mk not read"; exit 1; }
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	@status=0; for level in $(B0_LEVELS); do \
	  $(LAYOUT_PYTHON) $(FLOW_ROOT)/scripts/layer_compare.py --lef $(LAYER_COMPARE_LEF) \
	    --technology $(LAYER_COMPARE_TECHNOLOGY) --threads $(LAYER_COMPARE_THREADS) --name $$level \
	    $(call a0_gds,$$level) $(call b0_gds,$$level) > $(LAYOUT_CHECKS_DIR)/$${level}_layer_compare.log 2>&1 || status=1; \
	  cat $(LAYOUT_CHECKS_DIR)/$${level}_layer_compare.log; \
	done; exit $$status

# ===========================================================================
# Placement checks
# ===========================================================================

# Cards L-03, L-04, L-06 and L-08 of "Placement and post-placement
# qualification" (flow/scripts/placement_checks.tcl), on the routed
# databases.

# Density in the macro channels is judged in bins of about 5.4 um, the
# narrowest channel between the top's partitions (lane 2 to the update
# partition, 20 rows), so that a bin there spans the whole channel. A space
# between a macro and the core edge is a channel where it is narrower than
# the 12 um that the floorplan allows a plain channel; the port strips are
# wider. The SRAM pin channels hold the read registers and ECC logic by
# design, and the level's PLACE_DENSITY is only global placement's mean
# target. A bin filled above 95% of its free rows leaves no site for a
# repeater, or for a metal ECO's routing to reach a spare, so that is the
# project's limit; the routed layouts show that lower peaks route clean.
PLACEMENT_DENSITY_BIN   ?= 5.4
PLACEMENT_CHANNEL_WIDTH ?= 12.0
PLACEMENT_DENSITY_LIMIT ?= 0.95
density_limit           = $(PLACEMENT_DENSITY_LIMIT)

# Each level's chains in the scan flush's numbering, whose lengths
# scripts/chain_lengths.py reads from the lists in SCAN_FLUSH_CHAINS. A
# lane's chains 0 and 1 stand for the flush's 2L and 2L+1 of every lane L
# alike, the update partition's are 8 and 9, and the top's own are 10 and
# 11; the top passes 0 to 9 through its partitions. A metal-only change
# keeps the chains, so B0 is held to the same lists.
SCAN_CHECK_CHAINS_l2mc_lane   := 0=0 1=1
SCAN_CHECK_CHAINS_l2mc_update := 0=8 1=9
SCAN_CHECK_CHAINS_l2mc        := 10=10 11=11
SCAN_CHECK_PASSES_l2mc        := 0=u_lane0:0 1=u_lane0:1 2=u_lane1:0 3=u_lane1:1 4=u_lane2:0 5=u_lane2:1 \
                                 6=u_lane3:0 7=u_lane3:1 8=u_update:0 9=u_update:1

# The checks run in a session of the router; the tests give a script of
# their own that changes the database and then sources the checks.
PLACEMENT_CHECK_SCRIPT ?= $(FLOW_SCRIPTS)/placement_checks.tcl
placement_script        = $(abspath $(PLACEMENT_CHECK_SCRIPT))

# level, stage, database, A0 list for B0
define placement_check
	@mkdir -p $(LAYOUT_CHECKS_DIR)/$(1)/$(2)
	@lengths=$$$$(python3 $(FLOW_ROOT)/scripts/chain_lengths.py $(SCAN_FLUSH_CHAINS)) || exit 1; \
	cd $(LAYOUT_CHECKS_DIR)/$(1)/$(2) && \
	CHECK_ODB=$(3) LEVEL=$(1) CHECK_STAGE=$(2) CHECK_BASELINE=$(4) \
	  CHECK_REPORT=$(LAYOUT_CHECKS_DIR)/$(1)/$(2)/placement_checks.rpt \
	  CHECK_PRESERVED=$(LAYOUT_CHECKS_DIR)/$(1)/$(2)/preserved.txt \
	  DENSITY_BIN=$(PLACEMENT_DENSITY_BIN) CHANNEL_WIDTH=$(PLACEMENT_CHANNEL_WIDTH) \
	  PLACE_DENSITY=$(call density_limit,$(1)) SCAN_LENGTHS="$$$$lengths" \
	  SCAN_CHAINS='$(SCAN_CHECK_CHAINS_$(1))' SCAN_PASSES='$(SCAN_CHECK_PASSES_$(1))' \
	  $(PNR_EXE) -exit $(placement_script) > placement_checks.log 2>&1; status=$$$$?; \
	grep "^placement_checks:" placement_checks.log || tail -5 placement_checks.log; \
	test $$$$(grep -c "^placement_checks:" placement_checks.log) -eq 4 && exit $$$$status; \
	echo "placement_checks: FAIL  $(1) $(2): the checks did not all run"; exit 1
endef

define placement_check_rules
.PHONY: placement-check-a0-$(1)
placement-check-a0-$(1):
	$(call placement_check,$(1),a0,$(call a0_odb,$(1)),)
endef

define placement_check_b0_rules
.PHONY: placement-check-b0-$(1)
placement-check-b0-$(1):
	@test $(LAYOUT_CHECKS_DIR)/$(1)/a0/preserved.txt -nt $(call a0_odb,$(1)) || \
	  $(MAKE) --no-print-directory placement-check-a0-$(1) \
	  PLACEMENT_CHECK_SCRIPT=$(FLOW_SCRIPTS)/placement_checks.tcl > /dev/null 2>&1 || true
	$(call placement_check,$(1),b0,$(abspath $(or $(PLACEMENT_B0_ODB),$(call b0_odb,$(1)))),$(LAYOUT_CHECKS_DIR)/$(1)/a0/preserved.txt)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call placement_check_rules,$(level))))
$(foreach level,$(B0_LEVELS),$(eval $(call placement_check_b0_rules,$(level))))

# Each level is checked and the target fails at the end. B0 is compared
# with the lists that A0's checks write, made again where they are missing
# or older than A0's database.
.PHONY: placement-checks placement-checks-b0
placement-checks:
	@status=0; for level in $(FLOW_LEVELS); do \
	  $(MAKE) --no-print-directory placement-check-a0-$$level || status=1; \
	done; exit $$status

placement-checks-b0:
	@test -n "$(B0_LEVELS)" || { echo "placement_checks: no B0 levels, flow/eco.mk not read"; exit 1; }
	@status=0; for level in $(B0_LEVELS); do \
	  $(MAKE) --no-print-directory placement-check-b0-$$level || status=1; \
	done; exit $$status

# the checks' own tests, on changed copies of A0's lane
.PHONY: test-layout-checks
test-layout-checks:
	$(PYTHON) -m pytest -q tests/test_layer_compare.py tests/test_placement_checks.py
