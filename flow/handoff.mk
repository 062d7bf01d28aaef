# ---------------------------------------------------------------------------
# handoff.mk : hand-off folders of revisions A0 and B0
# ---------------------------------------------------------------------------

# Included after top.mk and eco.mk. The copy only reads the built views and
# the sign-off runs, and names none of them as a prerequisite, so it never
# starts a layout stage again.

HANDOFF           ?= build/handoff
HANDOFF_FLOW      ?= $(FLOW_BUILD)
HANDOFF_SIGNOFF   ?= $(SIGNOFF_OUT)
HANDOFF_REVISIONS ?= a0 b0
HANDOFF_LEVELS    := l2mc_lane l2mc_update l2mc
HANDOFF_CORNERS   := slow typical fast
HANDOFF_MODES     := func shift
HANDOFF_REPORTS   := report.json ir/VDD.log ir/VSS.log \
                     $(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS TT FF,\
                       $(foreach check,setup hold,timing/$(mode)/$(corner)/$(check).rpt)))

# ===========================================================================
# Sources of each revision
# ===========================================================================

# B0 changed the lane and the top by ECO. Its update partition is A0's.
handoff_views_a0 = $(HANDOFF_FLOW)/$(1)/views
handoff_views_b0 = $(if $(filter l2mc_update,$(1)),$(HANDOFF_FLOW)/$(1)/views,$(HANDOFF_FLOW)/$(1)/b0/views)
handoff_run_a0   = $(HANDOFF_SIGNOFF)/$(1)
handoff_run_b0   = $(HANDOFF_SIGNOFF)/$(1)$(if $(filter l2mc_update,$(1)),,-b0)
# the same layouts' sign-off runs at the 1.3 GHz grade
handoff_run_1300_a0 = $(HANDOFF_SIGNOFF)/$(1)_1300
handoff_run_1300_b0 = $(HANDOFF_SIGNOFF)/$(1)_1300$(if $(filter l2mc_update,$(1)),,-b0)

# Each mode's constraints at each grade: the project's file, with the grade
# that it selects set in its first lines (written by handoff-sdc).
HANDOFF_GRADES   := 1200 1300
HANDOFF_SDC      := $(HANDOFF_FLOW)/handoff_sdc

# SOURCE=COPY of every file of level $(2) in revision $(1). The SPEF is
# sign-off's own extraction, on which its timing and drop were judged. The
# Liberty views were written from the router's (integration notes, section
# 5.2).
handoff_files = \
  $(foreach kind,gds def lef v,$(call handoff_views_$(1),$(2))/$(2).$(kind)=$(HANDOFF)/$(1)/$(2)/$(2).$(kind)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_views_$(1),$(2))/$(2)_$(corner).lib=$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).lib) \
  $(call handoff_run_$(1),$(2))/parasitics/SS.spef=$(HANDOFF)/$(1)/$(2)/$(2).spef \
  $(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(HANDOFF_GRADES),\
    $(HANDOFF_SDC)/$(2)_$(mode)_$(grade).sdc=$(HANDOFF)/$(1)/$(2)/constraints/$(2)_$(mode)_$(grade).sdc)) \
  $(foreach report,$(HANDOFF_REPORTS),$(call handoff_run_$(1),$(2))/$(report)=$(HANDOFF)/$(1)/$(2)/signoff/$(report)) \
  $(foreach report,$(HANDOFF_REPORTS),$(call handoff_run_1300_$(1),$(2))/$(report)=$(HANDOFF)/$(1)/$(2)/signoff_1300/$(report))

# ===========================================================================
# Copy
# ===========================================================================

# Every missing file is listed before the copy fails, and a failed copy
# leaves no folder behind. Sign-off extracts ASAP7 with one set of rules,
# so its three corners' SPEF are one file, handed off once. The copy stops
# if they ever differ.
.PHONY: handoff-sdc
handoff-sdc:
	@mkdir -p $(HANDOFF_SDC)
	@for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for grade in $(HANDOFF_GRADES); do \
	  { echo "# $${level}_$${mode}.sdc at the grade $$grade (1200: 1.2 GHz, 1300: 1.3 GHz), written by make handoff"; \
	    echo "set ::L2MC_GRADE $$grade"; echo ""; cat $(FLOW_ROOT)/constraints/$${level}_$${mode}.sdc; } \
	    > $(HANDOFF_SDC)/$${level}_$${mode}_$$grade.sdc || exit 1; \
	done; done; done

define handoff_copy_rules
.PHONY: handoff-copy-$(1)
handoff-copy-$(1): handoff-sdc
	@rm -rf $(HANDOFF)/$(1)
	@missing=0; \
	for pair in $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(1),$(level))); do \
	  source=$$$${pair%%=*}; copy=$$$${pair#*=}; \
	  if test -f $$$$source; then mkdir -p $$$$(dirname $$$$copy) && cp $$$$source $$$$copy || missing=1; \
	  else echo "handoff: $(1): missing $$$$source"; missing=1; fi; \
	done; \
	test $$$$missing = 0 || { rm -rf $(HANDOFF)/$(1); echo "handoff: $(1) not handed off"; exit 1; }
	@for run in $(foreach level,$(HANDOFF_LEVELS),$(call handoff_run_$(1),$(level)) $(call handoff_run_1300_$(1),$(level))); do \
	  for corner in TT FF; do \
	    cmp -s $$$$run/parasitics/SS.spef $$$$run/parasitics/$$$$corner.spef || \
	      { rm -rf $(HANDOFF)/$(1); echo "handoff: $(1): $$$$run/parasitics/$$$$corner.spef is not its SS.spef"; exit 1; }; \
	  done; \
	done
	@$$(PYTHON) $(FLOW_ROOT)/scripts/handoff_summary.py --revision $(1) --folder $(HANDOFF)/$(1) \
	  $(addprefix --level ,$(HANDOFF_LEVELS)) $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(1),$(level))) || \
	  { rm -rf $(HANDOFF)/$(1); exit 1; }
endef

$(foreach revision,a0 b0,$(eval $(call handoff_copy_rules,$(revision))))

.PHONY: handoff-copy
handoff-copy: $(addprefix handoff-copy-,$(HANDOFF_REVISIONS))
