# Cross-revision equivalence of B0's RTL with A1's, u_in a black box: make target 'b0-cross-equivalence'

EQCHECK_EXE ?= eqcheck
SYNTH_EXE ?= gatesyn
CROSS_WORK ?= build/cross_equiv
CROSS_THREADS ?= 4
CROSS_WALL ?= 900

# Core clock, 160 MHz
CROSS_PERIOD_PS ?= 6250

# Failing case: word 3's shadow gate opens on word 4's write
CROSS_CHANGE_FILE = ffe_fir.v
CROSS_CHANGE = s/INDEX = w;/INDEX = (w == 3) ? 4 : w;/

.PHONY: b0-cross-equivalence b0-cross-equivalence-case

# The checker cannot follow u_in's circular buffer, so u_in is a black box in both revisions.
# B0's RTL is synthesized with u_in kept as a box, and its netlist is proved equal first to B0's
# RTL and then to A1's, where the checker takes each clock gate for the enable of its flops.
define cross_equivalence
	env CROSS_RUN=$(CROSS_WORK)/$(1) CROSS_EXPECT=$(2) CROSS_CHANGE_FILE='$(3)' CROSS_CHANGE='$(4)' \
	  CROSS_A1_FILES="$(A1_VERILOG_FILES)" CROSS_B0_FILES="$(B0_VERILOG_FILES)" \
	  CROSS_TOP=$(DESIGN_NAME) CROSS_TAPS=$(TAPS) CROSS_BOX=ffe_in CROSS_BOX_INSTANCE=u_in CROSS_BOX_PIN=scan_en \
	  CROSS_LIBS="$(realpath $(SLOW_LIB_FILES))" CROSS_LEFS="$(realpath $(TECH_LEF) $(SC_LEF))" \
	  CROSS_DONT_USE="$(SYNTH_DONT_USE)" CROSS_PERIOD_PS=$(CROSS_PERIOD_PS) \
	  CROSS_THREADS=$(CROSS_THREADS) CROSS_WALL=$(CROSS_WALL) CROSS_JOB=$(realpath tools/eqcheck_cross_job.yaml) \
	  SYNTH_EXE=$(SYNTH_EXE) EQCHECK_EXE=$(EQCHECK_EXE) \
	  tools/cross_equivalence.sh
endef

b0-cross-equivalence: $(A1_RTL_DIR)/.patched $(B0_RTL_DIR)/.patched
	@$(call cross_equivalence,proof,equal,,)

# The same proof on a copy of B0 with one enable changed outside u_in, which it must reject
b0-cross-equivalence-case: $(A1_RTL_DIR)/.patched $(B0_RTL_DIR)/.patched
	@$(call cross_equivalence,case,different,$(CROSS_CHANGE_FILE),$(CROSS_CHANGE))
