# Revision B0, included by the Makefile: A1's RTL with the power patch applied to a copy, taken
# through the A0 flow in its own build folder. rtl/, eco/ and the A0 scripts stay as they are.

B0_BUILD ?= build/ffe_b0
B0_RTL_DIR = $(B0_BUILD)/rtl
B0_PATCH = b0/power.patch
B0_VERILOG_FILES = $(addprefix $(B0_RTL_DIR)/,$(notdir $(VERILOG_FILES)))

.PHONY: b0-rtl b0-flow b0

b0-rtl: $(B0_RTL_DIR)/.patched

# RTL: A1's patched files with the power patch on top, redone when any of them changes
$(B0_BUILD)/rtl.hash: $(A1_RTL_DIR)/.patched FORCE
	$(call hash_inputs,$(A1_VERILOG_FILES) $(B0_PATCH))

$(B0_RTL_DIR)/.patched: $(B0_BUILD)/rtl.hash
	rm -rf $(B0_RTL_DIR)
	mkdir -p $(B0_RTL_DIR)
	cp $(A1_VERILOG_FILES) $(B0_RTL_DIR)/
	patch -s -d $(B0_BUILD) -p1 --no-backup-if-mismatch < $(B0_PATCH)
	touch $@

$(B0_VERILOG_FILES): $(B0_RTL_DIR)/.patched

# Layout: the A0 flow from synthesis to GDS on the B0 RTL, with A1's pins
B0_PIN_PLACEMENT = flow/pins_a1.tcl

B0_MAKE = $(MAKE) --no-print-directory BUILD=$(B0_BUILD) RTL_DIR=$(B0_RTL_DIR) PIN_PLACEMENT=$(B0_PIN_PLACEMENT) \
  SCAN_IN_BUFFERS=1 KEEP_PORT_BUFFERS=1 PLACE_HOOK=b0/place_hook.tcl SETUP_GIVEBACK= THREADS=$(THREADS)

b0-flow: $(B0_RTL_DIR)/.patched
	$(B0_MAKE) finish

# Clock gates after the tree and on the finished design
.PHONY: b0-gates
b0-gates: b0-flow
	$(B0_MAKE) $(B0_BUILD)/reports/3_cts_gates.txt $(B0_BUILD)/reports/final_gates.txt

# The pin placement file, written again from A1's finished layout
.PHONY: pin-placement
pin-placement: $(A1_BUILD)/final.def
	python3 scripts/write_pin_placement.py $(A1_BUILD)/final.def $(B0_PIN_PLACEMENT)

# Design description of B0 for sign-off: the B0 RTL, and the bench runs of A1
$(B0_BUILD)/design.json: design.json eco/design_a1.py $(B0_RTL_DIR)/.patched
	python3 eco/design_a1.py design.json $(B0_RTL_DIR) $@

# Everything of B0 that sign-off reads
b0: b0-flow $(B0_BUILD)/design.json

# Own checks of the finished B0 design: spares, floorplan and keep-out (GDS included), and the
# utilisation, which B0 misses in A1's outline (the specification's section "Revision B0")
.PHONY: b0-checks b0-utilisation b0-equivalence b0-scan-shift b0-fourstate
b0-checks:
	@set -o pipefail; status=0; \
	for check in spares floorplan; do \
	  env RESULTS_DIR=$(B0_BUILD) CHECK_STAGE=final QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD_EXE) -no_splash -no_init -exit scripts/check_$$check.tcl 2>&1 | grep -v '^\[INFO' || status=1; \
	done; \
	exit $$status

b0-utilisation:
	@set -o pipefail; env RESULTS_DIR=$(B0_BUILD) CHECK_STAGE=final QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_EXE) -no_splash -no_init -exit scripts/check_utilisation.tcl 2>&1 | grep -v '^\[INFO'

# Equivalence of the B0 netlist with the B0 RTL
b0-equivalence: $(B0_RTL_DIR)/.patched
	$(MAKE) --no-print-directory equivalence EQUIV_ODB=$(B0_BUILD)/final.odb \
	  EQUIV_VERILOG_FILES="$(B0_VERILOG_FILES)" EQUIV_RTL_NAME="the revision B0 RTL in $(B0_RTL_DIR)"

# Scan shift through all 8 chains of the B0 netlist, and the four-state reset simulation of the B0
# netlist that the shift test writes
b0-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_ODB=$(B0_BUILD)/final.odb

b0-fourstate: b0-scan-shift
	mkdir -p $(B0_BUILD)/netlist_checks
	sed 's/^module ffe (/module ffe_netlist (/' $(B0_BUILD)/scan_shift/layout.v > $(B0_BUILD)/netlist_checks/ffe_netlist.v
	grep -q '^module ffe_netlist (' $(B0_BUILD)/netlist_checks/ffe_netlist.v
	$(MAKE) --no-print-directory fourstate RTL_DIR=$(B0_BUILD)/netlist_checks BUILD=$(B0_BUILD)/netlist_checks \
	  VERILOG_FILES="$(B0_BUILD)/netlist_checks/ffe_netlist.v tests/netlist/ffe_netlist_top.v"

# The bench of A1, every run with +revision=A1, on the B0 RTL
.PHONY: bench-b0
bench-b0: $(B0_RTL_DIR)/.patched
	$(MAKE) --no-print-directory bench-a1 BUILD=$(B0_BUILD)/bench BENCH_A1_FILES="$(B0_VERILOG_FILES)"

# B0's abstract against A1's: the two LEF views, then the comparison
.PHONY: b0-abstract
b0-abstract:
	$(MAKE) --no-print-directory VIEW_BUILDS="$(A1_BUILD) $(B0_BUILD)" $(A1_BUILD)/views/ffe.lef $(B0_BUILD)/views/ffe.lef
	$(MAKE) --no-print-directory abstract-compare ABSTRACT_REFERENCE=$(A1_BUILD)/views/ffe.lef \
	  ABSTRACT_CANDIDATE=$(B0_BUILD)/views/ffe.lef
