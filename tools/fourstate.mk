# Four-state simulation of the RTL from an unknown start through both resets

SIM_EXE ?= poppy
SIM_THREADS ?= 4
SIM_KIT_MODELS ?= +define+FUNCTIONAL \
  $(PDK_ROOT)/$(PLATFORM)/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/$(PLATFORM)/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(macro).v)

.PHONY: fourstate

# Registers start unknown, and the simulator exits 1 on the bench's $error
fourstate:
	@mkdir -p $(BUILD)/fourstate
	@log=$(BUILD)/fourstate/sim.log; \
	fail() { echo "FOURSTATE FAIL: $$1"; exit 1; }; \
	timeout 600 $(SIM_EXE) sim $(SIM_KIT_MODELS) $(VERILOG_FILES) tb/fourstate_tb.sv \
	  --top fourstate_tb -G TAPS=$(TAPS) --threads $(SIM_THREADS) > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^FOURSTATE PASS' $$log; then \
	  grep '^FOURSTATE PASS' $$log; \
	  exit 0; \
	fi; \
	tail -20 $$log; \
	[ $$status -ne 124 ] || fail "time-out after 600 s"; \
	! grep -q 'FOURSTATE FAIL' $$log || fail "an output of the RTL in $(RTL_DIR) is unknown after reset"; \
	fail "the simulation did not run to its end (exit $$status)"
