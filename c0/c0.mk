# Revision C0, the 180 MHz speed grade, included by the Makefile: B0's RTL with the timing patch
# applied to a copy, taken through the A0 flow in its own build folder with the core clock at
# 5.555 ns, A1's pins, the SRAM clock leads planned per SRAM kind and the core reset
# synchroniser fixed at the centre of the FIR band. rtl/, eco/, b0/ and the A0 scripts stay as
# they are for A0, A1 and B0.

C0_BUILD ?= build/ffe_c0
C0_RTL_DIR = $(C0_BUILD)/rtl
C0_PATCH = c0/timing.patch
C0_VERILOG_FILES = $(addprefix $(C0_RTL_DIR)/,$(notdir $(VERILOG_FILES)))
C0_SDC_FILE = constraints/ffe_c0_func.sdc

# SRAM clock leads over their output registers, in ns, by SRAM kind (specification, section
# "Revision C0"): each covers the SRAM's read access at the slow corner and the output register's
# setup at 5.555 ns, with its margin, and its input paths pay for it
C0_MACRO_CLOCK_LEADS = RM_IHPSG13_1P_256x16_c2_bm_bist 0.60 RM_IHPSG13_2P_256x16_c2_bm_bist 0.65 \
  RM_IHPSG13_1P_64x64_c2_bm_bist 0.65

# Lead of each SRAM instance, set where its read and input setup balance on the routed tree
# (c0/sram_leads.tcl); it comes before the lead of its kind above
C0_MACRO_CLOCK_LEAD_FILE = c0/sram_leads.tcl

# Wires by corner: from placement on, C0's flow and its own reports time the slow corner with
# maximum RC and the fast corner with minimum RC, the nominal capacitance times 1.12 and 0.88 as
# sign-off takes them for this kit; the typical corner keeps the nominal wires
C0_CORNER_RC = slow 1.12 fast 0.88

# Spare clusters of the grid reduced to the kinds that A1's change used (flow/settings.tcl)
C0_SPARE_CLUSTERS = reduced

# Setup repair given back above a floor before detailed routing (flow/giveback.tcl)
C0_SETUP_GIVEBACK = 1

# The routed design extracted by OpenROAD, as sign-off extracts it, for the hold ECO and C0's
# own reports (flow/extraction.tcl)
C0_ROUTED_EXTRACTION = openroad

.PHONY: c0-rtl c0-flow c0

c0-rtl: $(C0_RTL_DIR)/.patched

# RTL: B0's files with the timing patch on top, redone when any of them changes
$(C0_BUILD)/rtl.hash: $(B0_RTL_DIR)/.patched FORCE
	$(call hash_inputs,$(B0_VERILOG_FILES) $(C0_PATCH))

$(C0_RTL_DIR)/.patched: $(C0_BUILD)/rtl.hash
	rm -rf $(C0_RTL_DIR)
	mkdir -p $(C0_RTL_DIR)
	cp $(B0_VERILOG_FILES) $(C0_RTL_DIR)/
	patch -s -d $(C0_BUILD) -p1 --no-backup-if-mismatch < $(C0_PATCH)
	touch $@

$(C0_VERILOG_FILES): $(C0_RTL_DIR)/.patched

# Layout: the A0 flow from synthesis to GDS on the C0 RTL and constraints, with A1's pins
C0_MAKE = $(MAKE) --no-print-directory BUILD=$(C0_BUILD) RTL_DIR=$(C0_RTL_DIR) PIN_PLACEMENT=$(B0_PIN_PLACEMENT) \
  SCAN_IN_BUFFERS=1 KEEP_PORT_BUFFERS=1 SDC_FILE=$(C0_SDC_FILE) PLACE_HOOK=c0/place_hook.tcl \
  MACRO_CLOCK_LEADS="$(C0_MACRO_CLOCK_LEADS)" MACRO_CLOCK_ABOVE_GATES=1 CORNER_RC="$(C0_CORNER_RC)" \
  SPARE_CLUSTERS=$(C0_SPARE_CLUSTERS) SETUP_GIVEBACK=$(C0_SETUP_GIVEBACK) ROUTED_EXTRACTION=$(C0_ROUTED_EXTRACTION) MACRO_CLOCK_LEAD_FILE=$(C0_MACRO_CLOCK_LEAD_FILE) \
  THREADS=$(THREADS)

