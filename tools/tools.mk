# Tool commands of the flow, included by the Makefile

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
OPENROAD_EXE ?= openroad

# Synthesis through the flow's variables
# Scan flops, flops with an inverted output and latches are kept out of synthesis. The layout
# flow swaps every flop for sg13g2_sdfrbpq_1 and adds the lockup latches itself. The platform
# bars sg13g2_slgcp_1, which the clock gate wrapper instantiates, so that one is taken off the list.
SYNTH_DONT_USE = $(filter-out sg13g2_slgcp_1,$(DONT_USE_CELLS)) sg13g2_sdf* sg13g2_dfrbp_* sg13g2_dl* sg13g2_einvn* sg13g2_ebufn*

define run_synthesis
	rm -rf $(BUILD)/reports/synth_*
	mkdir -p $(BUILD)/reports $(BUILD)/logs
	env RESULTS_DIR=$(BUILD) REPORTS_DIR=$(BUILD)/reports NUM_CORES=$(THREADS) PNR_TOOL=laypnr \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" SYNTH_GATESYN_TCL=tools/synth.tcl \
	  $(SYNTH_EXE) --orfs -o $(BUILD)/synth.tmp.v > $(BUILD)/logs/synth.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/synth.log; exit 1; }
	mv $(BUILD)/synth.tmp.v $(BUILD)/synth.v
	env BUILD=$(BUILD) $(SYNTH_EXE) tools/synth_report.tcl >> $(BUILD)/logs/synth.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/synth.log; exit 1; }
	cat $(BUILD)/reports/synth_summary.txt
endef

# Layout stages, one session each
define run_stage
	mkdir -p $(BUILD)/logs
	env RESULTS_DIR=$(BUILD) THREADS=$(THREADS) $(PNR_EXE) -exit $(1) > $(BUILD)/logs/$(2).log 2>&1 \
	  || { tail -40 $(BUILD)/logs/$(2).log; exit 1; }
endef

# Own checks and pictures run in OpenROAD, which reads the stages' DEF files
define run_openroad
	env RESULTS_DIR=$(BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -no_splash -no_init -exit $(1)
endef
