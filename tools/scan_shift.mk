# Gate-level shift test of the scan chains of the layout netlist

SIM_EXE ?= poppy
SIM_THREADS ?= 4
PNR_EXE ?= laypnr
SIM_KIT_MODELS ?= +define+FUNCTIONAL \
  $(PDK_ROOT)/$(PLATFORM)/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/$(PLATFORM)/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(macro).v)
SCAN_SHIFT_ODB ?= $(BUILD)/final.odb
SCAN_SHIFT_NETLIST ?=
# Working folder, beside the netlist's database
SCAN_SHIFT_WORK ?= $(dir $(SCAN_SHIFT_ODB))scan_shift

.PHONY: scan-shift

# The netlist is written from SCAN_SHIFT_ODB at each run, unless SCAN_SHIFT_NETLIST names one.
# The chains are traced in it, and their lengths go to the bench as plusargs. The cells run
# without their timing checks and delays.
scan-shift: $(if $(SCAN_SHIFT_NETLIST),,$(SCAN_SHIFT_ODB))
	@mkdir -p $(SCAN_SHIFT_WORK)
	@work=$(SCAN_SHIFT_WORK); \
	fail() { echo "SCAN SHIFT FAIL: $$1"; exit 1; }; \
	rm -f $$work/layout.v $$work/chains.f $$work/chains.log $$work/sim.log; \
	netlist=$(or $(SCAN_SHIFT_NETLIST),$$work/layout.v); \
	if [ -z "$(SCAN_SHIFT_NETLIST)" ]; then \
	  env NETLIST_ODB=$(SCAN_SHIFT_ODB) NETLIST_FILE=$$netlist NETLIST_REMOVE_CELLS="$(FILL_CELLS)" \
	    $(PNR_EXE) -exit tools/write_netlist.tcl > $$work/netlist.log 2>&1 \
	    || { tail -20 $$work/netlist.log; fail "no netlist written from $(SCAN_SHIFT_ODB)"; }; \
	fi; \
	[ -f $$netlist ] || fail "no netlist $$netlist"; \
	python3 scripts/scan_chains.py $$netlist $$work/chains.f 2>&1 | tee $$work/chains.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || fail "the chains of $$netlist do not trace from scan_in to scan_out"; \
	timeout 900 $(SIM_EXE) sim -nospecify $(SIM_KIT_MODELS) $$netlist tb/scan_shift_tb.sv \
	  -f $$work/chains.f --top scan_shift_tb --threads $(SIM_THREADS) > $$work/sim.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $$work/sim.log; then \
	  grep '^SCAN SHIFT PASS' $$work/sim.log; \
	  exit 0; \
	fi; \
	tail -20 $$work/sim.log; \
	[ $$status -ne 124 ] || fail "time-out after 900 s"; \
	! grep -q 'SCAN SHIFT FAIL' $$work/sim.log || fail "a chain of $$netlist does not shift the pattern"; \
	fail "the simulation did not run to its end (exit $$status)"
