# ---------------------------------------------------------------------------
# sim.mk : four-state reset check in the simulator
# ---------------------------------------------------------------------------

ifndef SIM_MK
SIM_MK := 1

POPPY             ?= poppy
RESET_CHECK_RTL   ?= $(FLOW_ROOT)/rtl
RESET_CHECK_BUILD ?= $(FLOW_BUILD)/../reset_check
RESET_CHECK_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Packages first, then the modules of the RTL folder given, the bench's SRAM
# models and the kit's clock gate model.
reset_check_sources = $(RESET_CHECK_RTL)/l2mc_tables_pkg.sv $(RESET_CHECK_RTL)/l2mc_pkg.sv \
  $(filter-out %_pkg.sv,$(sort $(wildcard $(RESET_CHECK_RTL)/*.sv))) \
  $(wildcard $(FLOW_ROOT)/tb/models/*.sv) $(RESET_CHECK_CELLS) $(FLOW_ROOT)/tb/l2mc_reset_check_tb.sv

.PHONY: reset-check
reset-check:
	@mkdir -p $(RESET_CHECK_BUILD)
	cd $(RESET_CHECK_BUILD) && $(POPPY) sim --timescale 1ns/1ps $(reset_check_sources) \
	  --top l2mc_reset_check_tb > reset_check.log 2>&1; status=$$?; \
	  tail -3 reset_check.log; grep -q "RESET CHECK PASS" reset_check.log && test $$status -eq 0

endif

# ===========================================================================
# Scan shift through every chain of the final netlists
# ===========================================================================

ifndef SIM_FLUSH_MK
SIM_FLUSH_MK := 1

SCAN_FLUSH_BUILD  ?= $(FLOW_BUILD)/../scan_flush
SCAN_FLUSH_CELLS  := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
SCAN_FLUSH_LANE   ?= $(FLOW_BUILD)/l2mc_lane/views/l2mc_lane.v
SCAN_FLUSH_UPDATE ?= $(FLOW_BUILD)/l2mc_update/views/l2mc_update.v
SCAN_FLUSH_TOP    ?= $(FLOW_BUILD)/l2mc/results/asap7/l2mc/base/6_final.v
chain_list         = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/scan_chains.txt
SCAN_FLUSH_CHAINS ?= --lane $(call chain_list,l2mc_lane) --update $(call chain_list,l2mc_update) \
                     --top $(call chain_list,l2mc)

.PHONY: scan-flush
scan-flush:
	@mkdir -p $(SCAN_FLUSH_BUILD)
	python3 $(FLOW_ROOT)/scripts/vt_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
	  $(SCAN_FLUSH_BUILD)/vt_models.v
	cd $(SCAN_FLUSH_BUILD) && $(POPPY) sim --timescale 1ns/1ps -nospecify $(SCAN_FLUSH_CELLS) vt_models.v \
	  $(wildcard $(FLOW_ROOT)/tb/models/*.sv) $(SCAN_FLUSH_LANE) $(SCAN_FLUSH_UPDATE) $(SCAN_FLUSH_TOP) \
	  $(FLOW_ROOT)/tb/l2mc_scan_flush_tb.sv --top l2mc_scan_flush_tb \
	  $$(python3 $(FLOW_ROOT)/scripts/chain_lengths.py $(SCAN_FLUSH_CHAINS)) > scan_flush.log 2>&1; \
	  status=$$?; grep -E "^chain|SCAN FLUSH" scan_flush.log; \
	  grep -q "SCAN FLUSH PASS" scan_flush.log && test $$status -eq 0

endif
