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
