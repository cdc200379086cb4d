# Cross-revision equivalence outside black boxes: B0's RTL against A1's with u_in boxed (make
# target 'b0-cross-equivalence'), C0's RTL against B0's with the retimed units boxed
# ('c0-cross-equivalence')

EQCHECK_EXE ?= eqcheck
SYNTH_EXE ?= gatesyn
CROSS_THREADS ?= 4
CROSS_WALL ?= 900

# B0 against A1, core clock 160 MHz
# The checker cannot follow u_in's circular buffer, so u_in is a black box in both revisions. B0's
# u_in has the extra input scan_en, which A1's copy is given for the proof. The second proof takes
# each of B0's clock gates for the enable of its flops, since A1 has none.
B0_CROSS_WORK ?= build/cross_equiv
B0_CROSS_GOLDEN = A1
B0_CROSS_GOLDEN_FILES = $(A1_VERILOG_FILES)
B0_CROSS_FILES = $(B0_VERILOG_FILES)
B0_CROSS_BOXES ?= ffe_in
B0_CROSS_BOX_PINS = ffe_in.scan_en
B0_CROSS_PERIOD_PS ?= 6250
B0_CROSS_CLOCK_GATES = as_enables

# Failing case: word 3's shadow gate opens on word 4's write
B0_CROSS_CHANGE_FILE = ffe_fir.v
B0_CROSS_CHANGE = s/INDEX = w;/INDEX = (w == 3) ? 4 : w;/

# C0 against B0, core clock 180 MHz
# The retimed units are black boxes in both revisions, compared with B0's by their unit bench. Both
# revisions have the same clock gates outside them, so the gates stay cells in both proofs.
C0_CROSS_WORK ?= build/cross_equiv_c0
C0_CROSS_GOLDEN = B0
C0_CROSS_GOLDEN_FILES = $(B0_VERILOG_FILES)
C0_CROSS_FILES = $(C0_VERILOG_FILES)
C0_CROSS_BOXES ?= ffe_fir
C0_CROSS_BOX_PINS =
C0_CROSS_PERIOD_PS ?= 5555
C0_CROSS_CLOCK_GATES = as_cells

# Failing case: pair 0's FIR takes pair 1's margin warning
C0_CROSS_CHANGE_FILE = ffe.v
C0_CROSS_CHANGE = s/(warn_q\[0\])/(warn_q[1])/

.PHONY: b0-cross-equivalence b0-cross-equivalence-case c0-cross-equivalence c0-cross-equivalence-case

# Arguments: the revision (B0 or C0, the prefix of its settings above), the run's folder, the
# expected outcome, and the file and sed expression of a deliberate change
# The revision's RTL is synthesized with its boxes kept, and its netlist is proved equal first to
# its own RTL and then to the earlier revision's.
define cross_equivalence
	env CROSS_RUN=$($(1)_CROSS_WORK)/$(2) CROSS_EXPECT=$(3) CROSS_CHANGE_FILE='$(4)' CROSS_CHANGE='$(5)' \
	  CROSS_REVISION=$(1) CROSS_REVISION_FILES="$($(1)_CROSS_FILES)" \
	  CROSS_GOLDEN=$($(1)_CROSS_GOLDEN) CROSS_GOLDEN_FILES="$($(1)_CROSS_GOLDEN_FILES)" \
	  CROSS_BOXES="$($(1)_CROSS_BOXES)" CROSS_BOX_PINS="$($(1)_CROSS_BOX_PINS)" \
	  CROSS_CLOCK_GATES=$($(1)_CROSS_CLOCK_GATES) CROSS_PERIOD_PS=$($(1)_CROSS_PERIOD_PS) \
	  CROSS_TOP=$(DESIGN_NAME) CROSS_TAPS=$(TAPS) \
	  CROSS_LIBS="$(realpath $(SLOW_LIB_FILES))" CROSS_LEFS="$(realpath $(TECH_LEF) $(SC_LEF))" \
	  CROSS_DONT_USE="$(SYNTH_DONT_USE)" \
	  CROSS_THREADS=$(CROSS_THREADS) CROSS_WALL=$(CROSS_WALL) CROSS_JOB=$(realpath tools/eqcheck_cross_job.yaml) \
	  SYNTH_EXE=$(SYNTH_EXE) EQCHECK_EXE=$(EQCHECK_EXE) \
	  tools/cross_equivalence.sh
endef

b0-cross-equivalence: $(A1_RTL_DIR)/.patched $(B0_RTL_DIR)/.patched
	@$(call cross_equivalence,B0,proof,equal,,)

# The same proof on a copy of B0 with one enable changed outside u_in, which it must reject
b0-cross-equivalence-case: $(A1_RTL_DIR)/.patched $(B0_RTL_DIR)/.patched
	@$(call cross_equivalence,B0,case,different,$(B0_CROSS_CHANGE_FILE),$(B0_CROSS_CHANGE))

c0-cross-equivalence: $(B0_RTL_DIR)/.patched $(C0_RTL_DIR)/.patched
	@$(call cross_equivalence,C0,proof,equal,,)

# The same proof on a copy of C0 with one index changed outside the boxes, which it must reject
c0-cross-equivalence-case: $(B0_RTL_DIR)/.patched $(C0_RTL_DIR)/.patched
	@$(call cross_equivalence,C0,case,different,$(C0_CROSS_CHANGE_FILE),$(C0_CROSS_CHANGE))