c0-flow: $(C0_RTL_DIR)/.patched
	$(C0_MAKE) finish

# Any stage of C0, by name: make c0-stage C0_STAGE=place
.PHONY: c0-stage
c0-stage: $(C0_RTL_DIR)/.patched
	$(C0_MAKE) $(C0_STAGE)

# Design description of C0 for sign-off: the C0 RTL, the bench runs of A1, the core clock at 5.555 ns
$(C0_BUILD)/design.json: design.json eco/design_a1.py c0/design_c0.py $(C0_RTL_DIR)/.patched
	python3 eco/design_a1.py design.json $(C0_RTL_DIR) $@.a1
	python3 c0/design_c0.py $@.a1 $(C0_SDC_FILE) 5.555 $@
	rm $@.a1

# Everything of C0 that sign-off reads
c0: c0-flow $(C0_BUILD)/design.json

# Clock gates and SRAM clocks after the tree and on the finished design
.PHONY: c0-gates c0-macro-clocks
c0-gates: c0-flow
	$(C0_MAKE) $(C0_BUILD)/reports/3_cts_gates.txt $(C0_BUILD)/reports/final_gates.txt

c0-macro-clocks: c0-flow
	$(C0_MAKE) $(C0_BUILD)/reports/final_macro_clocks.txt

# Setup endpoints of clk by group on C0's placed design and on the finished design, the latter
# with the wires of the routed tree's extraction
.PHONY: c0-endpoints
c0-endpoints: c0-flow
	$(C0_MAKE) endpoints ENDPOINT_STAGE=2_place
	$(C0_MAKE) $(C0_BUILD)/reports/final_clocks.txt
	$(C0_MAKE) endpoints ENDPOINT_STAGE=final ENDPOINT_SPEF=$(C0_BUILD)/reports/final_clocks.spef

# Order of each pair's taps on the placed and the finished design: the distance from each tap's
# sum register to the next tap's
.PHONY: c0-tap-order
c0-tap-order: c0-flow
	python3 scripts/report_tap_order.py $(C0_BUILD)/2_place.def $(C0_BUILD)/final.def

# Own checks of the finished C0 design: spares, floorplan and keep-out (GDS included), and the
# utilisation, held apart as B0's is
.PHONY: c0-checks c0-utilisation c0-equivalence c0-scan-shift c0-fourstate
c0-checks:
	@set -o pipefail; status=0; \
	for check in spares floorplan; do \
	  env RESULTS_DIR=$(C0_BUILD) CHECK_STAGE=final SPARE_CLUSTERS=$(C0_SPARE_CLUSTERS) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD_EXE) -no_splash -no_init -exit scripts/check_$$check.tcl 2>&1 | grep -v '^\[INFO' || status=1; \
	done; \
	exit $$status

c0-utilisation:
	@set -o pipefail; env RESULTS_DIR=$(C0_BUILD) CHECK_STAGE=final QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_EXE) -no_splash -no_init -exit scripts/check_utilisation.tcl 2>&1 | grep -v '^\[INFO'

# Equivalence of the C0 netlist with the C0 RTL
c0-equivalence: $(C0_RTL_DIR)/.patched
	$(MAKE) --no-print-directory equivalence EQUIV_ODB=$(C0_BUILD)/final.odb SDC_FILE=$(C0_SDC_FILE) \
	  EQUIV_VERILOG_FILES="$(C0_VERILOG_FILES)" EQUIV_RTL_NAME="the revision C0 RTL in $(C0_RTL_DIR)"

# Scan shift through all 8 chains of the C0 netlist, and the four-state reset simulation of the C0
# netlist that the shift test writes
c0-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_ODB=$(C0_BUILD)/final.odb

