# Clock tree, routing and finishing stages of the ffe block, included by the Makefile

.PHONY: cts route eco finish checks-final

cts: $(BUILD)/3_cts.odb $(BUILD)/reports/3_cts_clocks.txt
route: $(BUILD)/4_route.odb $(BUILD)/reports/4_route_clocks.txt
eco: $(BUILD)/4_2_eco.odb $(BUILD)/reports/4_2_eco_clocks.txt
finish: $(BUILD)/final.gds

# Stage inputs
# Each stage reads the database of the stage before it, which is hashed like any other input.
CTS_INPUTS = $(BUILD)/2_place.odb $(SDC_FILE) $(SDC_SHARED) flow/settings.tcl flow/corner_rc.tcl flow/giveback.tcl flow/cts.tcl $(MACRO_CLOCK_LEAD_FILE)
ROUTE_INPUTS = $(BUILD)/3_cts.odb $(SDC_FILE) $(SDC_SHARED) flow/settings.tcl flow/corner_rc.tcl flow/giveback.tcl flow/route.tcl
ECO_INPUTS = $(BUILD)/4_route.odb $(SDC_FILE) $(SDC_SHARED) flow/settings.tcl flow/corner_rc.tcl flow/extraction.tcl flow/extract_openroad.tcl flow/eco_hold.tcl
FINISH_INPUTS = $(BUILD)/4_2_eco.odb flow/settings.tcl flow/finish.tcl flow/merge_gds.py $(GDS_FILES)

$(BUILD)/cts.hash: $(BUILD)/2_place.odb FORCE
	$(call hash_inputs,$(CTS_INPUTS),$(if $(MACRO_CLOCK_LEADS)$(MACRO_CLOCK_ABOVE_GATES),MACRO_CLOCK_LEADS=$(MACRO_CLOCK_LEADS) MACRO_CLOCK_ABOVE_GATES=$(MACRO_CLOCK_ABOVE_GATES))$(corner_rc_hash)$(giveback_hash))

$(BUILD)/route.hash: $(BUILD)/3_cts.odb FORCE
	$(call hash_inputs,$(ROUTE_INPUTS),$(corner_rc_hash)$(giveback_hash))

$(BUILD)/eco.hash: $(BUILD)/4_route.odb FORCE
	$(call hash_inputs,$(ECO_INPUTS),$(corner_rc_hash)$(if $(ROUTED_EXTRACTION), ROUTED_EXTRACTION=$(ROUTED_EXTRACTION)))

$(BUILD)/finish.hash: $(BUILD)/4_2_eco.odb FORCE
	$(call hash_inputs,$(FINISH_INPUTS),FILL_CELLS=$(FILL_CELLS))

# Clock tree: trees, SRAM clocks, repair at the slow and fast corners
$(BUILD)/3_cts.odb: $(BUILD)/cts.hash
	$(call run_stage,flow/cts.tcl,3_cts)

# Routing: global routes, repair, antennas, detailed routes
$(BUILD)/4_route.odb: $(BUILD)/route.hash
	$(call run_stage,flow/route.tcl,4_route)

# Hold ECO: repair on extracted wires, new cells placed, touched nets routed again
$(BUILD)/4_2_eco.odb: $(BUILD)/eco.hash
	$(call run_stage,flow/eco_hold.tcl,4_2_eco)

# Finish: fill, final database, DEF and netlist
$(BUILD)/final.odb: $(BUILD)/finish.hash
	$(call run_stage,flow/finish.tcl,final)

# GDS of the block with the cells' and SRAMs' own layouts
$(BUILD)/final.gds: $(BUILD)/final.odb
	$(PYTHON_EXE) flow/merge_gds.py $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map $(BUILD)/final.def $@ \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  > $(BUILD)/logs/final_gds.log 2>&1 || { tail -20 $(BUILD)/logs/final_gds.log; exit 1; }
	tail -1 $(BUILD)/logs/final_gds.log

# Insertion delay and skew of each clock at the slow and fast corners
# The layout tool that built the tree reads it here too. On a placed design OpenROAD's own
# estimates give every clock wire about Metal2's resistance, and put the far ends of the trunks
# 0.3 to 0.6 ns later than the routed tree has them.
$(BUILD)/reports/%_clocks.txt: OPENROAD_EXE = $(PNR_EXE)
$(BUILD)/reports/%_clocks.txt: $(BUILD)/%.odb scripts/report_clocks.tcl flow/extraction.tcl
	mkdir -p $(@D)
	rm -f $@.tmp
	for corner in slow fast; do \
	  env CHECK_STAGE=$* CLOCK_CORNER=$$corner CLOCK_REPORT=$@.tmp $(call run_openroad,scripts/report_clocks.tcl) \
	    > $(BUILD)/logs/$*_clocks_$$corner.log 2>&1 || { tail -20 $(BUILD)/logs/$*_clocks_$$corner.log; exit 1; }; \
	done
	mv $@.tmp $@
	cat $@

# Own checks on the finished design, its GDS included
# The utilisation target is held here on the finished design, which the outline was sized from.
checks-final: $(BUILD)/final.gds
	@set -o pipefail; status=0; \
	for check in utilisation spares floorplan; do \
	  env CHECK_STAGE=final $(call run_openroad,scripts/check_$$check.tcl) 2>&1 | grep -v '^\[INFO' || status=1; \
	done; \
	exit $$status

# Clock gates: enable setup, and the fanout and slew of each gated branch, at the slow corner and
# at the typical one, where sign-off holds clock pins to their slew limit
$(BUILD)/reports/%_gates.txt: $(BUILD)/%.odb scripts/report_gated_clocks.tcl flow/extraction.tcl
	mkdir -p $(@D)
	rm -f $@.tmp
	for corner in slow typ; do \
	  env CHECK_STAGE=$* GATE_CORNER=$$corner GATE_REPORT=$@.tmp $(call run_openroad,scripts/report_gated_clocks.tcl) \
	    > $(BUILD)/logs/$*_gates_$$corner.log 2>&1 || { tail -20 $(BUILD)/logs/$*_gates_$$corner.log; exit 1; }; \
	done
	mv $@.tmp $@
	grep -A1 'clock gates,' $@

# SRAM clocks: each SRAM's lead over its read registers, the arrivals of its write registers, and
# the worst setup into the read registers and setup and hold at the SRAM's inputs, at the slow and
# fast corners, read by the layout tool on its own extraction, or on OpenROAD's where
# ROUTED_EXTRACTION=openroad (flow/extraction.tcl)
$(BUILD)/reports/%_macro_clocks.txt: OPENROAD_EXE = $(PNR_EXE)
$(BUILD)/reports/%_macro_clocks.txt: $(BUILD)/%.odb scripts/report_macro_clocks.tcl flow/extraction.tcl
	mkdir -p $(@D)
	rm -f $@.tmp
	for corner in slow fast; do \
	  env CHECK_STAGE=$* MACRO_CORNER=$$corner MACRO_REPORT=$@.tmp $(call run_openroad,scripts/report_macro_clocks.tcl) \
	    > $(BUILD)/logs/$*_macro_clocks_$$corner.log 2>&1 || { tail -20 $(BUILD)/logs/$*_macro_clocks_$$corner.log; exit 1; }; \
	done
	mv $@.tmp $@
	cat $@
