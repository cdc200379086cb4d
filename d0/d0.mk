# Revision D0, revision C0 in the square outline of a second chip, included by the Makefile
# (specification, section "Revision D0"). C0's RTL (B0's with c0/timing.patch, read from C0's
# build folder, not copied) and C0's constraints, taken through the A0 flow in build/ffe_d0 with
# the square outline (OUTLINE=square), D0's own macro places and pin regions (d0/macros.tcl,
# d0/pins.tcl), D0's placement steps (d0/place_hook.tcl) and C0's methods: wires by corner, the
# tree on nominal wires, the give-back of setup repair, the OpenROAD extraction of the routed
# design, SRAM leads per instance, reduced spare clusters, port and scan-input buffers kept.

D0_BUILD ?= build/ffe_d0

# Die side in um for a trial, in place of the size fixed in flow/settings.tcl (1,900.5 um); the
# locked window is 1,870 to 1,920 um, square within 0.5%
D0_DIE_WIDTH ?=

# Lead of each SRAM instance, set on D0's own routed tree (d0/sram_leads.tcl); the leads by SRAM kind
# are C0's
D0_MACRO_CLOCK_LEAD_FILE ?= d0/sram_leads.tcl

D0_MAKE = $(MAKE) --no-print-directory BUILD=$(D0_BUILD) RTL_DIR=$(C0_RTL_DIR) PIN_PLACEMENT= \
  OUTLINE=square DIE_WIDTH=$(D0_DIE_WIDTH) FLOORPLAN_OUTLINE_FILES="d0/macros.tcl d0/pins.tcl" \
  SCAN_IN_BUFFERS=1 KEEP_PORT_BUFFERS=1 SDC_FILE=$(C0_SDC_FILE) PLACE_HOOK=d0/place_hook.tcl \
  MACRO_CLOCK_LEADS="$(C0_MACRO_CLOCK_LEADS)" MACRO_CLOCK_ABOVE_GATES=1 CORNER_RC="$(C0_CORNER_RC)" \
  SPARE_CLUSTERS=$(C0_SPARE_CLUSTERS) SETUP_GIVEBACK=$(C0_SETUP_GIVEBACK) ROUTED_EXTRACTION=$(C0_ROUTED_EXTRACTION) \
  MACRO_CLOCK_LEAD_FILE=$(D0_MACRO_CLOCK_LEAD_FILE) THREADS=$(THREADS)

.PHONY: d0 d0-flow d0-stage

d0-flow: $(C0_RTL_DIR)/.patched
	$(D0_MAKE) finish

# Any stage of D0, by name: make d0-stage D0_STAGE=place
d0-stage: $(C0_RTL_DIR)/.patched
	$(D0_MAKE) $(D0_STAGE)

# Design description of D0 for sign-off: C0's, on C0's RTL, with the core clock at 5.555 ns
$(D0_BUILD)/design.json: design.json eco/design_a1.py c0/design_c0.py $(C0_RTL_DIR)/.patched
	mkdir -p $(@D)
	python3 eco/design_a1.py design.json $(C0_RTL_DIR) $@.a1
	python3 c0/design_c0.py $@.a1 $(C0_SDC_FILE) 5.555 $@
	rm $@.a1

# Everything of D0 that sign-off reads
d0: d0-flow $(D0_BUILD)/design.json

# Clock gates and SRAM clocks after the tree and on the finished design; setup endpoints by
# group on the placed and the finished design
.PHONY: d0-gates d0-macro-clocks d0-endpoints d0-report
d0-gates: d0-flow
	$(D0_MAKE) $(D0_BUILD)/reports/3_cts_gates.txt $(D0_BUILD)/reports/final_gates.txt

d0-macro-clocks: d0-flow
	$(D0_MAKE) $(D0_BUILD)/reports/final_macro_clocks.txt

d0-endpoints: d0-flow
	$(D0_MAKE) endpoints ENDPOINT_STAGE=2_place
	$(D0_MAKE) $(D0_BUILD)/reports/final_clocks.txt
	$(D0_MAKE) endpoints ENDPOINT_STAGE=final ENDPOINT_SPEF=$(D0_BUILD)/reports/final_clocks.spef

# Worst paths by group on D0's placed design
d0-report: $(C0_RTL_DIR)/.patched
	$(D0_MAKE) report

# Own checks of the finished D0 design: spares, floorplan and keep-out (GDS included); the
# utilisation apart
.PHONY: d0-checks d0-utilisation d0-check-cases
d0-checks:
	@set -o pipefail; status=0; \
	for check in spares floorplan; do \
	  env RESULTS_DIR=$(D0_BUILD) CHECK_STAGE=final OUTLINE=square SPARE_CLUSTERS=$(C0_SPARE_CLUSTERS) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD_EXE) -no_splash -no_init -exit scripts/check_$$check.tcl 2>&1 | grep -v '^\[INFO' || status=1; \
	done; \
	exit $$status