c0-fourstate: c0-scan-shift
	mkdir -p $(C0_BUILD)/netlist_checks
	sed 's/^module ffe (/module ffe_netlist (/' $(C0_BUILD)/scan_shift/layout.v > $(C0_BUILD)/netlist_checks/ffe_netlist.v
	grep -q '^module ffe_netlist (' $(C0_BUILD)/netlist_checks/ffe_netlist.v
	$(MAKE) --no-print-directory fourstate RTL_DIR=$(C0_BUILD)/netlist_checks BUILD=$(C0_BUILD)/netlist_checks \
	  VERILOG_FILES="$(C0_BUILD)/netlist_checks/ffe_netlist.v tests/netlist/ffe_netlist_top.v"

# The bench of A1, every run with +revision=A1, on the C0 RTL
.PHONY: bench-c0
bench-c0: $(C0_RTL_DIR)/.patched
	$(MAKE) --no-print-directory bench-a1 BUILD=$(C0_BUILD)/bench BENCH_A1_FILES="$(C0_VERILOG_FILES)"

# C0's abstract against A1's: the two LEF views, then the comparison
.PHONY: c0-abstract
c0-abstract:
	$(MAKE) --no-print-directory VIEW_BUILDS="$(A1_BUILD) $(C0_BUILD)" $(A1_BUILD)/views/ffe.lef $(C0_BUILD)/views/ffe.lef
	$(MAKE) --no-print-directory abstract-compare ABSTRACT_REFERENCE=$(A1_BUILD)/views/ffe.lef \
	  ABSTRACT_CANDIDATE=$(C0_BUILD)/views/ffe.lef

# Correlation of the flow's slack with sign-off's on the finished C0: the 200 worst setup
# endpoints of sign-off's functional mode at the slow corner and its 200 worst hold endpoints at
# the fast corner, each timed again by the layout tool on the flow's own extraction with the
# corner's wires; the target is 20 ps at sign-off's worst endpoint and 50 ps at every one
CORRELATION_SIGNOFF ?= build/signoff/ffe_c0
CORRELATION_DIR = $(C0_BUILD)/correlation
.PHONY: c0-correlation c0-correlation-case
c0-correlation:
	mkdir -p $(CORRELATION_DIR)
	@status=0; for corner in slow fast; do \
	  python3 scripts/correlation.py endpoints $(CORRELATION_SIGNOFF) $$corner 200 $(CORRELATION_DIR)/$$corner.endpoints || exit 1; \
	  env RESULTS_DIR=$(C0_BUILD) CORNER_RC="$(C0_CORNER_RC)" SDC_FILE=$(C0_SDC_FILE) CORRELATION_CORNER=$$corner \
	    CORRELATION_ENDPOINTS=$(CORRELATION_DIR)/$$corner.endpoints CORRELATION_OUT=$(CORRELATION_DIR)/$$corner.flow.tsv \
	    THREADS=$(THREADS) $(PNR_EXE) -exit scripts/report_correlation.tcl > $(CORRELATION_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(CORRELATION_DIR)/$$corner.log; exit 1; }; \
	  python3 scripts/correlation.py compare $(CORRELATION_SIGNOFF) $$corner $(CORRELATION_DIR)/$$corner.flow.tsv 20 50 \
	    > $(CORRELATION_DIR)/$$corner.txt || status=1; \
	  head -3 $(CORRELATION_DIR)/$$corner.txt; tail -1 $(CORRELATION_DIR)/$$corner.txt; \
	done; exit $$status

# The comparison on the flow's slow slacks with one endpoint made 30 ps worse, which it must reject
c0-correlation-case: c0-correlation
	awk 'BEGIN { FS = OFS = "\t" } NR == 1 { $$2 = sprintf("%.6f", $$2 - 0.030) } { print }' \
	  $(CORRELATION_DIR)/slow.flow.tsv > $(CORRELATION_DIR)/case.flow.tsv
	if python3 scripts/correlation.py compare $(CORRELATION_SIGNOFF) slow $(CORRELATION_DIR)/case.flow.tsv 20 50 \
	  > $(CORRELATION_DIR)/case.txt; then echo "a 30 ps error passed the correlation"; exit 1; fi
	grep -m2 'worst endpoint\|largest' $(CORRELATION_DIR)/case.txt; echo "case: rejected"
