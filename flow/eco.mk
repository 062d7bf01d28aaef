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
                  $(FLOW_ROOT)/tests/cases/* $(FLOW_ROOT)/designs/*.json)) design.json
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