d0-utilisation:
	@set -o pipefail; env RESULTS_DIR=$(D0_BUILD) CHECK_STAGE=final OUTLINE=square QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_EXE) -no_splash -no_init -exit scripts/check_utilisation.tcl 2>&1 | grep -v '^\[INFO'

# The own checks on damaged copies of D0's placed design, each of which must fail
D0_CHECK_CASES = keepout_cell:floorplan pin_edge:floorplan store_flipped:floorplan chain_cut:floorplan \
  spares_east:spares die_wide:floorplan cells_removed:utilisation
d0-check-cases:
	$(D0_MAKE) check-cases CHECK_CASES="$(D0_CHECK_CASES)"

# Equivalence of D0's netlist with C0's RTL
.PHONY: d0-equivalence d0-scan-shift d0-fourstate
d0-equivalence: $(C0_RTL_DIR)/.patched
	$(MAKE) --no-print-directory equivalence EQUIV_ODB=$(D0_BUILD)/final.odb SDC_FILE=$(C0_SDC_FILE) \
	  EQUIV_VERILOG_FILES="$(C0_VERILOG_FILES)" EQUIV_RTL_NAME="the revision C0 RTL in $(C0_RTL_DIR)"

# Scan shift through all 8 chains of D0's netlist, and the four-state reset simulation of the
# netlist that the shift test writes
d0-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_ODB=$(D0_BUILD)/final.odb

d0-fourstate: d0-scan-shift
	mkdir -p $(D0_BUILD)/netlist_checks
	sed 's/^module ffe (/module ffe_netlist (/' $(D0_BUILD)/scan_shift/layout.v > $(D0_BUILD)/netlist_checks/ffe_netlist.v
	grep -q '^module ffe_netlist (' $(D0_BUILD)/netlist_checks/ffe_netlist.v
	$(MAKE) --no-print-directory fourstate RTL_DIR=$(D0_BUILD)/netlist_checks BUILD=$(D0_BUILD)/netlist_checks \
	  VERILOG_FILES="$(D0_BUILD)/netlist_checks/ffe_netlist.v tests/netlist/ffe_netlist_top.v"

# Feed points of D0's IR check: the second chip's TopMetal2 straps on the same plan as the first
# chip's (every 200 um a net, VSS from y = 67.5 um and VDD from y = 167.5 um, 100 um apart) where
# they cross D0's TopMetal1 straps, written from D0's routed DEF; the check writes the list
# again and compares it with the committed one
D0_POWER_SOURCES = signoff/ffe_d0_power_sources.toml
.PHONY: d0-power-sources d0-power-sources-check
d0-power-sources:
	python3 scripts/power_sources.py --def $(D0_BUILD)/final.def --output $(D0_POWER_SOURCES)

d0-power-sources-check:
	$(MAKE) --no-print-directory power-sources-check POWER_SOURCES=$(D0_POWER_SOURCES) POWER_SOURCE_DEFS=$(D0_BUILD)/final.def \
	  ABSTRACT_WORK=$(D0_BUILD)/power_sources

# Worst setup path by named group, and cell area by unit against region area, on D0's placed
# design and on the finished design, the latter with the wires of the routed tree's extraction
.PHONY: d0-groups d0-regions
d0-groups: d0-flow
	$(D0_MAKE) groups GROUP_STAGE=2_place
	$(D0_MAKE) $(D0_BUILD)/reports/final_clocks.txt
	$(D0_MAKE) groups GROUP_STAGE=final GROUP_SPEF=$(D0_BUILD)/reports/final_clocks.spef

d0-regions: d0-flow
	$(D0_MAKE) regions REGION_STAGE=2_place
	$(D0_MAKE) regions REGION_STAGE=final

# Correlation of the flow's slacks with sign-off's on the finished D0, as on C0 (c0/c0.mk): the
# 200 worst setup endpoints of sign-off's functional mode at the slow corner and its 200 worst hold
# endpoints at the fast corner, 20 ps at the worst endpoint and 50 ps at every one
.PHONY: d0-correlation d0-correlation-case
d0-correlation:
	$(MAKE) --no-print-directory c0-correlation C0_BUILD=$(D0_BUILD) CORRELATION_SIGNOFF=build/signoff/ffe_d0

d0-correlation-case: d0-correlation
	$(MAKE) --no-print-directory c0-correlation-case C0_BUILD=$(D0_BUILD) CORRELATION_SIGNOFF=build/signoff/ffe_d0
